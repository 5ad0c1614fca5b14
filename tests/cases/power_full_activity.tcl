# ============================================================================
# power_full_activity.tcl : light runs given the full-load activity
# ============================================================================
# expect: idle standard-cell power 100.0% of full load, over its limit of 15%
# expect: partial-load core power 100.0% of full load, over its limit of 40%
# Sourced by scripts/power.tcl after a run's own activity: the full-load
# run's activity replaces it on every pin, as if parked groups and idle
# units went on switching.
read_vcd -scope TOP/erding_lrc_tb/dut [file join [file dirname $vcd] workload.vcd]
