# ============================================================================
# views_setup_shifted.awk : tdi setup of the Liberty view 50 ps late
# ============================================================================
# expect: FAIL views slow: tdi tck setup_rising - rise_constraint
/pin\("tdi"\)/                      { in_pin = 1 }
in_pin && /timing_type : setup_rising/ { in_setup = 1 }
in_setup && /rise_constraint/        { in_table = 1 }
in_table && /values\("/ {
  match($0, /"[-0-9.]+"/)
  value = substr($0, RSTART + 1, RLENGTH - 2) + 0.050
  sub(/"[-0-9.]+"/, sprintf("\"%.5f\"", value))
  in_pin = 0; in_setup = 0; in_table = 0
}
{ print }
