# ============================================================================
# unconstrained.sdc : clocks only, so the ports have no budget
# ============================================================================
# expect: FLW-0002
create_clock -name core_clk -period 8.695 [get_ports core_clk]
create_clock -name link_clk -period 10.0  [get_ports link_clk]
create_clock -name tck      -period 50.0  [get_ports tck]
