# =============================================================================
# pads.py: pad ring placed side by side in the planned order
# =============================================================================

import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_plan import PAD_MASTERS, PAD_REVERSED, PAD_ROWS, PAD_SIDES

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()

# =============================================================================
# Pads by query
# =============================================================================
pads = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() in PAD_MASTERS}
planned = [name for side in PAD_SIDES.values() for name in side]

missing = sorted(set(planned) - set(pads))
unplanned = sorted(set(pads) - set(planned))
if missing or unplanned or len(planned) != len(set(planned)):
    sys.exit(f"pads.py: pads not in the netlist {missing}, pads not in the plan {unplanned}")

rows = {row.getName(): row for row in block.getRows()}

# =============================================================================
# Placement along each row
# =============================================================================
# Every pad sits in the middle of an equal share of its row, so that I/O
# fillers separate all neighbours and the clocks fall at the south centre.
for side, names in PAD_SIDES.items():
    row = rows[PAD_ROWS[side]]
    box = row.getBBox()
    horizontal = row.getDirection() == "HORIZONTAL"
    start = box.xMin() if horizontal else box.yMin()
    length = box.dx() if horizontal else box.dy()
    share = length // len(names)
    order = list(reversed(names)) if PAD_REVERSED[side] else names

    for slot, name in enumerate(order):
        inst = pads[name]
        width = inst.getMaster().getWidth()
        offset = start + slot * share + (share - width) // 2
        offset -= offset % design.micronToDBU(1.0)
        inst.setOrient(row.getOrient())
        if horizontal:
            inst.setLocation(offset, box.yMin())
        else:
            inst.setLocation(box.xMin(), offset)
        inst.setPlacementStatus("FIRM")
        print(f"pad {name:22s} {side:5s} slot {slot:2d} at {offset / 1000:8.1f} um")

design.writeDb(sys.argv[2])
