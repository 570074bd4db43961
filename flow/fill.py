import sys

import klayout.db as db

input_file, output_file, design = sys.argv[1:4]

layout = db.Layout()
layout.read(input_file)
top = layout.cell(design)
if top is None:
    sys.exit(f"fill: {input_file} has no cell {design}")
dbu = layout.dbu


def layer(number, datatype):
    return layout.layer(number, datatype)


def um(value):
    return int(round(value / dbu))


seal = db.Region(top.shapes(layer(39, 0)))
seal.merge()
inside = seal.holes()
if inside.is_empty():
    sys.exit("fill: no seal ring in the top cell")
frame = inside.bbox()

# SRAM outlines
srams = [instance for instance in top.each_inst() if instance.cell.name.startswith("RM_IHPSG13_1P_")]
sram_names = sorted({instance.cell.name for instance in srams})
sram_outlines = db.Region([instance.bbox() for instance in srams])


# the SRAM LEFs obstruct Metal1 to Metal4 only, so their outlines block those layers and
# Metal5 and the top metals are filled over them
def drawn(number, skip_srams):
    shapes = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and info.datatype != 22:
            iterator = top.begin_shapes_rec(index)
            if skip_srams:
                for name in sram_names:
                    iterator.unselect_cells(name)
            shapes.insert(iterator)
    shapes.merge()
    return shapes


def shapes_of(number, datatype):
    index = layout.find_layer(number, datatype)
    return db.Region() if index is None else db.Region(top.begin_shapes_rec(index))


# nofill, slit and no-metal-filler areas, and TRANS
def exclusions(number, trans_spacing):
    shapes = shapes_of(number, 23) + shapes_of(number, 24) + shapes_of(160, 0)
    return shapes + shapes_of(26, 0).sized(um(trans_spacing))


def on_grid(region):
    # snapped inward to the 5 nm manufacturing grid
    return region.sized(-3).transformed(db.ICplxTrans(0.2)).transformed(db.ICplxTrans(5.0))


class TileResults(db.TileOutputReceiver):
    def __init__(self):
        self.results = {}

    # the tiling processor destroys a region once it is delivered
    def put(self, ix, iy, tile, result, dbu, clip):
        self.results[(ix, iy)] = result.dup() if isinstance(result, db.Region) else result


def tiled(script, tile, **inputs):
    receiver = TileResults()
    tiles = db.TilingProcessor()
    for name, region in inputs.items():
        tiles.input(name, region)
    tiles.dbu = dbu
    tiles.frame = frame.to_dtype(dbu)
    tiles.tile_origin(frame.left * dbu, frame.bottom * dbu)
    tiles.tile_size(tile, tile)
    tiles.threads = 4
    tiles.output("result", receiver)
    tiles.queue(f"_output(result, {script})")
    tiles.execute("fill")
    return receiver.results


def cut_lines(piece, gap):
    lines = db.Region()
    pitch = um(piece + gap)
    x = frame.left + um(piece)
    while x < frame.right:
        lines.insert(db.Box(x, frame.bottom, x + um(gap), frame.top))
        x += pitch
    y = frame.bottom + um(piece)
    while y < frame.top:
        lines.insert(db.Box(frame.left, y, frame.right, y + um(gap)))
        y += pitch
    return lines


# each pattern pitch divides the tile, so a tile ends on a gap of its own pattern and the
# patterns of neighbouring tiles keep the fill spacing
def metal_fill(number, spacing, trans_spacing, min_width, patterns, tile, target, skip_srams):
    metal = drawn(number, skip_srams)
    blocked = metal.sized(um(spacing)) + exclusions(number, trans_spacing)
    density = metal
    if skip_srams:
        blocked += sram_outlines.sized(um(spacing))
        density = metal + sram_outlines
    room = on_grid(inside - blocked)
    half = um(min_width / 2)
    free = room.sized(-half).sized(half)

    # the densest pattern that keeps each tile under the target
    limit = target * um(tile) * um(tile)
    used = tiled("density.area(_tile.bbox)", tile, density=density)
    chosen = set()
    fill = db.Region()
    for piece, gap in patterns:
        pieces = tiled(f"((free & _tile) - lines).sized({-half}).sized({half})", tile,
                       free=free, lines=cut_lines(piece, gap))
        for key, shapes in pieces.items():
            if key not in chosen and used.get(key, 0) + shapes.area() <= limit:
                chosen.add(key)
                fill += shapes

    # Sizing back after the shrink can push a corner past a diagonal edge, as at the seal ring
    # corners, and a sliver cut by the opening can leave fill closer than the spacing. Those
    # pieces are dropped.
    inner = fill.not_interacting(fill - room)
    faults = inner.space_check(um(spacing)).polygons(1) + inner.width_check(um(min_width)).polygons(1)
    kept = inner.not_interacting(faults)
    top.shapes(layer(number, 22)).insert(kept)
    print(f"fill: layer {number}, {kept.count()} shapes, {kept.area() * dbu * dbu / 1e6:.3f} mm2, "
          f"{fill.count() - kept.count()} dropped")


# Metal1 to Metal5
# Fill keeps 0.45 um to metal and to other fill, a margin over the 0.42 um of MxFil.b and MxFil.c.
# Each 48 um tile takes the densest
# pattern that leaves it under 50%, which keeps the die under the 60% of Mn.k while every 800 um
# window stays over the 25% of MxFil.h.
metal_patterns = [(4.2, 0.6), (3.0, 1.0), (2.0, 1.0)]
for number in [8, 10, 30, 50, 67]:
    metal_fill(number, spacing=0.45, trans_spacing=1.0, min_width=1.0, patterns=metal_patterns,
               tile=48.0, target=0.5, skip_srams=number != 67)

# TopMetal1 and TopMetal2
# 3.05 um spacing as in the kit's filler, over the 3 um of TMxFil.b and TMxFil.c
for number in [126, 134]:
    metal_fill(number, spacing=3.05, trans_spacing=4.9, min_width=5.0, patterns=[(9.45, 3.05)],
               tile=50.0, target=0.6, skip_srams=False)

# Activ and GatPoly fill only outside every cell, inside the seal ring
outlines = db.Region()
for instance in top.each_inst():
    if not instance.cell.name.startswith("VIA_"):
        outlines.insert(instance.bbox())
front_end = db.Region()
for number, datatype in [(1, 0), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0), (28, 0),
                         (31, 0), (32, 0), (39, 0), (46, 21)]:
    front_end.insert(top.shapes(layer(number, datatype)))

# 1.5 um is the largest filler spacing rule of either layer (AFil.i)
keep_out = (outlines + front_end).merged().sized(um(1.5))
free = inside - keep_out

# each tile holds an Activ block under a GatPoly block that overhangs it by 0.2 um (GFil.j asks 0.18),
# so both layers gain density from the same area
tile_width, tile_height = 5.8, 5.8
poly_box = db.Box(um(0.45), um(0.45), um(5.35), um(5.35))
activ_box = db.Box(um(0.65), um(0.65), um(5.15), um(5.15))
area = free.bbox()
tiles = db.Region()
tiles.merged_semantics = False
x = area.left
while x + um(tile_width) <= area.right:
    y = area.bottom
    while y + um(tile_height) <= area.top:
        tiles.insert(db.Box(x, y, x + um(tile_width), y + um(tile_height)))
        y += um(tile_height)
    x += um(tile_width)
placed = tiles.inside(free)

activ = db.Region()
poly = db.Region()
for tile in placed.each():
    corner = db.Vector(tile.bbox().left, tile.bbox().bottom)
    activ.insert(activ_box.moved(corner))
    poly.insert(poly_box.moved(corner))
top.shapes(layer(1, 22)).insert(activ)
top.shapes(layer(5, 22)).insert(poly)
print(f"fill: {placed.count()} Activ and GatPoly tiles in {free.area() * dbu * dbu / 1e6:.3f} mm2 outside the cells")

layout.write(output_file)
