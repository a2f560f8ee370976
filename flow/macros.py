# =============================================================================
# macros.py: SRAM places, halos, blockages and the spine region
# =============================================================================

import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_plan import CHANNEL_BLOCKAGES, REGIONS, SRAM_HALO, SRAM_PLACES, find_srams, pin_face

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
core = block.getCoreArea()


def dbu(microns):
    return design.micronToDBU(microns)


# =============================================================================
# SRAMs by query
# =============================================================================
srams, strays = find_srams(block)
missing = sorted(set(SRAM_PLACES) - set(srams))
if missing or strays:
    sys.exit(f"macros.py: SRAMs not found {missing}, macros outside the plan {strays}")

# =============================================================================
# Places and orientations
# =============================================================================
for key, (x, y, orient, face) in sorted(SRAM_PLACES.items()):
    inst = srams[key]
    inst.setOrient(orient)
    inst.setLocation(core.xMin() + dbu(x), core.yMin() + dbu(y))
    inst.setPlacementStatus("FIRM")

    facing = pin_face(inst)
    if facing != face:
        sys.exit(f"macros.py: {inst.getName()} faces its pins {facing}, planned {face}")

    halo = dbu(SRAM_HALO)
    odb.dbBox_create(inst, halo, halo, halo, halo)
    print(f"sram {key[0]}[{key[1]}] {inst.getName()} {orient} at "
          f"({x:.2f}, {y:.2f}) um in the core, pins {facing}")

# =============================================================================
# Legality
# =============================================================================
grid = block.getTech().getManufacturingGrid()
site = block.getRows()[0].getSite()
boxes = {inst.getName(): inst.getBBox() for inst in srams.values()}
faults = []
for name, box in boxes.items():
    if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and
            core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
        faults.append(f"{name} leaves the core")
    if box.xMin() % grid or box.yMin() % grid:
        faults.append(f"{name} is off the manufacturing grid")
    if (box.xMin() - core.xMin()) % site.getWidth() or (box.yMin() - core.yMin()) % site.getHeight():
        faults.append(f"{name} is off the site grid")
names = sorted(boxes)
for first, name in enumerate(names):
    for other in names[first + 1:]:
        one, two = boxes[name], boxes[other]
        if (one.xMin() < two.xMax() and two.xMin() < one.xMax() and
                one.yMin() < two.yMax() and two.yMin() < one.yMax()):
            faults.append(f"{name} overlaps {other}")
if faults:
    sys.exit("macros.py: " + "; ".join(faults))

# =============================================================================
# Rows around the halos
# =============================================================================
design.evalTclString(f"cut_rows -halo_width_x {SRAM_HALO} -halo_width_y {SRAM_HALO}")

# =============================================================================
# Channel blockages
# =============================================================================
for x1, y1, x2, y2 in CHANNEL_BLOCKAGES:
    blockage = odb.dbBlockage_create(block, core.xMin() + dbu(x1), core.yMin() + dbu(y1),
                                     core.xMin() + dbu(x2), core.yMin() + dbu(y2))
    blockage.setSoft()
    print(f"soft blockage ({x1:.2f}, {y1:.2f}) to ({x2:.2f}, {y2:.2f}) um in the core")

# =============================================================================
# Regions
# =============================================================================
# The placer keeps other cells out of an inclusive region too, which leaves
# the spine to the lanes and the crossbar.
for name, (box, patterns) in REGIONS.items():
    region = odb.dbRegion_create(block, name)
    region.setRegionType("INCLUSIVE")
    x1, y1, x2, y2 = box
    odb.dbBox_create(region, core.xMin() + dbu(x1), core.yMin() + dbu(y1), core.xMin() + dbu(x2), core.yMin() + dbu(y2))
    group = odb.dbGroup_create(region, name)
    units = [re.compile(pattern) for pattern in patterns]
    members = 0
    for inst in block.getInsts():
        if inst.getMaster().getType() == "CORE" and any(unit.search(inst.getName().replace("\\", "")) for unit in units):
            group.addInst(inst)
            members += 1
    if members == 0:
        sys.exit(f"macros.py: no cell found for the {name} region")
    print(f"{name} region ({x1:.0f}, {y1:.0f}) to ({x2:.0f}, {y2:.0f}) um in the core, {members} cells")

design.writeDb(sys.argv[2])
