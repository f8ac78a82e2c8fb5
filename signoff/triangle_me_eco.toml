include = ["signoff/triangle_me.limits.toml", "signoff/triangle_me_modes.toml"]
name = "triangle_me-eco"
design = "build/eco/design.json"
patience = 3

[vars]
synth = "build/eco/synth/triangle_me.v"
layout = "build/eco/flow"
base = "build/flow"

[files]
synth = "$synth"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# the change adds cells and wires to the routed base and moves nothing: macros, every base cell, the clock
# tree, pins and outline stay as they were
[frozen]
start = "$base/6_final.def"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["u_loader.voffset*"]
reason = "the three offset registers are new sinks of the configuration registers' gated clock leaf"

# the change's own targets
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 300
