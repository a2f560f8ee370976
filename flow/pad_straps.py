# =============================================================================
# pad_straps.py: straps from the core supply pads to the core ring
# =============================================================================

import sys

import odb
from openroad import Design, Tech

SUPPLY_PADS   = {"sg13g2_IOPadVdd": ("VDD", "vdd"), "sg13g2_IOPadVss": ("VSS", "vss")}
STRAP_LAYERS  = ("TopMetal2", "TopMetal1")
CUT_LAYER     = "TopVia2"
VIA_RULE      = "viagen67"
SHAPE_TYPE    = "IOWIRE"
# Straps keep 7.5 um inside the pad's edges, as the pad's own TopMetal2 pin
# does, so the straps of neighbouring pads stay well over 5 um apart.
PAD_INSET     = 7.5
# TopMetal2 keeps 5 um to other nets, the spacing of wide parallel lines.
SPACING       = {"TopMetal1": 1.64, "TopMetal2": 5.0}
FINGER_MIN    = 5.0
# The kit asks for slits in top metal wider than 30 um (Slt.c), so a wide
# strap is drawn as fingers, 5 um apart as wide TopMetal2 lines must be.
FINGER_MAX    = 28.0
FINGER_GAP    = 5.0
CUT_SIZE      = 0.90
CUT_SPACING   = 1.06
CUT_ENCLOSURE = 0.55

if len(sys.argv) != 3:
    sys.exit("usage: openroad -python -exit flow/pad_straps.py IN.odb OUT.odb")

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
db_tech = block.getTech()


def dbu(microns):
    return design.micronToDBU(microns)


def um(value):
    return value / block.getDbUnitsPerMicron()


# Rectangles are tuples (x1, y1, x2, y2) in database units.
def rectangle_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def overlaps(one, two):
    return one[0] < two[2] and two[0] < one[2] and one[1] < two[3] and two[1] < one[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def bloated(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def subtract(intervals, low, high):
    kept = []
    for start, end in intervals:
        if high <= start or end <= low:
            kept.append((start, end))
            continue
        if start < low:
            kept.append((start, low))
        if high < end:
            kept.append((high, end))
    return kept


def placed(inst, box):
    transform = inst.getTransform()
    corners = [odb.Point(box[0], box[1]), odb.Point(box[2], box[3])]
    for corner in corners:
        transform.apply(corner)
    xs = sorted(corner.x() for corner in corners)
    ys = sorted(corner.y() for corner in corners)
    return (xs[0], ys[0], xs[1], ys[1])


# =============================================================================
# Sides of the core
# =============================================================================
# Each side is described by the axis across a strap and the direction along
# it towards the core. Rectangles are built from these two ranges.
core = rectangle_of(block.getCoreArea())


def pad_side(box):
    if box[3] <= core[1]:
        return "south"
    if box[1] >= core[3]:
        return "north"
    if box[2] <= core[0]:
        return "west"
    if box[0] >= core[2]:
        return "east"
    return None


def across(side, box):
    return (box[0], box[2]) if side in ("south", "north") else (box[1], box[3])


def along(side, box):
    return (box[1], box[3]) if side in ("south", "north") else (box[0], box[2])


def inward(side):
    return 1 if side in ("south", "west") else -1


def outer_edge(side, box):
    low, high = along(side, box)
    return low if inward(side) > 0 else high


def inner_edge(side, box):
    low, high = along(side, box)
    return high if inward(side) > 0 else low


def rectangle(side, across_range, along_range):
    across_low, across_high = sorted(across_range)
    along_low, along_high = sorted(along_range)
    if side in ("south", "north"):
        return (across_low, along_low, across_high, along_high)
    return (along_low, across_low, along_high, across_high)


# =============================================================================
# Existing shapes on the top metals
# =============================================================================
# Shapes are gathered once: special wires and vias of every net, signal wires
# of a routed database, and the pin and obstruction shapes of every instance.
layers = {name: db_tech.findLayer(name) for name in STRAP_LAYERS + (CUT_LAYER,)}
top_shapes = {name: [] for name in STRAP_LAYERS}
pad_links = {name: [] for name in STRAP_LAYERS}
cut_boxes = []
rings = {}

for net in block.getNets():
    if not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND"):
        continue
    for wire in net.getSWires():
        if all(box.getWireShapeType() == SHAPE_TYPE for box in wire.getWires()):
            continue
        for box in wire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                for part in via.getBoxes():
                    name = part.getTechLayer().getName()
                    rect = (x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax())
                    if name in top_shapes:
                        top_shapes[name].append((net.getName(), rect))
                    elif name == CUT_LAYER:
                        cut_boxes.append(rectangle_of(box))
                continue
            name = box.getTechLayer().getName()
            rect = rectangle_of(box)
            if name in top_shapes:
                top_shapes[name].append((net.getName(), rect))
            if box.getWireShapeType() == "RING":
                rings.setdefault(net.getName(), []).append((name, rect))
            elif name in pad_links:
                pad_links[name].append((net.getName(), rect))

# The router keeps signals below the top metals. A signal wire found there is
# an obstacle like any other shape.
decoder = odb.dbWireDecoder()
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.getSigType() in ("POWER", "GROUND"):
        continue
    decoder.begin(wire)
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None and layer.getName() in top_shapes:
            top_shapes[layer.getName()].append((net.getName(), rectangle_of(net.getBBox())))
            break
        operation = decoder.next()


def instance_shapes(inst):
    pins = {name: [] for name in STRAP_LAYERS}
    blockages = {name: [] for name in STRAP_LAYERS}
    for iterm in inst.getITerms():
        net = iterm.getNet()
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in pins:
                    rect = placed(inst, rectangle_of(box))
                    pins[layer.getName()].append((net.getName() if net else None, iterm.getMTerm().getName(), rect))
    for box in inst.getMaster().getObstructions():
        layer = box.getTechLayer()
        if layer is not None and layer.getName() in blockages:
            blockages[layer.getName()].append(placed(inst, rectangle_of(box)))
    return pins, blockages


# =============================================================================
# Supply pads by master and side
# =============================================================================
pads = []
for inst in block.getInsts():
    if inst.getMaster().getName() in SUPPLY_PADS:
        side = pad_side(rectangle_of(inst.getBBox()))
        if side is None:
            sys.exit(f"pad_straps.py: {inst.getName()} lies inside the core area")
        pads.append((side, inst))
pads.sort(key=lambda item: item[1].getName())
counts = {net: sum(1 for _, inst in pads if SUPPLY_PADS[inst.getMaster().getName()][0] == net) for net in ("VDD", "VSS")}
if counts != {"VDD": 10, "VSS": 10}:
    sys.exit(f"pad_straps.py: supply pads found {counts}, planned 10 VDD and 10 VSS")


def ring_edge(net_name, side):
    candidates = []
    for layer, rect in rings.get(net_name, []):
        low, high = along(side, rect)
        if across(side, rect)[1] - across(side, rect)[0] > high - low:
            candidates.append((inward(side) * low, layer, rect))
    if not candidates:
        sys.exit(f"pad_straps.py: {net_name} has no core ring on the {side} side")
    _, layer, rect = min(candidates, key=lambda item: item[0])
    return layer, rect


# =============================================================================
# Strap plan of one pad
# =============================================================================
# A strap leaves the pad's core-side rail of its net and ends at the far edge
# of the same net's ring. On each top metal the parts of its width that meet
# another net are cut out, and the metal with most width left is taken.
def fingers(piece):
    low, high = piece
    gap = dbu(FINGER_GAP)
    count = -(-(high - low + gap) // (dbu(FINGER_MAX) + gap))
    grid = 2 * db_tech.getManufacturingGrid()
    width = (high - low - (count - 1) * gap) // count // grid * grid
    return [(low + index * (width + gap), low + index * (width + gap) + width) for index in range(count)]


def plan(side, inst):
    net_name, pin_name = SUPPLY_PADS[inst.getMaster().getName()]
    pad = rectangle_of(inst.getBBox())
    pad_low, pad_high = across(side, pad)
    width_range = (pad_low + dbu(PAD_INSET), pad_high - dbu(PAD_INSET))
    pins, blockages = instance_shapes(inst)

    core_side = inner_edge(side, pad) - inward(side) * (along(side, pad)[1] - along(side, pad)[0]) // 2
    rails = {}
    for layer in STRAP_LAYERS:
        for net, mterm, rect in pins[layer]:
            low, high = across(side, rect)
            if net == net_name and mterm == pin_name and low <= width_range[0] and width_range[1] <= high \
                    and inward(side) * (outer_edge(side, rect) - core_side) >= 0:
                rails.setdefault(layer, []).append(rect)

    ring_layer, ring = ring_edge(net_name, side)
    end = inner_edge(side, ring)
    choices = []
    for layer in STRAP_LAYERS:
        if layer in rails:
            rail = min(rails[layer], key=lambda rect: inward(side) * outer_edge(side, rect))
            rail_layer = layer
        else:
            other = [(rail_layer, rect) for rail_layer, rects in rails.items() for rect in rects]
            if not other:
                continue
            rail_layer, rail = min(other, key=lambda item: inward(side) * outer_edge(side, item[1]))
        start = outer_edge(side, rail)
        corridor = rectangle(side, width_range, (start, end))
        spacing = dbu(SPACING[layer])
        pieces = [width_range]

        obstacles = [rect for net, rect in top_shapes[layer] if net != net_name]
        obstacles += [rect for net, _, rect in pins[layer] if net != net_name]
        for other in block.getInsts():
            if other == inst or not overlaps(rectangle_of(other.getBBox()), bloated(corridor, spacing)):
                continue
            other_pins, other_blockages = instance_shapes(other)
            obstacles += [rect for net, _, rect in other_pins[layer] if net != net_name]
            obstacles += other_blockages[layer]
        for rect in obstacles:
            if overlaps(bloated(rect, spacing), corridor):
                low, high = across(side, rect)
                pieces = subtract(pieces, low - spacing, high + spacing)

        # The ring's own link to the pad (add_pdn_ring -connect_to_pads) lies
        # inside the strap. Fingers keep clear of it as of another net, since
        # a finger beside it would leave a gap below the layer's spacing.
        gap_zone = rectangle(side, width_range, (start, outer_edge(side, ring)))
        for net, rect in pad_links[layer]:
            if net == net_name and overlaps(rect, gap_zone):
                low, high = across(side, rect)
                pieces = subtract(pieces, low - spacing, high + spacing)

        # The pad's obstruction covers its own pins. Only the part of it
        # outside the pins of this net stops a strap.
        own = [rect for net, mterm, rect in pins[layer] if net == net_name]
        for rect in blockages[layer]:
            if not overlaps(rect, corridor):
                continue
            part = (max(rect[0], corridor[0]), max(rect[1], corridor[1]),
                    min(rect[2], corridor[2]), min(rect[3], corridor[3]))
            if not any(contains(pin, part) for pin in own):
                low, high = across(side, part)
                pieces = subtract(pieces, low, high)

        pieces = [(low, high) for low, high in pieces if high - low >= dbu(FINGER_MIN)]
        pieces = [finger for piece in pieces for finger in fingers(piece)]
        choices.append((sum(high - low for low, high in pieces), layer, pieces, start, rail_layer, rail))

    if not choices or max(choices)[0] == 0:
        sys.exit(f"pad_straps.py: no top metal is free between {inst.getName()} and the {net_name} ring")
    total, layer, pieces, start, rail_layer, rail = max(choices, key=lambda choice: choice[0])
    return {"inst": inst, "side": side, "net": net_name, "layer": layer, "pieces": pieces,
            "start": start, "end": end, "rail_layer": rail_layer, "rail": rail,
            "ring_layer": ring_layer, "ring": ring}


# =============================================================================
# Via arrays
# =============================================================================
# An array fills the overlap of strap and rail or ring, minus room around the
# grid's own TopVia2 arrays there, whose cuts would otherwise come too close.
via_rule = db_tech.findViaGenerateRule(VIA_RULE)


def via_array(across_size, along_size, side):
    pitch = dbu(CUT_SIZE) + dbu(CUT_SPACING)
    columns = (across_size - 2 * dbu(CUT_ENCLOSURE) + dbu(CUT_SPACING)) // pitch
    rows = (along_size - 2 * dbu(CUT_ENCLOSURE) + dbu(CUT_SPACING)) // pitch
    if side in ("west", "east"):
        columns, rows = rows, columns
    if columns < 1 or rows < 1:
        return None
    name = f"pad_strap_via6_7_{columns}x{rows}"
    via = block.findVia(name)
    if via is None:
        via = odb.dbVia_create(block, name)
        via.setViaGenerateRule(via_rule)
        params = odb.dbViaParams()
        params.setBottomLayer(layers["TopMetal1"])
        params.setCutLayer(layers[CUT_LAYER])
        params.setTopLayer(layers["TopMetal2"])
        params.setXCutSize(dbu(CUT_SIZE))
        params.setYCutSize(dbu(CUT_SIZE))
        params.setXCutSpacing(dbu(CUT_SPACING))
        params.setYCutSpacing(dbu(CUT_SPACING))
        for setter in (params.setXBottomEnclosure, params.setYBottomEnclosure,
                       params.setXTopEnclosure, params.setYTopEnclosure):
            setter(dbu(CUT_ENCLOSURE))
        params.setNumCutRows(rows)
        params.setNumCutCols(columns)
        via.setViaParams(params)
    return via


def place_vias(wire, side, piece, along_range):
    vias = 0
    spans = [piece]
    region = rectangle(side, piece, along_range)
    for rect in cut_boxes:
        if overlaps(bloated(rect, dbu(CUT_SPACING)), region):
            low, high = across(side, rect)
            spans = subtract(spans, low - dbu(CUT_SPACING), high + dbu(CUT_SPACING))
    grid = 2 * db_tech.getManufacturingGrid()
    for low, high in spans:
        via = via_array(high - low, along_range[1] - along_range[0], side)
        if via is None:
            continue
        middle = ((low + high) // 2) // grid * grid
        centre = ((along_range[0] + along_range[1]) // 2) // grid * grid
        x, y = (middle, centre) if side in ("south", "north") else (centre, middle)
        odb.dbSBox_create(wire, via, x, y, SHAPE_TYPE)
        low_x, low_y, high_x, high_y = rectangle_of(via.getBBox())
        cut_boxes.append((x + low_x, y + low_y, x + high_x, y + high_y))
        vias += via.getViaParams().getNumCutRows() * via.getViaParams().getNumCutCols()
    return vias


# =============================================================================
# Straps
# =============================================================================
# Straps of an earlier run sit in special wires of their own and are removed
# first, so the script can run again on its output.
plans = [plan(side, inst) for side, inst in pads]

for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    for wire in list(net.getSWires()):
        if wire.getWires() and all(box.getWireShapeType() == SHAPE_TYPE for box in wire.getWires()):
            odb.dbSWire.destroy(wire)
wires = {net_name: odb.dbSWire_create(block.findNet(net_name), "ROUTED") for net_name in ("VDD", "VSS")}

print(f"{'pad':16s} {'side':5s} {'net':3s} {'layer':9s} {'width um':>8s} {'length um':>9s} {'pieces':>6s} {'cuts':>5s}")
for strap in plans:
    side = strap["side"]
    wire = wires[strap["net"]]
    along_range = tuple(sorted((strap["start"], strap["end"])))
    cuts = 0
    for piece in strap["pieces"]:
        rect = rectangle(side, piece, along_range)
        odb.dbSBox_create(wire, layers[strap["layer"]], *rect, SHAPE_TYPE)
        if strap["rail_layer"] != strap["layer"]:
            cuts += place_vias(wire, side, piece, along(side, strap["rail"]))
        if strap["ring_layer"] != strap["layer"]:
            cuts += place_vias(wire, side, piece, along(side, strap["ring"]))
    width = sum(high - low for low, high in strap["pieces"])
    print(f"{strap['inst'].getName():16s} {side:5s} {strap['net']:3s} {strap['layer']:9s} "
          f"{um(width):8.2f} {um(along_range[1] - along_range[0]):9.2f} {len(strap['pieces']):6d} {cuts:5d}")

design.writeDb(sys.argv[2])
