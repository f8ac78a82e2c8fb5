# triangle_me_w32: the 1.0 GHz block with its window memories in sixteen 256x32 macros, in its released outline, at no more than the released block's power on the workload
kind = "block"
kit = "asap7"
cells = 45000                       # ceiling: twice the corrected estimate of 22,500 at 10 candidates

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x32 = 3.0          # the specification's 6 mW per 256x64 macro, by bits: 3 mW per 8 Kbit
macro_mw.fakeram7_128x64 = 3.0          # the specification's figure

[timing]
max_delay_ns = 1.0                  # reset inputs into their synchronizers
max_slew_ns = 0.15

# clocks by mode; setup at SS 0.63 V 100 C, hold at SS and FF
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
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

# port budgets by interface and mode
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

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

# throughput: one 1920-pixel block row at 1080p30 stereo needs 4,085 cycles a block or fewer
[[goal]]
figure = "bench_block_cycles"
max = 4085

# outline fixed at RTL freeze by the 52% starting utilization at 1.5 : 1: die 178.524 x 119.610 um
[[goal]]
figure = "die_area_um2"
min = 21350
max = 21357

# power on the testbench's workload at TT: no more than the released 1.0 GHz block's 101.9 mW, as a drop-in replacement
[[goal]]
figure = "power_mw"
max = 101.9
