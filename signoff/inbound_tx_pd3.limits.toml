kind = "block"
kit = "ihp-sg13g2"

# planned 54,000 cells at three predistorter taps, from the first synthesis
# (the complex multipliers are built without a full-adder cell); ceiling at
# twice that
cells = 108000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# one clk_dac period bounds every crossing and asynchronous input
max_delay_ns = 8.169

[[timing.clock]]
name = "clk_dac"
modes = ["func"]
period_ns = 8.169
uncertainty_ns = [0.05, 0.2451]

[[timing.clock]]
name = "clk_adc"
modes = ["func"]
period_ns = 8.169
uncertainty_ns = [0.05, 0.2451]

[[timing.clock]]
name = "clk_bb"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["bb_*", "reg_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["dac_*"]
modes = ["func"]
output_ns = [0.0, 3.3]

# source synchronous: clk_adc is returned with the data
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.8, 3.7]
against = "pin"

[[goal]]
figure = "bench_adapt_cycles"
max = 2048

[[goal]]
figure = "bench_burst_gap_cycles"
max = 0

# outline of the three-tap derivative after its first full pass: die
# 1388.16 x 2211.30 um (3,069,638 um2) from 53% starting utilization; the
# ceiling leaves 2% for the tap multipliers' re-balanced pipeline registers,
# and the floor is above any two-tap outline (2,652,159 um2)
[[goal]]
figure = "die_area_um2"
min = 2900000
max = 3130000
