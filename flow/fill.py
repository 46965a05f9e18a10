import argparse
import math
import os
import re
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--top", default="arnprior")
parser.add_argument("--sram-cells", default=r"RM_IHPSG13_.*", help="cells that get no metal fill")
parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
args = parser.parse_args()
start = time.time()

layout = db.Layout()
layout.read(args.input)
if not layout.has_cell(args.top):
    sys.exit(f"{args.input} has no cell {args.top}")
top = layout.cell(args.top)
dbu = layout.dbu


def um(value):
    return round(value / dbu)


def layers(*pairs):
    return [layout.find_layer(number, datatype) for number, datatype in pairs if layout.find_layer(number, datatype) is not None]


def flat(*pairs):
    region = db.Region()
    for index in layers(*pairs):
        region.insert(top.begin_shapes_rec(index))
    return region


def box_region(boxes):
    region = db.Region()
    for box in boxes:
        region.insert(box)
    return region.merged()


def log(text):
    print(f"fill: {time.time() - start:6.1f} s  {text}", flush=True)


# layers: (number, datatype) of drawing, pin, filler, nofill and slit
ACTIV, GATPOLY = 1, 5
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
DRAWING, PIN, FILLER, NOFILL, SLIT = 0, 2, 22, 23, 24
TRANS = (26, 0)
EDGE_SEAL = (39, 0)
NO_METAL_FILLER = (160, 0)
ROUTING_LAYERS = set(METALS.values()) | {19, 29, 49, 66, 125, 133, 63}

# child cells by kind
children = {}
for instance in top.each_inst():
    children.setdefault(instance.cell_index, []).append(instance)
seal_cells = set()
routing_cells = set()
for index in children:
    cell = layout.cell(index)
    used = [layout.get_info(layer) for layer in layout.layer_indexes() if not cell.bbox(layer).empty()]
    if any((info.layer, info.datatype) == EDGE_SEAL for info in used):
        seal_cells.add(index)
    elif all(info.layer in ROUTING_LAYERS for info in used):
        routing_cells.add(index)
if len(seal_cells) != 1:
    sys.exit(f"expected one seal ring cell below {args.top}, found {len(seal_cells)}")
old_fill = flat(*[(number, FILLER) for number in [ACTIV, GATPOLY, *METALS.values()]])
if not old_fill.is_empty():
    sys.exit(f"{args.input} already holds {old_fill.count()} fill shapes")

# area inside the seal ring
# Every fill shape stays 10 um inside the seal ring, which covers Seal.b (4.9 um) with room.
inside = flat(EDGE_SEAL).merged().holes().sized(-um(10.0))
if inside.is_empty():
    sys.exit("the seal ring encloses no area")
log(f"inside the seal ring {inside.area() * dbu * dbu / 1e6:.3f} mm2")

# outlines of cells, macros and pads
outlines = box_region(instance.bbox() for index, group in children.items()
                      if index not in routing_cells and index not in seal_cells for instance in group)
log(f"cell outlines {outlines.area() * dbu * dbu / 1e6:.3f} mm2")
trans = flat(TRANS).merged()


def grid(width, height, step_x, step_y, shift, tile, space):
    # A shifted pass reaches gaps that the first grid straddles, and is kept on the 10 nm grid to pass the
    # offgrid rules. Shapes end a space short of the tile's upper edges, so those of neighbouring tiles keep
    # their distance.
    offset_x = round(shift * step_x / um(0.01)) * um(0.01)
    offset_y = round(shift * step_y / um(0.01)) * um(0.01)
    region = db.Region()
    for column in range(tile // step_x):
        for row in range(tile // step_y):
            box = db.Box(0, 0, width, height).moved(column * step_x + offset_x, row * step_y + offset_y)
            if box.right <= tile - space and box.top <= tile - space:
                region.insert(box)
    return region


def place_arrays(cell_index, boxes, step_x, step_y):
    # Runs of neighbours along x become one array instance each, which keeps the GDS and the decks small.
    corners = sorted((polygon.bbox().bottom, polygon.bbox().left) for polygon in boxes.each())
    count = 0
    at = 0
    while at < len(corners):
        y, x = corners[at]
        run = 1
        while at + run < len(corners) and corners[at + run] == (y, x + run * step_x):
            run += 1
        top.insert(db.CellInstArray(cell_index, db.Trans(x, y), db.Vector(step_x, 0), db.Vector(0, step_y), run, 1))
        at += run
        count += run
    return count


def free_form(pieces, space):
    # Two pieces cut from one free area can face each other across a neck narrower than the filler's width. Such
    # places are cut back by a space. Pieces are then cut by a mesh into squares of 5 um less a space, since MFil.a2
    # allows no filler wider than 5 um, and opened to the filler's width again. A piece still too near another or
    # too narrow, not rectilinear or off the 5 nm grid is dropped.
    half_width = um(0.5)
    # markers are widened by a grid step, since a corner-to-corner marker has no area
    near = pieces.space_check(space).polygons(um(0.01))
    pieces = pieces - near.sized(space)
    box = pieces.bbox()
    pitch = um(5.0)
    mesh = db.Region()
    for column in range(box.left // pitch, box.right // pitch + 1):
        for row in range(box.bottom // pitch, box.top // pitch + 1):
            mesh.insert(db.Box(column * pitch, row * pitch, (column + 1) * pitch - space, (row + 1) * pitch - space))
    pieces = (pieces & mesh).sized(-half_width).sized(half_width) & pieces
    pieces = pieces.merged()
    faults = pieces.space_check(space).polygons(um(0.01)) + pieces.width_check(um(1.0)).polygons(um(0.01))
    faults += pieces.grid_check(um(0.005), um(0.005)).polygons(um(0.01))
    pieces = pieces - pieces.interacting(faults) - pieces.non_rectilinear()
    return db.Region([polygon for polygon in pieces.each() if max(polygon.bbox().width(), polygon.bbox().height()) <= pitch - space])


def fill_cell(name, shapes):
    cell = layout.create_cell(name)
    for (number, datatype), box in shapes:
        cell.shapes(layout.layer(number, datatype)).insert(box)
    return cell.cell_index()


# Activ and GatPoly
# Both go only where no cell stands, 1.5 um clear of every outline (AFil.i, the widest of the AFil and GFil spacings).
# A pattern tile holds a GatPoly square and an Activ bar beside it, apart from each other, so no filler gate is formed.
front_free = inside - outlines.sized(um(1.5)) - flat((ACTIV, NOFILL), (GATPOLY, NOFILL)) - trans.sized(um(1.1))
log(f"free for Activ and GatPoly {front_free.area() * dbu * dbu / 1e6:.3f} mm2")
front_cell = fill_cell("ActGatP_FILL_CELL", [
    ((GATPOLY, FILLER), db.Box(0, 0, um(3.8), um(4.2))),
    ((ACTIV, FILLER), db.Box(um(4.3), 0, um(5.8), um(4.2))),
])
die = max(top.bbox().right, top.bbox().top)
front_area = 0
for shift in (0, 0.5):
    placed = grid(um(5.8), um(4.2), um(6.6), um(5.0), shift, die, 0).inside(front_free)
    front_free -= placed.sized(um(0.8))
    front_area += place_arrays(front_cell, placed, um(6.6), um(5.0)) * um(5.8) * um(4.2)
log(f"Activ and GatPoly: {front_area * dbu * dbu / 1e6:.3f} mm2 of pattern tiles")

# metals
# Each layer is cleared and filled in tiles on several threads. Fill shapes sit on a grid anchored at every tile's
# corner, and the tile is a whole number of every step, so no shape is lost or doubled at a tile edge. Larger shapes
# go first, then bars along the routing direction and squares for what the bars leave.
SRAM_CELLS = re.compile(args.sram_cells)
srams = box_region(instance.bbox() for index, group in children.items() if SRAM_CELLS.fullmatch(layout.cell(index).name)
                   for instance in group)
DIRECTION = {"Metal1": "x", "Metal2": "y", "Metal3": "x", "Metal4": "y", "Metal5": "x"}
SHAPES = {
    "Metal": [(3.26, 3.26, 4.26, 4.26, False), (3.84, 1.0, 4.26, 1.42, True), (1.0, 1.0, 1.42, 1.42, True)],
    "TopMetal": [(8.0, 8.0, 11.0, 11.0, False), (5.0, 5.0, 8.0, 8.0, False)],
}
# Metal2 and Metal3 are the sparsest layers in the core, so their bars and squares get passes on shifted grids.
PASSES = {
    "Metal2": 3,
    "Metal3": 3,
}
# Metal2 still falls short of MxFil.h in some windows over the lanes, so what the grids leave and is at least the
# filler's width is filled with rectilinear pieces of its own shape, at most 5 um across.
FREE_FORM = {"Metal2"}


for name, number in METALS.items():
    group = "TopMetal" if name.startswith("TopMetal") else "Metal"
    space = um(3.0 if group == "TopMetal" else 0.42)
    trans_space = 4.9 if group == "TopMetal" else 1.0
    shapes = []
    for width, height, step_x, step_y, shifted in SHAPES[group]:
        if DIRECTION.get(name) == "y":
            width, height, step_x, step_y = height, width, step_y, step_x
        passes = PASSES.get(name, 1) if shifted else 1
        shapes += [(um(width), um(height), um(step_x), um(step_y), shift / passes) for shift in range(passes)]
    tile = math.lcm(*[step for shape in shapes for step in shape[2:4]])
    tile *= math.ceil(um(150.0) / tile)

    # The processor keeps references only: every region handed to it must stay alive until it has run.
    blocked = (flat((number, NOFILL), (number, SLIT), NO_METAL_FILLER) + srams + trans.sized(um(trans_space))).merged()
    pins = flat((number, PIN))
    grids = [grid(*shape, tile, space) for shape in shapes]
    processor = db.TilingProcessor()
    processor.input("metal", layout, top.cell_index(), layers((number, DRAWING))[0])
    processor.input("pins", pins)
    processor.input("inside", inside)
    processor.input("blocked", blocked)
    processor.tile_origin(0.0, 0.0)
    processor.tile_size(tile * dbu, tile * dbu)
    processor.tile_border(3 * space * dbu, 3 * space * dbu)
    processor.threads = args.threads
    processor.var("space", space)
    script = "var free = (inside & _tile) - (metal + pins).sized(space) - blocked; var x = _tile.bbox.left; var y = _tile.bbox.bottom;"
    placed = []
    for index in range(len(shapes)):
        placed.append(db.Region())
        processor.output(f"placed{index}", placed[-1])
        processor.var(f"grid{index}", grids[index])
        script += f" var shapes{index} = grid{index}.moved(x, y).inside(free); _output(placed{index}, shapes{index}, false);"
        script += f" free = free - shapes{index}.sized(space);"
    rest = db.Region()
    if name in FREE_FORM:
        # A piece keeps a space inside its tile, so it keeps that space from whatever the next tile fills.
        processor.output("rest", rest)
        processor.var("half_width", um(0.5))
        script += " var room = free & _tile.sized(-space); _output(rest, room.sized(-half_width).sized(half_width) & room, false);"
    processor.queue(script)
    processor.execute(f"fill {name}")

    area = 0
    cells = {}
    for index, (width, height, step_x, step_y, shift) in enumerate(shapes):
        if (width, height) not in cells:
            cells[width, height] = fill_cell(f"{name}_{len(cells)}_FILL_CELL", [((number, FILLER), db.Box(0, 0, width, height))])
        area += place_arrays(cells[width, height], placed[index], step_x, step_y) * width * height
    if not rest.is_empty():
        rest = free_form(rest.merged(), space)
        top.shapes(layout.layer(number, FILLER)).insert(rest)
        area += rest.area()
        log(f"{name}: {rest.count()} free-form pieces, {rest.area() * dbu * dbu / 1e6:.3f} mm2")
    log(f"{name}: {area * dbu * dbu / 1e6:.3f} mm2 of fill")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(args.output, options)
log(f"wrote {args.output}")
