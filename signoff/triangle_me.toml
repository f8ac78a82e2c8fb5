include = "signoff/triangle_me.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/triangle_me.v"
def = "build/flow/results/asap7/triangle_me/base/6_final.def"
gds = "build/flow/results/asap7/triangle_me/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "chip resets, asserted asynchronously and released through a two-stage synchronizer in their own domain"
