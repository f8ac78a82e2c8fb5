# triangle_me_1g2: the 1.2 GHz speed grade of triangle_me, the same function cycle for cycle,
# a drop-in replacement in the same outline
kind = "block"
kit = "asap7"
cells = 45000                       # ceiling: twice the estimate of 22,500 synthesized cells at 10 candidates

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 7.2       # the specification's 6 mW and 3 mW at 1.0 GHz, scaled to 1.2 GHz
macro_mw.fakeram7_128x64 = 3.6

[timing]
max_delay_ns = 1.0                  # reset inputs into their synchronizers, as in the 1.0 GHz grade
max_slew_ns = 0.15

# clocks by mode; setup at SS 0.63 V 100 C, hold at SS and FF
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# port budgets by interface and mode: the core-clock ports keep their share of the period
# (pixel 45%, result 40%); the pass-through bus stays on the 800 MHz fabric clock
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name = ["fab_in_*", "fab_out_*"]
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# throughput: 1080p60 stereo (8,160 blocks a picture of the dependent view, 60 pictures a second)
# at 1.2 GHz needs 2,451 cycles a block or fewer
[[goal]]
figure = "bench_block_cycles"
max = 2451

# the released outline, so that the grade drops into the same place on the chip: die 178.524 x 119.610 um
[[goal]]
figure = "die_area_um2"
min = 21350
max = 21357
