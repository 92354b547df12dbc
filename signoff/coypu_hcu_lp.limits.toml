# Coypu-HCU low-power sign-off limits, the specification's targets with a ceiling on workload power

kind = "block"
kit = "ihp-sg13g2"

# Planned size ceiling: twice the estimate of 31,000 placed cells
cells = 62000

[limits]
ir_drop_pct = 3

# Metal1 to TopMetal1, with TopMetal2 left to the chip
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Core clock, 115 MHz at the slow corner
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

# Fabric clock, 50 MHz, asynchronous to the core clock
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.6, 0.6]

# Scan shift at 25 MHz on both clocks
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.6, 0.6]

# Hit inputs, west, from the link deserializers
[[timing.port]]
name = ["hit0_*", "hit1_*"]
modes = ["func"]
input_ns = [0.0, 3.5]

# Hit outputs, east, to the event builder, counted from the clock pin
[[timing.port]]
name = ["out0_*", "out1_*"]
modes = ["func"]
output_ns = [0.0, 3.9]
against = "pin"

# AHB-Lite, north, on the fabric clock
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hready", "hwdata*"]
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = ["hrdata*", "hreadyout", "hresp", "irq"]
modes = ["func"]
output_ns = [0.0, 9.0]

# Sustained throughput, latency and rebuild time, from the workload run
[[goal]]
figure = "bench_lane_hits_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 12

[[goal]]
figure = "bench_rebuild_cycles"
max = 15999

# Release 1.0's outline, so that the low-power build takes the same place in the chip: die 1671.36 x 1300.32 um, within 0.1 %
[[goal]]
figure = "die_area_um2"
min = 2171100
max = 2175500

# Power on the workload run, at most 85 % of release 1.3's 35.90 mW
[[goal]]
figure = "power_mw"
max = 30.5
