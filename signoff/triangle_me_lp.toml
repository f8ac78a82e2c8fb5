# the low-power revision of triangle_me: the 1.0 GHz block, the same function cycle for cycle, with each macro clocked
# only in the cycles that access it
include = ["signoff/triangle_me_lp.limits.toml", "signoff/triangle_me_modes.toml"]
design = "design_lp.json"
patience = 3

[vars]
synth = "build/lp/synth/triangle_me.v"
layout = "build/lp/flow"
base = "build/flow"

[files]
synth = "$synth"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[frozen]
start = "$base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a drop-in replacement for the released 1.0 GHz block in the same outline and pin positions"
