# the 1.2 GHz grade of triangle_me: the same function cycle for cycle, closed at 833 ps in the released outline
include = ["signoff/triangle_me_1g2.limits.toml", "signoff/triangle_me_1g2_modes.toml"]
design = "design_1g2.json"
patience = 3

[vars]
synth = "build/1g2/synth/triangle_me.v"
layout = "build/1g2/flow"

[files]
synth = "$synth"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# the layout of release 1.7 keeps the released outline, pins, pin order, macro places and taps
[frozen]
start = "build/1g2/frame.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the area recovery lays out the released revision again in its frame, from its released placement"

# goals of the area recovery: 2% less cell area than release 1.6, hold at FF of at least +10 ps,
# setup at SS no worse than the released +18.5 ps and power no higher than release 1.6's
[[goal]]
figure = "cell_area_um2"
max = 5185

[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "setup_slack_ns"
min = 0.0185

[[goal]]
figure = "power_mw"
max = 122.7
