# =============================================================================
# utilization.py: core utilization with the pad ring left out
# =============================================================================

import os
import sys
from collections import defaultdict

from openroad import Design, Tech

if len(sys.argv) != 2 or not os.path.isfile(sys.argv[1]):
    print(f"utilization: FAIL, no database at {sys.argv[1] if len(sys.argv) > 1 else '(none given)'}")
    sys.exit(1)

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
core = block.getCoreArea()
to_um = 1.0 / block.getDbUnitsPerMicron()


def area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) * to_um * to_um


def inside_core(box):
    return (box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
            and box.xMax() <= core.xMax() and box.yMax() <= core.yMax())


# =============================================================================
# Instances by kind
# =============================================================================
# The kit marks fill and decap cells alike as CORE SPACER, so decap is told
# apart by name.
def kind(master):
    if master.isBlock():
        return "macro"
    if master.getType() == "CORE_SPACER":
        return "decap" if "decap" in master.getName() else "fill"
    if master.getType() == "CORE_WELLTAP":
        return "tap"
    if master.getType() == "CORE_ANTENNACELL":
        return "antenna diode"
    if master.getType().startswith("CORE"):
        return "standard cell"
    return "pad ring"


counts = defaultdict(int)
areas = defaultdict(float)
outside = []
for inst in block.getInsts():
    group = kind(inst.getMaster())
    counts[group] += 1
    areas[group] += area(inst.getBBox())
    if group != "pad ring" and not inside_core(inst.getBBox()):
        outside.append(inst.getName())

core_area = area(core)
cell_area = areas["standard cell"]
macro_area = areas["macro"]

# =============================================================================
# Report
# =============================================================================
print(f"utilization of {sys.argv[1]}")
print(f"core {core.dx() * to_um:.2f} x {core.dy() * to_um:.2f} um, {core_area / 1e6:.4f} mm2")
print(f"{'kind':<20} {'count':>8} {'area mm2':>10}")
for group in ("standard cell", "macro", "antenna diode", "decap", "fill", "tap", "pad ring"):
    print(f"{group:<20} {counts[group]:8d} {areas[group] / 1e6:10.4f}")
print(f"cells and macros over the core          {100 * (cell_area + macro_area) / core_area:6.2f} %")
print(f"cells over the core less the macros     {100 * cell_area / (core_area - macro_area):6.2f} %")

failures = []
if counts["standard cell"] == 0 or counts["macro"] == 0:
    failures.append(f"{counts['standard cell']} standard cells and {counts['macro']} macros found")
if outside:
    failures.append(f"{len(outside)} core instances outside the core, first {outside[:5]}")
for failure in failures:
    print(f"FAIL {failure}")
print(f"utilization: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
