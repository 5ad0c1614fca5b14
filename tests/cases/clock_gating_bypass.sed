# ============================================================================
# clock_gating_bypass.sed : histogram engine flops on the ungated clock
# ============================================================================
# expect: of flops behind clock gates, below
/u_histogram_engine\..*\$_[A-Z0-9]*_.*(/,/);/ s/\.CLK([^)]*)/.CLK(core_clk)/
