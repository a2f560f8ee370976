# =============================================================================
# unit_cells.py: synthesized cell count by unit
# =============================================================================

import re
import sys
from collections import defaultdict

# The hierarchy table of Yosys's stat lists each module instance with its
# cell count including submodules, indented by depth.
ROW = re.compile(r"^(\s+)(\d+)\s+(\S+)(\s+)(\S+)\s*$")

text = open(sys.argv[1]).read()
table = text.split("=== design hierarchy ===", 1)
if len(table) != 2:
    sys.exit(f"unit_cells.py: no hierarchy table in {sys.argv[1]}")

rows = []
for line in table[1].splitlines():
    found = ROW.match(line)
    if found:
        rows.append((len(found.group(4)), int(found.group(2)), found.group(5)))
    elif rows and line.strip().startswith("+"):
        break
if not rows:
    sys.exit(f"unit_cells.py: hierarchy table of {sys.argv[1]} is empty")

top_depth, total, top = rows[0]
unit_depth = min(depth for depth, _, _ in rows[1:])
units = defaultdict(lambda: [0, 0])
for depth, count, name in rows[1:]:
    if depth == unit_depth:
        module = name.split("$", 1)[0]
        units[module][0] += 1
        units[module][1] += count

print(f"{'unit':24s} {'instances':>9s} {'cells':>8s}")
for module, (instances, count) in sorted(units.items(), key=lambda item: -item[1][1]):
    print(f"{module:24s} {instances:9d} {count:8d}")
print(f"{'glue, pads and SRAMs':24s} {'':9s} {total - sum(count for _, count in units.values()):8d}")
print(f"{top:24s} {'':9s} {total:8d}")
