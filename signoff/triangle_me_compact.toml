# the compact derivative of triangle_me: the 1.0 GHz block, the same function cycle for cycle, in 80% of its area
include = ["signoff/triangle_me_compact.limits.toml", "signoff/triangle_me_modes.toml"]
design = "design_compact.json"
patience = 3

[vars]
synth = "build/synth/triangle_me.v"
layout = "build/compact/flow"
base = "build/flow"

[files]
synth = "$synth"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# the chip's bus wiring follows the released block's ports and their order on each edge, so the derivative keeps both
# while its outline and pin places change
[frozen]
start = "$base/6_final.def"
keep = ["ports", "pin_order"]
reason = "chip integration keeps its bus order on every edge from the released 1.0 GHz block in the smaller outline"
