// ============================================================================
// trace.vlt : activity dumped at the ports of the netlist's cells
// ============================================================================
`verilator_config

// The bench's own signals and the netlist's wires are left out, since the
// power tools annotate cell pins only.
tracing_off -scope "erding_lrc_tb" -levels 1
tracing_off -scope "erding_lrc_tb.dut" -levels 1
