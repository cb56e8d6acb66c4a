# One-engine cost-down derivative: the block's limits, with its own cell ceiling and goals on die area and workload power
kind = "block"
kit = "ihp-sg13g2"
cells = 152000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.25

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.19]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "miscorrect_engine_cycles"
value = "bench_miscorrect_interval * bench_engines"
max = 936

[[goal]]
figure = "bench_flagged_interval"
max = 272

# Outline: 1.4:1 at 66% starting utilization for the one-engine netlist, estimated near 3.9 mm2;
# the goal is a die about 18% smaller than colorado_fei's 4,983,300 um2
[[goal]]
figure = "die_area_um2"
max = 4100000

# Workload power at the typical corner: no more than colorado_fei_lp's 149.6 mW
[[goal]]
figure = "power_mw"
max = 150
