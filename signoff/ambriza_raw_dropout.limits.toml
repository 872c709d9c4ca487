# Ambriza-RAW final drop: the specification's limits for the level ambriza_raw_dropout,
# the same as the base revision's, in the same outline
kind = "block"
kit = "ihp-sg13g2"

# size ceiling: twice the statement of work's estimate of 30,000 cells; sign-off's size bar
# is 1.5 times this on synthesized cells
cells = 60000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.9

# functional clocks
[[timing.clock]]
name = ["clk_sample"]
modes = ["func"]
period_ns = 6.944
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["clk_fabric"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

# scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = ["clk_sample"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["clk_fabric"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

# samples from the head front end
[[timing.port]]
name = ["smp_*"]
modes = ["func", "shift"]
input_ns = [0.0, 2.8]

# written bits from the write formatter
[[timing.port]]
name = ["wb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# grade records to the rewrite controller across the die
[[timing.port]]
name = ["gr_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
load_ff = 20.0

# AHB-Lite control slave
[[timing.port]]
name = ["h*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan during shift
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# clock drivers
[[timing.port]]
name = ["clk_*"]
driver = "sg13g2_buf_4"

# every other port, every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 10.0

# sustained workload: samples taken per lane per sample-clock cycle (FIGURE samples_per_lane_cycle)
[[goal]]
figure = "bench_samples_per_lane_cycle"
min = 0.999

# outline is a 4:1 rectangle
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 3.99
max = 4.01

# outline fixed at base RTL freeze: die 3,523.20 x 880.74 um, from 50% utilization
[[goal]]
figure = "die_area_um2"
min = 3102000
max = 3104000
