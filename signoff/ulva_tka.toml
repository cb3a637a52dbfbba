# Ulva-TKA sign-off configuration
include = "signoff/ulva_tka.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/placed.def"

# functional and scan shift modes
[[mode]]
name = "func"
sdc = ["constraints/ulva_tka_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ulva_tka_shift.sdc"]

# port drivers and loads: a neighbour's port buffer and about 50 um of wire
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# scan ports in functional mode, and every port in shift mode, get the
# tightest stream budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# own models for the macros, since the kit's OR written data into the word
[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# power analysis on the steady full-load window of the workload run
[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"
