# Ulva-TKA build

BUILD_DIR ?= build/flow
KEYS_PER_CYCLE ?= 4
THREADS ?= 8
RTL_DIR ?= rtl
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF ?= signoff
SIGNOFF_OUT ?= build/signoff/ulva_tka
SIGNOFF_ARGS ?=
OWN_CHECKS ?=

# Revision 3, a metal-only ECO on release 1.5's final layout, and its sign-off
ECO2_DIR ?= build/eco2
ECO2_SOURCES := $(ECO2_DIR)/src
ECO2_SIGNOFF_OUT ?= build/signoff/ulva_tka_eco2
HANDOFF_ECO2 ?= eco2-handoff

SYNTH_DIR := $(BUILD_DIR)/synth
LAYOUT_DIR := $(BUILD_DIR)/layout
RESULTS := $(LAYOUT_DIR)/results/asap7/ulva_tka/base
REPORTS := $(LAYOUT_DIR)/reports/asap7/ulva_tka/base
STAMPS := $(BUILD_DIR)/stamps

include tools/tools.mk

LEFS := $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(foreach macro,fakeram7_256x256 fakeram7_64x256 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
RTL := $(sort $(wildcard $(RTL_DIR)/*.v))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
SYNTH_SCRIPTS := $(sort $(wildcard tools/synth*.tcl)) tools/synchronizers.tcl
FLOORPLAN_SCRIPTS := flow/config.mk flow/layer_rc.tcl flow/scan.tcl flow/floorplan.tcl flow/regions.tcl flow/pins.tcl \
	flow/taps.tcl flow/pdn.tcl flow/export.tcl
PLACE_SCRIPTS := flow/config.mk flow/layer_rc.tcl flow/clock_gates.tcl flow/stitch.tcl flow/resize.tcl flow/padding.tcl flow/place.tcl \
	flow/export.tcl
CTS_SCRIPTS := flow/config.mk flow/layer_rc.tcl flow/pre_cts.tcl flow/padding.tcl flow/spares.tcl flow/clock_balance.tcl \
	flow/cts.tcl flow/export.tcl $(CONSTRAINTS)
GRT_SCRIPTS := flow/config.mk flow/layer_rc.tcl flow/padding.tcl flow/grt.tcl flow/export.tcl
ROUTE_SCRIPTS := flow/config.mk flow/layer_rc.tcl flow/export.tcl
CLOCK_SCRIPTS := flow/config.mk flow/layer_rc.tcl flow/wire_shapes.tcl flow/clock_balance.tcl flow/clock_eco.tcl \
	flow/export.tcl $(CONSTRAINTS)
ECO_SCRIPTS := flow/config.mk flow/layer_rc.tcl flow/padding.tcl flow/eco.tcl flow/export.tcl $(CONSTRAINTS)
SORTER_SCRIPTS := flow/config.mk flow/layer_rc.tcl flow/wire_shapes.tcl flow/sorter_nets.tcl \
	scripts/own/wirelength.py scripts/own/layout.py scripts/own/netlist.py $(CONSTRAINTS)
FINAL_SCRIPTS := flow/config.mk flow/layer_rc.tcl flow/final.tcl scripts/own/own.mk scripts/own/sim_netlist.py \
	scripts/own/power_ratio.py tb/tb_ulva_tka.sv
HANDOFF_SCRIPTS := flow/handoff_abstract.tcl flow/handoff_timing.tcl

# Hand-off views, with parasitics from the sign-off run of the same layout
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_LOGS := $(BUILD_DIR)/handoff_logs
HANDOFF_CORNERS := SS TT FF
HANDOFF_PARASITICS := $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_OUT)/parasitics/$(corner).spef)
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/ulva_tka,.gds .v .lef \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef _$(corner).sdc))
HANDOFF_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(LEFS)
HANDOFF_SDC := constraints/ulva_tka_handoff.sdc

# Timing libraries of one corner, as the platform lists them: $(call corner_libraries,SS)
corner_libraries = $(foreach vt,LVT SLVT RVT,$(foreach file,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(file))) \
	$(foreach macro,fakeram7_256x256 fakeram7_64x256 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

.PHONY: all test ci synth floorplan place cts grt route clock eco sorter final gds handoff signoff clock-report picture equivalence \
	equivalence-final early check-floorplan placement-picture sorter-spread clean FORCE

all: place

# Everything that continuous integration runs
test:
	bash scripts/ci.sh

ci: place equivalence early check-floorplan

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.def
place: $(BUILD_DIR)/placed.def
cts: $(BUILD_DIR)/cts.def
grt: $(BUILD_DIR)/grt.def
route: $(BUILD_DIR)/routed.def
clock: $(BUILD_DIR)/clock.def
eco: $(BUILD_DIR)/eco.def
sorter: $(BUILD_DIR)/sorter.def
final: $(BUILD_DIR)/final.def
gds: $(BUILD_DIR)/final.gds
picture: $(BUILD_DIR)/layout.png $(ECO2_DIR)/layout.png
handoff: $(HANDOFF_VIEWS) $(HANDOFF_ECO2)

# Each stage keeps a hash of its inputs' content and of its commands, so that
# it is redone when they change and not when they are only touched.
$(shell mkdir -p $(STAMPS))
$(file >$(STAMPS)/synth.command,$(call synthesize,$(SYNTH_DIR),$(KEYS_PER_CYCLE)))
$(file >$(STAMPS)/layout.command,$(LAYOUT_MAKE))
$(file >$(STAMPS)/equivalence.command,$(call prove,$(BUILD_DIR)/equivalence,$(BUILD_DIR)/placed.v))
$(file >$(STAMPS)/handoff.command,$(call write_views,log,script))

define input_hash
$(STAMPS)/$(1).hash: FORCE
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "Inputs of $(1) changed"; fi
endef

$(eval $(call input_hash,synth,$(RTL) $(CONSTRAINTS) $(SYNTH_SCRIPTS) $(STAMPS)/synth.command))
$(eval $(call input_hash,floorplan,$(CONSTRAINTS) $(FLOORPLAN_SCRIPTS) $(STAMPS)/layout.command))
$(eval $(call input_hash,place,$(PLACE_SCRIPTS) $(STAMPS)/layout.command))
$(eval $(call input_hash,cts,$(CTS_SCRIPTS) $(STAMPS)/layout.command))
$(eval $(call input_hash,grt,$(GRT_SCRIPTS) $(STAMPS)/layout.command))
$(eval $(call input_hash,route,$(ROUTE_SCRIPTS) $(STAMPS)/layout.command))
$(eval $(call input_hash,clock,$(CLOCK_SCRIPTS) $(STAMPS)/layout.command))
$(eval $(call input_hash,eco,$(ECO_SCRIPTS) $(STAMPS)/layout.command))
$(eval $(call input_hash,sorter,$(SORTER_SCRIPTS) $(STAMPS)/layout.command))
$(eval $(call input_hash,final,$(FINAL_SCRIPTS) $(STAMPS)/layout.command))
$(eval $(call input_hash,equivalence,$(RTL) $(EQUIVALENCE_JOB) $(STAMPS)/equivalence.command))
$(eval $(call input_hash,handoff,$(HANDOFF_SCRIPTS) $(CONSTRAINTS) $(HANDOFF_PARASITICS) $(STAMPS)/handoff.command))

# Synthesis
$(BUILD_DIR)/synth.v: $(STAMPS)/synth.hash
	@echo "Synthesizing with KEYS_PER_CYCLE=$(KEYS_PER_CYCLE)"
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),$(KEYS_PER_CYCLE)) || { tail -20 $(SYNTH_DIR)/*.log; exit 1; }
	$(call synthesis_summary,$(SYNTH_DIR))
	cp $(SYNTH_DIR)/synth.v $@

# Floorplan: outline, scan swap, macros, pins, taps and power grid. The
# layout reads the netlist as the result of its synthesis step, with the
# implementation constraints read from their own folder.
$(BUILD_DIR)/floorplan.def: $(BUILD_DIR)/synth.v $(STAMPS)/floorplan.hash
	@echo "Building the floorplan"
	rm -rf $(LAYOUT_DIR)
	mkdir -p $(RESULTS)
	cp $(BUILD_DIR)/synth.v $(RESULTS)/1_2_yosys.v
	echo "source $(CURDIR)/constraints/ulva_tka_flow.sdc" > $(RESULTS)/1_2_yosys.sdc
	ULVA_SYNCHRONIZERS=$(abspath $(SYNTH_DIR)/synchronizers.txt) $(LAYOUT_MAKE) do-1_synth do-floorplan
	$(call export_layout,$(RESULTS)/2_floorplan.odb,$@,$(BUILD_DIR)/floorplan.v) > $(BUILD_DIR)/floorplan_export.log 2>&1

# Placement: timing-driven global placement, repair and detailed placement,
# then the flow's own checks
$(BUILD_DIR)/placed.def: $(BUILD_DIR)/floorplan.def $(STAMPS)/place.hash
	@echo "Placing"
	$(LAYOUT_MAKE) do-place
	$(call export_layout,$(RESULTS)/3_place.odb,$@,$(BUILD_DIR)/placed.v) > $(BUILD_DIR)/placed_export.log 2>&1
	cat $(REPORTS)/3_placed_slack.rpt

# Spare-cell groups and the clock tree, with setup and hold repaired
# against the built tree
$(BUILD_DIR)/cts.def: $(BUILD_DIR)/placed.def $(STAMPS)/cts.hash
	@echo "Adding the spare cells and building the clock tree"
	$(LAYOUT_MAKE) do-cts
	$(call export_layout,$(RESULTS)/4_cts.odb,$@,$(BUILD_DIR)/cts.v) > $(BUILD_DIR)/cts_export.log 2>&1
	tail -1 $(REPORTS)/4_spares.rpt
	cat $(REPORTS)/4_cts_timing.rpt

# Global route, with repair on the routed wires
$(BUILD_DIR)/grt.def: $(BUILD_DIR)/cts.def $(STAMPS)/grt.hash
	@echo "Routing globally"
	$(LAYOUT_MAKE) do-5_1_grt
	$(call export_layout,$(RESULTS)/5_1_grt.odb,$@,$(BUILD_DIR)/grt.v) > $(BUILD_DIR)/grt_export.log 2>&1
	cat $(REPORTS)/5_grt_timing.rpt

# Detailed route and filler cells
$(BUILD_DIR)/routed.def: $(BUILD_DIR)/grt.def $(STAMPS)/route.hash
	@echo "Routing in detail"
	$(LAYOUT_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call export_layout,$(RESULTS)/5_route.odb,$@,$(BUILD_DIR)/routed.v) > $(BUILD_DIR)/routed_export.log 2>&1

# Clock leaves balanced on the routed layout: buffers resized where sinks
# lie outside the skew window, and only their clock nets routed again
$(BUILD_DIR)/clock.def: $(BUILD_DIR)/routed.def $(STAMPS)/clock.hash
	@echo "Balancing the clock leaves on the routed layout"
	rm -f $(RESULTS)/5_4_clock.odb
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/clock_eco.tcl RUN_LOG_NAME_STEM=5_4_clock
	$(call export_layout,$(RESULTS)/5_4_clock.odb,$@,$(BUILD_DIR)/clock.v) > $(BUILD_DIR)/clock_export.log 2>&1
	cat $(REPORTS)/5_4_clock.rpt

# Hold repair on the routed layout, against ideal input edges, with the
# changed nets routed again. It starts from the clock stage's database each
# time, and its result replaces the copy that the final stage reads.
$(BUILD_DIR)/eco.def: $(BUILD_DIR)/clock.def $(STAMPS)/eco.hash
	@echo "Repairing hold on the routed layout"
	rm -f $(RESULTS)/5_4_eco.odb
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb
	$(call export_layout,$(RESULTS)/5_4_eco.odb,$@,$(BUILD_DIR)/eco.v) > $(BUILD_DIR)/eco_export.log 2>&1
	cat $(REPORTS)/5_4_eco.rpt

# Sorter nets over the wirelength limit: a cell of each moved a few sites on
# the repaired layout, and only the moved pins' nets routed again
$(BUILD_DIR)/sorter.def: $(BUILD_DIR)/eco.def $(STAMPS)/sorter.hash
	@echo "Moving the cells of sorter nets over the wirelength limit"
	rm -f $(RESULTS)/5_5_sorter.odb
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/sorter_nets.tcl RUN_LOG_NAME_STEM=5_5_sorter
	cp $(RESULTS)/5_5_sorter.odb $(RESULTS)/5_route.odb
	$(call export_layout,$(RESULTS)/5_5_sorter.odb,$@,$(BUILD_DIR)/sorter.v) > $(BUILD_DIR)/sorter_export.log 2>&1
	cat $(REPORTS)/5_5_sorter.rpt

# Final database, netlist, extraction and drop analysis
$(BUILD_DIR)/final.def: $(BUILD_DIR)/sorter.def $(STAMPS)/final.hash
	@echo "Recording the workload's activity on the repaired netlist"
	$(MAKE) --no-print-directory own-power-activity OWN_NETLIST=$(BUILD_DIR)/eco.v OWN_DIR=$(BUILD_DIR)/workload
	@echo "Writing the final layout"
	ULVA_WORKLOAD_SAIF=$(abspath $(BUILD_DIR)/workload/power/full.saif) $(LAYOUT_MAKE) do-finish
	cp $(RESULTS)/6_final.def $@
	cp $(RESULTS)/6_final.v $(BUILD_DIR)/final.v
	cat $(REPORTS)/6_final_timing.rpt

# Layout stream, with the cells' layouts merged in
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def
	@echo "Writing the GDS"
	$(LAYOUT_MAKE) do-gds
	cp $(RESULTS)/6_final.gds $@

# Picture of the routed layout, about 800 pixels wide, and revision 3's with
# the spares that it uses marked
$(BUILD_DIR)/layout.png: $(BUILD_DIR)/final.def scripts/layout_image.tcl flow/config.mk
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) LAYOUT_DEF=$(BUILD_DIR)/final.def IMAGE=$@ IMAGE_WIDTH=800 \
		FLOW_CONFIG=flow/config.mk \
		openroad -exit scripts/layout_image.tcl

$(ECO2_DIR)/layout.png: $(ECO2_DIR)/final.def scripts/layout_image.tcl flow/config.mk
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) LAYOUT_DEF=$(ECO2_DIR)/final.def IMAGE=$@ IMAGE_WIDTH=800 \
		FLOW_CONFIG=flow/config.mk USED_SPARES=$(ECO2_DIR)/used_spares.txt \
		openroad -exit scripts/layout_image.tcl

# Hand-off views of the final layout
$(HANDOFF_DIR)/ulva_tka.gds: $(BUILD_DIR)/final.gds
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/ulva_tka.v: $(BUILD_DIR)/final.def
	mkdir -p $(HANDOFF_DIR)
	cp $(BUILD_DIR)/final.v $@

$(HANDOFF_DIR)/ulva_tka.lef: $(BUILD_DIR)/final.def $(STAMPS)/handoff.hash
	@echo "Writing the abstract"
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	LEF_FILES="$(HANDOFF_LEFS)" DEF=$< LEF_OUT=$@ \
		$(call write_views,$(HANDOFF_LOGS)/abstract.log,flow/handoff_abstract.tcl)
	grep "straps added" $(HANDOFF_LOGS)/abstract.log

$(HANDOFF_DIR)/ulva_tka_%.spef: $(STAMPS)/handoff.hash
	mkdir -p $(HANDOFF_DIR)
	cp $(SIGNOFF_OUT)/parasitics/$*.spef $@

# Each corner is timed in a session of its own, since with several corners
# loaded every model gets the slow corner's clock-to-output. The session
# writes the corner's model and its SDC.
$(HANDOFF_DIR)/ulva_tka_%.lib $(HANDOFF_DIR)/ulva_tka_%.sdc: $(BUILD_DIR)/final.def $(HANDOFF_DIR)/ulva_tka_%.spef \
		$(STAMPS)/handoff.hash
	@echo "Writing the $* timing model and constraints"
	mkdir -p $(HANDOFF_LOGS)
	CORNER=$* LIBERTY_FILES="$(call corner_libraries,$*)" LEF_FILES="$(HANDOFF_LEFS)" DEF=$< \
		SPEF=$(HANDOFF_DIR)/ulva_tka_$*.spef HANDOFF_SDC=$(HANDOFF_SDC) \
		WRITTEN_SDC=$(HANDOFF_LOGS)/ulva_tka_$*.sdc SDC_OUT=$(HANDOFF_DIR)/ulva_tka_$*.sdc \
		LIBERTY_OUT=$(HANDOFF_DIR)/ulva_tka_$*.lib \
		$(call write_views,$(HANDOFF_LOGS)/$*.log,flow/handoff_timing.tcl)
	grep "worst slack\|port delays" $(HANDOFF_LOGS)/$*.log
	awk '/^worst slack min / { found = 1; if ($$4 < 0) late = 1 } END { exit !found || late }' $(HANDOFF_LOGS)/$*.log \
		|| { echo "Hold in the $* view without port drive is below zero or missing"; exit 1; }

# Insertion delay and skew of each clock branch at SS and FF, with the
# parasitics of the sign-off run of the same layout
CLOCK_REPORT_DIR := $(BUILD_DIR)/clock_report
clock-report: $(foreach corner,SS FF,$(CLOCK_REPORT_DIR)/$(corner).txt)

$(CLOCK_REPORT_DIR)/%.txt: $(BUILD_DIR)/final.def $(SIGNOFF_OUT)/parasitics/%.spef scripts/clock_report.tcl
	mkdir -p $(CLOCK_REPORT_DIR)
	CORNER=$* LIBERTY_FILES="$(call corner_libraries,$*)" LEF_FILES="$(HANDOFF_LEFS)" DEF=$< \
		SPEF=$(SIGNOFF_OUT)/parasitics/$*.spef FUNCTIONAL_SDC=constraints/ulva_tka_func.sdc REPORT=$@ \
		$(call report_layout,$(CLOCK_REPORT_DIR)/$*.log,scripts/clock_report.tcl) || { tail -20 $(CLOCK_REPORT_DIR)/$*.log; exit 1; }
	cat $@

# Whole sign-off of release 1.5's final layout and of revision 3's, each
# with the project's own checks and the equivalence proof of its final
# netlist
signoff: $(BUILD_DIR)/final.gds $(ECO2_DIR)/final.gds
	status=0; \
	$(SIGNOFF) run signoff/ulva_tka.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) -D flow=$(BUILD_DIR) || status=1; \
	$(if $(OWN_CHECKS),$(MAKE) -k $(OWN_CHECKS) OWN_DEF=$(BUILD_DIR)/final.def OWN_ROUTED_DEF=$(BUILD_DIR)/final.def \
		OWN_NETLIST=$(BUILD_DIR)/final.v OWN_SPEF=$(SIGNOFF_OUT)/parasitics/TT.spef || status=1;) \
	$(MAKE) equivalence-final || status=1; \
	$(SIGNOFF) run signoff/ulva_tka_eco2.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(ECO2_SIGNOFF_OUT) \
		-D flow=$(BUILD_DIR) -D eco=$(ECO2_DIR) || status=1; \
	$(if $(OWN_CHECKS),$(MAKE) -k $(OWN_CHECKS) $(ECO2_OWN) || status=1;) \
	$(MAKE) eco2-equivalence || status=1; \
	$(MAKE) eco2-equivalence-synth || status=1; \
	$(MAKE) eco2-equivalence-netlists || status=1; \
	$(MAKE) eco2-masks || status=1; \
	$(MAKE) eco2-gate-runs || status=1; \
	exit $$status

# Equivalence of the placed netlist with the RTL
equivalence: $(BUILD_DIR)/equivalence/passed

$(BUILD_DIR)/equivalence/passed: $(BUILD_DIR)/placed.def $(STAMPS)/equivalence.hash
	rm -rf $(BUILD_DIR)/equivalence
	mkdir -p $(BUILD_DIR)/equivalence/in
	$(call prove,$(BUILD_DIR)/equivalence,$(BUILD_DIR)/placed.v)
	touch $@

# Equivalence of the final netlist with the RTL, with the clock tree, the
# repairs and the hold buffers in it
equivalence-final: $(BUILD_DIR)/equivalence_final/passed

$(BUILD_DIR)/equivalence_final/passed: $(BUILD_DIR)/final.def $(STAMPS)/equivalence.hash
	rm -rf $(BUILD_DIR)/equivalence_final
	mkdir -p $(BUILD_DIR)/equivalence_final/in
	$(call prove,$(BUILD_DIR)/equivalence_final,$(BUILD_DIR)/final.v)
	touch $@

# Equivalence of the synthesized netlist with the RTL. For revision 3
# (make eco2-equivalence-synth) it is the first link of a chain from the
# patched RTL to the final netlist, which the direct proof (make
# eco2-equivalence, still run) did not reach.
equivalence-synth:
	rm -rf $(BUILD_DIR)/equivalence_synth
	mkdir -p $(BUILD_DIR)/equivalence_synth/in
	$(call prove,$(BUILD_DIR)/equivalence_synth,$(BUILD_DIR)/synth.v)
	touch $(BUILD_DIR)/equivalence_synth/passed

# Equivalence of the synthesized netlist with the final one. For revision 3
# (make eco2-equivalence-netlists) it is the second link of that chain.
equivalence-netlists:
	rm -rf $(BUILD_DIR)/equivalence_netlists
	mkdir -p $(BUILD_DIR)/equivalence_netlists/in
	$(call prove_netlists,$(BUILD_DIR)/equivalence_netlists,$(BUILD_DIR)/synth.v,$(BUILD_DIR)/final.v)
	touch $(BUILD_DIR)/equivalence_netlists/passed

# Early sign-off of constraints and taps on the placed layout
early: $(BUILD_DIR)/placed.def
	$(SIGNOFF) run signoff/ulva_tka.toml --early $(BUILD_DIR)/placed.def

# Floorplan and scan targets on the placed layout
check-floorplan: $(BUILD_DIR)/placed.def
	python3 scripts/check_floorplan.py --floorplan $(BUILD_DIR)/floorplan.def --placed $(BUILD_DIR)/placed.def \
		--config flow/config.mk --synchronizers $(SYNTH_DIR)/synchronizers.txt $(foreach lef,$(LEFS),--lef $(lef))

# Placement picture by unit, with the fence regions and a legend
placement-picture: doc/placement_units.png

doc/placement_units.png: $(BUILD_DIR)/placed.def scripts/draw_units.py flow/config.mk
	python3 scripts/draw_units.py --def $(BUILD_DIR)/placed.def --config flow/config.mk --out $@ --width 800 \
		$(foreach lef,$(LEFS),--lef $(lef))

# Sorter extent and the sorter nets that a macro separates
SPREAD_DEF ?= $(BUILD_DIR)/placed.def

sorter-spread: $(SPREAD_DEF)
	python3 scripts/sorter_spread.py --def $(SPREAD_DEF) $(foreach lef,$(LEFS),--lef $(lef))

# Revision 3's hand-off views against release 1.5's, or this build's
# against an earlier release's, given as the build folder that holds its
# handoff/ views: make handoff-compare REFERENCE=...
REFERENCE ?=
.PHONY: handoff-compare
handoff-compare:
	$(if $(REFERENCE),python3 -B scripts/compare_handoff.py $(REFERENCE) $(BUILD_DIR),\
		python3 -B scripts/compare_handoff.py $(BUILD_DIR) $(ECO2_DIR))

# The sorter-net stage's checks, seen failing on a copy of the repaired
# layout in which one held net's wire changes
SORTER_PROBE := $(BUILD_DIR)/sorter_probe
.PHONY: sorter-probe
sorter-probe: $(BUILD_DIR)/eco.def
	rm -rf $(SORTER_PROBE)
	mkdir -p $(SORTER_PROBE)/results/asap7/ulva_tka/base
	cp $(RESULTS)/5_4_eco.odb $(SORTER_PROBE)/results/asap7/ulva_tka/base/
	$(LAYOUT_MAKE) WORK_HOME=$(abspath $(SORTER_PROBE)) run RUN_SCRIPT=$(CURDIR)/scripts/probe_sorter_nets.tcl \
		RUN_LOG_NAME_STEM=5_5_sorter_probe > $(SORTER_PROBE)/probe.log 2>&1 || { tail -20 $(SORTER_PROBE)/probe.log; exit 1; }
	grep "^probe:\|other nets changed" $(SORTER_PROBE)/probe.log

# The clock stage's checks, seen failing on a copy of the routed layout in
# which one held net's wire changes
CLOCK_PROBE := $(BUILD_DIR)/clock_probe
.PHONY: clock-probe
clock-probe: $(BUILD_DIR)/routed.def
	rm -rf $(CLOCK_PROBE)
	mkdir -p $(CLOCK_PROBE)/results/asap7/ulva_tka/base
	cp $(RESULTS)/5_3_fillcell.odb $(CLOCK_PROBE)/results/asap7/ulva_tka/base/
	$(LAYOUT_MAKE) WORK_HOME=$(abspath $(CLOCK_PROBE)) run RUN_SCRIPT=$(CURDIR)/scripts/probe_clock_eco.tcl \
		RUN_LOG_NAME_STEM=5_4_clock_probe > $(CLOCK_PROBE)/probe.log 2>&1 || { tail -20 $(CLOCK_PROBE)/probe.log; exit 1; }
	grep "^probe:\|other nets changed" $(CLOCK_PROBE)/probe.log

# Revision 3: the RTL and bench patches applied to copies, the patched RTL
# synthesized by the same script as the equivalence reference, and the
# change made on metal only from release 1.5's spare cells
ECO2_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)

ECO2_LAYOUT := $(ECO2_DIR)/layout
ECO2_RESULTS := $(ECO2_LAYOUT)/results/asap7/ulva_tka/base
ECO2_REPORTS := $(ECO2_LAYOUT)/reports/asap7/ulva_tka/base
ECO2_LIBERTY := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT SLVT RVT,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
ECO2_LAYOUT_MAKE = $(LAYOUT_MAKE) WORK_HOME=$(abspath $(ECO2_LAYOUT))

.PHONY: eco2-sources eco2-synth eco2-patch eco2 eco2-final eco2-gds

eco2-sources: $(ECO2_SOURCES)/done
eco2-synth: $(ECO2_DIR)/synth.v
eco2-patch: $(ECO2_DIR)/patch.tcl
eco2: $(ECO2_DIR)/eco.def
eco2-final: $(ECO2_DIR)/final.def
eco2-gds: $(ECO2_DIR)/final.gds

$(eval $(call input_hash,eco2_sources,$(RTL) tb/tb_ulva_tka.sv $(wildcard tb/macros/*.v) $(ECO2_PATCHES)))
$(eval $(call input_hash,eco2_patch,scripts/spare_eco.py scripts/eco_logic.py eco/spares.toml))
$(eval $(call input_hash,eco2_layout,flow/spare_eco.tcl flow/wire_shapes.tcl flow/config.mk flow/layer_rc.tcl \
	constraints/ulva_tka_eco.sdc $(STAMPS)/layout.command))

# Patched copies of the RTL and the bench
$(ECO2_SOURCES)/done: $(STAMPS)/eco2_sources.hash
	rm -rf $(ECO2_SOURCES)
	mkdir -p $(ECO2_SOURCES)
	cp -r rtl tb $(ECO2_SOURCES)/
	cd $(ECO2_SOURCES) && for patch in $(abspath $(ECO2_PATCHES)); do \
		patch -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# The patched RTL through the same synthesis script and settings
$(ECO2_DIR)/synth.v: $(ECO2_SOURCES)/done FORCE
	$(MAKE) --no-print-directory $(ECO2_DIR)/synth.v BUILD_DIR=$(ECO2_DIR) RTL_DIR=$(ECO2_SOURCES)/rtl \
		ECO2_DIR=$(ECO2_DIR)/unused

# The change mapped onto release 1.5's spare cells: the compare points that
# differ from the patched RTL's netlist, each function on the nearest free
# spare, and every reached compare point proved by an SMT solver
$(ECO2_DIR)/patch.tcl: $(ECO2_DIR)/synth.v $(BUILD_DIR)/final.def $(STAMPS)/eco2_patch.hash
	@echo "Mapping revision 3 onto the spare cells"
	mkdir -p $(ECO2_DIR)/patch
	python3 -B scripts/spare_eco.py --start $(BUILD_DIR)/final.v --start-def $(BUILD_DIR)/final.def \
		--changed $(ECO2_DIR)/synth.v --plan eco/spares.toml --liberty $(ECO2_LIBERTY) \
		--constant scan_en=0 --constant test_mode=0 --ignore 'port:scan_out.*' \
		--cache $(ECO2_DIR)/patch/cells.json --summary $(ECO2_DIR)/patch.json --tcl $@.new \
		--unscanned $(ECO2_DIR)/unscanned.txt --used $(ECO2_DIR)/used_spares.txt \
		> $(ECO2_DIR)/patch.log 2>&1 || { tail -20 $(ECO2_DIR)/patch.log; exit 1; }
	grep "differ\|register\|reconnect\| on spare_\|proved\|proofs\|spares and" $(ECO2_DIR)/patch.log
	mv $@.new $@

# The patch on release 1.5's final database, routed on metal only
$(ECO2_DIR)/eco.def: $(ECO2_DIR)/patch.tcl $(BUILD_DIR)/final.def $(STAMPS)/eco2_layout.hash
	@echo "Joining and routing the spare cells"
	rm -rf $(ECO2_LAYOUT)
	mkdir -p $(ECO2_RESULTS)
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/6_final.sdc $(ECO2_RESULTS)/
	ULVA_ECO2_START=$(abspath $(RESULTS)/6_final.odb) ULVA_ECO2_PATCH=$(abspath $<) \
		$(ECO2_LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/spare_eco.tcl RUN_LOG_NAME_STEM=6_0_spare_eco
	$(call export_layout,$(ECO2_RESULTS)/6_1_fill.odb,$@,$(ECO2_DIR)/eco.v) > $(ECO2_DIR)/eco_export.log 2>&1
	cat $(ECO2_REPORTS)/6_0_spare.rpt

# Final database, netlist, extraction and drop analysis of revision 3
$(ECO2_DIR)/final.def: $(ECO2_DIR)/eco.def $(STAMPS)/final.hash
	@echo "Recording the workload's activity on the revision 3 netlist"
	$(MAKE) --no-print-directory own-power-activity OWN_NETLIST=$(ECO2_DIR)/eco.v OWN_DIR=$(ECO2_DIR)/workload \
		OWN_BENCH=$(ECO2_SOURCES)/tb/tb_ulva_tka.sv
	@echo "Writing the final layout of revision 3"
	ULVA_WORKLOAD_SAIF=$(abspath $(ECO2_DIR)/workload/power/full.saif) $(ECO2_LAYOUT_MAKE) do-6_report
	cp $(ECO2_RESULTS)/6_final.def $@
	cp $(ECO2_RESULTS)/6_final.v $(ECO2_DIR)/final.v
	cat $(ECO2_REPORTS)/6_final_timing.rpt

$(ECO2_DIR)/final.gds: $(ECO2_DIR)/final.def
	@echo "Writing the GDS of revision 3"
	$(ECO2_LAYOUT_MAKE) do-gds
	cp $(ECO2_RESULTS)/6_final.gds $@

# Revision 3's GDS against release 1.5's, layer by layer: only the layers
# that the change routes on may differ
ECO2_LAYERS := V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

.PHONY: eco2-masks
eco2-masks: $(ECO2_DIR)/masks.txt

$(ECO2_DIR)/masks.txt: $(BUILD_DIR)/final.gds $(ECO2_DIR)/final.gds scripts/compare_masks.py
	python3 -B scripts/compare_masks.py $(BUILD_DIR)/final.gds $(ECO2_DIR)/final.gds \
		--technology $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --may-change $(ECO2_LAYERS) --report $@.new \
		> $(ECO2_DIR)/masks.log 2>&1 || { tail -5 $(ECO2_DIR)/masks.log; exit 1; }
	tail -2 $(ECO2_DIR)/masks.log
	mv $@.new $@

# Revision 3's freeze runs on the ECO's final netlist, without delays. The
# sign-off's gate-level runs are the design's list, which holds none of
# them. ECO2_GATE_NETLIST names another netlist, such as release 1.5's
# build/flow/final.v, on which the runs must fail.
ECO2_GATE_NETLIST ?= $(ECO2_DIR)/final.v
ECO2_GATE_DIR ?= $(ECO2_DIR)/gate-runs
ECO2_GATE_RUNS := freeze_ctrl freeze_write_event freeze_groups freeze_random+seed=3

.PHONY: eco2-gate-runs
eco2-gate-runs: $(ECO2_SOURCES)/done
	@test -f $(ECO2_GATE_NETLIST) || { echo "FAIL  freeze runs on the netlist: no $(ECO2_GATE_NETLIST)"; exit 1; }
	rm -rf $(ECO2_GATE_DIR) && mkdir -p $(ECO2_GATE_DIR)
	$(OWN_PYTHON) scripts/own/sim_netlist.py $(ECO2_GATE_NETLIST) $(ECO2_GATE_DIR)/netlist_sim.v
	@failed=0; for run in $(ECO2_GATE_RUNS); do \
		args=$$(echo "+test=$$run" | sed 's/+seed/ +seed/'); \
		if $(call simulate_gates,$(ECO2_GATE_DIR)/$$run.log,tb_ulva_tka,$(ECO2_SOURCES)/tb/tb_ulva_tka.sv \
			$(ECO2_GATE_DIR)/netlist_sim.v $(OWN_CELL_MODELS) $(sort $(wildcard $(ECO2_SOURCES)/tb/macros/*.v)),$$args) \
			&& grep -q "^BENCH PASS" $(ECO2_GATE_DIR)/$$run.log; then \
			echo "PASS  $$args on $(ECO2_GATE_NETLIST): $$(grep -h 'result beats checked\|: done\|errors' \
				$(ECO2_GATE_DIR)/$$run.log | tail -1)"; \
		else \
			echo "FAIL  $$args on $(ECO2_GATE_NETLIST): $$(grep -h -i 'error\|BENCH' $(ECO2_GATE_DIR)/$$run.log | head -1)"; \
			failed=1; \
		fi; \
	done; exit $$failed

# Equivalence of revision 3's final netlist with the patched RTL, and its
# hand-off views, by the same rules as release 1.5's in revision 3's folder
ECO2_AS_BUILD = BUILD_DIR=$(ECO2_DIR) RTL_DIR=$(ECO2_SOURCES)/rtl SIGNOFF_OUT=$(ECO2_SIGNOFF_OUT) \
	ECO2_DIR=$(ECO2_DIR)/unused HANDOFF_ECO2= -o $(ECO2_DIR)/final.def -o $(ECO2_DIR)/final.gds

.PHONY: eco2-equivalence eco2-handoff

eco2-equivalence: $(ECO2_DIR)/final.def
	$(MAKE) --no-print-directory equivalence-final $(ECO2_AS_BUILD)

.PHONY: equivalence-synth eco2-equivalence-synth equivalence-netlists eco2-equivalence-netlists
eco2-equivalence-synth: $(ECO2_DIR)/synth.v
	$(MAKE) --no-print-directory equivalence-synth $(ECO2_AS_BUILD)

eco2-equivalence-netlists: $(ECO2_DIR)/synth.v $(ECO2_DIR)/final.def
	$(MAKE) --no-print-directory equivalence-netlists $(ECO2_AS_BUILD)

eco2-handoff: $(ECO2_DIR)/final.gds
	$(MAKE) --no-print-directory handoff $(ECO2_AS_BUILD)

# The own checks on revision 3's layout: the used spares and the new
# register come from the ECO's record, and no sorter net may be longer than
# in release 1.5
ECO2_OWN = OWN_DEF=$(ECO2_DIR)/final.def OWN_ROUTED_DEF=$(ECO2_DIR)/final.def OWN_NETLIST=$(ECO2_DIR)/final.v \
	OWN_SPEF=$(ECO2_SIGNOFF_OUT)/parasitics/TT.spef OWN_DIR=$(ECO2_DIR)/own-checks \
	OWN_RTL="$(sort $(wildcard $(ECO2_SOURCES)/rtl/*.v))" OWN_BENCH=$(ECO2_SOURCES)/tb/tb_ulva_tka.sv \
	OWN_FLOORPLAN_DEF=$(BUILD_DIR)/floorplan.def OWN_WIRELENGTH_REFERENCE=$(BUILD_DIR)/final.def \
	OWN_SPARES_USED=$(ECO2_DIR)/patch.json OWN_UNSCANNED=$(ECO2_DIR)/unscanned.txt

clean:
	rm -rf $(BUILD_DIR)

# The project's own checks, as own-* targets that name OWN_CHECKS
-include scripts/own/own.mk
