# the low-power revision of triangle_me: the 1.0 GHz block, the same function cycle for cycle, with each macro clocked
# only in the cycles that access it
include = ["signoff/triangle_me_lp.limits.toml", "signoff/triangle_me_modes.toml"]
design = "design_lp.json"
patience = 3

[vars]
synth = "build/lp/synth/triangle_me.v"
layout = "build/lp/flow"

[files]
synth = "$synth"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# the layout of release 1.7 keeps the released outline, pins, pin order, macro places and taps
[frozen]
start = "build/lp/frame.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the area recovery lays out the released revision again in its frame, from its released placement"

# goals of the area recovery: 3% less cell area than release 1.6, hold at FF of at least +10 ps,
# setup at SS at the repair's margin of 20 ps and power no higher than release 1.6's
[[goal]]
figure = "cell_area_um2"
max = 4863

[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "setup_slack_ns"
min = 0.02

[[goal]]
figure = "power_mw"
max = 83.5
