# ============================================================================
# stream_gds.py : routed DEF to GDS with seal ring and fill
# ============================================================================
import fnmatch
import os
import sys
import time

import pya

# Run-time values from klayout -rd: def_file, tech_file, map_file, lef_files,
# gds_files, seal_file, out_file, top, keepout (x0 y0 x1 y1 in um),
# empty_cells (black boxes), macro_cells (name patterns kept free of fill),
# upper_fill_cells (those of them filled on Metal5 and above), fill (1 or 0)

# ----------------------------------------------------------------------------
# layers
# ----------------------------------------------------------------------------
# Drawing, pin, fill and no-fill datatypes of the kit's layer map.
ACTIV     = 1
GATPOLY   = 5
NWELL     = 31
EDGESEAL  = 39
METALS    = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
TOPMETALS = {"TopMetal1": 126, "TopMetal2": 134}
DRAWING   = 0
PIN       = 2
FILLER    = 22
NOFILL    = 23

# Fill shapes (width, height, spacing) and their clearance to drawn
# shapes, in um. Metal fill stays under the 5 um width limit and 0.42 um
# from metal. Metal1 and Metal2 get dense fill, since the cells and the
# routing bring little of them; Metal3 to Metal5 get sparser fill, which
# keeps them under the 60% limit with the routing added. Top metal fill stays under 10 um and 3 um from top
# metal. Activ and GatPoly fill keep 1.1 um from cell outlines, which hold
# every gate, contact and well edge, and share the free area in tiles, three
# in five for Activ, so that they keep 1.1 um from each other.
METAL1_FILL   = [(4.0, 4.0, 1.0), (1.6, 1.6, 0.6)]
METAL_FILL    = [(3.0, 3.0, 1.5)]
METAL_CLEAR   = 0.45
TOP_FILL      = [(8.0, 8.0, 3.0), (4.0, 4.0, 3.0)]
TOP_CLEAR     = 3.2
ACTIV_FILL    = [(3.4, 3.4, 1.0), (1.6, 1.6, 1.0)]
GATPOLY_FILL  = [(5.0, 1.4, 0.8)]
FRONT_CLEAR   = 1.1
FRONT_TILE    = 80.0
FRONT_SHARE   = (3, 5)


def log(message):
    print(f"[stream_gds] {message}", flush=True)


def microns(layout, value):
    return int(round(value / layout.dbu))


# ----------------------------------------------------------------------------
# DEF with the cells' layout
# ----------------------------------------------------------------------------
# LEF paths are given absolute, since a technology file's relative paths
# count from the DEF's folder and a wrong one only warns, dropping vias.
def read_design():
    technology = pya.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files.split()]
    options.lefdef_config.map_file = os.path.abspath(map_file)
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(def_file, options)
    top_cell = layout.cell(top)
    if top_cell is None:
        sys.exit(f"top cell {top} missing from {def_file}")

    # Macro views from LEF are replaced by the kit's layout, vias kept.
    for cell in layout.each_cell():
        if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in gds_files.split():
        layout.read(path)

    design = pya.Layout()
    design.dbu = layout.dbu
    design_top = design.create_cell(top)
    design_top.copy_tree(layout.cell(top))

    # Only the masters placed by the DEF are held to having layout, since
    # the kit's SRAM layout holds empty cells of its own.
    allowed = set(empty_cells.split())
    errors = 0
    for index in design_top.each_child_cell():
        cell = design.cell(index)
        if cell.is_empty():
            if cell.name in allowed:
                log(f"cell {cell.name} has no layout (black box)")
            else:
                log(f"ERROR cell {cell.name} has no layout")
                errors += 1
    if errors:
        sys.exit(f"{errors} cells without layout")
    return design, design_top


# ----------------------------------------------------------------------------
# seal ring
# ----------------------------------------------------------------------------
def add_seal_ring(layout, top_cell):
    global seal_name
    seal = pya.Layout()
    seal.read(seal_file)
    seal_top = seal.top_cell()
    cell = layout.create_cell(seal_top.name)
    cell.copy_tree(seal_top)
    top_cell.insert(pya.CellInstArray(cell.cell_index(), pya.Trans()))
    seal_name = cell.name
    log(f"seal ring {seal_top.name} {cell.dbbox()}")


# ----------------------------------------------------------------------------
# fill
# ----------------------------------------------------------------------------
def fill_cell(layout, name, layer, width, height):
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(layer, FILLER)).insert(
        pya.Box(0, 0, microns(layout, width), microns(layout, height)))
    return cell


def drawn(layout, top_cell, layer, skip):
    region = pya.Region()
    for datatype in (DRAWING, PIN, FILLER):
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        shapes = top_cell.begin_shapes_rec(index)
        shapes.unselect_cells(skip)
        region.insert(shapes)
    return region


def no_fill(layout, top_cell, layer):
    index = layout.find_layer(layer, NOFILL)
    if index is None:
        return pya.Region()
    return pya.Region(top_cell.begin_shapes_rec(index))


# Each pattern fills what the one before left, kept one spacing away from
# its squares.
def fill_layer(layout, top_cell, name, layer, area, blocked, patterns):
    region = area - blocked
    for step, (width, height, space) in enumerate(patterns):
        if region.is_empty():
            break
        cell = fill_cell(layout, f"{top}_fill_{name}_{step}", layer, width, height)
        footprint = pya.Box(0, 0, microns(layout, width + space), microns(layout, height + space))
        remaining = pya.Region()
        top_cell.fill_region(region, cell.cell_index(), footprint, None, remaining,
                             pya.Vector(0, 0), None)
        region = remaining.sized(-microns(layout, space))
    index = layout.layer(layer, FILLER)
    density = pya.Region(top_cell.begin_shapes_rec(index)).area()
    log(f"{name} fill {density * layout.dbu * layout.dbu / 1e6:.3f} mm2")


def add_fill(layout, top_cell, chip):
    started = time.time()

    # Fill stays inside the seal ring, out of the keep-out, and off the
    # macros whose layout is not the design's: SRAMs and the converters.
    seal = pya.Region(top_cell.begin_shapes_rec(layout.layer(EDGESEAL, 0))).merged()
    area = seal.holes().sized(-microns(layout, 2.0))
    if area.is_empty():
        sys.exit("no seal ring to fill inside")
    x0, y0, x1, y1 = (microns(layout, float(value)) for value in keepout.split())
    area -= pya.Region(pya.Box(x0, y0, x1, y1))

    # The SRAMs block Metal1 to Metal4 only, so Metal5 and the top metals
    # are filled over them, clear of their own shapes.
    macros = pya.Region()
    low_only = pya.Region()
    skip = []
    low_skip = []
    for instance in top_cell.each_inst():
        cell = instance.cell
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in macro_cells.split()):
            if any(fnmatch.fnmatch(cell.name, pattern) for pattern in upper_fill_cells.split()):
                low_only.insert(instance.bbox())
                low_skip.append(cell.cell_index())
            else:
                macros.insert(instance.bbox())
                skip.append(cell.cell_index())
    macros.merge()
    low_only.merge()

    # Metal1 to Metal5
    for name, layer in METALS.items():
        layer_skip = skip if name == "Metal5" else skip + low_skip
        blocked = drawn(layout, top_cell, layer, layer_skip).sized(microns(layout, METAL_CLEAR))
        blocked += no_fill(layout, top_cell, layer) + macros.sized(microns(layout, METAL_CLEAR))
        if name != "Metal5":
            blocked += low_only.sized(microns(layout, METAL_CLEAR))
        patterns = METAL1_FILL if name in ("Metal1", "Metal2") else METAL_FILL
        fill_layer(layout, top_cell, name, layer, area, blocked, patterns)

    # TopMetal1 and TopMetal2
    for name, layer in TOPMETALS.items():
        blocked = drawn(layout, top_cell, layer, skip).sized(microns(layout, TOP_CLEAR))
        blocked += no_fill(layout, top_cell, layer) + macros.sized(microns(layout, TOP_CLEAR))
        fill_layer(layout, top_cell, name, layer, area, blocked, TOP_FILL)

    # Activ and GatPoly, outside every cell outline and well
    outlines = pya.Region()
    for instance in top_cell.each_inst():
        if instance.cell.name.startswith(f"{top}_fill_") or instance.cell.name == seal_name:
            continue
        outlines.insert(instance.bbox())
    front = area - outlines.sized(microns(layout, FRONT_CLEAR))
    front -= drawn(layout, top_cell, NWELL, skip).sized(microns(layout, FRONT_CLEAR))
    front -= no_fill(layout, top_cell, ACTIV) + no_fill(layout, top_cell, GATPOLY)

    tile = microns(layout, FRONT_TILE)
    box = chip
    checker = pya.Region()
    for column, x in enumerate(range(box.left, box.right, tile)):
        for row, y in enumerate(range(box.bottom, box.top, tile)):
            if (column + row) % FRONT_SHARE[1] < FRONT_SHARE[0]:
                checker.insert(pya.Box(x, y, x + tile, y + tile))
    fill_layer(layout, top_cell, "Activ", ACTIV, front & checker, pya.Region(), ACTIV_FILL)

    activ = pya.Region(top_cell.begin_shapes_rec(layout.layer(ACTIV, FILLER)))
    blocked = activ.sized(microns(layout, FRONT_CLEAR))
    fill_layer(layout, top_cell, "GatPoly", GATPOLY, front, blocked, GATPOLY_FILL)
    log(f"fill took {time.time() - started:.0f} s")


# ----------------------------------------------------------------------------
# stream out
# ----------------------------------------------------------------------------
layout, top_cell = read_design()
chip = top_cell.bbox()
add_seal_ring(layout, top_cell)
if fill == "1":
    add_fill(layout, top_cell, chip)
options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(out_file, options)
log(f"wrote {out_file}")
