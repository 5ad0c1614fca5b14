# ============================================================================
# pads.tcl : pad ring order, corners, fillers and bond pads
# ============================================================================

source flow/pad_table.tcl

# ----------------------------------------------------------------------------
# pad supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# ----------------------------------------------------------------------------
# rows and pads
# ----------------------------------------------------------------------------
set io_offset [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE)}]

make_fake_io_site -name IOLibSite  -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites \
  -horizontal_site IOLibSite \
  -vertical_site   IOLibSite \
  -corner_site     IOLibCSite \
  -offset          $io_offset

# The sites are IO_PAD_PITCH apart, so every pad has a filler on both sides and no
# supply pad abuts another pad.
set row_start  [expr {$io_offset + $::env(IO_LENGTH)}]
set row_length [expr {$::env(DIE_SIZE) - 2 * $row_start}]
set pad_width  80
set pad_span   [expr {($::env(IO_SITES) - 1) * $::env(IO_PAD_PITCH) + $pad_width}]
set first_pad  [expr {$row_start + floor(($row_length - $pad_span) / 2.0)}]

foreach row {IO_WEST IO_SOUTH IO_NORTH IO_EAST} {
  foreach {site instance} $pad_table($row) {
    set location [expr {$first_pad + ($site - 1) * $::env(IO_PAD_PITCH)}]
    place_pad -row $row -location $location $instance
  }
}

# ----------------------------------------------------------------------------
# corners, fillers, bond pads
# ----------------------------------------------------------------------------
place_corners sg13g2_Corner

foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$::env(IO_FILLER_CELLS)
}

connect_by_abutment

set pad_cells [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
place_bondpad -bond bondpad_70x70 $pad_cells -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]

# Signals stay on TopMetal1 and below, ports included. place_bondpad draws
# each port on the bond pad's TopMetal2 plate; the pad's stack carries the
# same plate on TopMetal1, so signal ports move there. Supply ports stay on
# TopMetal2 with the grid.
set tech         [[ord::get_db] getTech]
set port_layer   [$tech findLayer TopMetal1]
set moved_ports  0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[llength $boxes] == 0} {
      continue
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin $port_layer {*}$box
    }
    $bpin setPlacementStatus $status
    incr moved_ports
  }
}
utl::info FLW 25 "signal ports on TopMetal1: $moved_ports"

remove_io_rows
