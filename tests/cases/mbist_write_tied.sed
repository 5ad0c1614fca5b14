# ============================================================================
# mbist_write_tied.sed : one macro's BIST write enable tied low
# ============================================================================
# expect: MBIST fail bits 0x008000, expected 0x000000
# Port B of group 3, macro 1 (fail bit 7 * 2 + 1) never writes under MBIST,
# so its March C- reads back the zeros that port A's pass left.
/u_core\.g_bank\[3\]\.g_macro\[1\]\.u_sram\.u_macro /,/;$/ s/\.B_BIST_WEN([^)]*)/.B_BIST_WEN(1'b0)/
