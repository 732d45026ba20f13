# ==============================================================================
# finish_gds.py: seal ring and density fill of the chip GDS
# ==============================================================================

import os
import re
import shutil
import subprocess
import sys
import time

import pya

START = time.time()
KLAYOUT_KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout")
DENSITY_DECK = os.path.join(KLAYOUT_KIT, "tech", "drc", "rule_decks", "density.drc")
THREADS = int(globals().get("threads", "4"))
TIME_LIMIT = 1200


def note(message):
    print(f"[{time.time() - START:5.0f} s] {message}", flush=True)


runs = []


def fail(message):
    for run in runs:
        if run[-1].poll() is None:
            run[-1].kill()
    print(f"FAIL  {message}", flush=True)
    print("RESULT finish_gds FAIL", flush=True)
    sys.exit(1)


def argument(name):
    value = globals().get(name)
    if value is None or callable(value):
        fail(f"missing -rd {name}=PATH")
    return str(value)


# ------------------------------------------------------------------------------
# Layers and fill rules
# ------------------------------------------------------------------------------

# Spaces in um, from the kit's rule tables (sections 5.6, 5.9, 5.18, 5.23, 5.26)
SEAL_SPACE = 2.0    # fill, cells and routing to the seal ring
CELL_SPACE = 1.1    # AFil.c, AFil.d, GFil.d, GFil.e: device fill to any cell
PWELL_SPACE = 1.5   # AFil.i
TRANS_SPACE = 1.1   # AFil.e, GFil.f
POLY_OVER = 0.2     # GFil.j: poly fill beyond its Activ fill
POLY_SPACE = 0.8    # GFil.c

DRAWING, PIN, FILLER, NOFILL, SLIT = 0, 2, 22, 23, 24
ACTIV, GATPOLY, TRANS, PWELL_BLOCK = 1, 5, 26, 46
NO_METAL_FILL = (160, 0)
EDGE_SEAL = 39
BOUNDARY = (189, 4)

# Device fill tiles, poly outline in um, largest first
DEVICE_TILES = [(4.9, 4.9), (2.4, 2.4), (1.4, 1.4)]

# Metal fill is cut out of the free space by a mesh of squares. The square
# bounds each shape (MFil.a2, TM1Fil.a1), the mesh gap keeps the shapes apart
# (MFil.b, TM1Fil.b) and sets the density in open areas, and an opening drops
# whatever is narrower than the minimum width (MFil.a1, TM1Fil.a). Space is
# kept to metal of the same layer (MFil.c, TM1Fil.c) and to TRANS (MFil.d,
# TM1Fil.d). Metal2 starts lowest, with little of it in the pad cells and its
# routing leaving only narrow vertical channels, so it gets the closest fill.
# The upper metals get wider gaps, because pads and macros already cover
# about 30% of the die on them and the global limit is 60%.
#             layer  square  gap   space  width  trans
METAL_FILL = {
    "Metal1":    (8,    5.0,  1.2,  0.6,   1.0,   1.0),
    "Metal2":    (10,   5.0,  1.0,  0.45,  1.0,   1.0),
    "Metal3":    (30,   5.0,  1.5,  0.6,   1.0,   1.0),
    "Metal4":    (50,   5.0,  1.5,  0.6,   1.0,   1.0),
    "Metal5":    (67,   5.0,  2.0,  0.6,   1.0,   1.0),
    "TopMetal1": (126, 10.0,  3.05, 3.05,  5.0,   4.9),
    "TopMetal2": (134, 10.0,  3.05, 3.05,  5.0,   4.9),
}

DENSITY_LAYERS = {
    "Activ":     [(1, 0), (1, 20), (1, 22)],
    "GatPoly":   [(5, 0), (5, 22)],
    "Metal1":    [(8, 0), (8, 22), (8, 24)],
    "Metal2":    [(10, 0), (10, 22), (10, 24)],
    "Metal3":    [(30, 0), (30, 22), (30, 24)],
    "Metal4":    [(50, 0), (50, 22), (50, 24)],
    "Metal5":    [(67, 0), (67, 22), (67, 24)],
    "TopMetal1": [(126, 0), (126, 22), (126, 24)],
    "TopMetal2": [(134, 0), (134, 22), (134, 24)],
    "LBE":       [(157, 0)],
}
CHIP_AREA_LAYERS = [(EDGE_SEAL, 4), (189, 0)]

# ------------------------------------------------------------------------------
# Input
# ------------------------------------------------------------------------------

source = argument("input")
target = argument("output")
if not os.path.isfile(source):
    fail(f"{source} does not exist")

# Three density runs overlap with the fill, one of them on two threads
if THREADS < 4:
    fail("needs -rd threads=4 or more")

layout = pya.Layout()
layout.read(source)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{source} has {len(tops)} top cells, expected one")
top = tops[0]
note(f"read {source}, top cell {top.name}")


def layer_index(spec):
    return layout.find_layer(spec[0], spec[1])


def um(value):
    return int(round(value / layout.dbu))


# The die is the DEF die area, streamed as the top cell's boundary
boundary = layer_index(BOUNDARY)
die = top.bbox()
if boundary is not None and not top.shapes(boundary).is_empty():
    die = pya.Region(top.shapes(boundary)).bbox()
    if not top.bbox().inside(die):
        fail(f"shapes reach outside the die area {die.to_dtype(layout.dbu)}")

# ------------------------------------------------------------------------------
# Cells, macros and pads
# ------------------------------------------------------------------------------

# Vias streamed from the DEF carry the VIA_ prefix and are routing, not cells.
# Every other instance is a cell. Standard cells share the row height, and any
# other outline belongs to a macro or a pad cell.
outlines = {}
for index in top.each_child_cell():
    master = layout.cell(index)
    if master.name.startswith("VIA_"):
        continue
    outline = master.bbox(boundary) if boundary is not None else pya.Box()
    outlines[index] = outline if not outline.empty() else master.bbox()
heights = [outline.height() for outline in outlines.values()]
row_height = max(set(heights), key=heights.count)

block_masters = [index for index, outline in outlines.items() if outline.height() != row_height]


def merged_in_tiles(inputs, expression, threads):
    """Runs a region expression tile by tile and returns the merged result."""
    processor = pya.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    # The tile count must be given with the origin, or the last partial row
    # and column of the die are left out
    tile = um(100)
    processor.tile_origin(die.left * layout.dbu, die.bottom * layout.dbu)
    processor.tile_size(100, 100)
    processor.tiles(-(-die.width() // tile), -(-die.height() // tile))
    processor.tile_border(5, 5)
    for name, value in inputs.items():
        processor.input(name, value)
    result = pya.Region()
    processor.output("result", result)
    processor.queue(f"_output(result, ({expression}) & _tile)")
    processor.execute("tiles")
    result.merge()
    return result


def placed(masters):
    """Flat, merged extents of every placed instance of the masters."""
    scratch = layout.layer()
    for index in masters:
        layout.cell(index).shapes(scratch).insert(layout.cell(index).bbox())
    iterator = pya.RecursiveShapeIterator(layout, top, scratch)
    iterator.max_depth = 1
    region = merged_in_tiles({"cells": iterator}, "cells.merged", THREADS)
    layout.delete_layer(scratch)
    return region


cell_area = placed(outlines)

# A macro or pad cell keeps fill off every metal up to the highest one it
# uses. Above that, as over the SRAMs from Metal5 up, the die is filled as
# anywhere else.
metal_order = [METAL_FILL[name][0] for name in METAL_FILL]


def highest_metal(index):
    used = [order for order, number in enumerate(metal_order)
            if layer_index((number, DRAWING)) is not None
            and not layout.cell(index).bbox(layer_index((number, DRAWING))).empty()]
    return max(used, default=len(metal_order))


blocking = {}
block_regions = {}
for order, number in enumerate(metal_order):
    masters = tuple(index for index in block_masters if highest_metal(index) >= order)
    if masters not in block_regions:
        block_regions[masters] = placed(masters)
    blocking[number] = (list(masters), block_regions[masters])
note(f"die {die.width() * layout.dbu:.1f} x {die.height() * layout.dbu:.1f} um, {len(outlines)} cell masters, "
     f"{len(block_masters)} of them macros and pads, rows {row_height * layout.dbu:.2f} um")

# ------------------------------------------------------------------------------
# Seal ring
# ------------------------------------------------------------------------------

# The kit's seal ring PCell, loaded as its own autorun macro would load it
python_root = os.path.join(KLAYOUT_KIT, "python")
sys.path.append(python_root)
sys.path.append(os.path.join(python_root, "pycell4klayout-api", "source", "python"))
import sg13g2_pycell_lib  # noqa: E402,F401

library = pya.Library.library_by_name("SG13_dev")
if library is None:
    fail("the kit's SG13_dev PCell library did not load")
declaration = library.layout().pcell_declaration("sealring")
parameters = {parameter.name: parameter for parameter in declaration.get_parameters()}
edge_box = float(re.sub("[a-zA-Z]+", "", str(parameters["edgeBox"].default)))

# The PCell adds its edge box on both sides of the given size
seal_width = die.width() * layout.dbu - 2 * edge_box
seal_height = die.height() * layout.dbu - 2 * edge_box
seal_variant = layout.add_pcell_variant(library, declaration.id(),
                                        {"l": f"{seal_width:.3f}u", "w": f"{seal_height:.3f}u"})
seal_cell = layout.cell(seal_variant)

# Flattened into the top cell once the band is known to be clear. Its text
# labels are left out, because they hold the kit's checkout and would read
# as pin labels in extraction.
seal_layers = []
seal_shapes = pya.Region()
placement = pya.ICplxTrans(pya.Trans(pya.Vector(die.left, die.bottom)))
for index in layout.layer_indexes():
    region = pya.Region(seal_cell.begin_shapes_rec(index))
    if region.is_empty():
        continue
    region.transform(placement)
    seal_layers.append((index, region))
    info = layout.get_info(index)
    if (info.layer, info.datatype) != (EDGE_SEAL, 4):
        seal_shapes += region
layout.delete_cell_rec(seal_variant)
seal_shapes.merge()

# The pad ring must leave the seal ring band empty
centre = die.center()
seal_inside = (pya.Region(die) - seal_shapes).interacting(pya.Region(pya.Box(centre, centre).enlarged(1, 1)))
if seal_inside.is_empty() or not seal_inside.bbox().inside(die.enlarged(-1, -1)):
    fail("the seal ring is not closed")
seal_keepout = seal_shapes.sized(um(SEAL_SPACE))
intruders = cell_area & seal_keepout
if not intruders.is_empty():
    fail(f"cells within {SEAL_SPACE} um of the seal ring at {intruders.bbox().to_dtype(layout.dbu)}")

# Routing under the seal ring would join its nets through the ring. It is
# listed at the end, after the output is written, so that the decks can
# still be run on the layout to locate it.
inner = (seal_inside - seal_keepout).bbox()
strips = [pya.Box(die.left, die.bottom, inner.left, die.top), pya.Box(inner.right, die.bottom, die.right, die.top),
          pya.Box(die.left, die.bottom, die.right, inner.bottom), pya.Box(die.left, inner.top, die.right, die.top)]
under_seal = pya.Region()
under_seal_shapes = set()
under_seal_nets = set()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype not in (DRAWING, PIN) or info.layer in (BOUNDARY[0], EDGE_SEAL):
        continue
    for strip in strips:
        shapes = top.begin_shapes_rec_touching(index, strip)
        while not shapes.at_end():
            shape = shapes.shape()
            if shape.polygon is not None:
                polygon = shape.polygon.transformed(shapes.trans())
                piece = pya.Region(polygon) & seal_keepout
                if not piece.is_empty():
                    under_seal += piece
                    under_seal_shapes.add((index, str(polygon)))
                    if shape.property(1) is not None:
                        under_seal_nets.add(str(shape.property(1)))
            shapes.next()

problems = []
if not under_seal.is_empty():
    problems.append(f"{len(under_seal_shapes)} routing shapes of {len(under_seal_nets)} nets within {SEAL_SPACE} um "
                    f"of the seal ring at {under_seal.bbox().to_dtype(layout.dbu)} "
                    f"(nets {', '.join(sorted(under_seal_nets)[:4])})")
    note(problems[-1])

for index, region in seal_layers:
    top.shapes(index).insert(region)
if pya.Region(top.shapes(layer_index((EDGE_SEAL, 4)))).bbox() != die:
    fail("the seal ring boundary differs from the die")


def edge_distance(box):
    return min(box.left - die.left, box.bottom - die.bottom, die.right - box.right, die.top - box.top)


ring_depth = edge_distance(seal_inside.bbox()) * layout.dbu
pad_depth = min(edge_distance(polygon.bbox()) for polygon in cell_area.each()) * layout.dbu
note(f"seal ring {seal_width + 2 * edge_box:.1f} um square, {ring_depth:.1f} um deep; "
     f"nearest cell {pad_depth:.1f} um from the die edge")

fill_area = seal_inside - seal_keepout

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

fill_counts = {}


def place_tiles(name, allowed, tiles, space, shapes):
    """Tiles the region in passes from the largest tile down, on the die grid."""
    remaining = allowed
    total = 0
    counted = layout.layer(*shapes[0][0])
    for width, height in tiles:
        tile = layout.create_cell(f"{name}_FILL")
        footprint = pya.Box(0, 0, um(width), um(height))
        for spec, inset in shapes:
            tile.shapes(layout.layer(*spec)).insert(footprint.enlarged(-um(inset), -um(inset)))
        scratch = layout.create_cell(f"{name}_FILL_AREA")
        left_over = pya.Region()
        scratch.fill_region(remaining, tile.cell_index(), footprint,
                            pya.Vector(um(width + space), 0), pya.Vector(0, um(height + space)),
                            pya.Point(die.left, die.bottom), left_over, pya.Vector(um(space), um(space)), None)
        tile_index = tile.cell_index()
        scratch.flatten(True)
        for index in layout.layer_indexes():
            top.shapes(index).insert(scratch.shapes(index))
        total += scratch.shapes(counted).size()
        layout.delete_cell(scratch.cell_index())
        if layout.is_valid_cell_index(tile_index):
            layout.delete_cell(tile_index)
        remaining = left_over
    fill_counts[name] = total
    return total


def mesh(square, gap):
    region = pya.Region()
    step = um(square + gap)
    for x in range(die.left, die.right, step):
        for y in range(die.bottom, die.top, step):
            region.insert(pya.Box(x, y, x + um(square), y + um(square)))
    return region


def metal_fill(name, threads):
    """Cuts the fill of one metal out of the free space, tile by tile."""
    number, square, gap, space, width, trans = METAL_FILL[name]
    masters, blocked = blocking[number]
    inputs = {"base": fill_area, "mesh": mesh(square, gap),
              "blocked": blocked.sized(um(space)) + trans_shapes.sized(um(trans)) + no_fill_shapes(number)}
    terms = []
    for datatype in (DRAWING, PIN, FILLER, SLIT):
        index = layer_index((number, datatype))
        if index is None:
            continue
        iterator = pya.RecursiveShapeIterator(layout, top, index)
        iterator.unselect_cells(masters)
        inputs[f"layer{datatype}"] = iterator
        terms.append(f"layer{datatype}")
    metal = f" - ({' + '.join(terms)}).sized({um(space)})" if terms else ""
    half = um(width) // 2
    shapes = merged_in_tiles(inputs, f"((base{metal} - blocked) & mesh).sized({-half}).sized({half})", threads)

    # Pieces that the opening leaves too close or too thin are dropped
    faults = shapes.space_check(um(gap)).polygons(1) + shapes.width_check(um(width)).polygons(1)
    shapes = shapes.not_interacting(faults)
    if not shapes.grid_check(5, 5).is_empty():
        fail(f"{name} fill off the 5 nm grid")
    top.shapes(layout.layer(number, FILLER)).insert(shapes)
    fill_counts[name] = shapes.count()
    note(f"{name} fill: {shapes.count()} shapes")


def flat_shapes(specs):
    region = pya.Region()
    for spec in specs:
        index = layer_index(spec)
        if index is not None:
            region.insert(top.begin_shapes_rec(index))
    region.merge()
    return region


def no_fill_shapes(number):
    return flat_shapes([(number, NOFILL), NO_METAL_FILL])


trans_shapes = flat_shapes([(TRANS, 0)])

# Metal1 first, so that its density check, the longest, starts early
metal_fill("Metal1", THREADS)

# ------------------------------------------------------------------------------
# Density check
# ------------------------------------------------------------------------------

# The kit's density deck runs on flat, merged copies of the density layers.
# On the hierarchical GDS its window checks flatten the SRAM arrays once per
# window and take over half an hour. Metal1 alone takes as long as all other
# layers together, so the deck runs three times in parallel, each on its own
# layers, and each run starts as soon as its layers are filled.
work = os.path.splitext(os.path.abspath(target))[0] + "_density"
shutil.rmtree(work, ignore_errors=True)
os.makedirs(work)


def start_density(names, threads):
    view = pya.Layout()
    view.dbu = layout.dbu
    view_top = view.create_cell(top.name)
    store = pya.DeepShapeStore()
    store.threads = 1
    for spec in CHIP_AREA_LAYERS + [spec for name in names for spec in DENSITY_LAYERS[name]]:
        index = layer_index(spec)
        if index is None:
            continue
        region = pya.Region(top.begin_shapes_rec(index), store)
        region.merge()
        region.flatten()
        view_top.shapes(view.layer(*spec)).insert(region)
    number = len(runs)
    view_path = os.path.join(work, f"view{number}.gds")
    options = pya.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    options.gds2_max_vertex_count = 4000
    view.write(view_path, options)
    report = os.path.join(work, f"density{number}.lyrdb")
    log = os.path.join(work, f"density{number}.log")
    command = ["klayout", "-b", "-r", DENSITY_DECK, "-rd", f"input={view_path}", "-rd", f"topcell={top.name}",
               "-rd", f"report={report}", "-rd", f"log={log}", "-rd", f"threads={threads}"]
    output = open(os.path.join(work, f"density{number}.out"), "w")
    process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT)
    runs.append((names, view_path, report, log, output, process))
    note(f"density deck started on {', '.join(names)} with {threads} threads")


start_density(["Metal1"], THREADS - 2)

# ------------------------------------------------------------------------------
# Fill of the other layers
# ------------------------------------------------------------------------------

# Activ and poly fill
# Each tile is a poly fill square over a slightly smaller Activ fill square,
# outside every cell outline, so that no device layer lies over a cell
device_keepout = (cell_area.sized(um(CELL_SPACE))
                  + flat_shapes([(PWELL_BLOCK, 21)]).sized(um(PWELL_SPACE))
                  + trans_shapes.sized(um(TRANS_SPACE))
                  + flat_shapes([(ACTIV, NOFILL), (GATPOLY, NOFILL)]))
count = place_tiles("Activ", fill_area - device_keepout, DEVICE_TILES, POLY_SPACE,
                    [((ACTIV, FILLER), POLY_OVER), ((GATPOLY, FILLER), 0)])
fill_counts["GatPoly"] = count
note(f"Activ and GatPoly fill: {count} tiles")
if not (pya.Region(top.shapes(layer_index((GATPOLY, FILLER)))) & cell_area).is_empty():
    fail("poly fill over a cell outline")
start_density(["Activ", "GatPoly"], 1)

for name in METAL_FILL:
    if name != "Metal1":
        metal_fill(name, 1)

empty = [name for name in DENSITY_LAYERS if name != "LBE" and fill_counts.get(name, 0) == 0]
if empty:
    fail(f"no fill placed on {', '.join(empty)}")

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

options = pya.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
layout.write(target, options)
note(f"wrote {target}")

start_density([name for name in DENSITY_LAYERS if name not in ("Activ", "GatPoly", "Metal1")], 1)

# ------------------------------------------------------------------------------
# Density results
# ------------------------------------------------------------------------------


def rule_layer(category):
    match = re.match(r"(?:Slt\.i_)?(TM|M)(\d)", category)
    if match:
        return ("TopMetal" if match.group(1) == "TM" else "Metal") + match.group(2)
    for prefix, name in (("AFil", "Activ"), ("GFil", "GatPoly"), ("LBE", "LBE")):
        if category.startswith(prefix):
            return name
    return None


densities = {}
markers = {}
for names, view_path, report, log, output, process in runs:
    try:
        code = process.wait(timeout=max(1, TIME_LIMIT - (time.time() - START)))
    except subprocess.TimeoutExpired:
        process.kill()
        problems.append(f"density deck on {', '.join(names)} ran past {TIME_LIMIT} s of the whole run")
        continue
    output.close()
    os.remove(view_path)
    if code != 0 or not os.path.isfile(report) or not os.path.isfile(log):
        problems.append(f"density deck on {', '.join(names)} exited with {code}, see {output.name}")
        continue
    for line in open(log, encoding="utf-8", errors="replace"):
        match = re.search(r"(\w+)\s+Density % =\s*([\d.]+)%", line)
        if match and match.group(1) in names:
            densities[match.group(1)] = float(match.group(2))

    # Rules of layers that a run does not carry are judged by another run
    database = pya.ReportDatabase("density")
    database.load(report)
    for item in database.each_item():
        category = database.category_by_id(item.category_id()).name()
        owner = rule_layer(category)
        if owner is None or owner in names:
            markers[category] = markers.get(category, 0) + 1

print("")
print(f"{'layer':<11} {'density':>8} {'fill shapes':>12}")
for name in DENSITY_LAYERS:
    if name in densities:
        print(f"{name:<11} {densities[name]:7.2f}% {fill_counts.get(name, 0):>12}")
for category, count in sorted(markers.items()):
    print(f"marker      {category:<10} {count}")
missing = [name for name in DENSITY_LAYERS if name != "LBE" and name not in densities]
if missing:
    problems.append(f"no density reported for {', '.join(missing)}")
if markers:
    problems.append(f"{sum(markers.values())} density markers, see {work}")
note("density check done")

if problems:
    fail("; ".join(problems))
print("RESULT finish_gds PASS", flush=True)
