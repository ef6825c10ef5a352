# Hogfish-SHP 64 limits from the specification: the derivative at the planned
# 64 rate groups, IHP SG13G2, 120 MHz, one flat level
kind = "block"
kit = "ihp-sg13g2"

# Ceiling on synthesized cells: twice the 41,000 instances estimated at 64 groups
cells = 82000

# Static drop of 2% at 1.25 times the workload's power is 1.6% at the workload's power
[limits]
ir_drop_pct = 1.6

# Metal1 to Metal5 for signals, TopMetal1 and TopMetal2 for power
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# The block is filled for the kit's density rules
[decks]
density = true

# Crossings and asynchronous inputs are bounded by one core clock period
[timing]
max_delay_ns = 8.333

# Clocks by mode: shift runs every scanned clock at 20 MHz from the tester
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "mbist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "capture", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "capture", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# Port budgets by interface
[[timing.port]]
name = ["notify_*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["eligible_*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["tms", "tdi", "tdo", "tdo_enable"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

# Drivers and loads at every port
[[timing.port]]
name = ["clk", "ring_clk", "tck"]
modes = ["func", "shift", "capture", "mbist"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture", "mbist"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput: one decision every three cycles in the sustained workload
[[goal]]
figure = "bench_decisions_per_kcycle"
min = 333

# A rate change costs at most six cycles of service
[[goal]]
figure = "bench_move_cost_cycles"
max = 6

# A group falling due reaches the output register within 14 cycles
[[goal]]
figure = "bench_due_latency_cycles"
max = 14

# Outline at RTL freeze: the 52% starting utilization of the first synthesis at
# 64 groups, core 1,860.00 x 1,746.36 um, die 1,880.16 x 1,769.04 um (3,326,078 um2)
[[goal]]
figure = "die_area_um2"
max = 3327000
