# =============================================================================
# spares_compare.py: start nets' wiring before and after the spares
# =============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spares_wires import def_nets

parser = argparse.ArgumentParser()
parser.add_argument("start", help="DEF of release 1.1's final layout")
parser.add_argument("final", help="DEF of the layout with the spares")
arguments = parser.parse_args()

TIE_NET = re.compile(r"spare_\d+_low_\d+")

# Every net of the start layout, its connections and its wiring, must be
# written exactly as before. The only new nets are the spares' tie nets.
failed = False
for section in ("SPECIALNETS", "NETS"):
    start = def_nets(arguments.start, section)
    final = def_nets(arguments.final, section)
    missing = sorted(set(start) - set(final))
    changed = sorted(name for name in set(start) & set(final) if start[name] != final[name])
    added = sorted(set(final) - set(start))
    stray = [name for name in added if not TIE_NET.fullmatch(name)]
    ok = not missing and not changed and not stray
    failed |= not ok
    print(f"{'PASS' if ok else 'FAIL'} {section}: {len(start)} start nets, {len(start) - len(missing) - len(changed)} "
          f"written as before, {len(changed)} changed (first {changed[:3]}), {len(missing)} missing "
          f"(first {missing[:3]}), {len(added)} new, {len(stray)} of them not tie nets (first {stray[:3]})")
print(f"spares_compare: {'FAIL' if failed else 'PASS'}")
sys.exit(1 if failed else 0)
