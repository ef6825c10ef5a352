# Hogfish-SHP 133 limits from the specification: the released function at 44
# rate groups as a faster speed grade, IHP SG13G2, 133.3 MHz, one flat level
kind = "block"
kit = "ihp-sg13g2"

# Ceiling on synthesized cells: twice the 36,000 instances estimated for the
# released function at 44 groups timed at 7.5 ns
cells = 72000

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
max_delay_ns = 7.5

# Clocks by mode: shift runs every scanned clock at 20 MHz from the tester
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "mbist"]
period_ns = 7.5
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

# The grade's rate: 44.4 million decisions a second at 7.5 ns
[[goal]]
figure = "decisions_per_us"
value = "bench_decisions_per_kcycle / 7.5"
min = 44.4

# A rate change costs at most six cycles of service
[[goal]]
figure = "bench_move_cost_cycles"
max = 6

# A group falling due reaches the output register within 14 cycles
[[goal]]
figure = "bench_due_latency_cycles"
max = 14

# Outline of the released block, so that the grade takes its slot in the chip:
# die 1,880.16 x 1,632.96 um (3,070,226 um2)
[[goal]]
figure = "die_area_um2"
max = 3071000
