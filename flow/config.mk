# Ulva-TKA flow settings

export DESIGN_NAME = ulva_tka
export DESIGN_NICKNAME = ulva_tka
export PLATFORM = asap7

FLOW_SETTINGS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
export ULVA_FLOW_DIR := $(abspath $(FLOW_SETTINGS_DIR))
export ULVA_HOME := $(abspath $(FLOW_SETTINGS_DIR)/..)

# Libraries
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export ADDITIONAL_LEFS = $(foreach macro,fakeram7_256x256 fakeram7_64x256 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,fakeram7_256x256 fakeram7_64x256 fakeregfile_64x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export LAYER_PARASITICS_FILE = $(ULVA_FLOW_DIR)/layer_rc.tcl

# Time every stage at the slow corner and the fast one, each with the macros'
# single typical view
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The kit has no layout for any of the three macros, so the GDS merge must
# accept them empty.
export GDS_ALLOW_EMPTY = fake.*

# Repair keeps to the cells that synthesis may use. The platform sets this
# list after the design, so the override is needed.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDF* ICG*

# Constraints
export SDC_FILE = $(ULVA_HOME)/constraints/ulva_tka_flow.sdc

# Floorplan: a die of 1.2:1 with a margin of 2.16 um (eight rows), and a core
# of 55,060 um2 that the 12,100 um2 of cells (scan flops and taps included,
# at KEYS_PER_CYCLE = 4) and the 13,196 um2 of macros fill to 46%
export DIE_AREA = 0 0 261.792 218.160
export CORE_AREA = 2.160 2.160 259.632 216.000
export KV_CHANNEL_WIDTH = 35.0
export KV_STACK_GAP = 0.096
export KV_WEST_STRIP = 28.0
export SORTER_REGION = 136 62 194 118
export ESTIMATOR_REGION = 196 118 224.3 216 224.3 118 259.6 167
export PV_REGION = 133.7 3.51 259.6 60
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export TAP_DISTANCE = 25

# Signal layers, and the pin layers of the west and east edges (H) and of
# the north and south edges (V). M8 and M9 carry only the supplies.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PIN_LAYER_H = M4
export PIN_LAYER_V = M5
export IO_PLACER_H = $(PIN_LAYER_H)
export IO_PLACER_V = $(PIN_LAYER_V)

# Scan: registers that stay plain flops, as module.register
export SCAN_EXCLUDE = tka_sync.stage1 tka_sync.stage2 tka_reset_sync.stage1
export SCAN_CHAINS = 16

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SORTER_PADDING = 1
export SORTER_PAIR_REACH = 1.0
export SKIP_REPORT_METRICS = 1


# Hooks
export POST_FLOORPLAN_TCL = $(ULVA_FLOW_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(ULVA_FLOW_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(ULVA_FLOW_DIR)/pins.tcl
export TAPCELL_TCL = $(ULVA_FLOW_DIR)/taps.tcl
export PDN_TCL = $(ULVA_FLOW_DIR)/pdn.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(ULVA_FLOW_DIR)/clock_gates.tcl
export POST_GLOBAL_PLACE_TCL = $(ULVA_FLOW_DIR)/stitch.tcl
export POST_RESIZE_TCL = $(ULVA_FLOW_DIR)/resize.tcl
export PRE_DETAIL_PLACE_TCL = $(ULVA_FLOW_DIR)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(ULVA_FLOW_DIR)/place.tcl

# Spare-cell groups, placed once the fences are gone and before the tree
# (specification, Floorplan). Each kind is name:cell:count. The inputs of
# the high kinds go to the group's TIEHI and all others to its TIELO. The
# lattice pitch and the reach are in um, Manhattan, and the reach limit is
# what the own check holds the final layout to. Lattice points stay the
# clearance away from a macro, which is its 2 um halo and 3 um more.
export SPARE_CELLS = inv:INVx2_ASAP7_75t_L:4 nand2:NAND2x1_ASAP7_75t_L:2 nor2:NOR2x1_ASAP7_75t_L:2 \
	aoi21:AOI21x1_ASAP7_75t_L:1 oai21:OAI21x1_ASAP7_75t_L:1 aoi22:AOI22x1_ASAP7_75t_L:1 \
	xor2:XOR2x1_ASAP7_75t_L:1 buf:BUFx4_ASAP7_75t_L:1 dff:DFFHQNx1_ASAP7_75t_L:1
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_L
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_L
export SPARE_HIGH_KINDS = nor2 oai21
export SPARE_PITCH = 28
export SPARE_MACRO_CLEARANCE = 5
export SPARE_REACH = 28
export SPARE_REACH_LIMIT = 30
export SPARE_PORTS = q_ win_ res_
export SPARE_REGISTER_BLOCK = u_control.u_regs
export SPARE_CLOCK = clk

# Clock tree, in RVT buffers of four sizes so that every level tracks the
# others from SS to FF and leaks little. Leaves take up to 16 sinks within
# 20 um, which a BUFx4 drives with a sharp edge. Only the trunks from the
# unit gates get the wide and spaced rule, because the levels below run
# through the crowded KV channel and the sorter.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
	-root_buf BUFx6f_ASAP7_75t_R -sink_clustering_size 16 -sink_clustering_max_diameter 20 -apply_ndr root_only

# Timing is repaired in the hook, once the constraints have been read again
# against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export ULVA_FLOW_SDC = $(ULVA_HOME)/constraints/ulva_tka_flow.sdc
export PRE_CTS_TCL = $(ULVA_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(ULVA_FLOW_DIR)/cts.tcl
export MACRO_CLOCK_BUFFER = BUFx4_ASAP7_75t_R
export MACRO_CLOCK_EARLY = 10
export MACRO_CLOCK_BUFFERS = 4

# Register leaves balanced after the tree is built, to a window in ps
export CLOCK_TREE_WINDOW = 38

# Clock skew ECO on the routed layout: the window in ps that the register
# sinks must fit at SS on the flow's extraction, the largest sink slew and
# the setup that it may leave, in ps, and the longest net in um that a
# resized buffer may have, since its nets are routed again
export CLOCK_ECO_WINDOW = 40
export CLOCK_ECO_SLEW = 44
export CLOCK_ECO_SETUP_FLOOR = 20
export CLOCK_ECO_STEPS = 150
export CLOCK_ECO_NET_LIMIT = 50
export CLOCK_ECO_ROUNDS = 2

# Delay buffer for a leaf whose sinks all arrive before the window, and the
# room in ps that its latest sink must keep below the window's end
export CLOCK_ECO_DELAY_BUFFER = BUFx2_ASAP7_75t_R
export CLOCK_ECO_DELAY_ROOM = 25

# Repair margins, in ps
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 10

# Timing reports on the global routes and the final layout
export PRE_GLOBAL_ROUTE_TCL = $(ULVA_FLOW_DIR)/padding.tcl
export POST_GLOBAL_ROUTE_TCL = $(ULVA_FLOW_DIR)/grt.tcl
export POST_FINAL_REPORT_TCL = $(ULVA_FLOW_DIR)/final.tcl

# Static IR drop in the final report hook, at SS with the workload's
# activity and the specification's macro powers. The flow's own analysis
# has neither, so it is turned off to leave one figure.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export ULVA_WORKLOAD_SCOPE = tb_ulva_tka/dut
