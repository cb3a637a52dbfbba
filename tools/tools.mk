# Ulva-TKA tool commands

GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
EQCHECK ?= eqcheck

TIME := /usr/bin/time -f '%C: %e s, peak memory %M kB'
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

# Synthesis: $(call synthesize,result folder,keys per cycle)
synthesize = PLATFORM_DIR=$(ASAP7_DIR) $(TIME) $(GATESYN) tools/synchronizers.tcl $(1) $(2) $(RTL_DIR) \
	> $(1)/synchronizers.log 2>&1 && \
	PLATFORM_DIR=$(ASAP7_DIR) $(TIME) $(GATESYN) --run-record $(1)/synth.run.json tools/synth.tcl $(1) $(2) $(THREADS) $(RTL_DIR) \
	> $(1)/synth.log 2>&1

# Synthesis timing and register-proof lines: $(call synthesis_summary,result folder)
synthesis_summary = grep -h "FLOW-040\|PROOF-001" $(1)/synth.log

# Layout: the flow's make with the router as its OpenROAD
LAYOUT_MAKE = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(LAYOUT_DIR)) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS)

# Layout database to DEF and Verilog: $(call export_layout,odb,def,verilog)
export_layout = ODB=$(1) DEF=$(2) VERILOG=$(3) $(LAYPNR) -exit -threads $(THREADS) flow/export.tcl

# Equivalence job writer, an input of the equivalence stage
EQUIVALENCE_JOB := tools/eqcheck_job.py

# Hand-off views from the final layout: $(call write_views,log,script)
write_views = $(LAYPNR) -exit -threads $(THREADS) $(2) > $(1) 2>&1

# Reports on a layout from a Tcl script of OpenROAD commands: $(call report_layout,log,script)
report_layout = $(LAYPNR) -exit -threads $(THREADS) $(2) > $(1) 2>&1

# Equivalence of the placed netlist with the RTL: $(call prove,folder,netlist)
prove = $(TIME) $(GATESYN) ref --top ulva_tka -G KEYS_PER_CYCLE=$(KEYS_PER_CYCLE) --ignore-assertions \
	$(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) --remove-port scan_out \
	--findings $(1)/in/reference.findings -o $(1)/in/reference.v $(RTL_DIR)/*.v && \
	python3 tools/eqcheck_job.py --folder $(1) --netlist $(2) --hints $(SYNTH_DIR)/hints \
	--threads $(THREADS) $(EQUIVALENCE_LIBS) && \
	cd "$$(realpath $(1))" && $(TIME) $(EQCHECK) --config job.yaml

# Equivalence of two netlists, the RTL's reference giving only the boxes'
# ports: $(call prove_netlists,folder,golden netlist,netlist)
prove_netlists = $(TIME) $(GATESYN) ref --top ulva_tka -G KEYS_PER_CYCLE=$(KEYS_PER_CYCLE) --ignore-assertions \
	$(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) --remove-port scan_out \
	--findings $(1)/in/reference.findings -o $(1)/in/reference.v $(RTL_DIR)/*.v && \
	python3 tools/eqcheck_job.py --folder $(1) --netlist $(3) --golden-netlist $(2) \
	--threads $(THREADS) $(EQUIVALENCE_LIBS) && \
	cd "$$(realpath $(1))" && $(TIME) $(EQCHECK) --config job.yaml

EQUIVALENCE_LIBS := $(foreach vt,LVT SLVT RVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(foreach macro,fakeram7_256x256 fakeram7_64x256 fakeregfile_64x64,$(ASAP7_DIR)/lib/NLDM/$(macro).lib)

# Simulator and power analysis of the project's own checks
POPPY ?= poppy
CHECK_THREADS ?= 4

# RTL simulation: $(call simulate,log,top,files,options)
simulate = $(POPPY) sim --top $(2) --threads $(CHECK_THREADS) $(4) $(3) > $(1) 2>&1

# Gate-level simulation with the kit's cell models and no timing:
# $(call simulate_gates,log,top,files,options)
simulate_gates = $(POPPY) sim --top $(2) --threads $(CHECK_THREADS) -nospecify -D GATE_LEVEL $(4) $(3) > $(1) 2>&1

# Gate-level simulation that writes SAIF activity of one scope from one time
# to another, in ps. The run is cut at the end time, so it exits non-zero.
# $(call simulate_activity,log,top,files,options,saif,scope,from,to,threads)
simulate_activity = $(POPPY) sim --top $(2) --threads $(9) -nospecify -D GATE_LEVEL $(4) $(3) \
	--activity $(5) --activity-scope $(6) --activity-from $(7) -timeout $(8) > $(1) 2>&1

# Power from a Tcl script of OpenROAD commands: $(call analyze_power,log,script)
analyze_power = $(LAYPNR) -exit -threads $(CHECK_THREADS) $(2) > $(1) 2>&1
