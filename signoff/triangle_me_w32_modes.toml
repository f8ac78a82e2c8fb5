[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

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
reason = "chip resets, sampled in both directions by a two-stage synchronizer in their own domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "the same synchronizers in shift mode, which has no reset bypass; their flops are on no scan chain"

# ports outside the specification's budgets, so that every port has a delay in every mode: the scan ports in func take
# the budgets of the pixel and result ports on their edges, and the functional ports keep their func budgets in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["fab_in_*", "fab_out_*"]
modes = ["shift"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]
