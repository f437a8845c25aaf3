# Seal ring and density fill of the chip's GDS, added in its top cell

import fnmatch
import math
import os
import pathlib
import runpy
import sys
import time

import pya


def step(message):
    print(f"[seal_fill {time.time() - start_time:6.1f} s] {message}", flush=True)


def fail(message):
    print(f"[seal_fill] ERROR: {message}", flush=True)
    sys.exit(1)


def um(value):
    return int(round(value / layout.dbu))


start_time = time.time()
source_path = pathlib.Path(in_gds)
target_path = pathlib.Path(out_gds)
ring_path = target_path.with_name(target_path.stem + "_ring.gds")
unchecked_path = target_path.with_name(target_path.stem + "_unchecked.gds")
thread_count = int(globals().get("threads", "4"))
macro_patterns = globals().get("macros", "RM_IHPSG13_*").split()
kit_scripts = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/scripts"

# Die outline from the top cell's prBoundary
original = pya.Layout()
original.read(str(source_path))
if len(original.top_cells()) != 1:
    fail(f"{source_path} has {len(original.top_cells())} top cells, expected one")
top_name = original.top_cell().name
boundary_layer = original.find_layer(189, 4)
if boundary_layer is None:
    fail("no prBoundary (189/4) in the layout")
boundary = pya.Region(original.top_cell().shapes(boundary_layer))
if boundary.count() != 1 or not boundary.is_box():
    fail("the top cell's prBoundary is not a single box")
die = boundary.bbox().to_dtype(original.dbu)
step(f"read {source_path}, top cell {top_name}, die {die}")

# Kit seal ring with its outer boundary on the die outline
runpy.run_path(str(kit_scripts / "sealring.py"), init_globals={
    "input": str(source_path),
    "output": str(ring_path),
    "width": die.width(),
    "height": die.height(),
    "offset_x": die.left,
    "offset_y": die.bottom,
})
layout = pya.Layout()
layout.read(str(ring_path))
ring_path.unlink()
top = layout.top_cell()
if len(layout.top_cells()) != 1 or top.name != top_name:
    fail("the seal ring step changed the top cell")
ring_instances = [inst for inst in top.each_inst() if original.cell(inst.cell.name) is None]
if len(ring_instances) != 1:
    fail(f"expected one seal ring instance in {top_name}, found {len(ring_instances)}")
ring_instance = ring_instances[0]
ring_cell = ring_instance.cell
step(f"seal ring {ring_cell.name} placed at {ring_instance.dcplx_trans}")


def ring_shapes(layer):
    return pya.Region(layout.begin_shapes(ring_cell, layer)).transformed(ring_instance.cplx_trans)


ring = pya.Region()
for layer in layout.layer_indexes():
    if layout.get_info(layer).datatype == 0:
        ring += ring_shapes(layer)
ring.merge()
ring_inside = ring_shapes(layout.layer(39, 0)).merged().holes()
if ring_inside.count() != 1:
    fail("the seal ring's EdgeSeal does not enclose one area")

# Seal ring clearance to the cells
# The distance is measured to the cells near the ring only, since the merged core is one
# polygon too large for a wide separation check.
cells = pya.Region()
for inst in top.each_inst():
    if inst.cell_index != ring_cell.cell_index() and not inst.cell.name.startswith("VIA"):
        cells.insert(inst.bbox())
cells.merge()
if not (ring - pya.Region(boundary.bbox())).is_empty():
    fail("the seal ring reaches outside the die")
if not (ring & cells).is_empty():
    fail("the seal ring overlaps a cell")
near_cells = cells & (pya.Region(boundary.bbox()) - ring_inside.sized(-um(200.0)))
pairs = ring.separation_check(near_cells, um(200.0))
clearance = min((pair.distance() for pair in pairs.each()), default=um(200.0)) * layout.dbu
step(f"seal ring inside the die, {clearance:.2f} um from the nearest cell")

# Device keep-out
# Activ and GatPoly fill lies over no cell at all, whether or not the cell draws devices,
# and keeps its spacing to the devices drawn in the top cell.
DEVICE_LAYERS = {1, 5, 6, 7, 14, 26, 28, 31, 32, 44, 46}
device_keepout = pya.Region()
for inst in top.each_inst():
    if inst.cell_index != ring_cell.cell_index():
        device_keepout.insert(inst.bbox())
for layer in layout.layer_indexes():
    if layout.get_info(layer).layer in DEVICE_LAYERS:
        device_keepout.insert(top.shapes(layer))
device_keepout.merge()

# Macro keep-out
# Metal fill stays out of a macro's extent on each layer that the macro draws.
macro_cells = [cell for cell in layout.each_cell()
               if any(fnmatch.fnmatch(cell.name, pattern) for pattern in macro_patterns)]


def macro_keepout(layer_number):
    region = pya.Region()
    layer = layout.layer(layer_number, 0)
    for cell in macro_cells:
        extent = cell.bbox(layer)
        if not extent.empty():
            for inst in cell.each_parent_inst():
                if inst.parent_cell_index() == top.cell_index():
                    region.insert(extent.transformed(inst.inst().cplx_trans))
    return region.merged()


# Tiled fill, since the kit's filler.py took over 27 min on Activ and GatPoly and fell short on Metal1 and Activ.

# Fill patterns
# A pattern is a square on a pitch. Its fill cell's footprint is the whole pitch, so
# footprints may abut, and each keep-out grows by its spacing less the half gap between
# the largest squares. Keep-outs are (layers, region, spacing).
# Activ fill lies under GatPoly fill 0.2 um wider on each side (the kit's end cap is
# 0.18 um), so that both layers' density comes from the few open areas outside the cells.
# Smaller stacks take the strips too narrow for the large ones.
# Activ keeps the kit's recommended 11.2 um from a pad opening, and no metal fill lies
# under a pad, where the bond pad cell leaves Metal1 empty.
patterns = [{
    "name": "activ",
    "squares": [((1, 22), 4.36), ((5, 22), 4.76)],
    "pitch": 5.6,
    "ring": 5.0,
    "keepouts": [([(1, 22), (5, 22), (1, 23), (5, 23), (26, 0)], None, 1.5),
                 ([], device_keepout, 1.5),
                 ([(41, 0)], None, 11.2)],
    "small": {"squares": [((1, 22), 1.56), ((5, 22), 1.96)], "pitch": 2.8},
}]

# Metal fill squares are sized in each tile to bring it to the middle of the kit's global
# range of 35 to 60 %, from the kit's minimum width of 1.0 um up to 2.9 um. Where the
# largest leave a tile short, 1.1 um squares go in what is left.
METAL_TARGET = 0.48
for name, number in [("metal1", 8), ("metal2", 10), ("metal3", 30), ("metal4", 50), ("metal5", 67)]:
    keepouts = [([(number, 0), (number, 2), (number, 22), (number, 23), (number, 24), (160, 0)], None, 0.6),
                ([], macro_keepout(number), 1.0),
                ([(26, 0), (41, 0)], None, 1.0)]
    patterns.append({"name": name, "squares": [((number, 22), 2.9)], "pitch": 3.6, "ring": 1.0,
                     "keepouts": keepouts, "target": METAL_TARGET, "drawn": [(number, 0), (number, 22)],
                     "small": {"squares": [((number, 22), 1.1)], "pitch": 1.8}})
for name, number in [("topmetal1", 126), ("topmetal2", 134)]:
    keepouts = [([(number, 0), (number, 2), (number, 22), (number, 23), (number, 24), (160, 0), (41, 0)],
                 None, 3.1),
                ([], macro_keepout(number), 3.1),
                ([(26, 0)], None, 4.9)]
    patterns.append({"name": name, "squares": [((number, 22), 6.8)], "pitch": 10.08, "ring": 3.1,
                     "keepouts": keepouts})


class TileResults(pya.TileOutputReceiver):
    def __init__(self):
        self.results = {}

    def put(self, ix, iy, tile, result, dbu, clip):
        self.results[(ix, iy)] = result.dup() if isinstance(result, pya.Region) else result


def layer_input(pair):
    handle = f"layer_{pair[0]}_{pair[1]}"
    if handle not in inputs:
        processor.input(handle, layout, top.cell_index(), layout.layer(pair[0], pair[1]))
        inputs.add(handle)
    return handle


# Fill areas by tile
# The tile is a whole number of pitches of every pattern and shares the patterns' origin,
# so no fill site straddles a tile edge.
TILE = 201.6
processor = pya.TilingProcessor()
processor.dbu = layout.dbu
processor.threads = thread_count
processor.tile_size(TILE, TILE)
processor.tile_origin(die.left, die.bottom)
processor.tile_border(12.0, 12.0)
processor.frame = die
processor.input("inside", ring_inside)
processor.input("die", boundary)
inputs = set()
tile_area = TileResults()
processor.output("tile_area", tile_area)
processor.queue("_output(tile_area, (_tile & die).area)")
for pattern in patterns:
    pitches = [pattern["pitch"]] + ([pattern["small"]["pitch"]] if "small" in pattern else [])
    if any(abs(TILE / pitch - round(TILE / pitch)) > 1e-9 for pitch in pitches):
        fail(f"the {pattern['name']} pitch does not divide the tile")
    halo = (pattern["pitch"] - max(size for _, size in pattern["squares"])) / 2.0
    terms = []
    for number, (pairs, region, spacing) in enumerate(pattern["keepouts"]):
        handles = [layer_input(pair) for pair in pairs]
        if region is not None:
            handles.append(f"{pattern['name']}_keepout_{number}")
            processor.input(handles[-1], region)
        terms.append(f"({' + '.join(handles)}).sized({um(spacing - halo)})")
    pattern["area"] = TileResults()
    processor.output(f"{pattern['name']}_area", pattern["area"])
    processor.queue(f"_output({pattern['name']}_area, "
                    f"(_tile & inside.sized({-um(pattern['ring'] - halo)})) - ({' + '.join(terms)}))")
    if "target" in pattern:
        drawn = " + ".join(layer_input(pair) for pair in pattern["drawn"])
        pattern["drawn_area"] = TileResults()
        processor.output(f"{pattern['name']}_drawn", pattern["drawn_area"])
        processor.queue(f"_output({pattern['name']}_drawn, (_tile & ({drawn})).area)")
processor.execute("Fill areas")
step(f"fill areas found in {TILE} um tiles on {thread_count} threads")

# Fill cells
origin = pya.Point(um(die.left), um(die.bottom))
fill_cells = {}


def fill_cell(name, squares, pitch):
    if name not in fill_cells:
        cell = layout.create_cell(f"seb_fill_{name}")
        for (layer_number, datatype), size in squares:
            offset = (pitch - size) / 2.0
            cell.shapes(layout.layer(layer_number, datatype)).insert(
                pya.Box(um(offset), um(offset), um(offset + size), um(offset + size)))
        fill_cells[name] = (cell.cell_index(), pya.Box(0, 0, um(pitch), um(pitch)), um(pitch))
    return fill_cells[name]


def fill(cell, region, remaining=None):
    index, footprint, pitch = cell
    top.fill_region(region, index, footprint, pya.Vector(pitch, 0), pya.Vector(0, pitch), origin,
                    remaining, pya.Vector(0, 0))


for pattern in patterns:
    name = pattern["name"]
    pitch = pattern["pitch"]
    for key, region in pattern["area"].results.items():
        if region.is_empty():
            continue
        cell_name = name
        squares = pattern["squares"]
        fill_small = "small" in pattern

        # Square size for the tile's target density
        if "target" in pattern:
            shortfall = pattern["target"] * tile_area.results[key] - pattern["drawn_area"].results[key]
            coverage = shortfall / region.area()
            if coverage < 0.5 * (1.0 / pitch) ** 2:
                continue
            (layer, largest), = squares
            size = min(largest, max(1.0, math.ceil(10.0 * pitch * math.sqrt(coverage)) / 10.0))
            cell_name = f"{name}_{size * 1000:.0f}"
            squares = [(layer, size)]
            fill_small = coverage > (largest / pitch) ** 2

        cell = fill_cell(cell_name, squares, pitch)
        if not fill_small:
            fill(cell, region)
            continue
        remaining = pya.Region()
        fill(cell, region, remaining)
        small = pattern["small"]
        fill(fill_cell(f"{name}_small", small["squares"], small["pitch"]), remaining)
    step(f"{name} filled")
added_cells = {ring_cell.name} | {f"seb_fill_{name}" for name in fill_cells}

# Fill cells that found no room stay unplaced, and would stand as extra top cells
for cell in list(layout.top_cells()):
    if cell.name != top_name:
        layout.delete_cell(cell.cell_index())

# Written under another name until checked
options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(str(unchecked_path), options)
step(f"wrote {unchecked_path.name}")

# The flow's layout, unchanged
# The output less the seal ring and fill must equal the input, cell by cell.
check = pya.Layout()
check.read(str(unchecked_path))
check_top = check.top_cell()
for inst in list(check_top.each_inst()):
    if inst.cell.name in added_cells:
        inst.delete()
for name in added_cells:
    if check.cell(name) is not None:
        check.prune_cell(check.cell(name).cell_index(), -1)
for layer in check.layer_indexes():
    info = check.get_info(layer)
    if original.find_layer(info.layer, info.datatype) is None and check_top.bbox(layer).empty():
        check.delete_layer(layer)
if not pya.LayoutDiff().compare(original, check, pya.LayoutDiff.Verbose):
    fail("the output differs from the input beyond the seal ring and fill")
unchecked_path.rename(target_path)
step(f"wrote {target_path}, the input unchanged beneath {len(added_cells)} added cells")
