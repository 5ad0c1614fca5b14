# ============================================================================
# macros.tcl : converter and SRAM placement from the data flow
# ============================================================================

# ----------------------------------------------------------------------------
# queries and grid
# ----------------------------------------------------------------------------
set block      [ord::get_db_block]
set core       [$block getCoreArea]
set core_x     [ord::dbu_to_microns [$core xMin]]
set core_y     [ord::dbu_to_microns [$core yMin]]
set core_top   [ord::dbu_to_microns [$core yMax]]
set site       [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Patterns match the plain hierarchical name, with the database's escapes
# taken out and the brackets literal.
proc find_macro {master pattern} {
  set escaped [string map {[ \\[ ] \\]} $pattern]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string match $escaped $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 10 "$master $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# Offsets count from the core's lower left corner and are rounded up to the
# site grid in x and the row grid in y.
proc place_on_grid {inst x y orient} {
  set x [expr {ceil($x / $::site_width - 1e-6) * $::site_width + $::core_x}]
  set y [expr {ceil($y / $::row_height - 1e-6) * $::row_height + $::core_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

proc macro_box {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
               [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

proc add_blockage {x0 y0 x1 y1 {soft 0}} {
  set block [ord::get_db_block]
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  if {$soft} {
    $blockage setSoft
  }
}

# ----------------------------------------------------------------------------
# converters
# ----------------------------------------------------------------------------
# Converter k serves groups k and k+1. Its height is the mean height of its
# twelve hit pads, with pads of the north and south edges counted at the core
# edge. Converter 5 serves both ends of the pixel row, so it sits at the core's
# mid-height to give pixels 0 to 5 and 30 to 35 equal hit wires, and
# converter 2, which also wants mid-height, sits under it.
set tdc_height  120.96
set tdc_spacing 40
set core_height [expr {$core_top - $core_y}]
set middle      [expr {($core_height - $tdc_height) / 2.0}]


# Height of a pixel pad's core-side edge above the core, clamped to the
# core: pads of the north and south edges count at the core edge.
proc pixel_pad_height {pixel} {
  set pad [[ord::get_db_block] findInst "g_pixel\\\[$pixel\\\].u_pad"]
  if {$pad eq "NULL"} {
    utl::error FLW 11 "no pad for pixel $pixel"
  }
  set box [$pad getBBox]
  set y [expr {([ord::dbu_to_microns [$box yMin]] + [ord::dbu_to_microns [$box yMax]]) / 2.0}]
  return [expr {min(max($y - $::core_y, 0.0), $::core_top - $::core_y)}]
}

proc converter_offset {k} {
  set heights {}
  for {set pixel [expr {6 * $k}]} {$pixel < 6 * $k + 12} {incr pixel} {
    lappend heights [pixel_pad_height [expr {$pixel % 36}]]
  }
  set mean [expr {[tcl::mathop::+ {*}$heights] / double([llength $heights])}]
  return [expr {min(max($mean - $::tdc_height / 2.0, 0.0), $::core_top - $::core_y - $::tdc_height)}]
}

set tdc_offset(0) 0
set tdc_offset(1) [converter_offset 1]
set tdc_offset(5) $middle
set tdc_offset(2) [expr {$middle - $tdc_height - $tdc_spacing}]
set tdc_offset(3) [converter_offset 3]
set tdc_offset(4) [expr {$core_height - $tdc_height}]
utl::info FLW 12 "converter offsets: [join [lmap k {0 1 2 3 4 5} {format %.1f $tdc_offset($k)}] {, }] um"

foreach k {0 1 2 3 4 5} {
  set tdc [find_macro $::env(TDC_MASTER) "*g_tdc\[$k\]*"]
  place_on_grid $tdc $::env(TDC_COLUMN_X) $tdc_offset($k) R0
}

# ----------------------------------------------------------------------------
# histogram array
# ----------------------------------------------------------------------------
# Group g sits in column g mod 2 and row g / 2. Its lower macro is mirrored so
# that both macros' pin edges face the logic channel between them.
set sram_height  219.77
set pair_pitch   [expr {ceil(($sram_height + $::env(SRAM_CHANNEL)) / $row_height) * $row_height}]
set pair_height  [expr {$pair_pitch + $sram_height}]
set row_gap      [expr {($core_height - 3 * $pair_height) / 4.0}]

for {set group 0} {$group < 6} {incr group} {
  set column [expr {$group % 2}]
  set row    [expr {$group / 2}]
  set x      [lindex $::env(SRAM_COLUMN_X) $column]
  set y      [expr {$row_gap + $row * ($pair_height + $row_gap)}]
  set lower  [find_macro $::env(SRAM_MASTER) "*g_bank\[$group\]*g_macro\[0\]*"]
  set upper  [find_macro $::env(SRAM_MASTER) "*g_bank\[$group\]*g_macro\[1\]*"]
  place_on_grid $lower $x $y MX
  place_on_grid $upper $x [expr {$y + $pair_pitch}] R0
}

# ----------------------------------------------------------------------------
# halos and channels
# ----------------------------------------------------------------------------
# Hard halos keep cells out of the slots beside the converters and the core
# edge, where no wire could reach them. Soft blockages keep global placement
# out of the spaces between pairs and columns, so that each group's engine
# cells gather in its own channel while repair and legalizing may still use
# them.
set halo $::env(TDC_HALO)
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TDC_MASTER)} {
    continue
  }
  lassign [macro_box $inst] x0 y0 x1 y1
  add_blockage $core_x [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]
}

set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    lappend sram_boxes [macro_box $inst]
  }
}
set array_x0 [tcl::mathfunc::min {*}[lmap box $sram_boxes {lindex $box 0}]]
set array_x1 [tcl::mathfunc::max {*}[lmap box $sram_boxes {lindex $box 2}]]
set edges    [lsort -real -unique [concat $core_y $core_top \
  [lmap box $sram_boxes {lindex $box 1}] [lmap box $sram_boxes {lindex $box 3}]]]

# column gap
set west_x1 [tcl::mathfunc::min {*}[lmap box $sram_boxes {lindex $box 2}]]
set east_x0 [tcl::mathfunc::max {*}[lmap box $sram_boxes {lindex $box 0}]]
add_blockage $west_x1 $core_y $east_x0 $core_top 1

# The sorted edges run core bottom, then the four edges of each pair, then
# core top, so the gaps between pairs start at every fourth edge.
for {set index 0} {$index < [llength $edges]} {incr index 4} {
  add_blockage $array_x0 [lindex $edges $index] $array_x1 [lindex $edges [expr {$index + 1}]] 1
}
