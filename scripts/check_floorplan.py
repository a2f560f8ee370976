# =============================================================================
# check_floorplan.py: placed database against the floorplan and scan targets
# =============================================================================

import argparse
import os
import re
import sys

import odb
from openroad import Design, Tech

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
from layout_plan import (CHANNEL_BLOCKAGES, PAD_REVERSED, PAD_SIDES, SPINE, SPINE_UNITS,
                         SRAM_HALO, SRAM_PLACES, TARGET_UTIL_PCT, find_srams, pin_face)

# The outline is fixed from the measured area at RTL freeze. Until then the
# lane count and the repair buffers move the cell area by about 0.3 mm2, five
# points of the core, so utilization may stand that far from the target.
UTIL_TOLERANCE_PCT = 5.0

PAD_ORIENTS    = {"south": "R0", "east": "R90", "north": "MX", "west": "MXR90"}
SIGNAL_LAYERS  = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_LAYERS  = SIGNAL_LAYERS + ("TopMetal1", "TopMetal2")
SCAN_CHAINS    = 8
CHAIN_BALANCE  = 0.05
WIDE_TM2_UM    = 5.0
WIDE_SPACE_UM  = 5.0
PARALLEL_UM    = 50.0

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("--rotate", help="GROUP:INDEX of an SRAM to turn to R0 in memory before the checks")
parser.add_argument("--unstitched", action="store_true", help="the chains are not stitched yet")
parser.add_argument("--open-spare-pin", action="store_true",
                    help="disconnect the first spare flop's SCE in memory before the checks")
arguments = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(arguments.odb)
block = design.getBlock()
core = block.getCoreArea()
die = block.getDieArea()
units = block.getDbUnitsPerMicron()
results = []


def report(ok, check, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {check} {detail}")


def microns(value):
    return value / units


def is_register(inst):
    name = inst.getMaster().getName()
    return (inst.getMaster().isSequential() and name.startswith("sg13g2_") and "lgcp" not in name
            and not name.startswith("sg13g2_dl"))


def is_spare(inst):
    return inst.getName().startswith("spare_")


srams, strays = find_srams(block)
if arguments.rotate:
    group, index = arguments.rotate.split(":")
    turned = srams[(group, int(index))]
    status = turned.getPlacementStatus()
    turned.setPlacementStatus("PLACED")
    turned.setOrient("R0")
    turned.setPlacementStatus(status)

if arguments.open_spare_pin:
    spare_registers = sorted((inst for inst in block.getInsts() if is_spare(inst) and is_register(inst)),
                             key=lambda inst: inst.getName())
    if not spare_registers:
        sys.exit("check_floorplan: no spare flop to open")
    # The spares are placed as dont-touch, which OpenDB refuses to disconnect.
    spare_registers[0].setDoNotTouch(False)
    spare_registers[0].findITerm("SCE").disconnect()

# =============================================================================
# Utilization
# =============================================================================
cells = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"]
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells)
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in srams.values())
utilization = 100.0 * (cell_area + macro_area) / (core.dx() * core.dy())
report(abs(utilization - TARGET_UTIL_PCT) <= UTIL_TOLERANCE_PCT, "utilization",
       f"{utilization:.1f} % against {TARGET_UTIL_PCT:.0f} +- {UTIL_TOLERANCE_PCT:.0f} %")

# =============================================================================
# SRAM places, orientations and pins
# =============================================================================
report(not strays and len(srams) == len(SRAM_PLACES), "macro set",
       f"{len(srams)} SRAMs found, unplanned {strays}")
for key, (x, y, orient, face) in sorted(SRAM_PLACES.items()):
    label = f"{key[0]}[{key[1]}]"
    inst = srams.get(key)
    if inst is None:
        report(False, f"macro {label}", "not found")
        continue
    box = inst.getBBox()
    place = (round(microns(box.xMin() - core.xMin()), 3), round(microns(box.yMin() - core.yMin()), 3))
    facing = pin_face(inst)
    ok = (place == (x, y) and inst.getOrient() == orient and facing == face
          and inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"))
    report(ok, f"macro {label}", f"{inst.getOrient()} at {place} pins {facing}, "
           f"planned {orient} at ({x}, {y}) pins {face}")

# =============================================================================
# Keep-outs
# =============================================================================
for key, inst in sorted(srams.items()):
    halo = inst.getHalo()
    widths = [microns(value) for value in (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax())] if halo else []
    box = inst.getBBox()
    reach = round(SRAM_HALO * units)
    rows_inside = [row.getName() for row in block.getRows()
                   if row.getBBox().xMin() < box.xMax() + reach and box.xMin() - reach < row.getBBox().xMax()
                   and row.getBBox().yMin() < box.yMax() + reach and box.yMin() - reach < row.getBBox().yMax()]
    report(widths == [SRAM_HALO] * 4 and not rows_inside, f"halo {key[0]}[{key[1]}]",
           f"halo {widths} um, rows inside {len(rows_inside)}")

blockages = {(round(microns(b.getBBox().xMin() - core.xMin()), 2), round(microns(b.getBBox().yMin() - core.yMin()), 2),
              round(microns(b.getBBox().xMax() - core.xMin()), 2), round(microns(b.getBBox().yMax() - core.yMin()), 2)): b
             for b in block.getBlockages()}
for planned in CHANNEL_BLOCKAGES:
    found = blockages.get(tuple(round(value, 2) for value in planned))
    report(found is not None and found.isSoft(), "blockage", f"{planned} {'soft' if found and found.isSoft() else 'missing'}")

# The spine region steers global placement and is removed before repair, so
# the centres of the placed cells are held to its box here.
units_in_spine = [re.compile(pattern) for pattern in SPINE_UNITS]
unit_cells = [inst for inst in cells if any(unit.search(inst.getName().replace("\\", "")) for unit in units_in_spine)]
x1, y1, x2, y2 = SPINE
outside = [inst.getName() for inst in unit_cells
           if not (x1 <= microns((inst.getBBox().xMin() + inst.getBBox().xMax()) // 2 - core.xMin()) <= x2 and
                   y1 <= microns((inst.getBBox().yMin() + inst.getBBox().yMax()) // 2 - core.yMin()) <= y2)]
report(unit_cells and not outside, "spine",
       f"{len(unit_cells) - len(outside)} of {len(unit_cells)} lane and crossbar cells inside {SPINE}, first outside {outside[:2]}")

# =============================================================================
# Pads
# =============================================================================
pads = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_IOPad")}
planned = {name for names in PAD_SIDES.values() for name in names}
report(set(pads) == planned, "pad set", f"{len(pads)} pads, unplanned {sorted(set(pads) - planned)}, "
       f"missing {sorted(planned - set(pads))}")

band = round(300 * units)
for side, names in PAD_SIDES.items():
    boxes = [pads[name].getBBox() for name in names if name in pads]
    on_side = {
        "south": all(box.yMin() < die.yMin() + band for box in boxes),
        "north": all(box.yMax() > die.yMax() - band for box in boxes),
        "west":  all(box.xMin() < die.xMin() + band for box in boxes),
        "east":  all(box.xMax() > die.xMax() - band for box in boxes),
    }[side]
    along = [box.xMin() if side in ("south", "north") else box.yMin() for box in boxes]
    ordered = along == sorted(along, reverse=PAD_REVERSED[side]) and len(set(along)) == len(along)
    orients = {pads[name].getOrient() for name in names if name in pads}
    report(on_side and ordered and orients == {PAD_ORIENTS[side]} and len(boxes) == len(names),
           f"pads {side}", f"{len(boxes)} of {len(names)} on the side, in order {ordered}, orientation {sorted(orients)}")

# A port terminal covers the pad's pad pin and its bond pad outside it.
stray_terms = []
reach = round(70 * units)
for name, inst in sorted(pads.items()):
    port = inst.findITerm("pad")
    if port is None or port.getNet() is None:
        continue
    pad_box = inst.getBBox()
    for term in port.getNet().getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                if not (pad_box.xMin() - reach <= box.xMin() and box.xMax() <= pad_box.xMax() + reach and
                        pad_box.yMin() - reach <= box.yMin() and box.yMax() <= pad_box.yMax() + reach):
                    stray_terms.append(term.getName())
terms = [term for term in block.getBTerms() if term.getSigType() == "SIGNAL"]
report(terms and not stray_terms, "pins", f"{len(terms)} port terminals, off their pads {stray_terms}")

# =============================================================================
# Scan
# =============================================================================
flops = [inst for inst in cells if is_register(inst) and not is_spare(inst)]
plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("sg13g2_sdf")]
report(flops and not plain, "scan flops", f"{len(flops) - len(plain)} of {len(flops)} are scan flops, first plain {plain[:3]}")

scan_pad = block.findInst("u_pad_scan_en")
scan_net = scan_pad.findITerm("p2c").getNet() if scan_pad else None
open_enable = [inst.getName() for inst in flops if inst.findITerm("SCE") is None or inst.findITerm("SCE").getNet() is None]
report(scan_net is not None and not open_enable, "scan enables", f"{len(open_enable)} flops with an open SCE")

open_inputs = [inst for inst in flops if inst.findITerm("SCD") is not None and inst.findITerm("SCD").getNet() is None]
skipped = 0
if arguments.unstitched:
    report(len(open_inputs) == len(flops), "scan inputs", f"{len(open_inputs)} of {len(flops)} open before stitching")
    print("SKIP chains not stitched yet, so their count and balance are unchecked")
    skipped = 1
else:
    # Each chain runs from its in_data pad along SCD and Q, through the lockup
    # latch, into the shift mux in front of its out_data pad. Repair and hold
    # buffers on the way are walked through.
    buffer_cells = ("sg13g2_buf_", "sg13g2_dlygate")

    def loads_of(net):
        nets = [net]
        loads = []
        while nets:
            for iterm in nets.pop().getITerms():
                if not iterm.isInputSignal():
                    continue
                output = iterm.getInst().findITerm("X")
                if iterm.getInst().getMaster().getName().startswith(buffer_cells) and output.getNet():
                    nets.append(output.getNet())
                else:
                    loads.append(iterm)
        return loads

    def source_of(net):
        for _ in range(64):
            driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None) if net else None
            if driver is None or not driver.getInst().getMaster().getName().startswith(buffer_cells):
                return net
            net = driver.getInst().findITerm("A").getNet()
        return net

    lengths = []
    ends = []
    forks = []
    on_chains = set()
    for bit in range(SCAN_CHAINS):
        pad = block.findInst(f"u_pad_in_data_{bit}")
        net = pad.findITerm("p2c").getNet() if pad else None
        # The chain begins behind an AND gate whose other input is scan_en.
        gates = [iterm.getInst() for iterm in (loads_of(net) if net else [])
                 if iterm.getInst().getMaster().getName().startswith("sg13g2_and2") and scan_net is not None and
                 any(other.getNet() is not None and source_of(other.getNet()).getId() == scan_net.getId()
                     for other in iterm.getInst().getITerms() if other.isInputSignal() and other.getId() != iterm.getId())]
        net = gates[0].findITerm("X").getNet() if len(gates) == 1 else None
        out_pad = block.findInst(f"u_pad_out_data_{bit}")
        out_pin = out_pad.findITerm("c2p") if out_pad else None
        visited = 0
        ended = False
        seen = set()
        while net is not None and net.getId() not in seen:
            seen.add(net.getId())
            loads = loads_of(net)
            steps = [iterm for iterm in loads if iterm.getMTerm().getName() == "SCD" or
                     (iterm.getMTerm().getName() == "D" and iterm.getInst().getMaster().getName().startswith("sg13g2_dl"))]
            if len(steps) > 1:
                forks.append(net.getName())
            if not steps:
                muxes = [iterm.getInst() for iterm in loads if iterm.getMTerm().getName() == "A1"]
                ended = out_pin is not None and scan_net is not None and any(
                    mux.findITerm("X").getNet() is not None and
                    out_pin.getId() in [iterm.getId() for iterm in loads_of(mux.findITerm("X").getNet())] and
                    source_of(mux.findITerm("S").getNet()).getId() == scan_net.getId() for mux in muxes)
                break
            inst = steps[0].getInst()
            if steps[0].getMTerm().getName() == "SCD":
                visited += 1
                on_chains.add(inst.getName())
            q_pin = inst.findITerm("Q")
            net = q_pin.getNet() if q_pin else None
        lengths.append(visited)
        ends.append(ended)
    off_chains = [inst.getName() for inst in flops if inst.getName() not in on_chains]
    balanced = lengths and min(lengths) > 0 and (max(lengths) - min(lengths)) <= CHAIN_BALANCE * max(lengths)
    report(balanced and all(ends) and not forks and not off_chains and not open_inputs, "chains",
           f"lengths {lengths}, ending at their out_data pads {ends}, {len(off_chains)} scan flops off the "
           f"chains, forks {forks[:2]}, {len(open_inputs)} open scan inputs")

# Spare flops stay off the chains, and their inputs are held by the spare tie cells.
spare_flops = [inst for inst in cells if is_register(inst) and is_spare(inst)]
untied = []
for inst in spare_flops:
    for pin in ("D", "SCD", "SCE", "CLK", "RESET_B"):
        iterm = inst.findITerm(pin)
        net = iterm.getNet() if iterm else None
        drivers = [other.getInst() for other in net.getITerms() if other.isOutputSignal()] if net else []
        if not (len(drivers) == 1 and is_spare(drivers[0]) and
                drivers[0].getMaster().getName() in ("sg13g2_tielo", "sg13g2_tiehi")):
            untied.append(f"{inst.getName()}/{pin}")
report(not untied, "spare flops", f"{len(spare_flops)} spare flops, {len(untied)} pins off the spare ties, first {untied[:3]}")

# =============================================================================
# Routing layers
# =============================================================================
layer_names = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
lowest = block.getMinRoutingLayer()
highest = block.getMaxRoutingLayer()
range_names = layer_names[lowest - 1:highest] if lowest and highest else []
report(range_names and set(range_names) <= set(SIGNAL_LAYERS), "signal layers",
       f"routing range {range_names[:1] + range_names[-1:]}")

signal_high = set()
supply_high = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer() if not shape.isVia() else None
                if layer is not None and layer.getName() not in SUPPLY_LAYERS:
                    supply_high.add(layer.getName())
    elif net.getWire() is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        opcode = decoder.next()
        while opcode != odb.dbWireDecoder.END_DECODE:
            if opcode == odb.dbWireDecoder.TECH_VIA:
                layers = [decoder.getTechVia().getTopLayer()]
            elif opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                layers = [decoder.getLayer()]
            else:
                layers = []
            signal_high.update(layer.getName() for layer in layers if layer.getName() not in SIGNAL_LAYERS)
            opcode = decoder.next()
report(not signal_high, "signal wires", f"layers outside Metal1 to Metal5: {sorted(signal_high)}")
report(not supply_high, "supply wires", f"layers outside Metal1 to TopMetal2: {sorted(supply_high)}")

# Wide TopMetal2 lines keep their spacing where they run side by side.
shapes = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia() and shape.getTechLayer().getName() == "TopMetal2":
                    shapes.append((net.getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
close = []
wide = WIDE_TM2_UM * units
for first, (net_a, ax1, ay1, ax2, ay2) in enumerate(shapes):
    for net_b, bx1, by1, bx2, by2 in shapes[first + 1:]:
        if net_a == net_b:
            continue
        if min(ax2 - ax1, ay2 - ay1) <= wide and min(bx2 - bx1, by2 - by1) <= wide:
            continue
        run_x = min(ax2, bx2) - max(ax1, bx1)
        run_y = min(ay2, by2) - max(ay1, by1)
        gap = max(max(ax1, bx1) - min(ax2, bx2), max(ay1, by1) - min(ay2, by2))
        if max(run_x, run_y) > PARALLEL_UM * units and 0 <= gap < WIDE_SPACE_UM * units:
            close.append((net_a, net_b, microns(gap)))
report(shapes and not close, "TopMetal2 spacing", f"{len(shapes)} shapes, {len(close)} wide pairs closer than "
       f"{WIDE_SPACE_UM} um, first {close[:2]}")

# =============================================================================
# Result
# =============================================================================
print(f"check_floorplan: {sum(results)} passed, {len(results) - sum(results)} failed, {skipped} skipped")
sys.exit(0 if all(results) else 1)
