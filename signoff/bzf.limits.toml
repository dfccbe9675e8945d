# top level, always-on domain
kind = "block"
kit = "ihp-sg13g2"

# planned ceiling: twice the top level's own estimate of 3,000 cells
cells = 6000

[limits]
# 2% per rail at 1.25 times the workload's power is 1.6% at its own power;
# the top takes 1.1% and the switched partition 0.5%
ir_drop_pct = 1.1

[routing]
top_layer = "Metal5"

# scan shift: 25 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# bus clock: 57.5 MHz, synchronous, divided from the core source
[[timing.clock]]
name = ["clk_bus"]
modes = ["func_on", "func_off"]
period_ns = 17.3912
uncertainty_ns = [0.05, 0.522]

# core clock: 115 MHz
[[timing.clock]]
name = ["clk_core"]
modes = ["func_on", "func_off"]
period_ns = 8.6956
uncertainty_ns = [0.05, 0.261]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# range stream: compressor in, detector out
[[timing.port]]
name = ["rng_*"]
modes = ["func_on", "func_off"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

# down-converter
[[timing.port]]
name = ["ddc_*"]
modes = ["func_on", "func_off"]
input_pct = [0.0, 45.0]

# AXI4-Lite bus
[[timing.port]]
name = ["s_axi_*"]
modes = ["func_on", "func_off"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# power handshake
[[timing.port]]
name = ["pwr_*"]
modes = ["func_on", "func_off"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# one PRI's blind-zone work: window complete to results ready, at five lanes
[[goal]]
figure = "bench_pri_cycles"
max = 2300

# outline at RTL freeze: 3:2 at 54% utilization of the measured standard-cell
# and memory area, 2,608.20 x 1,738.80 um
[[goal]]
figure = "die_area_um2"
max = 4540000
