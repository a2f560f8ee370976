# =============================================================================
# scan_stitch.py: eight scan chains stitched by placed location
# =============================================================================

import sys

import odb
from openroad import Design, Tech

CHAINS           = 8
CHAIN_BALANCE    = 0.05
SCAN_ENABLE_PAD  = "u_pad_scan_en"
CLOCK_PADS       = {"u_pad_clk": "CLK", "u_pad_clk_brd": "CLK_BRD"}
LAUNCH_CLOCK     = "CLK"
CAPTURE_CLOCK    = "CLK_BRD"
INPUT_PAD        = "u_pad_in_data_{}"
OUTPUT_PAD       = "u_pad_out_data_{}"
LOCKUP_MASTER    = "sg13g2_dllrq_1"
MUX_MASTER       = "sg13g2_mux2_1"
GATE_MASTER      = "sg13g2_and2_1"
TIE_HIGH         = ("sg13g2_tiehi", "L_HI")
CLOCK_GATE       = "sg13g2_slgcp_1"
SYNC_FIRST       = "stage_first"
SYNC_SECOND      = "stage_second"
COLUMN_WIDTHS_UM = (8, 12, 16, 24, 32, 48, 64, 96, 128, 192)
UNTANGLE_SPAN    = 60

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
library = block.getDataBase()
core = block.getCoreArea()


def stop(message):
    sys.exit(f"scan_stitch.py: {message}, nothing written")


def pad_net(name, pin):
    pad = block.findInst(name)
    net = pad.findITerm(pin).getNet() if pad else None
    if net is None:
        stop(f"no net on {name}/{pin}")
    return net


def centre(item):
    box = item.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def path_length(points):
    return sum(distance(points[index], points[index + 1]) for index in range(len(points) - 1))


# =============================================================================
# Pads and flops
# =============================================================================
scan_enable = pad_net(SCAN_ENABLE_PAD, "p2c")
clock_roots = {pad_net(name, "p2c").getName(): clock for name, clock in CLOCK_PADS.items()}
inputs = [pad_net(INPUT_PAD.format(index), "p2c") for index in range(CHAINS)]
outputs = []
for index in range(CHAINS):
    pad = block.findInst(OUTPUT_PAD.format(index))
    if pad is None or pad.findITerm("c2p").getNet() is None:
        stop(f"no net on {OUTPUT_PAD.format(index)}/c2p")
    outputs.append(pad.findITerm("c2p"))

flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")]
plain = [inst.getName() for inst in flops if inst.findITerm("SCD") is None or inst.findITerm("Q") is None]
plain += [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_df")]
if plain:
    stop(f"{len(plain)} flops without a scan input or Q, first {plain[:3]}")
stitched = [inst.getName() for inst in flops if inst.findITerm("SCD").getNet() is not None]
if stitched:
    stop(f"{len(stitched)} scan inputs already joined, first {stitched[:3]}")

# =============================================================================
# Clock domains
# =============================================================================
# A clock pin is traced back to its pad through buffers, inverters and clock
# gates. Each chain shifts on rising edges only, so an inverted clock stops
# the script rather than being stitched wrongly.
def clock_of(flop):
    net = flop.findITerm("CLK").getNet()
    inversions = 0
    for _ in range(64):
        if net is None:
            return None
        if net.getName() in clock_roots:
            return clock_roots[net.getName()] if inversions % 2 == 0 else None
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        cell = driver.getInst()
        master = cell.getMaster().getName()
        if master == CLOCK_GATE:
            net = cell.findITerm("CLK").getNet()
            continue
        if master.startswith("sg13g2_inv"):
            inversions += 1
        elif not master.startswith("sg13g2_buf"):
            return None
        net = next(iterm.getNet() for iterm in cell.getITerms() if iterm.isInputSignal())
    return None


domains = {LAUNCH_CLOCK: [], CAPTURE_CLOCK: []}
untraced = []
for flop in flops:
    clock = clock_of(flop)
    if clock is None:
        untraced.append(flop.getName())
    else:
        domains[clock].append(flop)
if untraced:
    stop(f"{len(untraced)} flops not clocked by a rising pad clock, first {untraced[:3]}")

# =============================================================================
# Stitching units
# =============================================================================
# A reset synchronizer's first stage may feed nothing but its second stage,
# also in shift mode, so the two stages travel as one unit with the second
# right behind the first.
def units_of(members):
    names = {inst.getName(): inst for inst in members}
    seconds = set()
    units = []
    for inst in members:
        name = inst.getName()
        if SYNC_FIRST in name:
            partner = names.get(name.replace(SYNC_FIRST, SYNC_SECOND))
            if partner is None:
                stop(f"{name} has no second stage in its clock domain")
            seconds.add(partner.getName())
            units.append([inst, partner])
    units += [[inst] for inst in members if SYNC_FIRST not in inst.getName() and inst.getName() not in seconds]
    return units


launch_units = units_of(domains[LAUNCH_CLOCK])
capture_units = units_of(domains[CAPTURE_CLOCK])

# =============================================================================
# Chain sizes
# =============================================================================
total = len(flops)
sizes = [total // CHAINS + (1 if index < total % CHAINS else 0) for index in range(CHAINS)]
starts = [centre(next(iterm for iterm in net.getITerms() if iterm.getMTerm().getName() == "p2c"))
          for net in inputs]
ends = [centre(iterm) for iterm in outputs]

# The CLK_BRD registers close the chain whose output pad lies nearest to them.
capture_points = [centre(unit[0]) for unit in capture_units]
if capture_points:
    middle = (sum(point[0] for point in capture_points) // len(capture_points),
              sum(point[1] for point in capture_points) // len(capture_points))
    capture_chain = min(range(CHAINS), key=lambda index: distance(ends[index], middle))
else:
    capture_chain = None
capture_count = sum(len(unit) for unit in capture_units)
targets = [size - (capture_count if index == capture_chain else 0) for index, size in enumerate(sizes)]


# =============================================================================
# Ordering
# =============================================================================
def serpentine(units, width, backwards=False):
    x_min = min(centre(unit[0])[0] for unit in units)
    columns = {}
    for unit in units:
        x = centre(unit[0])[0]
        columns.setdefault((x - x_min) // width, []).append(unit)
    order = []
    for rank, column in enumerate(sorted(columns, reverse=backwards)):
        order += sorted(columns[column], key=lambda unit: centre(unit[0])[1], reverse=rank % 2 == 1)
    return order


def order_strip(units, start, end):
    candidates = []
    for width_um in COLUMN_WIDTHS_UM:
        width = design.micronToDBU(width_um)
        candidates.append(serpentine(units, width))
        candidates.append(serpentine(units, width, backwards=True))

        # Out along the lower half and back along the upper half, for a chain
        # that must end on the side where it began.
        by_height = sorted(units, key=lambda unit: centre(unit[0])[1])
        half = len(by_height) // 2
        if 1 < half < len(by_height) - 1:
            lower = serpentine(by_height[:half], width)
            upper = serpentine(by_height[half:], width, backwards=True)
            candidates.append(lower + upper)
            candidates.append(list(reversed(upper)) + list(reversed(lower)))

    def cost(order):
        return path_length([start] + [centre(unit[0]) for unit in order] + [end])

    return untangle(min(candidates, key=cost), start, end)


def untangle(order, start, end):
    # 2-opt over short segments, with both ends fixed
    points = [start] + [centre(unit[0]) for unit in order] + [end]
    units = [None] + list(order) + [None]
    improved = True
    while improved:
        improved = False
        for first in range(1, len(units) - 2):
            for last in range(first + 1, min(first + UNTANGLE_SPAN, len(units) - 1)):
                before = distance(points[first - 1], points[first]) + distance(points[last], points[last + 1])
                after = distance(points[first - 1], points[last]) + distance(points[first], points[last + 1])
                if after < before:
                    points[first:last + 1] = points[first:last + 1][::-1]
                    units[first:last + 1] = units[first:last + 1][::-1]
                    improved = True
    return units[1:-1]


def order_open_path(units, end, start=None):
    # Nearest neighbour back from the end, then 2-opt with the ends fixed
    left = list(units)
    order = []
    point = end
    while left:
        unit = min(left, key=lambda candidate: distance(point, centre(candidate[0])))
        left.remove(unit)
        order.append(unit)
        point = centre(unit[0])
    order.reverse()
    improved = True
    while improved:
        improved = False
        for first in range(len(order) - 1):
            for last in range(first + 1, len(order)):
                trial = order[:first] + list(reversed(order[first:last + 1])) + order[last + 1:]
                if (path_length(([start] if start else []) + [centre(unit[0]) for unit in trial] + [end]) <
                        path_length(([start] if start else []) + [centre(unit[0]) for unit in order] + [end])):
                    order = trial
                    improved = True
    return order


# Chains are horizontal strips of equal register count, the lowest strip for
# in_data[0], which matches the pad order on both sides.
launch_units.sort(key=lambda unit: (centre(unit[0])[1], centre(unit[0])[0]))
strips = []
position = 0
for index in range(CHAINS):
    taken = []
    count = 0
    while position < len(launch_units) and (count < targets[index] or index == CHAINS - 1):
        taken.append(launch_units[position])
        count += len(launch_units[position])
        position += 1
    strips.append(taken)

chains = []
for index, strip in enumerate(strips):
    if index == capture_chain:
        tail = order_open_path(capture_units, ends[index])
        head = order_strip(strip, starts[index], centre(tail[0][0]))
        tail = order_open_path(capture_units, ends[index], centre(head[-1][0]))
        chains.append(([inst for unit in head for inst in unit], [inst for unit in tail for inst in unit]))
    else:
        head = order_strip(strip, starts[index], ends[index]) if strip else []
        chains.append(([inst for unit in head for inst in unit], []))

lengths = [len(head) + len(tail) for head, tail in chains]
if min(lengths) == 0 or max(lengths) - min(lengths) > CHAIN_BALANCE * max(lengths):
    stop(f"chains out of balance: {lengths}")
if sum(lengths) != total:
    stop(f"{total - sum(lengths)} flops left off the chains")


# =============================================================================
# New cells
# =============================================================================
# A new cell is put next to the pins that it joins, and into the region whose
# box holds it, since the detailed placer keeps other cells out of a region.
regions = []
for group in block.getGroups():
    region = group.getRegion()
    if region is not None:
        regions += [(box, group) for box in region.getBoundaries()]


def place(inst, point):
    master = inst.getMaster()
    row_height = block.getRows()[0].getSite().getHeight()
    x = min(max(point[0], core.xMin()), core.xMax() - master.getWidth())
    y = min(max(point[1], core.yMin()), core.yMax() - master.getHeight())
    y = core.yMin() + (y - core.yMin()) // row_height * row_height
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    for box, group in regions:
        if box.xMin() <= x < box.xMax() and box.yMin() <= y < box.yMax():
            group.addInst(inst)
            break


def new_cell(master_name, name, point):
    master = library.findMaster(master_name)
    if master is None:
        stop(f"no cell {master_name}")
    inst = odb.dbInst_create(block, master, name)
    place(inst, point)
    return inst


def q_net(flop):
    pin = flop.findITerm("Q")
    if pin.getNet() is None:
        pin.connect(odb.dbNet_create(block, f"{flop.getName()}_scan_q"))
    return pin.getNet()


# =============================================================================
# Stitching
# =============================================================================
for index, (head, tail) in enumerate(chains):
    # The chain takes in_data through a gate that scan_en opens, so in
    # functional mode the case analysis blocks the pad-to-SCD path, which the
    # timer would otherwise hold to the board input budget.
    gate = new_cell(GATE_MASTER, f"u_scan_in_gate_{index}", centre(head[0]))
    gate.findITerm("A").connect(inputs[index])
    gate.findITerm("B").connect(scan_enable)
    net = odb.dbNet_create(block, f"scan_in_data_{index}")
    gate.findITerm("X").connect(net)
    for flop in head:
        flop.findITerm("SCD").connect(net)
        net = q_net(flop)

    # The lockup latch is open while the launching clock is low, so the CLK_BRD
    # register takes at the next common edge the bit launched at the last one.
    if tail:
        last = head[-1]
        latch = new_cell(LOCKUP_MASTER, "u_scan_lockup", centre(last))
        tie = new_cell(TIE_HIGH[0], "u_scan_lockup_tie", centre(last))
        reset = odb.dbNet_create(block, "scan_lockup_reset_n")
        tie.findITerm(TIE_HIGH[1]).connect(reset)
        latch.findITerm("RESET_B").connect(reset)
        latch.findITerm("GATE_N").connect(last.findITerm("CLK").getNet())
        latch.findITerm("D").connect(net)
        net = odb.dbNet_create(block, "scan_lockup_q")
        latch.findITerm("Q").connect(net)
        for flop in tail:
            flop.findITerm("SCD").connect(net)
            net = q_net(flop)

    # Shift mode puts the chain's last Q on the output pad.
    pad_pin = outputs[index]
    functional = pad_pin.getNet()
    mux = new_cell(MUX_MASTER, f"u_scan_out_mux_{index}", centre(pad_pin))
    pad_pin.disconnect()
    mux.findITerm("A0").connect(functional)
    mux.findITerm("A1").connect(net)
    mux.findITerm("S").connect(scan_enable)
    selected = odb.dbNet_create(block, f"scan_out_data_{index}")
    mux.findITerm("X").connect(selected)
    pad_pin.connect(selected)

# =============================================================================
# Check and write
# =============================================================================
open_inputs = [flop.getName() for flop in flops if flop.findITerm("SCD").getNet() is None]
if open_inputs:
    stop(f"{len(open_inputs)} flops left unstitched, first {open_inputs[:3]}")

units_per_micron = block.getDbUnitsPerMicron()
wire = 0
for index, (head, tail) in enumerate(chains):
    points = [starts[index]] + [centre(flop) for flop in head + tail] + [ends[index]]
    longest = max(distance(points[step], points[step + 1]) for step in range(len(points) - 1))
    wire += path_length(points)
    print(f"chain {index}  length {len(head) + len(tail):5d}  CLK_BRD {len(tail):3d}  "
          f"wire {path_length(points) / units_per_micron / 1000:6.2f} mm  "
          f"longest hop {longest / units_per_micron:7.1f} um")
print(f"scan chains: {CHAINS}, lengths {min(lengths)} to {max(lengths)}, {total} flops, "
      f"{wire / units_per_micron / 1000:.1f} mm of wire from pad to pad, "
      f"{capture_count} CLK_BRD flops behind a lockup latch on chain {capture_chain}")
design.writeDb(sys.argv[2])
