include = ["signoff/triangle_me.limits.toml", "signoff/triangle_me_modes.toml"]
name = "triangle_me-metal"
design = "build/metal/design.json"
patience = 3

[vars]
synth = "build/metal/synth/triangle_me.v"
layout = "build/metal/flow"
base = "build/flow"

[files]
synth = "$synth"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# the change rewires spare cells of the routed base in metal and vias alone: every base cell, the fill, the
# macros, pins and outline stay as they were
[frozen]
start = "$base/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["spare_19_03_flop0", "spare_18_02_flop1", "spare_18_02_flop0"]
reason = "the seed registers candidate_seed, best_seed and win_seed are these spare registers, whose clock pins move from their tie cells to the clock leaves of candidate_restart, best_cost and win_cost"

# the change's own target: spare cells only
[[goal]]
figure = "cells_added"
max = 0
