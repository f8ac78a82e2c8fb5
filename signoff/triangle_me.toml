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
