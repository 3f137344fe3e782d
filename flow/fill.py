import math
import sys
import time

import pya

# FILL RULES
# Spacing of each fill layer to the drawn layers (um), from the kit's filler rules (AFil, GFil, MFil,
# TM1Fil, TM2Fil) with about 0.08 um to spare. Activ and GatPoly fill stay off every cell, since the
# kit's filler cells already carry both.
ACTIV, POLY = (1, 22), (5, 22)
SPACING = {
    POLY: {(1, 0): 1.18, (5, 0): 1.18, (6, 0): 1.18, (14, 0): 1.18, (7, 21): 1.18, (28, 0): 1.18, (26, 0): 1.18,
           (31, 0): 1.18, (32, 0): 1.18, (5, 23): 0.0},
    ACTIV: {(1, 0): 0.5, (5, 0): 1.18, (6, 0): 1.18, (26, 0): 1.08, (31, 0): 1.08, (32, 0): 1.08, (46, 21): 1.58,
            (1, 23): 0.0},
}
for number in (8, 10, 30, 50, 67):
    SPACING[(number, 22)] = {(number, 0): 0.5, (number, 2): 0.5, (number, 24): 0.5, (26, 0): 1.08,
                             (number, 23): 0.0, (160, 0): 0.0}
for number in (126, 134):
    SPACING[(number, 22)] = {(number, 0): 3.1, (number, 2): 3.1, (number, 24): 3.1, (26, 0): 5.0,
                             (number, 23): 0.0, (160, 0): 0.0}

# Squares (side, least space between two) and the density that each metal is filled to in a tile, inside
# the kit's 35 to 60% (25 to 70% on the top metals).
METAL_SQUARE = {number: (3.0, 0.6) for number in (8, 10, 30, 50, 67)} | {126: (5.0, 3.1), 134: (5.0, 3.1)}
SMALL_SQUARE = 1.2
METAL_TARGET = 0.45

# Pieces that fill the gaps between routed wires on Metal1 to Metal5: at least 1 um wide (MFil.a1 asks
# 1.0), cut on a 5 um grid so that none is wider than 5 um (MFil.a2), 0.5 um apart (MFil.b asks 0.42).
PIECE_PITCH = 5.0
PIECE_GAP = 0.5
PIECE_WIDTH = 1.0
PIECE_SPACE = 0.45

# GatPoly is the scarce one: the cells give 12% against the kit's 15%. Both layers are filled together
# in a checkerboard of 4 um squares, where a square's same-layer neighbours are diagonal at 0.85 um
# (GFil.c asks 0.8). GatPoly squares take the places where a checkerboard does not fit, and Activ
# what is left after that. Checkerboards of neighbouring places need not line up, so each keeps
# 0.45 um clear around it.
DEVICE_SQUARE = 4.0
DEVICE_GAP = 0.6
PAIR_MARGIN = 0.45

SEAL_MARGIN = 6.0       # beyond Seal.b's 4.9 um from the ring
TILE = 200.0
BORDER = 6.0

start = time.time()
layout = pya.Layout()
layout.read(in_file)
top = layout.cell(design_name)
dbu = layout.dbu
chip_area = top.bbox().area()


def um(value):
    return int(round(value / dbu))


def layer(key):
    return layout.layer(*key)


def log(text):
    print(f"[INFO] {time.time() - start:6.1f} s  {text}", flush=True)


def percent(area):
    return 100.0 * area / chip_area


# CHIP INTERIOR
seal = pya.Region(top.begin_shapes_rec(layer((39, 0)))).merged()
if seal.is_empty():
    print("[ERROR] no seal ring (39/0) in the layout")
    sys.exit(1)
interior = seal.holes().sized(-um(SEAL_MARGIN))

# CELL KEEP-OUTS
# Device fill avoids every cell. Macros, pads and bond pads are kept out as whole outlines, widened by
# the largest spacing, from each fill layer whose spacing layers they draw, and their own shapes are
# not read. That saves most of the time, which went into the memories' bit cells. Metal fill goes over
# standard cells with its spacing to their metal.
outline = layer((189, 4))
cells = pya.Region()
blocks = {number: pya.Region() for number in (*METAL_SQUARE, 1, 5)}
big = set()
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("VIA_"):
        continue
    box = cell.bbox_per_layer(outline)
    box = instance.bbox() if box.empty() else box.transformed(instance.cplx_trans)
    # Row cells are one row high. The pad ring's fillers on the west and east edges are turned, so a
    # narrow one is as low as a row cell, and only its 180 um length tells it apart.
    if box.height() <= um(5.0) and box.width() <= um(60.0):
        cells.insert(box)
        continue
    # The pads' shapes reach 0.62 um beyond their outlines.
    box = instance.bbox()
    big.add(instance.cell_index)
    if cell.name.startswith("sealring"):
        continue
    for key, spacing in SPACING.items():
        if any(not cell.bbox_per_layer(layer(other)).empty() for other in spacing) or key in (ACTIV, POLY):
            blocks[key[0]].insert(box.enlarged(um(max(spacing.values()))))
cells.merge()
for region in blocks.values():
    region.merge()

# ALLOWED AREAS
# Each tile takes the drawn layers around it and keeps the places that meet the fill rules. The drawn
# area of each layer is summed on the way, from every cell.
processor = pya.TilingProcessor()
processor.frame = top.bbox().to_dtype(dbu)
processor.dbu = dbu
processor.threads = int(threads)
processor.tile_size(TILE, TILE)
processor.tile_origin(0, 0)
processor.tile_border(BORDER, BORDER)
small_shapes = {}
for key in sorted({key for spacing in SPACING.values() for key in spacing}):
    small_shapes[key] = top.begin_shapes_rec(layer(key))
    small_shapes[key].unselect_cells(list(big))
    processor.input(f"l{key[0]}_{key[1]}", small_shapes[key])
for number in METAL_SQUARE | {1: None, 5: None}:
    processor.input(f"drawn{number}", layout, top.cell_index(), layer((number, 0)))
processor.input("interior", interior)
processor.input("cells", cells)
for number, region in blocks.items():
    processor.input(f"blocks{number}", region)


class Tiles(pya.TileOutputReceiver):
    def __init__(self):
        self.tiles = {}
        self.boxes = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.tiles.setdefault((ix, iy), pya.Region()).insert(obj)
        self.boxes[(ix, iy)] = tile


class Sum(pya.TileOutputReceiver):
    def __init__(self):
        self.value = 0.0
        self.tiles = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.value += obj
        self.tiles[(ix, iy)] = ((tile & top.bbox()).area(), obj)


allowed, drawn = {}, {}
for key, spacing in SPACING.items():
    number = key[0]
    drawn[number], allowed[number] = Sum(), Tiles()
    processor.output(f"area{number}", drawn[number])
    processor.output(f"allowed{number}", allowed[number])
    processor.queue(f"_output(area{number}, (drawn{number} & _tile).area)")
    base = "interior - cells" if key in (ACTIV, POLY) else "interior"
    keepout = " + ".join(f"l{other[0]}_{other[1]}.sized({um(distance)})" for other, distance in spacing.items())
    processor.queue(f"var place = (({base} - blocks{number}) & _tile); "
                    f"place.is_empty ? 0 : _output(allowed{number}, place - ({keepout}))")
processor.execute("fill areas")
log("allowed areas found")


def square_cell(name, key, side):
    cell = layout.create_cell(name)
    cell.shapes(layer(key)).insert(pya.Box(0, 0, um(side), um(side)))
    return cell


def footprint(side, margin):
    return pya.Box(-margin, -margin, um(side) + margin, um(side) + margin)


def filled(key):
    return pya.Region(top.begin_shapes_rec(layer(key))).area()


# ACTIV AND GATPOLY
side, gap, margin = um(DEVICE_SQUARE), um(DEVICE_GAP), um(PAIR_MARGIN)
pitch = side + gap
pair = layout.create_cell("FILL_ACTIV_POLY")
for x, y, key in ((0, 0, POLY), (pitch, pitch, POLY), (pitch, 0, ACTIV), (0, pitch, ACTIV)):
    pair.shapes(layer(key)).insert(pya.Box(x, y, x + side, y + side))
poly_square = square_cell("FILL_POLY", POLY, DEVICE_SQUARE)
poly_small = square_cell("FILL_POLY_SMALL", POLY, SMALL_SQUARE)
activ_square = square_cell("FILL_ACTIV", ACTIV, DEVICE_SQUARE)
activ_small = square_cell("FILL_ACTIV_SMALL", ACTIV, SMALL_SQUARE)
for index in allowed[5].tiles.keys() | allowed[1].tiles.keys():
    poly_region = allowed[5].tiles.get(index, pya.Region())
    activ_region = allowed[1].tiles.get(index, pya.Region())
    both = poly_region & activ_region
    left = pya.Region()
    top.fill_region(both, pair.cell_index(), pya.Box(-margin, -margin, side + pitch + margin, side + pitch + margin),
                    None, left, pya.Vector(), None)
    poly_left = left & poly_region
    smaller = pya.Region()
    top.fill_region(poly_left, poly_square.cell_index(), footprint(DEVICE_SQUARE, margin), None, smaller,
                    pya.Vector(), None)
    rest = pya.Region()
    top.fill_region(smaller, poly_small.cell_index(), footprint(SMALL_SQUARE, margin), None, rest,
                    pya.Vector(), None)
    activ_left = activ_region - (both - left) - (poly_left - rest)
    smaller = pya.Region()
    top.fill_region(activ_left, activ_square.cell_index(), footprint(DEVICE_SQUARE, gap // 2), None, smaller,
                    pya.Vector(), None)
    top.fill_region(smaller, activ_small.cell_index(), footprint(SMALL_SQUARE, gap // 2), None, None,
                    pya.Vector(), None)
for key in (ACTIV, POLY):
    log(f"{key[0]}/{key[1]}: {percent(drawn[key[0]].value):.1f}% drawn, "
        f"{percent(drawn[key[0]].value + filled(key)):.1f}% with fill")

# METALS
# Each tile's squares get the pitch that brings the metal in that tile near its target, and no closer
# than the spacing rule allows. The pad ring is dense in every metal, so a pitch set for the whole chip
# leaves the core under the kit's 25% in a window. In the routed core the gaps between wires are mostly
# too narrow for a square. A tile that needs the densest fill therefore gets pieces cut from all its
# free area instead of squares, and a tile that the squares leave under its target gets pieces in what
# they leave.
def pieces(room, tile):
    gap, width = um(PIECE_GAP), um(PIECE_WIDTH)
    pitch = um(PIECE_PITCH)
    columns, rows = pya.Region(), pya.Region()
    for x in range((tile.left // pitch) * pitch, tile.right, pitch):
        columns.insert(pya.Box(x + gap // 2, tile.bottom, x + pitch - gap // 2, tile.top))
    for y in range((tile.bottom // pitch) * pitch, tile.top, pitch):
        rows.insert(pya.Box(tile.left, y + gap // 2, tile.right, y + pitch - gap // 2))
    cut = (room & columns & rows).sized(-(width // 2)).sized(width // 2).snapped(5, 5)
    # Opening can leave two parts of a cell closer than the spacing rule where a neck was removed,
    # and such parts are dropped.
    close = cut.space_check(um(PIECE_SPACE)).polygons(1) + cut.width_check(width).polygons(1)
    return cut - cut.interacting(close)


for number, (size, space) in METAL_SQUARE.items():
    key = (number, 22)
    densest = (size / (size + space)) ** 2
    large = square_cell(f"FILL_{number}", key, size)
    piece_area = 0
    for index, region in allowed[number].tiles.items():
        tile_area, present = drawn[number].tiles[index]
        wanted = METAL_TARGET * tile_area - present
        area = region.area()
        if wanted <= 0 or not area:
            continue
        density = min(max(wanted / area, 0.05), densest)
        tile = allowed[number].boxes[index]
        if density >= densest and number < 126:
            cut = pieces(region, tile)
        else:
            pitch = max(int(round(um(size) / math.sqrt(density) / 10)) * 10, um(size + space))
            margin = (pitch - um(size)) // 2
            left = pya.Region()
            top.fill_region(region, large.cell_index(), footprint(size, margin), None, left, pya.Vector(), None)
            placed = (area - left.area()) * (um(size) / pitch) ** 2
            if number >= 126 or placed >= wanted:
                continue
            # Half a gap from the squares' footprints
            cut = pieces(left - (region - left).sized(um(PIECE_GAP) // 2), tile)
        top.shapes(layer(key)).insert(cut)
        piece_area += cut.area()
    log(f"{number}/22: {percent(drawn[number].value):.1f}% drawn, "
        f"{percent(drawn[number].value + filled(key)):.1f}% with fill ({percent(piece_area):.1f}% in pieces)")

layout.write(out_file)
log(f"wrote {out_file}")
