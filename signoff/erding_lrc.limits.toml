# Erding-LRC chip: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned 30,000 cells; this is the ceiling, twice the estimate
cells = 60000

[limits]
# 2% of the supply at 1.25 x full-load power, which is 1.6% at full-load power
ir_drop_pct = 1.6

[timing]
max_delay_ns = 8.0

# clocks: scan shift first, since the first entry that matches binds
[[timing.clock]]
name = ["core_clk"]
modes = ["scan"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["link_clk", "readout_clk"]
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["tck"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.26]

# command link, against link_clk at the pin
[[timing.port]]
name = ["cmd_data*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.5]

# readout link, against the forwarded readout_clk
[[timing.port]]
name = ["readout_data*", "readout_valid"]
modes = ["func", "mbist"]
output_ns = [0.0, 5.0]

# laser strobe, 10 pF board load
[[timing.port]]
name = ["laser_strobe"]
modes = ["func", "mbist"]
output_ns = [0.0, 4.5]
load_ff = 10000

# JTAG, 30% of the tck period
[[timing.port]]
name = ["tms", "tdi"]
input_pct = [0, 30]

[[timing.port]]
name = ["tdo"]
output_pct = [0, 30]

# scan shift, 25% of the 40 ns period
[[timing.port]]
name = ["*"]
modes = ["scan"]
input_pct = [0, 25]
output_pct = [0, 25]

# every port: board driver and load
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 5000

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

# throughput: 1.5 events per core cycle, a frame drained in 3,072 link cycles
[[goal]]
figure = "bench_events_per_cycle"
min = 1.5

[[goal]]
figure = "bench_drain_link_cycles"
max = 3072

# outline at RTL freeze: 1,735 um core from 52% utilization of the core less
# the keep-out, in a 2,495 um square die
[[goal]]
figure = "die_area_um2"
max = 6225025
