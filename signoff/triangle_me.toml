include = ["signoff/triangle_me.limits.toml", "signoff/triangle_me_modes.toml"]
design = "design.json"
patience = 3

[vars]
synth = "build/synth/triangle_me.v"
layout = "build/flow"

[files]
synth = "$synth"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# the layout of release 1.6 keeps the released outline, pins, pin order, macro places and taps
[frozen]
start = "build/frame/frame.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the area recovery lays out the released block again in its frame, from the released placement"

# goals of the area recovery: less cell area than release 1.5's 4,980.2 um2, with hold at FF no worse than its
# +7.3 ps, setup at SS at the repair's margin of 20 ps and power no higher than its 101.9 mW
[[goal]]
figure = "cell_area_um2"
max = 4750

[[goal]]
figure = "hold_slack_ns"
min = 0.0073

[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "power_mw"
max = 101.9
