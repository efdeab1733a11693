# Criccieth-PSFP 2:1 derivative sign-off limits, from the specification (the base's, on another outline)
kind = "block"
kit = "ihp-sg13g2"

# Ceiling on synthesized cells: twice the planned 100,000 placed cells
cells = 200000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.25

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.19]

# APB clock, asynchronous to the core clock
[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift at 25 MHz on both clock inputs
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "apb_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# Descriptor link from the ingress parser
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 20

# Verdicts to the queue manager
[[timing.port]]
name = "vd_*"
modes = ["func"]
output_ns = [0.0, 2.8]
driver = "sg13g2_buf_4"
load_ff = 20

# Synchronized time bus, driven from across the die
[[timing.port]]
name = "time_*"
modes = ["func"]
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

# APB4 configuration and counter access
[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan ports at the tester
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Outline: a 2:1 rectangle at 62% starting utilization, the base's core area (about 3,410 x 1,705 um), under the 7 mm2 limit
[[goal]]
figure = "die_area_um2"
max = 5940000

# Sustained workload: one descriptor accepted every cycle
[[goal]]
figure = "bench_descriptors_per_kcycle"
min = 1000

# Verdict at most 11 cycles after acceptance
[[goal]]
figure = "bench_latency_max_cycles"
max = 11
