# =============================================================================
# spare_check.py: spare groups, their ties and their reach
# =============================================================================

import argparse
import os
import re
import sys
from collections import Counter

import numpy as np
import odb
from openroad import Design, Tech

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
from layout_plan import CHANNEL_BLOCKAGES, SRAM_HALO, TRUNK_GAP

GROUP_MIX = {
    "sg13g2_sdfrbpq_1":     2,
    "sg13g2_buf_8":         1,
    "sg13g2_slgcp_1":       1,
    "sg13g2_buf_4":         1,
    "sg13g2_dlygate4sd3_1": 1,
    "sg13g2_inv_2":         2,
    "sg13g2_nand2_1":       2,
    "sg13g2_nor2_1":        2,
    "sg13g2_nand3_1":       1,
    "sg13g2_nor3_1":        1,
    "sg13g2_a21oi_1":       1,
    "sg13g2_o21ai_1":       1,
    "sg13g2_xor2_1":        1,
    "sg13g2_mux2_1":        1,
    "sg13g2_tielo":         6,
    "sg13g2_tiehi":         1,
}
GROUP_CELLS     = sum(GROUP_MIX.values())
TIE_PINS        = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
TIE_LOADS       = 8
SPARE_NAME      = re.compile(r"spare_(\d\d)_(\w+)_(\d+)")

CONTROL_UNITS   = ("pkt_rx", "cfg_decoder", "event_pkt", "max_tracker", "node_seq")
DATAPATH_UNITS  = ("stack_lane", "read_xbar", "cf_frontend", "ring_writer")
CELLS_PER_GROUP = {**{unit: 400 for unit in CONTROL_UNITS}, **{unit: 1500 for unit in DATAPATH_UNITS}}
NEAR_UM         = 150.0
SECOND_UM       = 300.0
CELL_UM         = 300.0
UNIT_REACH_UM   = 100.0

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("--drop-group", metavar="busiest|GG",
                    help="group to remove in memory before the checks: the busiest one or a group number")
arguments = parser.parse_args()

results = []


def report(ok, check, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {check} {detail}")


def finish():
    print(f"spare_check: {sum(results)} passed, {len(results) - sum(results)} failed")
    sys.exit(0 if results and all(results) else 1)


if not os.path.isfile(arguments.odb):
    report(False, "database", f"{arguments.odb} not found")
    finish()

tech = Tech()
design = Design(tech)
design.readDb(arguments.odb)
block = design.getBlock()
core = block.getCoreArea()
units = block.getDbUnitsPerMicron()


def unit_of(name):
    found = re.match(r"u_core\.u_([a-z0-9_]+)", name.replace("\\", ""))
    return found.group(1) if found else None


def core_box(box):
    return ((box.xMin() - core.xMin()) / units, (box.yMin() - core.yMin()) / units,
            (box.xMax() - core.xMin()) / units, (box.yMax() - core.yMin()) / units)


def centre(inst):
    x1, y1, x2, y2 = core_box(inst.getBBox())
    return (x1 + x2) / 2, (y1 + y2) / 2


def read_groups():
    groups = {}
    strays = []
    for inst in block.getInsts():
        if not inst.getName().startswith("spare_"):
            continue
        found = SPARE_NAME.fullmatch(inst.getName())
        if found is None or f"sg13g2_{found.group(2)}" != inst.getMaster().getName():
            strays.append(inst.getName())
        else:
            groups.setdefault(found.group(1), []).append(inst)
    return groups, strays


def group_box(insts):
    boxes = [core_box(inst.getBBox()) for inst in insts]
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# Distance is Manhattan, from a cell's centre to the nearest point of a group's box.
def distances(points, boxes):
    x = points[:, 0:1]
    y = points[:, 1:2]
    x1, y1, x2, y2 = (boxes[:, index][None, :] for index in range(4))
    return np.maximum(np.maximum(x1 - x, x - x2), 0) + np.maximum(np.maximum(y1 - y, y - y2), 0)


start_cells = [inst for inst in block.getInsts()
               if inst.getMaster().getType() == "CORE" and not inst.getName().startswith("spare_")]
registers = [inst for inst in start_cells if unit_of(inst.getName()) in CONTROL_UNITS and inst.getMaster().isSequential()
             and "lgcp" not in inst.getMaster().getName() and not inst.getMaster().getName().startswith("sg13g2_dl")]
register_xy = np.array([centre(inst) for inst in registers]).reshape(-1, 2)

groups, strays = read_groups()
if not groups and not strays:
    report(False, "groups", f"no spare cell in {arguments.odb}")
    finish()

# =============================================================================
# Group removed in memory
# =============================================================================
if arguments.drop_group:
    numbers = sorted(groups)
    if arguments.drop_group == "busiest":
        boxes = np.array([group_box(groups[number]) for number in numbers])
        nearest = Counter(np.argmin(distances(register_xy, boxes), axis=1).tolist()) if len(registers) else Counter()
        index, count = max(nearest.items(), key=lambda item: item[1], default=(0, 0))
        dropped = numbers[index] if numbers else None
    else:
        dropped = arguments.drop_group.zfill(2)
        count = None
    if dropped not in groups:
        report(False, "drop group", f"{arguments.drop_group} not found among {len(groups)} groups")
        finish()
    # The spares are placed as dont-touch, which OpenDB refuses to destroy.
    for inst in groups[dropped]:
        inst.setDoNotTouch(False)
        odb.dbInst_destroy(inst)
    groups, strays = read_groups()
    nearest_note = f", the nearest group of {count} control registers" if count is not None else ""
    print(f"dropped group {dropped}{nearest_note}, in memory only")

numbers = sorted(groups)
boxes = np.array([group_box(groups[number]) for number in numbers]).reshape(-1, 4)
spares = [inst for number in numbers for inst in groups[number]] + [block.findInst(name) for name in strays]

# =============================================================================
# Groups
# =============================================================================
off_mix = []
for number in numbers:
    masters = Counter(inst.getMaster().getName() for inst in groups[number])
    indices = {}
    for inst in groups[number]:
        indices.setdefault(inst.getMaster().getName(), []).append(int(SPARE_NAME.fullmatch(inst.getName()).group(3)))
    if masters != Counter(GROUP_MIX) or any(sorted(found) != list(range(len(found))) for found in indices.values()):
        off_mix.append(number)

spare_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in spares) / units / units
core_area = core.dx() * core.dy() / units / units
spans = (boxes[:, 2] - boxes[:, 0]) + (boxes[:, 3] - boxes[:, 1])
widest = int(np.argmax(spans)) if len(numbers) else None
widest_note = (f", widest group {numbers[widest]} {boxes[widest, 2] - boxes[widest, 0]:.1f} x "
               f"{boxes[widest, 3] - boxes[widest, 1]:.1f} um") if widest is not None else ""
report(bool(numbers) and not off_mix and not strays, "groups",
       f"{len(numbers)} groups, {len(spares)} cells, {spare_area:.0f} um2, {100 * spare_area / core_area:.2f} % of the core"
       f"{widest_note}, off the mix of {GROUP_CELLS} cells {off_mix[:4]}, unparsed names {strays[:3]}")

# =============================================================================
# Ties
# =============================================================================
tie_nets = {}
for inst in spares:
    pin = TIE_PINS.get(inst.getMaster().getName())
    net = inst.findITerm(pin).getNet() if pin else None
    if net is not None:
        tie_nets[net.getId()] = net

inputs = 0
open_pins = []
off_ties = []
driven = []
for inst in spares:
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        label = f"{inst.getName()}/{iterm.getMTerm().getName()}"
        net = iterm.getNet()
        if iterm.getIoType() == "INPUT":
            inputs += 1
            if net is None:
                open_pins.append(label)
            elif net.getId() not in tie_nets:
                off_ties.append(label)
        elif net is not None and inst.getMaster().getName() not in TIE_PINS:
            driven.append(label)

crowded = []
foreign = []
shorted = []
most_loads = 0
for net in tie_nets.values():
    loads = [iterm for iterm in net.getITerms() if iterm.getIoType() == "INPUT"]
    drivers = [iterm for iterm in net.getITerms() if iterm.getIoType() != "INPUT"]
    most_loads = max(most_loads, len(loads))
    if len(loads) > TIE_LOADS:
        crowded.append(f"{net.getName()}:{len(loads)}")
    if len(drivers) != 1:
        shorted.append(net.getName())
    foreign += [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in loads
                if not iterm.getInst().getName().startswith("spare_")]
    foreign += [term.getName() for term in net.getBTerms()]
report(inputs > 0 and not (open_pins or off_ties or driven or crowded or foreign or shorted), "ties",
       f"{inputs} inputs on {len(tie_nets)} tie nets of at most {most_loads} loads, open {len(open_pins)} {open_pins[:3]}, "
       f"off the ties {len(off_ties)} {off_ties[:2]}, above {TIE_LOADS} loads {crowded[:2]}, other loads {foreign[:2]}, "
       f"other drivers {shorted[:2]}, connected outputs {driven[:2]}")

# =============================================================================
# Keep-outs
# =============================================================================
keep_outs = [("trunk gap", TRUNK_GAP)]
keep_outs += [(f"channel {index}", box) for index, box in enumerate(CHANNEL_BLOCKAGES) if tuple(box) != tuple(TRUNK_GAP)]
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        x1, y1, x2, y2 = core_box(inst.getBBox())
        keep_outs.append((inst.getName(), (x1 - SRAM_HALO, y1 - SRAM_HALO, x2 + SRAM_HALO, y2 + SRAM_HALO)))
inside = []
for inst in spares:
    x1, y1, x2, y2 = core_box(inst.getBBox())
    inside += [f"{inst.getName()} in {name}" for name, (kx1, ky1, kx2, ky2) in keep_outs
               if x1 < kx2 and kx1 < x2 and y1 < ky2 and ky1 < y2]
report(not inside, "keep-outs", f"{len(inside)} spare cells in the channel mouths, the trunk gap or an SRAM halo "
       f"of {SRAM_HALO:.0f} um, first {inside[:2]}")

# =============================================================================
# Control registers
# =============================================================================
register_reach = np.sort(distances(register_xy, boxes), axis=1)
if register_reach.shape[1] < 2:
    register_reach = np.hstack([register_reach, np.full((len(registers), 2 - register_reach.shape[1]), np.inf)])
first = register_reach[:, 0]
second = register_reach[:, 1]
register_units = [unit_of(inst.getName()) for inst in registers]

print(f"{'control unit':<14} {'registers':>9} {'nearest max um':>15} {'second max um':>14} {'short':>6}")
for unit in CONTROL_UNITS:
    mine = np.array([found == unit for found in register_units])
    if not mine.any():
        print(f"{unit:<14} {0:>9}")
        continue
    short = int(((first > NEAR_UM) | (second > SECOND_UM))[mine].sum())
    print(f"{unit:<14} {int(mine.sum()):>9} {first[mine].max():>15.1f} {second[mine].max():>14.1f} {short:>6}")

if len(registers):
    worst_first = int(np.argmax(first))
    worst_second = int(np.argmax(second))
    report(bool((first <= NEAR_UM).all() and (second <= SECOND_UM).all()), "control registers",
           f"{len(registers)} registers, nearest group at most {first[worst_first]:.1f} um "
           f"({registers[worst_first].getName()}), second group at most {second[worst_second]:.1f} um "
           f"({registers[worst_second].getName()}), {int((first > NEAR_UM).sum())} beyond {NEAR_UM:.0f} um of one group, "
           f"{int((second > SECOND_UM).sum())} beyond {SECOND_UM:.0f} um of two")
else:
    report(False, "control registers", "no register found in the control units")

# =============================================================================
# Start cells
# =============================================================================
cell_xy = np.array([centre(inst) for inst in start_cells]).reshape(-1, 2)
cell_reach = distances(cell_xy, boxes).min(axis=1) if len(numbers) else np.full(len(start_cells), np.inf)
worst_cell = int(np.argmax(cell_reach))
report(bool((cell_reach <= CELL_UM).all()), "cells",
       f"{len(start_cells)} start cells, nearest group at most {cell_reach[worst_cell]:.1f} um "
       f"({start_cells[worst_cell].getName()}), {int((cell_reach > CELL_UM).sum())} beyond {CELL_UM:.0f} um")

# =============================================================================
# Groups by unit
# =============================================================================
# For the record only: a group counts to the unit with the most start cells
# within 100 um of its centre. Clock, repair and hold buffers belong to no
# unit and are not counted.
cell_units = np.array([unit_of(inst.getName()) or "" for inst in start_cells])
group_units = Counter()
for x1, y1, x2, y2 in boxes:
    near = np.abs(cell_xy[:, 0] - (x1 + x2) / 2) + np.abs(cell_xy[:, 1] - (y1 + y2) / 2) <= UNIT_REACH_UM
    counted = Counter(unit for unit in cell_units[near].tolist() if unit)
    group_units[max(counted, key=counted.get) if counted else "none"] += 1
unit_cells = Counter(cell_units.tolist())

print(f"{'unit':<14} {'cells':>6} {'cells per group':>15} {'guide':>6} {'groups':>7}")
for unit, per_group in CELLS_PER_GROUP.items():
    print(f"{unit:<14} {unit_cells[unit]:>6} {per_group:>15} {unit_cells[unit] / per_group:>6.1f} {group_units[unit]:>7}")
for unit in sorted(set(group_units) - set(CELLS_PER_GROUP) - {"none"}):
    print(f"{unit:<14} {unit_cells[unit]:>6} {'-':>15} {'-':>6} {group_units[unit]:>7}")
if group_units["none"]:
    print(f"{'none':<14} {'-':>6} {'-':>15} {'-':>6} {group_units['none']:>7}")

finish()
