# ============================================================================
# pad_table.tcl : pad sites of the four edges
# ============================================================================

# ----------------------------------------------------------------------------
# pad order
# ----------------------------------------------------------------------------
# Sites count from the west end on the north and south edges and from the
# south end on the east and west edges. Signal pads are named by their port,
# supply pads by their net, and each edge's supply pads are numbered from its
# first site.
set pad_sites {
#site   west        south         north          east
   1  pixel[8]    pixel[7]      pixel[28]      readout_data[0]
   2  pixel[9]    pixel[6]      pixel[29]      readout_data[1]
   3  pixel[10]   pixel[5]      pixel[30]      readout_data[2]
   4  pixel[11]   pixel[4]      pixel[31]      readout_data[3]
   5  pixel[12]   pixel[3]      pixel[32]      readout_data[4]
   6  pixel[13]   pixel[2]      pixel[33]      readout_data[5]
   7  pixel[14]   pixel[1]      pixel[34]      readout_data[6]
   8  pixel[15]   pixel[0]      pixel[35]      readout_data[7]
   9  pixel[16]   VDD           VDD            readout_valid
  10  pixel[17]   VSS           VSS            readout_clk
  11  IOVDD       core_clk      tck            VDD
  12  IOVSS       core_rst_n    tms            VSS
  13  pixel[18]   IOVDD         tdi            readout_data[8]
  14  pixel[19]   IOVSS         tdo            readout_data[9]
  15  pixel[20]   link_clk      trst_n         readout_data[10]
  16  pixel[21]   link_rst_n    test_mode      readout_data[11]
  17  pixel[22]   cmd_data[0]   scan_enable    readout_data[12]
  18  pixel[23]   cmd_data[1]   IOVDD          readout_data[13]
  19  pixel[24]   cmd_data[2]   laser_strobe   readout_data[14]
  20  pixel[25]   cmd_data[3]   IOVSS          readout_data[15]
  21  pixel[26]   VDD           VDD            IOVDD
  22  pixel[27]   VSS           VSS            IOVSS
}

# ----------------------------------------------------------------------------
# instances
# ----------------------------------------------------------------------------
# A signal pad is g_PORT[i].u_pad for a bus bit and u_pad_PORT otherwise. A
# core supply pad is u_pad_NET_EDGE_N, counted along the edge, and an I/O
# supply pad u_pad_NET_EDGE.
set edges {IO_WEST IO_SOUTH IO_NORTH IO_EAST}
set edge_names {IO_WEST west IO_SOUTH south IO_NORTH north IO_EAST east}

foreach edge $edges {
  set pad_table($edge) {}
}
foreach line [split $pad_sites "\n"] {
  if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} {
    continue
  }
  lassign $line site west south north east
  foreach edge $edges entry [list $west $south $north $east] {
    lappend pad_table($edge) $site $entry
  }
}

foreach edge $edges {
  set side     [dict get $edge_names $edge]
  set entries  $pad_table($edge)
  set seen {}
  set pad_table($edge) {}
  foreach {site entry} $entries {
    if {[regexp {^(\w+)\[(\d+)\]$} $entry all port bit]} {
      set instance "g_$port\\\[$bit\\\].u_pad"
    } elseif {$entry in {VDD VSS}} {
      dict incr seen $entry
      set instance u_pad_[string tolower $entry]_${side}_[expr {[dict get $seen $entry] - 1}]
    } elseif {$entry in {IOVDD IOVSS}} {
      set instance u_pad_[string tolower $entry]_$side
    } else {
      set instance u_pad_$entry
    }
    lappend pad_table($edge) $site $instance
  }
}
