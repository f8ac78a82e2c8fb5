# triangle_me_w32: the low-power revision with its two search windows in sixteen 256x32 macros, the same function
# cycle for cycle, in the released block's outline and pin positions
include = ["signoff/triangle_me_w32.limits.toml", "signoff/triangle_me_w32_modes.toml"]
design = "design_w32.json"
patience = 3

[vars]
synth = "build/w32/synth/triangle_me.v"
layout = "build/w32/flow"
base = "build/flow"

[files]
synth = "$synth"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[frozen]
start = "build/w32/frame.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a drop-in replacement for the released 1.0 GHz block in the same outline and pin positions"

