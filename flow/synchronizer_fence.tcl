# ============================================================================
# synchronizer_fence.tcl : pixel synchronizers fenced into one block
# ============================================================================
# Sourced by place.tcl after global placement. The pixels' synchronizers
# and edge-detect flops (ALWAYS_ON_CLUSTER) see every edge, so they are
# fenced into one block, which a small tree of its own clocks. The block
# lies between the converter column and the histogram array, at the mean
# height of the pixel pads, and its area is that of its flops at
# ALWAYS_ON_CLUSTER_UTILIZATION, which leaves room for the hit balance's
# delay cells and the leaf buffers. The global placer counts every macro
# into a region's area (GPL-0302, negative utilization), so the fence is
# made after it, and the flops are set into it row by row in the order of
# their global positions, for the legalizer.
source flow/lib/clock_trunk.tcl

set block   [ord::get_db_block]
set members {}
set area    0.0
foreach inst [$block getInsts] {
  if {[matches_any [$inst getName] $::env(ALWAYS_ON_CLUSTER)]} {
    lappend members $inst
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
if {[llength $members] == 0} {
  utl::error FLW 80 "ALWAYS_ON_CLUSTER matches no instance"
}

# ----------------------------------------------------------------------------
# block
# ----------------------------------------------------------------------------
set heights {}
foreach port [$block getBTerms] {
  if {[regexp {^pixel\[\d+\]$} [$port getName]]} {
    lappend heights [lindex [inst_center [[pad_output [$port getNet]] getInst]] 1]
  }
}
set converter_edge 0.0
set sram_edge      1e9
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box    [$inst getBBox]
  if {$master eq $::env(TDC_MASTER)} {
    set converter_edge [expr {max($converter_edge, [ord::dbu_to_microns [$box xMax]])}]
  } elseif {$master eq $::env(SRAM_MASTER)} {
    set sram_edge [expr {min($sram_edge, [ord::dbu_to_microns [$box xMin]])}]
  }
}
# The fence's edges lie on the site grid and the rows, since the legalizer
# crashed on a fence that ended between sites.
set core     [$block getCoreArea]
set core_x0  [ord::dbu_to_microns [$core xMin]]
set core_y0  [ord::dbu_to_microns [$core yMin]]
set core_y1  [ord::dbu_to_microns [$core yMax]]
set row      $::env(ROW_HEIGHT)
set site     [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set side     [expr {sqrt($area / $::env(ALWAYS_ON_CLUSTER_UTILIZATION))}]
set height   [expr {ceil($side / $row) * $row}]
set side     [expr {ceil($side / $site) * $site}]
set middle   [expr {min(max([tcl::mathop::+ {*}$heights] / [llength $heights], $core_y0), $core_y1)}]
set fence_x0 [expr {$core_x0 + round((($converter_edge + $sram_edge - $side) / 2.0 - $core_x0) / $site) * $site}]
set fence_y0 [expr {$core_y0 + round(($middle - $height / 2.0 - $core_y0) / $row) * $row}]

set region [odb::dbRegion_create $block synchronizer_fence]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [ord::microns_to_dbu $fence_x0] [ord::microns_to_dbu $fence_y0] \
  [ord::microns_to_dbu [expr {$fence_x0 + $side}]] [ord::microns_to_dbu [expr {$fence_y0 + $height}]]
set group [odb::dbGroup_create $region synchronizer_fence]

# ----------------------------------------------------------------------------
# flops
# ----------------------------------------------------------------------------
proc compare_coordinate {axis a b} {
  set difference [expr {[lindex [inst_center $a] $axis] - [lindex [inst_center $b] $axis]}]
  return [expr {$difference < 0 ? -1 : ($difference > 0 ? 1 : 0)}]
}

set columns [expr {int(ceil(sqrt([llength $members])))}]
set rows    [expr {int(ceil([llength $members] / double($columns)))}]
set members [lsort -command {compare_coordinate 1} $members]
for {set row_index 0} {$row_index < $rows} {incr row_index} {
  set line [lrange $members [expr {$row_index * $columns}] [expr {($row_index + 1) * $columns - 1}]]
  set line [lsort -command {compare_coordinate 0} $line]
  for {set column 0} {$column < [llength $line]} {incr column} {
    set inst [lindex $line $column]
    $group addInst $inst
    place_at $inst [list [expr {$fence_x0 + $column * $side / $columns}] \
                         [expr {$fence_y0 + $row_index * $height / $rows}]]
  }
}
utl::info FLW 81 [format "%d flops fenced in %.0f x %.0f um at %.0f %.0f" [llength $members] $side $height $fence_x0 $fence_y0]
