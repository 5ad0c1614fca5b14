# ============================================================================
# floorplan.tcl : die, pad ring, macros, keep-out, scan and grid
# ============================================================================
source flow/lib/setup.tcl
source flow/lib/checks.tcl

read_physical_libraries
read_timing_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $design

read_mode_sdc $::env(FLOW_SDC)

# ----------------------------------------------------------------------------
# die and core
# ----------------------------------------------------------------------------
# The core's lower left corner is raised onto the site grid in x and the row
# grid in y, so that tracks from the origin meet the cells' pins.
set die    $::env(DIE_SIZE)
set margin [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH) + $::env(IO_CORE_GAP)}]
set core_x [expr {ceil($margin / $::env(TRACK_PITCH_X)) * $::env(TRACK_PITCH_X)}]
set core_y [expr {ceil($margin / $::env(ROW_HEIGHT)) * $::env(ROW_HEIGHT)}]
set core_x [format %.3f $core_x]
set core_y [format %.3f $core_y]

initialize_floorplan \
  -die_area  [list 0 0 $die $die] \
  -core_area [list $core_x $core_y [expr {$margin + $::env(CORE_SIZE)}] [expr {$margin + $::env(CORE_SIZE)}]] \
  -site      CoreSite

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $::env(TRACK_PITCH_X) -y_offset 0 -y_pitch $::env(TRACK_PITCH_Y)
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
set_parasitics

# ----------------------------------------------------------------------------
# pad ring
# ----------------------------------------------------------------------------
source flow/pads.tcl

# ----------------------------------------------------------------------------
# macros
# ----------------------------------------------------------------------------
source $::env(MACRO_TCL)

# ----------------------------------------------------------------------------
# keep-out
# ----------------------------------------------------------------------------
# The fuse bank's corner takes no cell, wire or via of the core, so it gets a
# hard placement blockage and an obstruction on every routing and cut layer.
set core       [$block getCoreArea]
set keepout    [ord::microns_to_dbu $::env(KEEPOUT_SIZE)]
set keepout_x0 [expr {[$core xMax] - $keepout}]
set keepout_y0 [expr {[$core yMax] - $keepout}]
odb::dbBlockage_create $block $keepout_x0 $keepout_y0 [$core xMax] [$core yMax]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer $keepout_x0 $keepout_y0 [$core xMax] [$core yMax]
  }
}

# Rows that reach into the keep-out end at its west edge, since the row
# cutter leaves blockages alone and the followpins would enter it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $keepout_x0 || [$box yMax] <= $keepout_y0} {
    continue
  }
  set site  [$row getSite]
  set sites [expr {($keepout_x0 - [$box xMin]) / [$site getWidth]}]
  set name  [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites [$site getWidth]
}

# ----------------------------------------------------------------------------
# scan flops
# ----------------------------------------------------------------------------
source flow/scan.tcl

# ----------------------------------------------------------------------------
# rows
# ----------------------------------------------------------------------------
# The kit has no tap or end cap cells, so the rows are only cut at macros
# and hard blockages, the keep-out included. The default cut starts a row
# 2.03 um east of an SRAM, where a filler's NWell, 0.24 um past its edge,
# comes within 1.79 um of the macro's NWell: the decks read the macro as
# a black box and count that as NW.b1 (1.8 um). The halo holds the rows
# clear of it.
cut_rows -halo_width_x $::env(SRAM_HALO) -halo_width_y $::env(SRAM_HALO)

# ----------------------------------------------------------------------------
# power grid
# ----------------------------------------------------------------------------
source $::env(PDN_TCL)

# ----------------------------------------------------------------------------
# checks
# ----------------------------------------------------------------------------
check_constrained
check_macros
check_supplies [stage_dir floorplan]

save_stage floorplan
