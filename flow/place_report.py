# =============================================================================
# place_report.py: utilization, spine density and lane-to-bank hops
# =============================================================================

import os
import re
import sys
from collections import deque

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_plan import LANE_PATTERN, SPINE, find_srams

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
core = block.getCoreArea()
to_um = 1.0 / block.getDbUnitsPerMicron()
lane = re.compile(LANE_PATTERN)


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 - core.xMin()) * to_um, ((box.yMin() + box.yMax()) / 2 - core.yMin()) * to_um


def area(inst):
    return inst.getMaster().getWidth() * inst.getMaster().getHeight() * to_um * to_um


def is_flop(inst):
    return inst.getMaster().getType() == "CORE" and inst.getMaster().isSequential()


def hpwl(net):
    xs, ys = [], []
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if found:
            xs.append(x)
            ys.append(y)
    if not xs:
        return 0.0
    return ((max(xs) - min(xs)) + (max(ys) - min(ys))) * to_um


# =============================================================================
# Utilization
# =============================================================================
cells = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"]
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cell_area = sum(area(inst) for inst in cells)
macro_area = sum(area(inst) for inst in macros)
core_area = core.dx() * core.dy() * to_um * to_um
print(f"placed cells        {len(cells)}")
print(f"cell area           {cell_area / 1e6:.3f} mm2")
print(f"macro area          {macro_area / 1e6:.3f} mm2")
print(f"core area           {core_area / 1e6:.3f} mm2")
print(f"utilization         {100 * (cell_area + macro_area) / core_area:.1f} %")

# =============================================================================
# Spine density
# =============================================================================
x1, y1, x2, y2 = SPINE
spine_cells = [inst for inst in cells if x1 <= centre(inst)[0] < x2 and y1 <= centre(inst)[1] < y2]
spine_area = sum(area(inst) for inst in spine_cells)
lane_total = sum(1 for inst in cells if lane.search(inst.getName().replace("\\", "")))
lane_in_spine = sum(1 for inst in spine_cells if lane.search(inst.getName().replace("\\", "")))
print(f"spine               x {x1:.0f} to {x2:.0f}, y {y1:.0f} to {y2:.0f} um in the core")
print(f"spine cells         {len(spine_cells)}")
print(f"spine density       {100 * spine_area / ((x2 - x1) * (y2 - y1)):.1f} %")
print(f"lane cells in spine {lane_in_spine} of {lane_total}")

# =============================================================================
# Lane-to-bank hops
# =============================================================================
# Each hop is traced through logic between registers: from a bank's input
# pins back to the lane registers, and from the bank output registers on to
# the lane registers. A hop's distance runs from register to pin or register,
# and its longest net is the largest bounding box on the way.
srams, _ = find_srams(block)
banks = {key: inst for key, inst in srams.items() if key[0] == "u_ring_bank"}
if len(banks) != 6:
    sys.exit(f"place_report.py: {len(banks)} ring banks found")


def inst_point(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 * to_um, (box.yMin() + box.yMax()) / 2 * to_um


def pin_point(iterm):
    _, x, y = iterm.getAvgXY()
    return x * to_um, y * to_um


def trace(start_net, forward):
    """Registers reached from a net through logic, with the longest net on the way."""
    reached = {}
    queue = deque([(start_net, hpwl(start_net))])
    seen = {start_net.getId(): queue[0][1]}
    while queue:
        net, longest = queue.popleft()
        for iterm in net.getITerms():
            if forward != iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_flop(inst):
                reached[inst] = max(reached.get(inst, 0.0), longest)
                continue
            if inst.getMaster().isBlock():
                continue
            for other in inst.getITerms():
                step = other.getNet()
                if step is None or step.getSigType() != "SIGNAL":
                    continue
                if other.isOutputSignal() if forward else other.isInputSignal():
                    worst = max(longest, hpwl(step))
                    if step.getITermCount() < 64 and worst > seen.get(step.getId(), -1.0):
                        seen[step.getId()] = worst
                        queue.append((step, worst))
    return reached


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def is_lane(inst):
    return lane.search(inst.getName().replace("\\", "")) is not None


out_hop = (0.0, 0.0, "")
back_hop = (0.0, 0.0, "")
for key, bank in sorted(banks.items()):
    for iterm in bank.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() != "SIGNAL":
            continue
        pin = f"{bank.getName()}/{iterm.getMTerm().getName()}"
        if iterm.isInputSignal():
            for flop, longest in trace(net, forward=False).items():
                if is_lane(flop):
                    hop = (distance(inst_point(flop), pin_point(iterm)), longest, f"{flop.getName()} -> {pin}")
                    out_hop = max(out_hop, hop)
        elif iterm.isOutputSignal():
            for register in trace(net, forward=True):
                q_net = next((term.getNet() for term in register.getITerms() if term.isOutputSignal() and term.getNet()), None)
                if q_net is None:
                    continue
                for flop, longest in trace(q_net, forward=True).items():
                    if is_lane(flop):
                        hop = (distance(inst_point(register), inst_point(flop)), longest,
                               f"{register.getName()} -> {flop.getName()}")
                        back_hop = max(back_hop, hop)

if not out_hop[2] or not back_hop[2]:
    sys.exit("place_report.py: no lane-to-bank hop traced")
print(f"lane to bank hop    {out_hop[0]:7.1f} um apart, longest net {out_hop[1]:7.1f} um, {out_hop[2]}")
print(f"bank to lane hop    {back_hop[0]:7.1f} um apart, longest net {back_hop[1]:7.1f} um, {back_hop[2]}")
