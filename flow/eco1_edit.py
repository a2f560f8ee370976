# =============================================================================
# eco1_edit.py: netlist patch of ECO 1 on release 1.0's routed database
# =============================================================================

import argparse
import json
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco1_compare import compare, TIE_CELLS  # noqa: E402

SCAN_TWINS = {
    "sg13g2_dfrbp_1":  "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2":  "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
FILLERS          = ("sg13g2_fill_1", "sg13g2_fill_2", "sg13g2_fill_4", "sg13g2_fill_8")
DIODE            = "sg13g2_antennanp"
FANOUT_LIMIT     = 8
CLOCK_PADS       = {"u_pad_clk": "CLK", "u_pad_clk_brd": "CLK_BRD"}
SCAN_ENABLE_PAD  = "u_pad_scan_en"
KEPT_PREFIXES    = ("sg13g2_s", "sg13g2_dll", "sg13g2_slgcp", "sg13g2_IOPad", "sg13g2_Filler",
                    "sg13g2_Corner", "RM_IHPSG13_", "bondpad", DIODE) + FILLERS
PREFIX           = "eco1_"
FANOUT_BUFFER    = "sg13g2_buf_2"

parser = argparse.ArgumentParser()
parser.add_argument("start_odb")
parser.add_argument("start_netlist")
parser.add_argument("new_netlist")
parser.add_argument("--out", required=True, help="patched database")
parser.add_argument("--lists", required=True, help="folder for the lists of changes")
parser.add_argument("--work", required=True, help="folder for the proofs of the comparison")
arguments = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(arguments.start_odb)
block = design.getBlock()
library = block.getDataBase()
os.makedirs(arguments.lists, exist_ok=True)


def stop(message):
    sys.exit(f"eco1_edit.py: {message}, nothing written")


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def plain(name):
    return name.replace("\\", "")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def sink_point(insts):
    points = [centre(inst) for inst in insts]
    return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads_of(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()
            and iterm.getInst().getMaster().getName() != DIODE]


def fanout(net):
    return sum(1 for iterm in net.getITerms() if iterm.isInputSignal())


def new_net(name):
    net = odb.dbNet_create(block, name)
    if net is None:
        stop(f"net {name} exists already")
    return net


def new_inst(master_name, name):
    master = library.findMaster(master_name)
    if master is None:
        stop(f"no cell {master_name}")
    inst = odb.dbInst_create(block, master, name)
    if inst is None:
        stop(f"instance {name} exists already")
    return inst


# =============================================================================
# Comparison
# =============================================================================
os.makedirs(arguments.work, exist_ok=True)
patch = compare(arguments.start_netlist, arguments.new_netlist, arguments.work)
if patch["removed_sequential"]:
    stop(f"registers removed by the change: {patch['removed_sequential'][:5]}")

added = []
removed = []
touched = {}
counter = {"tie": 0, "clock": 0, "reset": 0, "enable": 0}


def touch(net, reason):
    touched.setdefault(net.getName(), set()).add(reason)


# =============================================================================
# Fillers
# =============================================================================
# Every filler is taken out and noted. At the end each one goes back at its
# place unless a new cell covers it, and the gaps that are left get new ones.
fillers = []
for inst in list(block.getInsts()):
    if inst.getMaster().getName() in FILLERS:
        x, y = inst.getLocation()
        fillers.append((inst.getName(), inst.getMaster().getName(), x, y, inst.getOrient()))
        odb.dbInst_destroy(inst)
print(f"eco1: {len(fillers)} fillers taken out")

# =============================================================================
# Start nets
# =============================================================================
# A reused net is found through its driver in the start netlist, whose
# instance keeps its name in the database through sizing and buffering.
mapped = {}


def start_net(new_name):
    if new_name in mapped:
        return mapped[new_name]
    reused = patch["reused_nets"].get(new_name)
    net = None
    if reused is not None and reused["driver"] is not None:
        inst_name, pin = reused["driver"]
        inst = block.findInst(db_name(inst_name))
        if inst is not None and inst.findITerm(pin) is not None:
            net = inst.findITerm(pin).getNet()
    elif reused is not None:
        net = block.findNet(db_name(reused["net"]))
    mapped[new_name] = net
    return net


missing = [name for name in patch["reused_nets"]
           if patch["reused_nets"][name]["driver"] is not None
           and patch["reused_nets"][name]["driver"][0] not in patch["new_sequential"]
           and start_net(name) is None]
if missing:
    stop(f"{len(missing)} start nets not found in the database, first {missing[:5]}")

# =============================================================================
# New cells
# =============================================================================
# Copied gates take the path of their unit and a prefix, because the
# synthesis numbers gates anew in every run. New registers keep their names
# and are made as scan flops, as the scan stage makes every register.
new_cells = {}
for name, cell in patch["new_sequential"].items():
    master = cell["master"]
    if master not in SCAN_TWINS:
        stop(f"new sequential cell {name} is a {master}")
    new_cells[name] = new_inst(SCAN_TWINS[master], db_name(name))

for name, cell in patch["cone"].items():
    path, _, leaf = name.rpartition(".")
    new_cells[name] = new_inst(cell["master"], db_name(f"{path}.{PREFIX}{leaf}" if path else PREFIX + leaf))
added += [inst.getName() for inst in new_cells.values()]


def patch_net(new_name):
    """The database net that carries a net of the new netlist."""
    if mapped.get(new_name) is not None:
        return mapped[new_name]
    if new_name in patch["ties"]:
        return tie_net(patch["ties"][new_name])
    reused = patch["reused_nets"].get(new_name)
    if reused is not None and (reused["driver"] is None or reused["driver"][0] not in patch["new_sequential"]):
        net = start_net(new_name)
        if net is None:
            stop(f"net {new_name} of the new netlist has no place in the database")
        return net
    base = new_name if new_name.startswith("u_") else PREFIX + new_name.strip("_")
    if block.findNet(db_name(base)) is not None:
        base = PREFIX + base
    net = new_net(db_name(base))
    mapped[new_name] = net
    touch(net, "new")
    return net


# A constant gets a tie cell of its own for each load, as in the start layout.
def tie_net(master):
    counter["tie"] += 1
    inst = new_inst(master, f"{PREFIX}tie_{counter['tie']}")
    new_cells[inst.getName()] = inst
    added.append(inst.getName())
    net = new_net(f"{PREFIX}tie_{counter['tie']}_net")
    inst.findITerm(TIE_CELLS[master]).connect(net)
    touch(net, "new")
    return net


new_netlist_cells = dict(patch["cone"])
new_netlist_cells.update(patch["new_sequential"])
special = {}
for name, cell in new_netlist_cells.items():
    inst = new_cells[name]
    for pin, net_name in cell["pins"].items():
        if name in patch["new_sequential"] and pin in ("CLK", "RESET_B"):
            special.setdefault((pin, net_name), []).append(inst)
            continue
        net = patch_net(net_name)
        inst.findITerm(pin).connect(net)
        touch(net, "load added")

# =============================================================================
# Changed pins of start cells
# =============================================================================
rewired = []
old_nets = []
for name, pin, net_name in patch["changed_pins"]:
    if name in patch["new_sequential"]:
        continue
    inst = block.findInst(db_name(name))
    if inst is None:
        stop(f"changed cell {name} is not in the database")
    if pin in ("CLK", "RESET_B", "GATE", "SCE", "SCD"):
        stop(f"the change reaches {name}/{pin}, which this script does not patch")
    iterm = inst.findITerm(pin)
    old = iterm.getNet()
    if old is not None:
        old_nets.append(old)
    iterm.disconnect()
    iterm.connect(patch_net(net_name))
    touch(iterm.getNet(), "rewired")
    rewired.append(f"{name}/{pin} {plain(old.getName()) if old else '-'} -> {plain(iterm.getNet().getName())}")

# =============================================================================
# Dead gates
# =============================================================================
# A gate or buffer whose outputs drive nothing but antenna diodes goes, with
# those diodes, and its inputs are looked at again.
def removable(inst):
    name = inst.getMaster().getName()
    return not name.startswith(KEPT_PREFIXES) and not inst.getMaster().isBlock() and \
        any(iterm.isOutputSignal() for iterm in inst.getITerms())


def dead(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            net = iterm.getNet()
            if loads_of(net) or len(list(net.getBTerms())):
                return False
    return True


queue = []
for net in old_nets:
    source = driver_of(net)
    if source is not None and removable(source.getInst()):
        queue.append(source.getInst())
while queue:
    inst = queue.pop()
    if inst.getName() in removed or not dead(inst):
        continue
    inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isOutputSignal() and net is not None:
            for load in list(net.getITerms()):
                if load.getInst().getMaster().getName() == DIODE:
                    removed.append(load.getInst().getName())
                    odb.dbInst_destroy(load.getInst())
    outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
    removed.append(inst.getName())
    odb.dbInst_destroy(inst)
    for net in outputs:
        odb.dbNet_destroy(net)
    for net in inputs:
        touch(net, "load removed")
        source = driver_of(net)
        if source is not None and removable(source.getInst()) and dead(source.getInst()):
            queue.append(source.getInst())
print(f"eco1: {len(added)} cells added, {len(removed)} removed, {len(rewired)} pins rewired")

# =============================================================================
# Placement beside the loads
# =============================================================================
# Each new cell starts at the mean place of the start cells on its nets, and
# cells that touch only new cells follow their neighbours. Legalization is
# left to the routing stage, with every start cell locked.
def neighbours(inst):
    points = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() != "SIGNAL" or len(list(net.getITerms())) > 40:
            continue
        for other in net.getITerms():
            if other.getInst() != inst and other.getInst().getPlacementStatus() != "NONE" and \
                    other.getInst().isPlaced():
                points.append(centre(other.getInst()))
    return points


# A new register bit starts beside the older bits of its register.
placed_new = set()
anchored = set()
for name, inst in new_cells.items():
    if name not in patch["new_sequential"]:
        continue
    register = name.split("[")[0]
    bits = [other for other in block.getInsts()
            if plain(other.getName()).split("[")[0] == register and other.getName() not in added]
    if bits:
        x, y = sink_point(bits)
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
        placed_new.add(inst.getName())
        anchored.add(inst.getName())

for round_number in range(6):
    for inst in new_cells.values():
        if inst.getName() in anchored:
            continue
        points = neighbours(inst)
        if not points:
            continue
        x = sum(point[0] for point in points) // len(points)
        y = sum(point[1] for point in points) // len(points)
        inst.setLocation(x - inst.getMaster().getWidth() // 2, y - inst.getMaster().getHeight() // 2)
        inst.setPlacementStatus("PLACED")
        placed_new.add(inst.getName())
unplaced = [inst.getName() for inst in new_cells.values() if inst.getName() not in placed_new]
if unplaced:
    stop(f"new cells with no placed neighbour: {unplaced[:5]}")


# =============================================================================
# Fanout of the patched nets
# =============================================================================
# Synthesis leaves nets of any fanout, which the start layout buffered down
# to the limit of 8. A patched net over the limit keeps its start loads, and
# its new loads go, in groups of up to eight by place, to the nearest net of
# its buffer tree that has room, or to a new buffer.
def tree_nets(root, cells=("sg13g2_buf", "sg13g2_dlygate")):
    """Nets of the buffer tree below root, with their depth."""
    found = {root.getName(): (root, 0)}
    pending = [(root, 0)]
    while pending:
        net, depth = pending.pop()
        for load in net.getITerms():
            inst = load.getInst()
            if not load.isInputSignal() or not inst.getMaster().getName().startswith(cells):
                continue
            for iterm in inst.getITerms():
                if iterm.isOutputSignal() and iterm.getNet() is not None and \
                        iterm.getNet().getName() not in found:
                    found[iterm.getNet().getName()] = (iterm.getNet(), depth + 1)
                    pending.append((iterm.getNet(), depth + 1))
    return found


def buffer_tree(root):
    return {name: net for name, (net, _) in tree_nets(root, ("sg13g2_buf",)).items()}


def add_buffer(source, point, like):
    counter["fanout"] = counter.get("fanout", 0) + 1
    buffer = new_inst(FANOUT_BUFFER, f"{PREFIX}fanout_buffer_{counter['fanout']}")
    buffer.setLocation(point[0], point[1])
    buffer.setPlacementStatus("PLACED")
    added.append(buffer.getName())
    new_cells[buffer.getName()] = buffer
    buffer.findITerm("A").connect(source)
    net = new_net(f"{PREFIX}fanout_buffer_{counter['fanout']}_net")
    buffer.findITerm("X").connect(net)
    touch(source, "fanout buffer added")
    return buffer, net


def spread(root, loads):
    for load in loads:
        load.disconnect()
    ordered = sorted(loads, key=lambda load: (centre(load.getInst())[0] // 100000, centre(load.getInst())[1]))
    groups = [ordered[first:first + FANOUT_LIMIT] for first in range(0, len(ordered), FANOUT_LIMIT)]
    while groups:
        group = groups.pop(0)
        # The root keeps a slot for each group still to come.
        later = len(groups)
        point = sink_point([load.getInst() for load in group])
        tree = buffer_tree(root)
        room = [(distance(centre(driver_of(net).getInst()), point), name) for name, net in tree.items()
                if driver_of(net) is not None and
                fanout(net) + len(group) + (later if net.getName() == root.getName() else 0) <= FANOUT_LIMIT]
        slots = [(distance(centre(driver_of(net).getInst()), point), name) for name, net in tree.items()
                 if driver_of(net) is not None and fanout(net) < FANOUT_LIMIT]
        if room:
            net = tree[min(room)[1]]
        elif slots:
            source = tree[min(slots)[1]]
            buffer, net = add_buffer(source, point, driver_of(source).getInst())
            new_buffers.append(("fanout", (buffer, driver_of(source).getInst(), source), group))
        else:
            # A full net with no buffer tree: the start load nearest to the
            # new ones moves behind the new buffer with them, so the root
            # keeps its count.
            moved = min((load for load in root.getITerms() if load.isInputSignal()
                         and load.getInst().getName() not in new_names
                         and load.getInst().getMaster().getName() != DIODE),
                        key=lambda load: distance(centre(load.getInst()), point))
            moved.disconnect()
            buffer, net = add_buffer(root, point, driver_of(root).getInst())
            moved.connect(net)
            rewired.append(f"{plain(moved.getInst().getName())}/{moved.getMTerm().getName()} "
                           f"{plain(root.getName())} -> {plain(net.getName())}")
            if len(group) >= FANOUT_LIMIT:
                groups.insert(0, group[FANOUT_LIMIT - 1:])
            group = group[:FANOUT_LIMIT - 1]
            new_buffers.append(("fanout", (buffer, driver_of(root).getInst(), root), group + [moved]))
        for load in group:
            load.connect(net)
        touch(net, "fanout")


new_buffers = []
new_names = {inst.getName() for inst in new_cells.values()}
for name in list(touched):
    net = block.findNet(name)
    if net is None or fanout(net) <= FANOUT_LIMIT or driver_of(net) is None:
        continue
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    fresh = [iterm for iterm in loads if iterm.getInst().getName() in new_names]
    if driver_of(net).getInst().getName() in new_names:
        fresh = loads
    spread(net, fresh)


# =============================================================================
# Clock, reset and scan enable of the new registers
# =============================================================================
def source_root(net):
    """The net at the top of the buffer tree that drives net."""
    while True:
        source = driver_of(net)
        if source is None or not source.getInst().getMaster().getName().startswith(("sg13g2_buf", "sg13g2_inv")):
            return net
        inputs = [iterm.getNet() for iterm in source.getInst().getITerms() if iterm.isInputSignal()]
        if not inputs or inputs[0] is None:
            return net
        net = inputs[0]


def attach(pin, new_insts, root, kind, siblings, need_leaf):
    """Hang new sinks on the tree below root within the fanout limit."""
    nets = tree_nets(root)
    point = sink_point(new_insts)
    near = []
    for name in siblings:
        inst = block.findInst(db_name(name))
        net = inst.findITerm(pin).getNet() if inst is not None and inst.findITerm(pin) else None
        if net is not None and net.getName() in nets and driver_of(net) is not None:
            near.append((distance(centre(inst), point), net.getName()))
    if not near:
        for name, (net, depth) in nets.items():
            loads = loads_of(net)
            if driver_of(net) is not None and loads and all(load.getMTerm().getName() == pin for load in loads):
                near.append((distance(centre(driver_of(net).getInst()), point), name))
    if not near:
        stop(f"no {kind} net below {plain(root.getName())} to join")
    near.sort()

    if not need_leaf:
        for _, name in near:
            net = nets[name][0]
            if fanout(net) + len(new_insts) <= FANOUT_LIMIT:
                for inst in new_insts:
                    inst.findITerm(pin).connect(net)
                touch(net, f"{kind} sinks added")
                return net, None

    # A new buffer like the one that drives the nearest sibling net, on that
    # net's parent if it has a free slot, else on the nearest tree net of the
    # same depth that has one.
    sibling_net, sibling_depth = nets[near[0][1]]
    sibling_driver = driver_of(sibling_net).getInst()
    inputs = [iterm.getNet() for iterm in sibling_driver.getITerms() if iterm.isInputSignal()]
    parent = inputs[0] if inputs and inputs[0] is not None and fanout(inputs[0]) < FANOUT_LIMIT else None
    if parent is None:
        parents = []
        for name, (net, depth) in nets.items():
            if depth == sibling_depth - 1 and fanout(net) < FANOUT_LIMIT and driver_of(net) is not None:
                parents.append((distance(centre(driver_of(net).getInst()), point), name))
        # Reset and scan enable are not balanced, so any net of their tree
        # with a free slot serves.
        if not parents and kind != "clock":
            for name, (net, depth) in nets.items():
                if fanout(net) < FANOUT_LIMIT and driver_of(net) is not None:
                    parents.append((distance(centre(driver_of(net).getInst()), point), name))
        if not parents:
            stop(f"no {kind} net at depth {sibling_depth - 1} with a free slot")
        parent = nets[min(parents)[1]][0]
    counter[kind] += 1
    buffer = new_inst(sibling_driver.getMaster().getName(), f"{PREFIX}{kind}_buffer_{counter[kind]}")
    buffer.setLocation(point[0], point[1])
    buffer.setPlacementStatus("PLACED")
    added.append(buffer.getName())
    input_pin = [iterm for iterm in buffer.getITerms() if iterm.isInputSignal()][0]
    output_pin = [iterm for iterm in buffer.getITerms() if iterm.isOutputSignal()][0]
    input_pin.connect(parent)
    net = new_net(f"{PREFIX}{kind}_buffer_{counter[kind]}_net")
    output_pin.connect(net)
    for inst in new_insts:
        inst.findITerm(pin).connect(net)
    touch(parent, f"{kind} buffer added")
    touch(net, "new")
    return net, (buffer, sibling_driver, parent)


for (pin, net_name), insts in sorted(special.items(), key=lambda item: item[0]):
    root = start_net(net_name)
    if root is None:
        stop(f"{pin} net {net_name} is not in the database")
    kind = "clock" if pin == "CLK" else "reset"
    insts = sorted(insts, key=lambda inst: inst.getName())
    for first in range(0, len(insts), FANOUT_LIMIT):
        group = insts[first:first + FANOUT_LIMIT]
        siblings = patch["siblings"].get(f"{pin} {net_name}", [])
        # Bits of the same register come first, so the new bits hang beside
        # the old ones.
        register = plain(group[0].getName()).split("[")[0]
        same = [name for name in siblings if name.split("[")[0] == register]
        siblings = same or siblings
        net, buffer = attach(pin, group, root, kind, siblings, need_leaf=(kind == "clock"))
        if buffer:
            new_buffers.append((kind, buffer, group))

scan_enable = block.findInst(SCAN_ENABLE_PAD).findITerm("p2c").getNet()
new_flops = [new_cells[name] for name in patch["new_sequential"]]
groups = {}
for inst in new_flops:
    groups.setdefault(inst.findITerm("CLK").getNet().getName(), []).append(inst)
for _, insts in sorted(groups.items()):
    net, buffer = attach("SCE", insts, scan_enable, "enable", [], need_leaf=False)
    if buffer:
        new_buffers.append(("enable", buffer, insts))


# =============================================================================
# Scan stitching
# =============================================================================
# Each group of new registers goes into the chain in front of the nearest
# start register of the CLK domain, so that the chain count stays and the
# lockup latch stays where chain 4 crosses to CLK_BRD.
def clock_pad(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        source = driver_of(net)
        if source is None:
            return None
        name = source.getInst().getName()
        if name in CLOCK_PADS:
            return CLOCK_PADS[name]
        inputs = [iterm.getNet() for iterm in source.getInst().getITerms()
                  if iterm.isInputSignal() and iterm.getMTerm().getName() in ("A", "CLK")]
        if not inputs:
            return None
        net = inputs[0]
    return None


stitches = []
for _, insts in sorted(groups.items()):
    point = sink_point(insts)
    candidates = sorted((distance(centre(inst), point), inst.getName()) for inst in block.getInsts()
                        if inst.getMaster().getName().startswith("sg13g2_sdf") and inst.getName() not in added
                        and inst.findITerm("SCD").getNet() is not None)
    target = None
    for _, name in candidates[:50]:
        inst = block.findInst(name)
        if clock_pad(inst) == "CLK":
            target = inst
            break
    if target is None:
        stop("no CLK register near the new ones to stitch into")
    order = []
    remaining = list(insts)
    here = centre(target)
    while remaining:
        step = min(remaining, key=lambda inst: distance(centre(inst), here))
        order.append(step)
        remaining.remove(step)
        here = centre(step)
    order.reverse()
    scan_in = target.findITerm("SCD").getNet()
    target.findITerm("SCD").disconnect()
    previous = scan_in
    for inst in order:
        inst.findITerm("SCD").connect(previous)
        touch(previous, "scan")
        previous = inst.findITerm("Q").getNet()
        if previous is None:
            previous = new_net(f"{inst.getName()}_scan_q")
            inst.findITerm("Q").connect(previous)
    target.findITerm("SCD").connect(previous)
    touch(previous, "scan")
    stitches.append(f"{plain(scan_in.getName())} -> " + " -> ".join(plain(inst.getName()) for inst in order) +
                    f" -> {plain(target.getName())}")

# =============================================================================
# Lists and database
# =============================================================================
def write_list(name, lines):
    with open(os.path.join(arguments.lists, name), "w") as out:
        for line in lines:
            out.write(f"{line}\n")


write_list("rewired.txt", rewired)
write_list("stitches.txt", stitches)
write_list("fillers_out.txt", [f"{name} {master} {x} {y} {orient}" for name, master, x, y, orient in fillers])
write_list("cells_added.txt", sorted(plain(name) for name in added))
write_list("cells_added_db.txt", sorted(added))
write_list("nets_touched_db.txt", sorted(touched))
write_list("cells_removed.txt", sorted(plain(name) for name in removed))
write_list("nets_touched.txt", sorted(f"{plain(name)} {','.join(sorted(reasons))}"
                                      for name, reasons in touched.items()))
write_list("new_buffers.txt", [f"{kind} {plain(buffer.getName())} {buffer.getMaster().getName()} "
                               f"on {plain(parent.getName())} like {plain(sibling.getName())}, "
                               f"{len(group)} sinks"
                               for kind, (buffer, sibling, parent), group in new_buffers])

fanout_lines = []
for name in sorted(touched):
    net = block.findNet(name)
    if net is None:
        continue
    fanout_lines.append(f"{plain(name):60s} {fanout(net):3d}")
write_list("fanout.txt", fanout_lines)
over = [line for line in fanout_lines if int(line.split()[-1]) > FANOUT_LIMIT]

registers = sorted({name for name, _, _ in patch["changed_pins"]})
summary = {
    "registers_new": len(patch["new_sequential"]),
    "sink_pins_changed": len(patch["changed_pins"]),
    "cells_changed": len(registers),
    "cone_cells": len(patch["cone"]),
    "start_nets_reused": len(patch["reused_nets"]),
    "cells_added": len(added),
    "cells_removed": len(removed),
    "new_buffers": len(new_buffers),
    "nets_touched": len(touched),
    "fillers_out": len(fillers),
    "fanout_over_limit": len(over),
}
with open(os.path.join(arguments.lists, "summary.json"), "w") as out:
    json.dump(summary, out, indent=1)
for key, value in summary.items():
    print(f"eco1: {key:20s} {value}")
if over:
    stop(f"{len(over)} touched nets over the fanout limit: {over[:3]}")

design.writeDb(arguments.out)
print(f"eco1: wrote {arguments.out}")
