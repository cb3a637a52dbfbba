# Ulva-TKA revision 2 sign-off configuration
include = "signoff/ulva_tka.limits.toml"
design = "eco/design.json"

# release 1.1's build folder and the ECO's; make signoff passes its own
[vars]
flow = "build/flow"
eco = "build/eco1"

[files]
synth = "$eco/synth.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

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

# register crossing: a four-phase handshake on levels, each level through a
# two-stage synchronizer on the receiving side
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_apb.req", "u_control.u_regs.ack"]
reason = "request and acknowledge levels of the register crossing, each held until the other side answers"

# request address, direction and data stay unchanged from before the request
# rises until the acknowledge is seen
[[crossing]]
scheme = "qualified"
from = ["u_control.u_apb.req_wdata", "u_control.u_apb.req_addr", "u_control.u_apb.req_write"]
reason = "held request fields, read by the core only once the synchronized request is high"

# read data and the error flag are loaded before the acknowledge rises and
# held until the request falls
[[crossing]]
scheme = "qualified"
from = ["u_control.u_regs.ack_rdata", "u_control.u_regs.ack_error"]
reason = "held response fields, taken by the APB side only once the synchronized acknowledge is high"

# resets: each pin through its own two-stage synchronizer, and the core reset
# state into the APB domain through another
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.stage1"]
modes = ["func"]
reason = "core reset pin, asserted at any time and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_prst_sync.stage1"]
modes = ["func"]
reason = "APB reset pin, asserted at any time and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core"]
modes = ["func"]
reason = "core reset state, which the APB side reads through its own synchronizer to refuse accesses"

# the new tests that the design's twelve runs leave out, with two of the
# reset runs
[[extra_bench]]
top = "tb_ulva_tka"
files = ["$eco/src/tb/tb_ulva_tka.sv"]
plusargs = ["+test=reset_apb", "+test=reset_both", "+test=in_order_one_bank", "+test=in_order_toggle",
    "+test=in_order_reset_core", "+test=in_order_reset_apb", "+test=in_order_reset_both",
    "+test=in_order_reset_access", "+test=in_order_worst"]

# release 1.1's routed layout, after its hold repair
[frozen]
start = "$flow/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    "u_control.u_regs.in_order$_DFFE_PP_",
    "_080505_",
    "_080509_",
    "_080510_",
    "_080511_",
    "_081077_",
    "_081078_",
    "_081079_",
    "_081080_",
    "_081081_",
    "_081083_",
    "_081085_",
    "_081086_",
    "_081089_",
    "_084133_",
    "_084136_",
    "_084139_",
    "_084141_",
    "_094752_",
    "_094753_",
    "_103073_",
    "_103075_",
    "_103691_",
    "_103794_",
    "_109008_",
    "_109009_",
    "rebuffer8454",
    "rebuffer9706",
    "rebuffer9707",
]
reason = "u_control.u_regs.in_order is the new CTRL register, a clock sink that release 1.1 lacks; the other 28 are the gates of the changed logic that the patch leaves without a load and removes (the read data and error of the register block, and the gather scheduler's old picks)"

# the ECO's plan: 75 gates and the register added, 10 nets whose loads move
# and 3 register inputs rebuilt, 213 nets routed again, nothing moved
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 76

[[goal]]
figure = "nets_rerouted"
max = 213
