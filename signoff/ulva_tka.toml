# Ulva-TKA sign-off configuration
include = "signoff/ulva_tka.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/1_synth.v"
def = "build/flow/results/6_final.def"
gds = "build/flow/results/6_final.gds"

# functional and scan shift modes
[[mode]]
name = "func"
sdc = ["constraints/ulva_tka_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ulva_tka_shift.sdc"]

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
