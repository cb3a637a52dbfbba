# Revision 3 on release 1.5's spare cells

# Functions of existing nets, over register outputs and ports. A name is a
# register of the netlist (its true output), a port, or a signal above it.
[signals]
rst = "rst_core"
address_zero = "~u_control.u_apb.req_addr[0] & ~u_control.u_apb.req_addr[1] & ~u_control.u_apb.req_addr[6] & ~u_control.u_apb.req_addr[7] & ~u_control.u_apb.req_addr[8] & ~u_control.u_apb.req_addr[9] & ~u_control.u_apb.req_addr[10] & ~u_control.u_apb.req_addr[11]"
word_nonzero = "u_control.u_apb.req_addr[2] | u_control.u_apb.req_addr[3] | u_control.u_apb.req_addr[4]"
control = "address_zero & u_control.u_apb.req_addr[5] & ~word_nonzero"
control_n = "~control"
serve = "u_control.u_regs.u_req_sync.stage2 & ~u_control.u_regs.ack & u_control.u_regs.armed & ~rst"
write_control = "serve & u_control.u_apb.req_write & control"
in_order = "u_control.u_regs.in_order"
write_data_n = "~u_control.u_apb.req_wdata[1]"
group_done = "u_pv.group_done"
group_done_n = "~u_pv.group_done"
load_done = "u_control.u_window.load_done"
load_done_n = "~u_control.u_window.load_done"
conflict_n = "~u_gather.conflict_reg"
stall_n = "~u_gather.stall_reg"

# The new register: a spare flop on a clock leaf of its own, which holds the
# changed netlist's register with the same polarity
[register]
changed = "u_control.u_regs.freeze"
d = "freeze_next"
qn = "freeze_n"

# New logic, each gate on a spare cell of its function. The read decode has
# the least setup margin of the nets that the change loads, so the gates on
# it weigh more when the spares are chosen.
[[gate]]
output = "freeze"
function = "INV"
inputs = ["freeze_n"]

[[gate]]
output = "write_data"
function = "INV"
inputs = ["write_data_n"]

[[gate]]
output = "freeze_hold"
function = "NOR2"
inputs = ["write_control", "rst"]

[[gate]]
output = "freeze_next_n"
function = "AOI22"
inputs = ["write_control", "write_data", "freeze_hold", "freeze"]

[[gate]]
output = "freeze_next"
function = "INV"
inputs = ["freeze_next_n"]

[[gate]]
output = "count_group"
function = "NOR2"
inputs = ["group_done_n", "freeze"]

[[gate]]
output = "count_load"
function = "NOR2"
inputs = ["load_done_n", "freeze"]

[[gate]]
output = "conflict"
function = "INV"
inputs = ["conflict_n"]

[[gate]]
output = "count_conflict_n"
function = "NAND2"
inputs = ["conflict", "freeze_n"]

[[gate]]
output = "stall"
function = "INV"
inputs = ["stall_n"]

[[gate]]
output = "count_stall_n"
function = "NAND2"
inputs = ["stall", "freeze_n"]

[[gate]]
output = "control_not_frozen"
function = "NOR2"
inputs = ["control_n", "freeze"]
weight = 4.0

# The old ~in_order net stays the input of bit 0, so that its inverter
# keeps a load
[[gate]]
output = "read_order"
function = "OAI21"
inputs = ["word_nonzero", "control", "~in_order"]
weight = 4.0

[[gate]]
output = "read_order_n"
function = "INV"
inputs = ["read_order"]
weight = 4.0

# Pins that move to a new net or to another existing one, each found in the
# fan-in of a compare point by the function of the net that it is on
[[reconnect]]
point = "clockgate$_12/ENA"
cell = "OR2"
net = "group_done"
to = "count_group"

[[reconnect]]
point = "clockgate$_16/ENA"
cell = "OR2"
net = "load_done"
to = "count_load"

[[reconnect]]
point = "clockgate$_20/ENA"
cell = "NAND2"
net = "conflict_n"
to = "count_conflict_n"

[[reconnect]]
point = "clockgate$_24/ENA"
cell = "NAND2"
net = "stall_n"
to = "count_stall_n"

[[reconnect]]
point = "u_control.u_regs.ack_rdata[1]/D"
cell = "OR3"
net = "control"
to = "control_not_frozen"

[[reconnect]]
point = "u_control.u_regs.ack_rdata[0]/D"
cell = "OA211"
pin = "A2"
net = "control_n"
to = "word_nonzero"

[[reconnect]]
point = "u_control.u_regs.ack_rdata[0]/D"
cell = "OA211"
pin = "A1"
net = "~in_order"
to = "read_order_n"
