# ============================================================================
# views_cap_changed.awk : total capacitance of net tdo_core in a SPEF view 10% up
# ============================================================================
# expect: FAIL spef slow: tdo_core:
/^\*NAME_MAP/                { in_map = 1 }
in_map && $2 == "tdo_core"   { tdo_core_index = $1 }
/^\*PORTS/                   { in_map = 0 }
# The net by its name-map index, or by its name in a file without a map.
$1 == "*D_NET" && ($2 == "tdo_core" || (tdo_core_index != "" && $2 == tdo_core_index)) {
  $3 = sprintf("%.6g", $3 * 1.1)
}
{ print }
