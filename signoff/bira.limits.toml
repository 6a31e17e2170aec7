# Rangiroa-BIRA sign-off limits, from the specification's targets.
kind = "block"
kit = "asap7"

# Planned size is about 48,000 cells; the ceiling is twice that, because
# synthesis settings alone move the count by half.
cells = 96000

[limits]
ir_drop_pct = 2.5

[timing]
# Every clock-domain crossing and asynchronous input is bounded within one core period.
max_delay_ns = 1.0

# Core clock, one eighth of the stack's 8 Gb/s pin rate
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# APB clock, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Scan shift runs every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Every port, in every mode: the smallest buffer drives each input, and each output sees 4 fF
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Fail stream from the adjacent MBIST collector
[[timing.port]]
name = "fail_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
against = "mean"

# Fuse words to the programmer on the far side of the die
[[timing.port]]
name = "fuse_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
load_ff = 10.0
against = "mean"

# APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
against = "mean"

# Scan shift, from and to the tester at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
against = "mean"

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 1.6

# One fail beat per cycle within a pair's stream
[[goal]]
figure = "bench_fail_beats_per_cycle"
min = 1.0

# Candidate covers at the lane count per cycle, over searches of 2,000 cycles or more
[[goal]]
figure = "search_lane_fill"
value = "bench_candidates_per_cycle / bench_lanes"
min = 0.95

# Outline fixed at RTL freeze: 56% starting utilization, sides 1.5:1
# (die 150.336 x 224.640 um)
[[goal]]
figure = "die_area_um2"
max = 33772
