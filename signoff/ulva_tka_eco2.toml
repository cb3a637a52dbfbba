# Ulva-TKA revision 3 sign-off configuration
include = "signoff/ulva_tka.limits.toml"
design = "eco/design.json"

# release 1.5's build folder and the ECO's; make signoff passes its own
[vars]
flow = "build/flow"
eco = "build/eco2"

# the patched RTL's own synthesis is the equivalence reference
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
model = ["$eco/src/tb/macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["$eco/src/tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["$eco/src/tb/macros/fakeregfile_64x64.v"]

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

# runs of the bench that the design's list leaves out: two of the reset runs,
# the in-order runs and revision 3's freeze runs
[[extra_bench]]
top = "tb_ulva_tka"
files = ["$eco/src/tb/tb_ulva_tka.sv"]
plusargs = ["+test=reset_apb", "+test=reset_both", "+test=in_order_one_bank", "+test=in_order_toggle",
    "+test=in_order_reset_core", "+test=in_order_reset_apb", "+test=in_order_reset_both",
    "+test=in_order_reset_access", "+test=in_order_worst", "+test=freeze_ctrl", "+test=freeze_groups",
    "+test=freeze_random +seed=3", "+test=freeze_write_event"]

# this layout's own goals: no figure worse than release 1.1's, and the clock
# skew of release 1.0
[[goal]]
figure = "setup_slack_ns"
min = 0.0136

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "wire_length_um"
max = 778855

[[goal]]
figure = "clock_skew_ns"
max = 0.051

# release 1.5's final layout: the revision joins its spare cells with wires
# on M2 to M7 and the vias V1 to V6, so the base layers, the pins, the
# outline and the layers above M7 must stay as they were. M1 is not held:
# each V1 via that reaches a cell pin carries its own M1 enclosure, which
# the check counts as an M1 change although it lies inside the pin.
[frozen]
start = "$flow/final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a metal-only revision on release 1.5's spare cells: its 33 changed nets are routed on M2 to M7 with the vias V1 to V6, so those masks change; the V1 vias on the cells' pins bring M1 enclosures that lie inside the pins, and the revision's own mask comparison finds the drawn M1 unchanged"

# the ECO's plan: no cell added, removed, resized or moved, and only the 33
# nets that the patch changes routed again
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 33
