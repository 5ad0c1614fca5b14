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
ACTIV         = 1
GATPOLY       = 5
TRANS         = 26
NWELL         = 31
EDGESEAL      = 39
NO_METAL_FILL = 160
METALS        = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
TOPMETALS     = {"TopMetal1": 126, "TopMetal2": 134}
DRAWING       = 0
PIN           = 2
FILLER        = 22
NOFILL        = 23

# Fill shapes (width, height, spacing) and their clearance to drawn
# shapes, in um. Metal fill stays under the 5 um width limit and 0.42 um
# from metal. Metal1 and Metal2 get dense fill, since the cells and the
# routing bring little of them; Metal3 to Metal5 get sparser fill, which
# keeps them under the 60% limit with the routing added and over 25% in
# the windows that hold the converters and the SRAMs. Top metal fill
# stays between 5 and 10 um wide and 3 um from top metal. All fill keeps
# 5 um from the kit's TRANS marker, whose rules ask 1 um to 4.9 um.
METAL_FILL = {
    "Metal1": [(4.0, 4.0, 1.0), (4.0, 2.4, 0.6), (1.6, 2.4, 0.6), (1.6, 1.6, 0.6)],
    "Metal2": [(4.0, 4.0, 1.0), (1.6, 1.6, 0.6)],
    "Metal3": [(3.0, 3.0, 1.0), (1.6, 1.6, 0.8)],
    "Metal4": [(3.0, 3.0, 1.0), (1.6, 1.6, 0.8)],
    "Metal5": [(3.0, 3.0, 1.0), (1.6, 1.6, 0.8)],
}
METAL_CLEAR   = 0.45
TOP_FILL      = [(8.0, 8.0, 3.0), (5.0, 5.0, 3.0)]
TOP_CLEAR     = 3.2
TRANS_CLEAR   = 5.0

# The Metal1 strips of 2.4 um fit between the 0.44 um rails of a cell row
# (3.78 um pitch) over filler cells. They lift Metal1 in the logic beside
# the east pad ring over the kit's 25% window minimum.

# Front-end fill is a GatPoly square over an Activ square, inset by more
# than the kit's 0.18 um end cap, so that both layers reach their global
# minimum (15% and 35%). The squares keep the GatPoly fill spacing of
# 0.8 um, and 1.1 um from cell outlines, which hold every gate, contact and
# well edge, and from wells outside them.
FRONT_FILL    = [(3.8, 3.8, 0.8), (2.0, 2.0, 0.8)]
FRONT_INSET   = 0.2
FRONT_CLEAR   = 1.1

# Every fill shape lies on the 5 nm drawing grid. A pattern's raster is set
# per free polygon, off the grid, so each placement is rounded to the grid,
# which moves a shape by at most 2 nm on each axis. Sizes and pitches above
# are multiples of the grid, clearances leave 30 nm or more over the rules,
# and spacing between patterns gets a margin.
GRID          = 0.005
SNAP_MARGIN   = 0.005


def log(message):
    print(f"[stream_gds] {message}", flush=True)


# KLayout exits with status 0 on sys.exit with a message, so errors leave
# through an exit code.
def fail(message):
    print(f"[stream_gds] ERROR {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def microns(layout, value):
    return int(round(value / layout.dbu))


# ----------------------------------------------------------------------------
# DEF with the cells' layout
# ----------------------------------------------------------------------------
# LEF paths are given absolute, since a technology file's relative paths
# count from the DEF's folder and a wrong one only warns, dropping vias.
def def_options():
    technology = pya.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files.split()]
    options.lefdef_config.map_file = os.path.abspath(map_file)
    options.lefdef_config.read_lef_with_def = False
    return options


def read_design():
    options = def_options()
    layout = pya.Layout()
    layout.read(def_file, options)
    top_cell = layout.cell(top)
    if top_cell is None:
        fail(f"top cell {top} missing from {def_file}")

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
        fail(f"{errors} cells without layout")
    return design, design_top


# A black box streams as an empty cell without extent, which fill would
# cover, so its outline is taken from its LEF abstract.
def black_box_outlines(layout):
    options = def_options()
    options.lefdef_config.macro_resolution_mode = 1
    abstract = pya.Layout()
    abstract.read(def_file, options)

    outlines = {}
    for name in empty_cells.split():
        cell = abstract.cell(name)
        if cell is None or cell.bbox().empty():
            fail(f"black box {name} has no LEF outline")
        outlines[name] = cell.bbox().transformed(pya.ICplxTrans(abstract.dbu / layout.dbu))
        log(f"black box {name} outline {cell.dbbox()}")
    return outlines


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
# Layers are (layer, inset) pairs, outermost first.
def fill_cell(layout, name, layers, width, height):
    cell = layout.create_cell(name)
    for layer, inset in layers:
        cell.shapes(layout.layer(layer, FILLER)).insert(pya.Box(
            microns(layout, inset), microns(layout, inset),
            microns(layout, width - inset), microns(layout, height - inset)))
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


def layer_shapes(layout, top_cell, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(top_cell.begin_shapes_rec(index))


def snapped(layout, vector):
    grid = microns(layout, GRID)
    return pya.Vector(round(vector.x / grid) * grid, round(vector.y / grid) * grid)


# Each pattern fills what the ones before left, one spacing and the snap
# margin away from their outer shapes. The raster goes into a holder cell
# first, so that its placements are rounded to the grid before they join
# the top.
def fill_layer(layout, top_cell, name, layers, region, patterns):
    outer = layout.layer(layers[0][0], FILLER)
    holder = layout.create_cell(f"{top}_fill_holder")
    for step, (width, height, space) in enumerate(patterns):
        if region.is_empty():
            break
        cell = fill_cell(layout, f"{top}_fill_{name}_{step}", layers, width, height)
        footprint = pya.Box(0, 0, microns(layout, width + space), microns(layout, height + space))
        holder.fill_region(region, cell.cell_index(), footprint, None, None, pya.Vector(0, 0), None)

        arrays = [instance.cell_inst for instance in holder.each_inst()]
        holder.clear_insts()
        for array in arrays:
            offset = snapped(layout, array.trans.disp) - array.trans.disp
            holder.insert(array.transformed(pya.Trans(offset)))

        placed = pya.Region(holder.begin_shapes_rec(outer))
        region -= placed.sized(microns(layout, space + SNAP_MARGIN))
        top_cell.move_instances(holder)
    layout.delete_cell(holder.cell_index())
    for layer, _ in layers:
        index = layout.layer(layer, FILLER)
        area_um2 = pya.Region(top_cell.begin_shapes_rec(index)).area() * layout.dbu * layout.dbu
        log(f"{name} fill on {layer}/{FILLER} {area_um2 / 1e6:.3f} mm2")


def add_fill(layout, top_cell, outlines):
    started = time.time()

    # Fill stays inside the seal ring, out of the keep-out, and off the
    # macros whose layout is not the design's: SRAMs and the converters.
    seal = pya.Region(top_cell.begin_shapes_rec(layout.layer(EDGESEAL, 0))).merged()
    area = seal.holes().sized(-microns(layout, 2.0))
    if area.is_empty():
        fail("no seal ring to fill inside")
    x0, y0, x1, y1 = (microns(layout, float(value)) for value in keepout.split())
    area -= pya.Region(pya.Box(x0, y0, x1, y1))

    def footprint(instance):
        name = instance.cell.name
        if name in outlines:
            return outlines[name].transformed(instance.cplx_trans)
        return instance.bbox()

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
                low_only.insert(footprint(instance))
                low_skip.append(cell.cell_index())
            else:
                macros.insert(footprint(instance))
                skip.append(cell.cell_index())
    macros.merge()
    low_only.merge()
    trans = layer_shapes(layout, top_cell, TRANS, DRAWING)
    no_metal = layer_shapes(layout, top_cell, NO_METAL_FILL, DRAWING)
    trans_blocked = trans.sized(microns(layout, TRANS_CLEAR)) + no_metal

    # Metal1 to Metal5
    for name, layer in METALS.items():
        layer_skip = skip if name == "Metal5" else skip + low_skip
        blocked = drawn(layout, top_cell, layer, layer_skip).sized(microns(layout, METAL_CLEAR))
        blocked += layer_shapes(layout, top_cell, layer, NOFILL) + macros.sized(microns(layout, METAL_CLEAR))
        blocked += trans_blocked
        if name != "Metal5":
            blocked += low_only.sized(microns(layout, METAL_CLEAR))
        fill_layer(layout, top_cell, name, [(layer, 0.0)], area - blocked, METAL_FILL[name])

    # TopMetal1 and TopMetal2
    for name, layer in TOPMETALS.items():
        blocked = drawn(layout, top_cell, layer, skip).sized(microns(layout, TOP_CLEAR))
        blocked += layer_shapes(layout, top_cell, layer, NOFILL) + macros.sized(microns(layout, TOP_CLEAR))
        blocked += trans_blocked
        fill_layer(layout, top_cell, name, [(layer, 0.0)], area - blocked, TOP_FILL)

    # GatPoly over Activ, outside every cell outline and well
    outlines_region = pya.Region()
    for instance in top_cell.each_inst():
        if instance.cell.name.startswith(f"{top}_fill_") or instance.cell.name == seal_name:
            continue
        outlines_region.insert(footprint(instance))
    front = area - outlines_region.sized(microns(layout, FRONT_CLEAR))
    front -= drawn(layout, top_cell, NWELL, skip).sized(microns(layout, FRONT_CLEAR))
    front -= layer_shapes(layout, top_cell, ACTIV, NOFILL) + layer_shapes(layout, top_cell, GATPOLY, NOFILL)
    front -= trans.sized(microns(layout, FRONT_CLEAR))

    fill_layer(layout, top_cell, "front", [(GATPOLY, 0.0), (ACTIV, FRONT_INSET)], front, FRONT_FILL)
    log(f"fill took {time.time() - started:.0f} s")


# ----------------------------------------------------------------------------
# stream out
# ----------------------------------------------------------------------------
layout, top_cell = read_design()
add_seal_ring(layout, top_cell)
if fill == "1":
    add_fill(layout, top_cell, black_box_outlines(layout))
# KLayout stamps the library and every cell with the time of writing, so
# two streams of one layout would differ. The stamps are written as zero.
options = pya.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
layout.write(out_file, options)
log(f"wrote {out_file}")
