# =============================================================================
# spares_place.py: spare groups placed and tied on release 1.1's layout
# =============================================================================

import argparse
import os
import re
import sys

import numpy as np
import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_plan import CHANNEL_BLOCKAGES, SRAM_HALO, TRUNK_GAP

parser = argparse.ArgumentParser()
parser.add_argument("start", help="release 1.1's final database")
parser.add_argument("out", help="database with the spares placed and tied, not routed")
parser.add_argument("--def-out", required=True, help="the same, as DEF for the routing session")
parser.add_argument("--list", required=True, help="spare list: name, cell, group, place, tie net")
parser.add_argument("--groups", required=True, help="group table: centre, window, nearest unit")
parser.add_argument("--avoid", help="cell places (x y in um) where the router found no pin access")
arguments = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(arguments.start)
block = design.getBlock()
db_tech = block.getTech()
units = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_x = core.xMin() / units
core_y = core.yMin() / units

# =============================================================================
# Group mix
# =============================================================================
# The register is the design's own scan flop, sdfrbpq_1. Every input is
# tied low, so that the flops sit in reset and every gate has a known
# output. The tiehi is left unconnected for a later change that needs a 1.
GROUP_MIX = [
    ("sdfrbpq_1", 2), ("buf_8", 1), ("slgcp_1", 1), ("buf_4", 1), ("dlygate4sd3_1", 1),
    ("inv_2", 2), ("nand2_1", 2), ("nor2_1", 2), ("nand3_1", 1), ("nor3_1", 1),
    ("a21oi_1", 1), ("o21ai_1", 1), ("xor2_1", 1), ("mux2_1", 1), ("tielo", 6), ("tiehi", 1),
]

# Packing order: a tie cell every few cells, so that each tie net stays short.
PACK_ORDER = [
    "tielo_0", "sdfrbpq_1_0", "inv_2_0", "tielo_1", "sdfrbpq_1_1", "inv_2_1",
    "tielo_2", "slgcp_1_0", "buf_8_0", "nand2_1_0", "tielo_3", "nand2_1_1", "nor2_1_0",
    "nor2_1_1", "tiehi_0", "tielo_4", "nand3_1_0", "nor3_1_0", "a21oi_1_0", "buf_4_0",
    "tielo_5", "o21ai_1_0", "xor2_1_0", "mux2_1_0", "dlygate4sd3_1_0",
]
TIE_LOADS = 8

CONTROL_UNITS  = ("pkt_rx", "cfg_decoder", "event_pkt", "max_tracker", "node_seq")
DATAPATH_UNITS = ("stack_lane", "read_xbar", "cf_frontend", "ring_writer")
CELLS_PER_GROUP = {unit: 400 for unit in CONTROL_UNITS} | {unit: 1500 for unit in DATAPATH_UNITS}

# Targets are 150 um to one group and 300 um to two for control registers,
# and 300 um to one group for every cell. Centres are chosen against
# slightly tighter radii, and the placed groups are measured again.
NEAR_UM   = 145.0
SECOND_UM = 295.0
CELL_UM   = 295.0
GRID_UM   = 10.0
WINDOW_UM = 20.0       # half width of a group's window at first
LOGIC_UM  = 40.0       # half width of the box that must hold logic
LOGIC_CELLS = 1
FREE_FACTOR = 1.0      # free area in the window against the group's area
GROUP_SPACING_UM = 60.0
TABLE_GROUPS = 3

# =============================================================================
# Start cells, registers and free sites
# =============================================================================
def centre(box):
    return ((box.xMin() + box.xMax()) / 2 / units - core_x, (box.yMin() + box.yMax()) / 2 / units - core_y)


def unit_of(name):
    found = re.match(r"u_core\.u_(\w+?)(\[\d+\])?\.", name.replace("\\", ""))
    return found.group(1) if found else None


cells = []
registers = []
fillers = []
srams = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        srams.append(inst)
        continue
    if master.getType() == "CORE_SPACER":
        fillers.append(inst)
        continue
    if master.getType() != "CORE":
        continue
    if inst.getName().startswith("spare_"):
        sys.exit(f"spares_place: {inst.getName()} is already in the start database")
    x, y = centre(inst.getBBox())
    unit = unit_of(inst.getName())
    cells.append((x, y, unit))
    name = master.getName()
    if unit in CONTROL_UNITS and master.isSequential() and "lgcp" not in name and not name.startswith("sg13g2_dl"):
        registers.append((x, y))

cell_xy = np.array([(x, y) for x, y, _ in cells])
cell_units = [unit for _, _, unit in cells]
register_xy = np.array(registers)
print(f"spares_place: {len(cells)} start cells, {len(registers)} control registers, {len(fillers)} fillers")

# Keep-outs in core coordinates: the channel mouths, the trunk gap and the
# SRAMs grown by their halo.
keep_outs = [tuple(box) for box in CHANNEL_BLOCKAGES] + [tuple(TRUNK_GAP)]
for inst in srams:
    box = inst.getBBox()
    keep_outs.append((box.xMin() / units - core_x - SRAM_HALO, box.yMin() / units - core_y - SRAM_HALO,
                      box.xMax() / units - core_x + SRAM_HALO, box.yMax() / units - core_y + SRAM_HALO))

# =============================================================================
# Candidate centres
# =============================================================================
# On a 10 um grid: enough free sites in the window, logic in the box around
# it, and no keep-out within the window.
size_x = core.dx() / units
size_y = core.dy() / units
bins_x = int(np.ceil(size_x / GRID_UM))
bins_y = int(np.ceil(size_y / GRID_UM))
free_map = np.zeros((bins_x, bins_y))
for inst in fillers:
    box = inst.getBBox()
    x, y = centre(box)
    area = (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / units / units
    free_map[min(int(x // GRID_UM), bins_x - 1), min(int(y // GRID_UM), bins_y - 1)] += area
cell_map = np.zeros((bins_x, bins_y))
for x, y in cell_xy:
    cell_map[min(int(x // GRID_UM), bins_x - 1), min(int(y // GRID_UM), bins_y - 1)] += 1


def box_sum(grid, half):
    reach = int(round(half / GRID_UM))
    total = np.pad(grid, reach).cumsum(0).cumsum(1)
    total = np.pad(total, ((1, 0), (1, 0)))
    span = 2 * reach + 1
    return total[span:, span:] - total[:-span, span:] - total[span:, :-span] + total[:-span, :-span]


group_area = sum(count * block.getDb().findMaster(f"sg13g2_{cell}").getWidth() *
                 block.getDb().findMaster(f"sg13g2_{cell}").getHeight() for cell, count in GROUP_MIX) / units / units
free_near = box_sum(free_map, WINDOW_UM)
logic_near = box_sum(cell_map, LOGIC_UM)
grid_x = (np.arange(bins_x) + 0.5) * GRID_UM
grid_y = (np.arange(bins_y) + 0.5) * GRID_UM
valid = (free_near >= FREE_FACTOR * group_area) & (logic_near >= LOGIC_CELLS)
for x1, y1, x2, y2 in keep_outs:
    valid[(grid_x[:, None] > x1 - WINDOW_UM) & (grid_x[:, None] < x2 + WINDOW_UM) &
          (grid_y[None, :] > y1 - WINDOW_UM) & (grid_y[None, :] < y2 + WINDOW_UM)] = False
index_x, index_y = np.nonzero(valid)
candidates = np.stack([grid_x[index_x], grid_y[index_y]], axis=1)
print(f"spares_place: group area {group_area:.1f} um2, {len(candidates)} candidate centres")

# =============================================================================
# Group centres
# =============================================================================
# Greedy cover: each pick serves the most control registers still without a
# group within NEAR_UM, then those without a second within SECOND_UM, then
# the cells without a group within CELL_UM, counted in 20 um bins.
def manhattan(points, others):
    return np.abs(points[:, None, 0] - others[None, :, 0]) + np.abs(points[:, None, 1] - others[None, :, 1])


cell_bins = {}
for x, y in cell_xy:
    key = (int(x // 20), int(y // 20))
    cell_bins[key] = cell_bins.get(key, 0) + 1
bin_xy = np.array([((i + 0.5) * 20, (j + 0.5) * 20) for i, j in cell_bins])
bin_count = np.array(list(cell_bins.values()), dtype=float)

register_near = (manhattan(candidates, register_xy) <= NEAR_UM).astype(np.float32)
register_second = (manhattan(candidates, register_xy) <= SECOND_UM).astype(np.float32)
bin_near = (manhattan(candidates, bin_xy) <= CELL_UM).astype(np.float32)

centres = []
near_count = np.zeros(len(register_xy))
second_count = np.zeros(len(register_xy))
bin_covered = np.zeros(len(bin_xy), dtype=bool)


def take(choice, reason):
    point = candidates[choice]
    centres.append((float(point[0]), float(point[1]), reason))
    near_count[:] += register_near[choice]
    second_count[:] += register_second[choice]
    bin_covered[:] |= bin_near[choice] > 0


while True:
    need = (register_near @ (near_count == 0).astype(np.float32)) * 10.0 + \
           (register_second @ (second_count < 2).astype(np.float32)) * 4.0 + \
           (bin_near @ (bin_count * ~bin_covered).astype(np.float32)) * 0.5
    for x, y, _ in centres:
        need[np.abs(candidates[:, 0] - x) + np.abs(candidates[:, 1] - y) < GROUP_SPACING_UM] = 0
    choice = int(np.argmax(need))
    if need[choice] <= 0:
        break
    take(choice, "cover")

# Picks that later picks made redundant are dropped, latest first.
chosen = [int(np.nonzero((candidates[:, 0] == x) & (candidates[:, 1] == y))[0][0]) for x, y, _ in centres]
for choice in list(reversed(chosen)):
    rest = [other for other in chosen if other != choice]
    if ((register_near[rest].sum(0) > 0).all() and (register_second[rest].sum(0) >= 2).all() and
            (bin_near[rest].sum(0) > 0).all()):
        chosen = rest
centres = [(float(candidates[c][0]), float(candidates[c][1]), "cover") for c in chosen]
near_count[:] = register_near[chosen].sum(0)
second_count[:] = register_second[chosen].sum(0)
bin_covered[:] = bin_near[chosen].sum(0) > 0
print(f"spares_place: {len(centres)} groups cover the registers and cells")
uncovered = int((near_count == 0).sum() + (second_count < 2).sum() + (~bin_covered).sum())
if uncovered:
    print(f"spares_place: {uncovered} registers or cell bins out of reach of the candidate centres")

# Each table's channel, where its node_seq registers lie against its pins
# over 780 um, holds at least three groups.
tables = sorted((inst for inst in srams if inst.getMaster().getName().endswith("2048x64_c2_bm_bist")),
                key=lambda inst: inst.getName())
for inst in tables:
    box = inst.getBBox()
    x1 = box.xMin() / units - core_x
    x2 = box.xMax() / units - core_x
    south = inst.getOrient() == "MX"
    y1 = box.yMax() / units - core_y if south else box.yMin() / units - core_y - 100.0
    y2 = y1 + 100.0
    inside = (candidates[:, 0] >= x1) & (candidates[:, 0] <= x2) & (candidates[:, 1] >= y1) & (candidates[:, 1] <= y2)
    while sum(1 for x, y, _ in centres if x1 <= x <= x2 and y1 <= y <= y2) < TABLE_GROUPS:
        distance = np.array([min([abs(point[0] - x) + abs(point[1] - y) for x, y, _ in centres] or [1e9])
                             for point in candidates])
        score = np.where(inside, distance, -1.0)
        choice = int(np.argmax(score))
        if score[choice] < GROUP_SPACING_UM:
            sys.exit(f"spares_place: no room for {TABLE_GROUPS} groups along the channel of {inst.getName()}")
        take(choice, "table channel")

# Units below one group per CELLS_PER_GROUP cells get more, each at the
# unit's cells farthest from a group.
def unit_of_group(x, y):
    near = np.abs(cell_xy[:, 0] - x) + np.abs(cell_xy[:, 1] - y) <= 100.0
    counts = {}
    for flag, unit in zip(near, cell_units):
        if flag and unit in CELLS_PER_GROUP:
            counts[unit] = counts.get(unit, 0) + 1
    return max(counts, key=counts.get) if counts else None


unit_cells = {unit: np.array([xy for xy, name in zip(cell_xy, cell_units) if name == unit]) for unit in CELLS_PER_GROUP}
for unit, per_group in CELLS_PER_GROUP.items():
    wanted = max(1, round(len(unit_cells[unit]) / per_group))
    while sum(1 for x, y, _ in centres if unit_of_group(x, y) == unit) < wanted:
        points = unit_cells[unit]
        reach = manhattan(candidates, points) <= 150.0
        far = np.array([min(abs(x - cx) + abs(y - cy) for cx, cy, _ in centres) for x, y in points]) > 150.0
        score = reach.astype(np.float32) @ far.astype(np.float32)
        for x, y, _ in centres:
            score[np.abs(candidates[:, 0] - x) + np.abs(candidates[:, 1] - y) < GROUP_SPACING_UM] = 0
        choice = int(np.argmax(score))
        if score[choice] <= 0:
            break
        take(choice, f"{unit} share")

# =============================================================================
# Placement
# =============================================================================
# Each group is packed into the filler sites of its window, nearest rows
# first, and the window grows until the group fits. Fillers under the new
# cells are removed, and the finish stage fills what stays free.
rows = sorted(block.getRows(), key=lambda row: row.getBBox().yMin())
row_orient = {row.getBBox().yMin(): row.getOrient() for row in rows}
filler_runs = {}
for inst in fillers:
    box = inst.getBBox()
    filler_runs.setdefault(box.yMin(), []).append([box.xMin(), box.xMax()])
for y in filler_runs:
    merged = []
    for x1, x2 in sorted(filler_runs[y]):
        if merged and merged[-1][1] == x1:
            merged[-1][1] = x2
        else:
            merged.append([x1, x2])
    filler_runs[y] = merged
row_height = rows[0].getBBox().yMax() - rows[0].getBBox().yMin()
site_width = rows[0].getSite().getWidth()
row_left = rows[0].getBBox().xMin()
taken = {}

# A grown window must not reach into a keep-out either.
blocked_runs = {}
for y in filler_runs:
    for x1, y1, x2, y2 in keep_outs:
        if (y1 + core_y) * units < y + row_height and y < (y2 + core_y) * units:
            blocked_runs.setdefault(y, []).append((int((x1 + core_x) * units), int((x2 + core_x) * units)))


# The start nets' wiring stays, and Metal2 over a former filler site can
# sit on a spare pin's only via spot. A cell therefore goes only where each
# pin that must be tied has a spot with no start wire on Metal2 within
# ACCESS_UM, and where no start wire on Metal1 lies within METAL1_UM.
ACCESS_UM = 0.45
METAL1_UM = 0.25
row_bottom = rows[0].getBBox().yMin()
wire_shapes = {"Metal1": {}, "Metal2": {}}


def add_shape(layer, x1, y1, x2, y2):
    if layer not in wire_shapes:
        return
    margin = int(ACCESS_UM * units) + row_height
    for row in range((y1 - margin - row_bottom) // row_height, (y2 + margin - row_bottom) // row_height + 1):
        wire_shapes[layer].setdefault(row, []).append((x1, y1, x2, y2))


# The grid's via stacks down to the rails put Metal2 pads under every strap.
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                origin_x, origin_y = box.getViaXY()
                for part in via.getBoxes():
                    if part.getTechLayer() is not None and part.getTechLayer().getName() == "Metal2":
                        add_shape("Metal2", part.xMin() + origin_x, part.yMin() + origin_y,
                                  part.xMax() + origin_x, part.yMax() + origin_y)
            elif box.getTechLayer().getName() == "Metal2":
                add_shape("Metal2", box.xMin(), box.yMin(), box.xMax(), box.yMax())

for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.getSigType() in ("POWER", "GROUND"):
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                for part in via.getBoxes():
                    layer = part.getTechLayer()
                    if layer is not None:
                        add_shape(layer.getName(), part.xMin() + shape.point.x(), part.yMin() + shape.point.y(),
                                  part.xMax() + shape.point.x(), part.yMax() + shape.point.y())
            else:
                add_shape(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
            shape = odb.dbWirePathShape()
wire_shapes = {layer: {row: np.array(boxes) for row, boxes in by_row.items()} for layer, by_row in wire_shapes.items()}

# Vias reach a pin on the vertical Metal2 tracks or at the pin's middle.
metal2_grid = block.findTrackGrid(db_tech.findLayer("Metal2"))
track_origin, track_count, track_pitch = metal2_grid.getGridPatternX(0)

pin_offsets = {}


def pins_to_tie(cell, orient):
    """Boxes of the pins that get a tie net, relative to the cell's place."""
    if (cell, orient) not in pin_offsets:
        probe = odb.dbInst_create(block, block.getDb().findMaster(f"sg13g2_{cell}"), "spare_probe")
        probe.setOrient(orient)
        probe.setLocation(0, 0)
        boxes = []
        for iterm in probe.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            if iterm.isInputSignal() or (cell == "tielo" and iterm.getMTerm().getName() == "L_LO"):
                box = iterm.getBBox()
                boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        odb.dbInst_destroy(probe)
        pin_offsets[(cell, orient)] = boxes
    return pin_offsets[(cell, orient)]


# Places where the router found no access to a spare pin, from an earlier
# routing attempt, are left out.
avoid = []
if arguments.avoid and os.path.exists(arguments.avoid):
    with open(arguments.avoid) as lines:
        avoid = [tuple(int(float(value) * units) for value in line.split()[:2]) for line in lines if line.strip()]
AVOID_UM = 30.0


def site_clear(cell, orient, x, y, width):
    reach = int(AVOID_UM * units)
    if any(x - reach <= avoid_x <= x + width + reach and y - reach <= avoid_y <= y + row_height + reach
           for avoid_x, avoid_y in avoid):
        return False
    row = (y - row_bottom) // row_height
    metal1 = wire_shapes["Metal1"].get(row)
    if metal1 is not None:
        margin = int(METAL1_UM * units)
        if np.any((metal1[:, 0] < x + width + margin) & (metal1[:, 2] > x - margin) &
                  (metal1[:, 1] < y + row_height) & (metal1[:, 3] > y)):
            return False
    metal2 = wire_shapes["Metal2"].get(row)
    if metal2 is None:
        return True
    margin = int(ACCESS_UM * units)
    for px1, py1, px2, py2 in pins_to_tie(cell, orient):
        px1 += x
        px2 += x
        py1 += y
        py2 += y
        near = metal2[(metal2[:, 0] < px2 + margin) & (metal2[:, 2] > px1 - margin) &
                      (metal2[:, 1] < py2 + margin) & (metal2[:, 3] > py1 - margin)]
        first = track_origin + -(-(px1 - track_origin) // track_pitch) * track_pitch
        spots = list(range(first, px2 + 1, track_pitch)) + [(px1 + px2) // 2]
        if not any(not np.any((near[:, 0] < spot + margin) & (near[:, 2] > spot - margin)) for spot in spots):
            return False
    return True


def pack(group, cx, cy, half):
    """Places of the group's cells in free sites within half um of the
    centre, or None where they do not fit."""
    x_low = int((cx - half + core_x) * units)
    x_high = int((cx + half + core_x) * units)
    y_low = (cy - half + core_y) * units
    y_high = (cy + half + core_y) * units
    centre_x = (cx + core_x) * units
    centre_y = (cy + core_y) * units
    slots = []
    for y, runs in filler_runs.items():
        if y < y_low or y + row_height > y_high:
            continue
        for x1, x2 in runs:
            free = [[max(x1, x_low), min(x2, x_high)]]
            for used1, used2 in taken.get(y, []) + blocked_runs.get(y, []):
                free = [part for start, end in free
                        for part in ([start, min(end, used1)], [max(start, used2), end]) if part[1] > part[0]]
            for start, end in free:
                start = row_left + -(-(start - row_left) // site_width) * site_width
                if end - start <= 0:
                    continue
                slots.append([abs(y + row_height / 2 - centre_y) + abs((start + end) / 2 - centre_x) / 4,
                              y, start, end])
    slots.sort()
    places = {}
    for name in PACK_ORDER:
        cell = name.rsplit("_", 1)[0]
        width = block.getDb().findMaster(f"sg13g2_{cell}").getWidth()
        found = None
        for slot in slots:
            for x in range(slot[2], slot[3] - width + 1, site_width):
                if site_clear(cell, row_orient[slot[1]], x, slot[1], width):
                    found = (slot, x)
                    break
            if found:
                break
        if not found:
            return None
        slot, x = found
        places[name] = (x, slot[1])
        if x > slot[2]:
            slots.append([slot[0], slot[1], slot[2], x])
        slot[2] = x + width
    return places


def make_group(group, cx, cy):
    """Packs the group at its centre or, where the sites there are taken or
    covered by start wiring, at the nearest candidate centre that fits."""
    nearby = np.abs(candidates[:, 0] - cx) + np.abs(candidates[:, 1] - cy)
    order = [(cx, cy)] + [tuple(candidates[index]) for index in np.argsort(nearby)[:160:4]
                          if 0 < nearby[index] <= 4 * WINDOW_UM]
    places = None
    for place_x, place_y in order:
        for half in (WINDOW_UM, 1.5 * WINDOW_UM, 2 * WINDOW_UM):
            places = pack(group, place_x, place_y, half)
            if places:
                break
        if places:
            break
    if not places:
        print(f"spares_place: no room for a group within {4 * WINDOW_UM:.0f} um of ({cx:.0f}, {cy:.0f}) um")
        return None
    made = {}
    for name in PACK_ORDER:
        master = block.getDb().findMaster(f"sg13g2_{name.rsplit('_', 1)[0]}")
        inst = odb.dbInst_create(block, master, f"spare_{group:02d}_{name}")
        if inst is None:
            sys.exit(f"spares_place: spare_{group:02d}_{name} could not be made")
        x, y = places[name]
        inst.setOrient(row_orient[y])
        inst.setLocation(x, y)
        inst.setPlacementStatus("FIRM")
        taken.setdefault(y, []).append((x, x + master.getWidth()))
        made[name] = inst
    return made, half, float(place_x), float(place_y)


def box_distance(points, boxes):
    """Manhattan distance from each point to the nearest point of each box."""
    boxes = np.array(boxes)
    dx = np.maximum(np.maximum(boxes[None, :, 0] - points[:, None, 0], points[:, None, 0] - boxes[None, :, 2]), 0)
    dy = np.maximum(np.maximum(boxes[None, :, 1] - points[:, None, 1], points[:, None, 1] - boxes[None, :, 3]), 0)
    return dx + dy


def group_box(made):
    boxes = [inst.getBBox() for inst in made.values()]
    return (min(box.xMin() for box in boxes) / units - core_x, min(box.yMin() for box in boxes) / units - core_y,
            max(box.xMax() for box in boxes) / units - core_x, max(box.yMax() for box in boxes) / units - core_y)


groups = []
for cx, cy, reason in sorted(centres, key=lambda c: (round(c[1] / 50), c[0])):
    made = make_group(len(groups), cx, cy)
    if made:
        groups.append((len(groups), made[2], made[3], reason, made[0], made[1]))

# The targets are measured on the placed groups. Where a moved group left
# a register or cell short, another group goes where it serves most of them.
failed = []
for _ in range(40):
    boxes = [group_box(made) for _, _, _, _, made, _ in groups]
    register_reach = np.sort(box_distance(register_xy, boxes), axis=1)
    short_near = register_reach[:, 0] > 150.0
    short_second = register_reach[:, 1] > 300.0
    short_cells = cell_xy[box_distance(cell_xy, boxes).min(axis=1) > 300.0]
    if not short_near.any() and not short_second.any() and not len(short_cells):
        break
    score = register_near @ short_near.astype(np.float32) * 10.0 + \
        register_second @ short_second.astype(np.float32) * 4.0
    if len(short_cells):
        score += (manhattan(candidates, short_cells) <= CELL_UM).astype(np.float32).sum(axis=1)
    score[failed] = -1.0
    choice = int(np.argmax(score))
    made = make_group(len(groups), *candidates[choice])
    if made:
        groups.append((len(groups), made[2], made[3], "placed short", made[0], made[1]))
    else:
        failed.append(choice)
else:
    sys.exit("spares_place: the placed groups leave registers or cells out of reach")

spare_boxes = {}
for _, _, _, _, made, _ in groups:
    for inst in made.values():
        box = inst.getBBox()
        spare_boxes.setdefault(box.yMin(), []).append((box.xMin(), box.xMax()))
removed = 0
for inst in fillers:
    box = inst.getBBox()
    if any(x1 < box.xMax() and box.xMin() < x2 for x1, x2 in spare_boxes.get(box.yMin(), [])):
        odb.dbInst_destroy(inst)
        removed += 1
print(f"spares_place: {len(groups)} groups, {sum(len(g[4]) for g in groups)} cells, {removed} fillers removed")

# =============================================================================
# Tie nets
# =============================================================================
# Every input goes to the nearest tielo of its group that has a load left.
def pin_xy(iterm):
    found, x, y = iterm.getAvgXY()
    if not found:
        box = iterm.getInst().getBBox()
        return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    return x, y


tie_of = {}
for number, _, _, _, made, _ in groups:
    ties = []
    for name, inst in made.items():
        if name.startswith("tielo"):
            net = odb.dbNet_create(block, f"spare_{number:02d}_low_{name.split('_')[1]}")
            net.setSigType("SIGNAL")
            inst.findITerm("L_LO").connect(net)
            ties.append([inst, net, 0])
    for name in PACK_ORDER:
        inst = made[name]
        for iterm in inst.getITerms():
            if not iterm.isInputSignal() or iterm.getSigType() in ("POWER", "GROUND"):
                continue
            x, y = pin_xy(iterm)
            free = [tie for tie in ties if tie[2] < TIE_LOADS]
            if not free:
                sys.exit(f"spares_place: group {number:02d} has more inputs than its ties can take")
            tie = min(free, key=lambda tie: abs(pin_xy(tie[0].findITerm("L_LO"))[0] - x) +
                      abs(pin_xy(tie[0].findITerm("L_LO"))[1] - y))
            iterm.connect(tie[1])
            tie[2] += 1
            tie_of[(inst.getName(), iterm.getMTerm().getName())] = tie[1].getName()
block.globalConnect(False, False)

# Held from repair and buffering in later stages, as their nets are
for _, _, _, _, made, _ in groups:
    for inst in made.values():
        inst.setDoNotTouch(True)

# =============================================================================
# Lists and databases
# =============================================================================
with open(arguments.list, "w") as out:
    out.write(f"{'name':<26} {'cell':<22} {'group':>5} {'x_um':>10} {'y_um':>10}  tie net of each input\n")
    for number, _, _, _, made, _ in groups:
        for name in PACK_ORDER:
            inst = made[name]
            x, y = inst.getLocation()
            ties = " ".join(f"{pin}:{net}" for (owner, pin), net in sorted(tie_of.items()) if owner == inst.getName())
            out.write(f"{inst.getName():<26} {inst.getMaster().getName():<22} {number:>5} {x / units:>10.2f} "
                      f"{y / units:>10.2f}  {ties or '-'}\n")

with open(arguments.groups, "w") as out:
    out.write(f"{'group':>5} {'centre_x_um':>12} {'centre_y_um':>12} {'window_um':>10}  {'unit':<12} reason\n")
    for number, cx, cy, reason, made, half in groups:
        out.write(f"{number:>5} {cx + core_x:>12.1f} {cy + core_y:>12.1f} {2 * half:>10.0f}  "
                  f"{unit_of_group(cx, cy) or '-':<12} {reason}\n")

odb.write_def(block, arguments.def_out)
design.writeDb(arguments.out)
print(f"spares_place: {len(groups)} groups of {len(PACK_ORDER)} cells, {len(tie_of)} tied inputs, "
      f"{sum(1 for g in groups for n in g[4] if n.startswith('tielo'))} tie nets")
