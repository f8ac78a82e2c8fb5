# the 1.2 GHz grade of triangle_me: the same function cycle for cycle, closed at 833 ps in the released outline
include = ["signoff/triangle_me_1g2.limits.toml", "signoff/triangle_me_1g2_modes.toml"]
design = "design_1g2.json"
patience = 3

[vars]
synth = "build/1g2/synth/triangle_me.v"
layout = "build/1g2/flow"
base = "build/flow"

[files]
synth = "$synth"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# a drop-in replacement for the released 1.0 GHz block: the same ports, pin shapes and places, pin order and outline
# as the base's final layout, so that the chip takes either grade in the same place with the same wiring
[frozen]
start = "$base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a drop-in replacement for the released 1.0 GHz block in the same outline and pin positions"
