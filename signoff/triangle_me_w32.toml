# triangle_me_w32: the low-power revision with its two search windows in sixteen 256x32 macros, the same function
# cycle for cycle, in the released block's outline and pin positions
include = ["signoff/triangle_me_w32.limits.toml", "signoff/triangle_me_w32_modes.toml"]
design = "design_w32.json"
patience = 3

[vars]
synth = "build/w32/synth/triangle_me.v"
layout = "build/w32/flow"

[files]
synth = "$synth"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# the layout of release 1.7 keeps the released outline, pins, pin order, macro places and taps
[frozen]
start = "build/w32/frame.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the area recovery lays out the released revision again in its frame, from its released placement"

# goals of the area recovery: 3% less cell area than release 1.6, hold at FF of at least +10 ps,
# setup at SS at the repair's margin of 20 ps and power no higher than release 1.6's
[[goal]]
figure = "cell_area_um2"
max = 4873

[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "setup_slack_ns"
min = 0.02

[[goal]]
figure = "power_mw"
max = 92.7
