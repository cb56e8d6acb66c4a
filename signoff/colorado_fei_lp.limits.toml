# Low-power derivative: the block's limits, with the goal on the workload's power
kind = "block"
kit = "ihp-sg13g2"
cells = 190000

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

# Outline at RTL freeze: 1.4:1, 66% starting utilization, die 2636.64 x 1890.00 um
[[goal]]
figure = "die_area_um2"
max = 4983300

# Workload power at the typical corner; release 1.0 read 199.1 mW, the kit-update database 203.3 mW
[[goal]]
figure = "power_mw"
max = 170
