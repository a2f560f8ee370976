# =============================================================================
# spares_route.py: tie nets routed alone, start wiring held
# =============================================================================

import argparse
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spares_wires import def_nets, routing_paths, routing_text, write_wire

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
route = commands.add_parser("route", help="route the tie nets in a scratch session from the DEF")
route.add_argument("def_file")
route.add_argument("routed", help="DEF of the scratch session after routing")
route.add_argument("--work", required=True)
route.add_argument("--threads", type=int, default=8)
route.add_argument("--avoid", required=True, help="cell places without pin access are added here")
splice = commands.add_parser("splice", help="write the routed tie nets into the database")
splice.add_argument("odb")
splice.add_argument("routed")
splice.add_argument("out")
splice.add_argument("--work", required=True)
arguments = parser.parse_args()

TIE_NET = re.compile(r"spare_\d+_low_\d+")
GROUP = re.compile(r"spare_(\d+)_")

# Start nets with a wire within this reach of a group are held as special
# wiring. Tie nets stay inside their group's box, so nothing farther away
# can meet them.
HOLD_UM = 15.0


def is_tie(net):
    return TIE_NET.fullmatch(net.getName()) is not None


# =============================================================================
# Scratch session
# =============================================================================
# The router moves neighbours and clock trunks even where their wires are
# marked FIXED, so every start net near a group becomes special wiring,
# which the router keeps, and every other start net is removed. Reading
# the DEF, not the database, avoids a crash of the router.
def route_ties():
    tech = Tech()
    design = Design(tech)
    design.evalTclString("source flow/config.tcl")
    for lef in design.evalTclString("join $lef_files \\n").split("\n"):
        tech.readLef(lef)
    design.readDef(arguments.def_file)
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()
    reach = int(HOLD_UM * units)

    boxes = {}
    for inst in block.getInsts():
        found = GROUP.match(inst.getName())
        if found:
            box = inst.getBBox()
            old = boxes.get(found.group(1), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            boxes[found.group(1)] = (min(old[0], box.xMin()), min(old[1], box.yMin()),
                                     max(old[2], box.xMax()), max(old[3], box.yMax()))
    windows = [(x1 - reach, y1 - reach, x2 + reach, y2 + reach) for x1, y1, x2, y2 in boxes.values()]

    def near_group(extent):
        return any(extent[0] < x2 and x1 < extent[2] and extent[1] < y2 and y1 < extent[3]
                   for x1, y1, x2, y2 in windows)

    texts = def_nets(arguments.def_file)
    missing = [net.getName() for net in block.getNets() if net.getWire() is not None and not net.isSpecial() and
               net.getName() not in texts]
    if missing:
        sys.exit(f"spares_route: {len(missing)} wired nets not found by name in the DEF, first {missing[:3]}")
    ties = []
    held = 0
    removed = 0
    patched = 0
    for net in list(block.getNets()):
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        if is_tie(net):
            if net.getWire() is not None:
                sys.exit(f"spares_route: tie net {net.getName()} already has a wire")
            ties.append(net)
            continue
        wire = net.getWire()
        shapes = []
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            while paths.getNextPath(path):
                shape = odb.dbWirePathShape()
                while paths.getNextShape(shape):
                    box = shape.shape
                    extent = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    if box.isVia():
                        shapes.append((extent, box.getTechVia() or box.getVia(), shape.point.x(), shape.point.y()))
                    else:
                        shapes.append((extent, box.getTechLayer(), *extent))
                    shape = odb.dbWirePathShape()
        # The path iterator leaves out the router's patches, which are
        # written as RECT after a point. They are read from the DEF text.
        patches = []
        for layer_name, steps in routing_paths(texts.get(net.getName(), "")):
            point = None
            for step in steps:
                if step[0] == "point":
                    point = step[1:3]
                elif step[0] == "rect":
                    extent = (point[0] + step[1], point[1] + step[2], point[0] + step[3], point[1] + step[4])
                    patches.append((extent, block.getTech().findLayer(layer_name), *extent))
        shapes += patches
        if not any(near_group(item[0]) for item in shapes):
            odb.dbNet_destroy(net)
            removed += 1
            continue
        swire = odb.dbSWire_create(net, "ROUTED")
        for _, *place in shapes:
            odb.dbSBox_create(swire, *place, "NONE")
        odb.dbWire_destroy(wire)
        net.setSpecial()
        held += 1
        patched += len(patches)
    print(f"spares_route: {len(ties)} tie nets in {len(windows)} groups, {held} start nets held as special "
          f"wiring with {patched} patches, {removed} start nets left out of the scratch session")

    os.makedirs(arguments.work, exist_ok=True)
    report = os.path.join(arguments.work, "tie_route_drc.rpt")
    route_log = os.path.join(arguments.work, "tie_detailed_route.log")
    detailed = f"detailed_route -droute_end_iter 64 -output_drc {report} -verbose 1"
    messages = design.evalTclString(f"""
        source flow/config.tcl
        set_thread_count {arguments.threads}
        set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
        global_route -congestion_report_file {arguments.work}/tie_congestion.rpt
        catch {{tee -file {route_log} {{{detailed}}}}} result
        set result
    """)
    with open(route_log) as log:
        messages += log.read()

    # A spare pin that the router cannot reach stops it. The cell's place
    # goes to the avoid list, and the stage places the group again.
    blocked = re.findall(r"No access point for (spare_\w+)/", messages)
    if "DRT-0073" in messages or blocked:
        with open(arguments.avoid, "a") as out:
            for name in sorted(set(blocked)):
                box = block.findInst(name).getBBox()
                out.write(f"{(box.xMin() + box.xMax()) / 2 / units:.3f} {(box.yMin() + box.yMax()) / 2 / units:.3f} "
                          f"{name}\n")
        print(f"spares_route: no pin access for {sorted(set(blocked))}")
        sys.exit(3)

    unrouted = [net.getName() for net in ties if net.getWire() is None]
    markers = 0
    if os.path.exists(report):
        with open(report) as lines:
            markers = sum(1 for line in lines if line.startswith("violation type"))
    odb.write_def(block, arguments.routed)
    length = sum(net.getWire().getLength() for net in ties if net.getWire() is not None) / units
    print(f"spares_route: {len(ties) - len(unrouted)} tie nets routed, {length:.0f} um of wire, {len(unrouted)} unrouted, "
          f"{markers} router markers")
    if unrouted or markers or not os.path.exists(report):
        sys.exit(f"spares_route: FAIL, unrouted {unrouted[:5]}, {markers} markers in {report}")


# =============================================================================
# Splice into the database
# =============================================================================
def splice_ties():
    tech = Tech()
    design = Design(tech)
    design.readDb(arguments.odb)
    block = design.getBlock()
    routed = {name: text for name, text in def_nets(arguments.routed).items() if TIE_NET.fullmatch(name)}
    ties = [net for net in block.getNets() if is_tie(net)]
    missing = sorted(set(net.getName() for net in ties) - set(routed))
    if missing or len(ties) != len(routed):
        sys.exit(f"spares_route: FAIL, {len(missing)} tie nets without a routed wire, first {missing[:5]}")
    for net in ties:
        write_wire(net, routing_paths(routed[net.getName()]))

    # The spliced wiring, written out again, must read as the router wrote it.
    os.makedirs(arguments.work, exist_ok=True)
    check = os.path.join(arguments.work, "spliced.def")
    odb.write_def(block, check)
    written = def_nets(check)
    differ = [name for name in routed if routing_text(written[name]) != routing_text(routed[name])]
    if differ:
        sys.exit(f"spares_route: FAIL, {len(differ)} tie nets read back differently, first {differ[:3]}")

    # Every signal net with a driver and a load must have a wire.
    unrouted = [net.getName() for net in block.getNets()
                if net.getSigType() == "SIGNAL" and not net.isSpecial() and net.getWire() is None and
                len(net.getITerms()) + len(net.getBTerms()) > 1]
    if unrouted:
        sys.exit(f"spares_route: FAIL, {len(unrouted)} signal nets without a wire, first {unrouted[:5]}")
    violations = design.evalTclString(f"check_antennas -report_file {arguments.work}/tie_antenna.txt")
    design.writeDb(arguments.out)
    print(f"spares_route: {len(ties)} tie nets spliced and read back equal, every signal net has a wire, "
          f"check_antennas {violations.strip() or 'no result'}")
    if violations.strip() != "0":
        sys.exit("spares_route: FAIL, check_antennas did not report 0 violations")


if arguments.command == "route":
    route_ties()
else:
    splice_ties()
