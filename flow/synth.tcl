# ============================================================================
# synth.tcl : flat Yosys synthesis of the chip
# ============================================================================
yosys -import

# ----------------------------------------------------------------------------
# paths
# ----------------------------------------------------------------------------
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top         erding_lrc
set design_json [env_or DESIGN_JSON design.json]
set out_dir     [env_or SYNTH_OUT   build/erding_lrc/synth]
set flow_dir    [file dirname [info script]]
set kit         $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set stdcell_lib [env_or STDCELL_LIB $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set io_lib      [env_or IO_LIB      $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set sram_lib    [env_or SRAM_LIB    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib]
set tdc_lib     [env_or TDC_LIB     views/erding_tdc/erding_tdc_slow.lib]
set abc_script  [env_or ABC_SCRIPT  $flow_dir/abc.script]

file mkdir $out_dir

# The kit's clock gates stay for the wrapper alone, the platform bars the
# supply-hold cell and the double flop, and pads must never serve as buffers.
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_IOPad*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# ----------------------------------------------------------------------------
# black boxes
# ----------------------------------------------------------------------------
read_liberty -lib $stdcell_lib
read_liberty -lib $io_lib
read_liberty -lib $sram_lib
read_liberty -lib $tdc_lib

# The converter's RTL is an empty black box, replaced by its Liberty view.
set blackboxes {RM_IHPSG13_2P_512x16_c2_bm_bist erding_tdc}

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
set rtl_files [exec python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv\[1\]))\['files'\]))" $design_json]

set slang_args {}
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang -D SYNTHESIS --ignore-assertions --top $top {*}$slang_args {*}$rtl_files
setattr -unset init

hierarchy -check -top $top

# Macros and pads stay even where the logic behind them is not read yet.
setattr -set keep 1 t:RM_IHPSG13_2P_512x16_c2_bm_bist t:erding_tdc t:sg13g2_IOPad*

# Each register that feeds a synchronizer keeps a flop of its own, since
# synthesis would merge a Gray pointer bit into the equal bit of its binary
# count and so rename the crossing.
yosys proc
opt_clean
select -set sync_first w:*sync.first %ci1 t:$*dff* %i
setattr -set keep 1 @sync_first %ci1:+\[D\] %ci1 t:$*dff* %i @sync_first %d
select -clear

# ----------------------------------------------------------------------------
# generic synthesis
# ----------------------------------------------------------------------------
# Adders map to Kogge-Stone carry trees, as in the stock flow.
set adder_map [env_or ADDER_MAP $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $top -flatten -extra-map $adder_map

chformal -remove
delete t:\$print

# Registers keep their RTL names, so that constraints and equivalence find
# them.
yosys rename -wire t:*DFF*
opt -purge

# ----------------------------------------------------------------------------
# mapping
# ----------------------------------------------------------------------------
dfflibmap -liberty $stdcell_lib {*}$dont_use_args
opt

setundef -zero

set ::env(TMPDIR) /tmp
abc -script $abc_script -liberty $stdcell_lib {*}$dont_use_args

# ----------------------------------------------------------------------------
# netlist clean-up for OpenROAD
# ----------------------------------------------------------------------------
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

check -assert -mapped

# ----------------------------------------------------------------------------
# reports
# ----------------------------------------------------------------------------
proc count_selection {args} {
  set count [tee -q -s result.string select -count {*}$args]
  regexp {(\d+)} $count all number
  return $number
}

set total    [count_selection t:*]
set buffers  [count_selection t:sg13g2_buf_*]
set ties     [count_selection t:sg13g2_tiehi t:sg13g2_tielo]
set flops    [count_selection t:sg13g2_dfrbp* t:sg13g2_sdfrbp* t:sg13g2_sdfbbp*]
set gates    [count_selection t:sg13g2_slgcp_1 t:sg13g2_lgcp_1]
set pads     [count_selection t:sg13g2_IOPad*]
set macros   [count_selection t:RM_IHPSG13_* t:erding_tdc]
set logic    [expr {$total - $buffers - $ties - $pads - $macros}]

tee -q -o $out_dir/stat_all.rpt stat -liberty $stdcell_lib -liberty $io_lib -liberty $sram_lib -liberty $tdc_lib
tee -q -o $out_dir/stat_logic.rpt stat -liberty $stdcell_lib t:sg13g2_* t:sg13g2_buf_* %d t:sg13g2_tie* %d t:sg13g2_IOPad* %d

set area "unknown"
set stat_file [open $out_dir/stat_logic.rpt r]
set stat_text [read $stat_file]
close $stat_file
regexp {Chip area for (?:top )?module[^:]*:\s*([0-9.]+)} $stat_text all area

set report [open $out_dir/cells.rpt w]
puts $report "# cells.rpt : cell counts of the synthesized chip"
puts $report [format "%-34s %10s" "total cells"                     $total]
puts $report [format "%-34s %10s" "logic cells (no buffers, ties)"  $logic]
puts $report [format "%-34s %10s" "flip-flops"                      $flops]
puts $report [format "%-34s %10s" "clock gates"                     $gates]
puts $report [format "%-34s %10s" "buffers"                         $buffers]
puts $report [format "%-34s %10s" "tie cells"                       $ties]
puts $report [format "%-34s %10s" "pads"                            $pads]
puts $report [format "%-34s %10s" "macros (SRAM, converters)"       $macros]
puts $report [format "%-34s %10s" "logic area um2 (no buffers)"     $area]
puts $report ""
puts $report $stat_text
close $report

# ----------------------------------------------------------------------------
# netlist
# ----------------------------------------------------------------------------
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v
