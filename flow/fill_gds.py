# =============================================================================
# fill_gds.py: density fill of the chip's GDS on all layers
# =============================================================================

import math
import sys
import time

import klayout.db as db

DESIGN  = "msap_chip"
THREADS = 4

# =============================================================================
# Layers
# =============================================================================
EDGE_SEAL   = (39, 0)
BOND_PAD    = (41, 0)
MEMORY      = (25, 0)
OUTLINE     = (189, 4)
TRANS       = (26, 0)
NO_METAL    = (160, 0)
FRONT_END   = [(1, 0), (1, 20), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0),
               (28, 0), (31, 0), (32, 0), (44, 0), (46, 21)]
FILL, NOFILL, SLIT = 22, 23, 24

# The kit's I/O cells, left out of the core's extent
IO_CELLS     = ("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")
FILLER_CELLS = ("sg13g2_fill_",)

# =============================================================================
# Fill patterns (um)
# =============================================================================
# Fill stays this far inside the seal ring, clear of its metal rings.
FRAME_MARGIN = 3.5

# Activ and GatPoly fill keep clear of every cell that holds front-end
# layers: signoff allows no device layer over a cell. The margin covers
# AFil.c/d/e and GFil.d/e/f from the cell's edge, and AFil.i where the cell
# holds PWell:block.
CELL_MARGIN  = 1.1
BLOCK_MARGIN = 1.6
PWELL_BLOCK  = (46, 21)

# In the core, Activ alone in squares small enough for two to stand side by
# side in a 10 um halo, since the core's windows sit near the 25% minimum.
# Around the core, Activ and GatPoly side by side, never overlapping, so that
# no dummy transistor forms. GatPoly fill has no window rule, only the global
# minimum.
ACTIV_DENSE = {"pitch": (3.9, 3.9), "margin": 0.5,
               "shapes": {(1, FILL): (0.0, 0.0, 3.4, 3.4)}}
ACTIV_POLY  = {"pitch": (5.0, 5.0), "margin": 0.8,
               "shapes": {(1, FILL): (0.0, 0.0, 4.55, 2.9),
                          (5, FILL): (0.175, 3.2, 4.375, 4.7)}}

# Metal fill: large squares first, small ones in what is left. The small
# pitch divides the large one, so both grids leave a gap on each tile edge.
# Metal1 is denser, for the core's windows, where it can only go between the
# rails of filler cells. On Metal2 to Metal5 the small squares carry most of
# the fill between routes. Metal1 to Metal4 stay off the SRAMs, whose own
# wiring they carry.
METALS = [
    # name        layer  space  trans  large             small             memory
    ("Metal1",    8,     0.45,  1.0,   (3.4, 4.5),       (1.0, 1.5),       True),
    ("Metal2",    10,    0.45,  1.0,   (3.0, 4.5),       (1.0, 1.5),       True),
    ("Metal3",    30,    0.45,  1.0,   (3.0, 4.5),       (1.0, 1.5),       True),
    ("Metal4",    50,    0.45,  1.0,   (3.0, 4.5),       (1.0, 1.5),       True),
    ("Metal5",    67,    0.45,  1.0,   (3.0, 4.5),       (1.0, 1.5),       False),
    ("TopMetal1", 126,   3.1,   4.9,   (6.0, 9.1),       None,             False),
    ("TopMetal2", 134,   3.1,   4.9,   (6.0, 9.1),       None,             False),
]
TILE_TARGET = 200.0
TILE_BORDER = 10.0


def started(step):
    print(f"fill_gds.py: {step}", flush=True)
    return time.time()


def to_dbu(value):
    return round(value / layout.dbu)


def flat(layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def holds(cell, layers):
    for layer in layers:
        index = layout.find_layer(*layer)
        if index is not None and not cell.bbox(index).empty():
            return True
    return False


def pattern_cell(name, pattern):
    if layout.has_cell(name):
        sys.exit(f"fill_gds.py: {IN} already holds a cell {name}")
    cell = layout.create_cell(name)
    for layer, box in pattern["shapes"].items():
        cell.shapes(layout.layer(*layer)).insert(db.DBox(*box))
    return cell


def grid(side, pitch, count):
    """Squares of one tile, the tile's lower left corner at the origin."""
    squares = db.Region()
    offset = to_dbu((pitch - side) / 2)
    for column in range(count):
        for row in range(count):
            left, bottom = offset + column * to_dbu(pitch), offset + row * to_dbu(pitch)
            squares.insert(db.Box(left, bottom, left + to_dbu(side), bottom + to_dbu(side)))
    return squares


# =============================================================================
# Input
# =============================================================================
if len(sys.argv) != 3:
    sys.exit("usage: fill_gds.py IN.gds OUT.gds")
IN, OUT = sys.argv[1], sys.argv[2]
begin = started(f"reading {IN}")
layout = db.Layout()
layout.read(IN)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != DESIGN:
    sys.exit(f"fill_gds.py: top cells {[cell.name for cell in tops]}, expected {DESIGN} alone")
top = tops[0]
die = top.bbox()

# =============================================================================
# Frame inside the seal ring
# =============================================================================
seal = flat(EDGE_SEAL).merged()
if seal.is_empty():
    sys.exit(f"fill_gds.py: {IN} has no seal ring on layer {EDGE_SEAL[0]}/{EDGE_SEAL[1]}")
frame = seal.holes().merged().sized(-to_dbu(FRAME_MARGIN))
if frame.is_empty():
    sys.exit("fill_gds.py: the seal ring encloses no area")

# =============================================================================
# Cells in the top
# =============================================================================
# Most cells are kept out whole on each layer that they hold. The kit's
# filler cells hold only the supply rails, and via cells only their pads, so
# their shapes are read instead and fill goes between them. The seal ring
# spans the die and is kept out by the frame.
metal_layers = [layout.layer(number, datatype) for _, number, *_ in METALS for datatype in (0, 2)]
cell_boxes, block_boxes, core_boxes = db.Region(), db.Region(), db.Region()
memory_boxes, io_boxes = db.Region(), db.Region()
metal_boxes = {index: db.Region() for index in metal_layers}
read_through = {top.cell_index()}
kinds = {}
for instance in top.each_inst():
    index = instance.cell_index
    if index not in kinds:
        cell = layout.cell(index)
        device = holds(cell, FRONT_END + [OUTLINE, BOND_PAD]) and not holds(cell, [EDGE_SEAL])
        through = not device or cell.name.startswith(FILLER_CELLS)
        if through:
            read_through.add(index)
        io = cell.name.startswith(IO_CELLS)
        kinds[index] = (device, holds(cell, [PWELL_BLOCK]), device and not io and not holds(cell, [BOND_PAD]),
                        holds(cell, [MEMORY]), io,
                        [] if through else [layer for layer in metal_layers if not cell.bbox(layer).empty()])
    device, block, core, memory, io, layers = kinds[index]
    array = instance.cell_inst
    if device:
        (block_boxes if block else cell_boxes).insert(array.bbox(layout))
    if core:
        core_boxes.insert(array.bbox(layout))
    if memory:
        memory_boxes.insert(array.bbox(layout))
    if io:
        io_boxes.insert(array.bbox(layout))
    for layer in layers:
        metal_boxes[layer].insert(array.bbox_per_layer(layout, layer))
pad_boxes = flat(BOND_PAD).merged()
print(f"fill_gds.py: {cell_boxes.count()} cells, {memory_boxes.count()} memories, "
      f"{io_boxes.count()} I/O cells, {pad_boxes.count()} bond pads")

# =============================================================================
# Activ and GatPoly
# =============================================================================
start = started("Activ and GatPoly")
loose = db.Region()
for layer in FRONT_END + [(1, FILL), (5, FILL), (1, NOFILL), (5, NOFILL)]:
    index = layout.find_layer(*layer)
    if index is not None:
        loose.insert(top.shapes(index))
keep_out = (cell_boxes + loose).merged().sized(to_dbu(CELL_MARGIN)) + block_boxes.sized(to_dbu(BLOCK_MARGIN))
open_area = frame - keep_out

# Regions of different patterns lie 1 um apart. In each region, the fill is
# repeated with shifted origins until nothing more fits; the pattern's margin
# keeps those passes apart.
core = db.Region(core_boxes.bbox())
for name, pattern, region in (("fill_activ", ACTIV_DENSE, open_area & core),
                              ("fill_activ_poly", ACTIV_POLY, open_area - core.sized(to_dbu(1.0)))):
    cell = pattern_cell(name, pattern)
    pitch_x, pitch_y = (to_dbu(value) for value in pattern["pitch"])
    margin = to_dbu(pattern["margin"])
    top.fill_region_multi(region, cell.cell_index(), cell.bbox(), db.Vector(pitch_x, 0), db.Vector(0, pitch_y),
                          db.Vector(margin, margin), None, db.Box())
print(f"fill_gds.py: Activ and GatPoly took {time.time() - start:.0f} s")

# =============================================================================
# Metal1 to TopMetal2
# =============================================================================
# Tiles are whole multiples of the fill pitch, so that both grids leave a gap
# on each tile edge and fill from neighbouring tiles keeps its spacing. In
# each tile, the squares of a full grid that touch nothing outside the open
# area stay. Cell.fill_region took half an hour here for all layers.
for name, number, space, trans_space, large, small, memory in METALS:
    start = started(name)
    side, pitch = large
    count = round(TILE_TARGET / pitch)
    tile = pitch * count

    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = THREADS
    processor.tile_size(tile, tile)
    processor.tile_origin(die.left * layout.dbu, die.bottom * layout.dbu)
    processor.tiles(math.ceil(die.width() * layout.dbu / tile), math.ceil(die.height() * layout.dbu / tile))
    processor.tile_border(TILE_BORDER, TILE_BORDER)
    for key, datatype in (("drawn", 0), ("pin", 2)):
        shapes = top.begin_shapes_rec(layout.layer(number, datatype))
        shapes.unselect_all_cells()
        shapes.select_cells(list(read_through))
        processor.input(key, shapes)
    for key, layer in (("filler", (number, FILL)), ("nofill", (number, NOFILL)), ("slit", (number, SLIT)),
                       ("nometal", NO_METAL), ("trans", TRANS)):
        processor.input(key, layout, top.cell_index(), layout.layer(*layer))

    # Regions handed to the processor must outlive it.
    blocked = metal_boxes[layout.layer(number, 0)] + metal_boxes[layout.layer(number, 2)] + pad_boxes
    if memory:
        blocked += memory_boxes
    blocked = blocked.merged().sized(to_dbu(space))
    large_grid = grid(side, pitch, count)
    small_grid = grid(small[0], small[1], round(tile / small[1])) if small else db.Region()
    processor.var("frame", frame)
    processor.var("blocked", blocked)
    processor.var("large_grid", large_grid)
    processor.var("small_grid", small_grid)
    processor.var("space", to_dbu(space))
    processor.var("trans_space", to_dbu(trans_space))

    # The fill is drawn into a cell of its own, placed in the top only after
    # the processor has read the top.
    holder = layout.create_cell(f"fill_{name.lower()}")
    processor.output("fill", layout, holder.cell_index(), layout.layer(number, FILL))
    processor.queue("""
        var keep = (drawn + pin + filler).sized(space) + trans.sized(trans_space) + nofill + slit + nometal;
        var open = ((frame & _tile) - blocked) - keep;
        var corner = _tile.bbox.p1;
        var squares = large_grid.moved(corner.x, corner.y).not_interacting(_tile - open);
        var rest = open - squares.sized(space);
        _output(fill, squares + small_grid.moved(corner.x, corner.y).not_interacting(_tile - rest));
    """)
    processor.execute(f"fill of {name}")

    # The tiles finish in any order, so the squares are put back in a fixed
    # order, for a GDS that repeats byte for byte.
    fill_shapes = holder.shapes(layout.layer(number, FILL))
    if any(not shape.is_box() for shape in fill_shapes.each()):
        sys.exit(f"fill_gds.py: fill of {name} holds shapes other than boxes")
    squares = sorted((shape.box.left, shape.box.bottom, shape.box.right, shape.box.top)
                     for shape in fill_shapes.each())
    fill_shapes.clear()
    for square in squares:
        fill_shapes.insert(db.Box(*square))
    top.insert(db.CellInstArray(holder.cell_index(), db.Trans()))
    print(f"fill_gds.py: {name} {holder.shapes(layout.layer(number, FILL)).size()} squares, "
          f"{time.time() - start:.0f} s")

# =============================================================================
# Summary
# =============================================================================
placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("fill_activ"):
        placed[name] = placed.get(name, 0) + instance.size()
for name, count in placed.items():
    print(f"fill_gds.py: {name:24s} {count:9d}")

# =============================================================================
# Output
# =============================================================================
start = started(f"writing {OUT}")
# No write time in the header, so that a rebuild gives the same checksum
options = db.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
layout.write(OUT, options)
print(f"fill_gds.py: wrote {OUT} in {time.time() - begin:.0f} s")
