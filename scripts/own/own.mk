# Ulva-TKA own sign-off checks

# Inputs, the placed layout until the final one is named here
OWN_FLOORPLAN_DEF ?= $(BUILD_DIR)/floorplan.def
OWN_DEF ?= $(BUILD_DIR)/placed.def
OWN_NETLIST ?= $(BUILD_DIR)/placed.v
OWN_ROUTED_DEF ?= $(OWN_DEF)
OWN_SPEF ?=
OWN_SDC ?= constraints/ulva_tka_func.sdc
OWN_BENCH ?= tb/tb_ulva_tka.sv
OWN_RTL ?= $(RTL)

# Results, processors and interpreter
OWN_DIR ?= build/own-checks
OWN_CPUS ?= 0-3
OWN_PIN := taskset -c $(OWN_CPUS)
OWN_PYTHON ?= python3 -B
OWN_CHECKS := own-utilization own-slvt own-scan own-xreset own-power-ratio own-wirelength own-loadless \
	own-hold-buffers own-spares

# Kit files and models
OWN_PLATFORM := $(FLOW_HOME)/platforms/asap7
OWN_LEFS := $(OWN_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(OWN_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(OWN_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(foreach macro,fakeram7_256x256 fakeram7_64x256 fakeregfile_64x64,$(OWN_PLATFORM)/lef/$(macro).lef)
OWN_CELL_MODELS := $(wildcard $(OWN_PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v) $(OWN_PLATFORM)/verilog/stdcell/empty.v
OWN_MACRO_MODELS := $(sort $(wildcard tb/macros/*.v))
OWN_GATE_FILES = $(OWN_DIR)/$(1)/netlist_sim.v $(OWN_CELL_MODELS) $(OWN_MACRO_MODELS)
OWN_LEF_ARGS := $(foreach lef,$(OWN_LEFS),--lef $(lef))

.PHONY: own-checks own-power-activity own-loadless-probe spares-probe $(OWN_CHECKS)

# Every check, counted
own-checks:
	@passed=0; failed=0; failures=""; \
	for check in $(OWN_CHECKS); do \
		echo "=== $$check"; \
		if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); failures="$$failures $$check"; fi; \
	done; \
	[ -z "$$failures" ] || echo "failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Cells and macros over the core, against the floorplan's 46%
own-utilization:
	$(OWN_PYTHON) scripts/own/utilization.py --floorplan $(OWN_FLOORPLAN_DEF) --def $(OWN_DEF) $(OWN_LEF_ARGS)

# SLVT instances over all standard cells
own-slvt:
	$(OWN_PYTHON) scripts/own/slvt_share.py --def $(OWN_DEF)

# Shift a pattern through every chain of the netlist at 5 ns. A revision
# lists the registers that it built without scan, one a line with the RTL
# register that each stands for.
OWN_UNSCANNED ?=

own-scan:
	rm -rf $(OWN_DIR)/scan && mkdir -p $(OWN_DIR)/scan
	$(OWN_PYTHON) scripts/own/sim_netlist.py $(OWN_NETLIST) $(OWN_DIR)/scan/netlist_sim.v
	$(OWN_PYTHON) scripts/own/scan_chains.py trace --netlist $(OWN_NETLIST) \
		--expected $(OWN_DIR)/scan/chains.tsv --plusargs $(OWN_DIR)/scan/plusargs.f \
		$(if $(OWN_UNSCANNED),--unscanned $(OWN_UNSCANNED))
	@echo "Simulating the shift, log in $(OWN_DIR)/scan/shift.log"
	$(OWN_PIN) $(call simulate_gates,$(OWN_DIR)/scan/shift.log,tb_scan_shift,\
		tests/scan/tb_scan_shift.sv $(call OWN_GATE_FILES,scan),-f $(OWN_DIR)/scan/plusargs.f) \
		|| echo "The simulator exited with $$?"
	$(OWN_PYTHON) scripts/own/scan_chains.py judge --expected $(OWN_DIR)/scan/chains.tsv --log $(OWN_DIR)/scan/shift.log

# Control outputs known after both resets, on the RTL and the netlist
own-xreset:
	rm -rf $(OWN_DIR)/xreset && mkdir -p $(OWN_DIR)/xreset
	$(OWN_PYTHON) scripts/own/sim_netlist.py $(OWN_NETLIST) $(OWN_DIR)/xreset/netlist_sim.v
	@echo "Simulating the RTL, log in $(OWN_DIR)/xreset/rtl.log"
	$(OWN_PIN) $(call simulate,$(OWN_DIR)/xreset/rtl.log,tb_reset_known_outputs,\
		tests/reset/tb_reset_known_outputs.sv $(OWN_RTL) $(OWN_MACRO_MODELS) $(OWN_CELL_MODELS),\
		-G KEYS_PER_CYCLE=$(KEYS_PER_CYCLE)) || echo "The simulator exited with $$?"
	@echo "Simulating the netlist, log in $(OWN_DIR)/xreset/netlist.log"
	$(OWN_PIN) $(call simulate_gates,$(OWN_DIR)/xreset/netlist.log,tb_reset_known_outputs,\
		tests/reset/tb_reset_known_outputs.sv $(call OWN_GATE_FILES,xreset)) || echo "The simulator exited with $$?"
	$(OWN_PYTHON) scripts/own/reset_outputs.py $(OWN_DIR)/xreset/rtl.log $(OWN_DIR)/xreset/netlist.log

# Workload activity on the netlist, in the full-load and idle windows
own-power-activity:
	rm -rf $(OWN_DIR)/power && mkdir -p $(OWN_DIR)/power
	$(OWN_PYTHON) scripts/own/sim_netlist.py $(OWN_NETLIST) $(OWN_DIR)/power/netlist_sim.v
	@echo "Running the workload on the netlist, log in $(OWN_DIR)/power/workload.log"
	$(OWN_PIN) $(call simulate_gates,$(OWN_DIR)/power/workload.log,tb_ulva_tka,\
		$(OWN_BENCH) $(call OWN_GATE_FILES,power),+test=workload) || echo "The simulator exited with $$?"
	$(OWN_PYTHON) scripts/own/power_ratio.py windows --log $(OWN_DIR)/power/workload.log > $(OWN_DIR)/power/windows.sh \
		|| { cat $(OWN_DIR)/power/windows.sh; exit 1; }
	cat $(OWN_DIR)/power/windows.sh
	@echo "Recording activity in both windows"
	. $(OWN_DIR)/power/windows.sh && \
	{ $(OWN_PIN) $(call simulate_activity,$(OWN_DIR)/power/full.log,tb_ulva_tka,\
		$(OWN_BENCH) $(call OWN_GATE_FILES,power),+test=workload,$(OWN_DIR)/power/full_nets.saif,\
		tb_ulva_tka.dut,$$full_start_ps,$$full_end_ps,2) & \
	$(OWN_PIN) $(call simulate_activity,$(OWN_DIR)/power/idle.log,tb_ulva_tka,\
		$(OWN_BENCH) $(call OWN_GATE_FILES,power),+test=workload,$(OWN_DIR)/power/idle_nets.saif,\
		tb_ulva_tka.dut,$$idle_start_ps,$$idle_end_ps,2) & \
	wait; } && \
	$(OWN_PYTHON) scripts/own/power_ratio.py pins --netlist $(OWN_NETLIST) --scope tb_ulva_tka/dut \
		--saif $(OWN_DIR)/power/full_nets.saif --duration $$((full_end_ps - full_start_ps)) \
		--output $(OWN_DIR)/power/full.saif && \
	$(OWN_PYTHON) scripts/own/power_ratio.py pins --netlist $(OWN_NETLIST) --scope tb_ulva_tka/dut \
		--saif $(OWN_DIR)/power/idle_nets.saif --duration $$((idle_end_ps - idle_start_ps)) \
		--output $(OWN_DIR)/power/idle.saif

# Standard-cell idle power against full-load power at TT, from the
# workload's activity on the netlist, and the clock network's power at full
# load against release 1.1's 14.0 mW
OWN_CLOCK_MAX_MW ?= 14.0

own-power-ratio: own-power-activity
	@echo "Analyzing power at TT, log in $(OWN_DIR)/power/power.log"
	PLATFORM_DIR=$(OWN_PLATFORM) OWN_DEF=$(OWN_DEF) OWN_SPEF=$(OWN_SPEF) OWN_SDC=$(OWN_SDC) \
		OWN_SAIF_SCOPE=tb_ulva_tka/dut OWN_SAIF_FULL=$(OWN_DIR)/power/full.saif \
		OWN_SAIF_IDLE=$(OWN_DIR)/power/idle.saif OWN_REPORT_DIR=$(OWN_DIR)/power \
		$(OWN_PIN) $(call analyze_power,$(OWN_DIR)/power/power.log,scripts/own/power.tcl) \
		|| { tail -20 $(OWN_DIR)/power/power.log; exit 1; }
	$(OWN_PYTHON) scripts/own/power_ratio.py judge --reports $(OWN_DIR)/power --clock-max-mw $(OWN_CLOCK_MAX_MW)

# Routed length of the sorter's nets against their Steiner length, and
# against an earlier layout's where a revision names one
OWN_WIRELENGTH_REFERENCE ?=

own-wirelength:
	$(OWN_PYTHON) scripts/own/wirelength.py --def $(OWN_ROUTED_DEF) $(OWN_LEF_ARGS) \
		$(if $(OWN_WIRELENGTH_REFERENCE),--reference $(OWN_WIRELENGTH_REFERENCE))

# Standard-cell outputs that drive nothing
own-loadless:
	$(OWN_PYTHON) scripts/own/loadless.py --netlist $(OWN_NETLIST) $(OWN_LEF_ARGS)

# Add a tie cell that drives nothing to a copy of the netlist, as the first
# instance, and expect the loadless check to fail and to name it
own-loadless-probe:
	rm -rf $(OWN_DIR)/loadless-probe && mkdir -p $(OWN_DIR)/loadless-probe
	sed '0,/);/s//);\n TIELOx1_ASAP7_75t_L loadless_probe (.L(loadless_probe_net));/' $(OWN_NETLIST) \
		> $(OWN_DIR)/loadless-probe/netlist.v
	@echo "Checking the copy with the added tie cell, log in $(OWN_DIR)/loadless-probe/check.log"
	@$(OWN_PYTHON) scripts/own/loadless.py --netlist $(OWN_DIR)/loadless-probe/netlist.v $(OWN_LEF_ARGS) \
		> $(OWN_DIR)/loadless-probe/check.log; status=$$?; tail -1 $(OWN_DIR)/loadless-probe/check.log; \
	if [ $$status -ne 0 ] && grep -q "^  loadless_probe (" $(OWN_DIR)/loadless-probe/check.log; then \
		echo "PASS  loadless probe: the check fails and names the added tie cell"; \
	else \
		echo "FAIL  loadless probe: the check exited $$status without naming the added tie cell"; exit 1; \
	fi

# Hold buffers that repair added, against release 1.1's 6,984
OWN_HOLD_BUFFERS_MAX ?= 6984

own-hold-buffers:
	$(OWN_PYTHON) scripts/own/hold_buffers.py $(OWN_NETLIST) --max $(OWN_HOLD_BUFFERS_MAX)

# Spare-cell groups against the flow's settings, and against the ECO's
# record of the spares that a revision uses
OWN_SPARES_USED ?=
OWN_SPARES_USED_ARG := $(if $(OWN_SPARES_USED),--used $(OWN_SPARES_USED))

own-spares:
	$(OWN_PYTHON) scripts/own/spares.py --def $(OWN_DEF) --config flow/config.mk $(OWN_LEF_ARGS) $(OWN_SPARES_USED_ARG)

# Damage copies of the layout one way each and expect the spare check to
# fail on every copy and to name the damage. The layout itself must pass
# first, or a damage could hide behind an earlier failure. A copy is as
# large as the layout, so it is kept only where the check misses its damage.
# On a revision the first four damages go to a group that it leaves unused,
# and a further copy goes with a record that leaves out one used spare.
SPARES_PROBE_DAMAGES := missing-cell loaded-output moved-input unclocked-flop removed-group \
	$(if $(OWN_SPARES_USED),unlisted-spare)

spares-probe:
	rm -rf $(OWN_DIR)/spares-probe && mkdir -p $(OWN_DIR)/spares-probe
	@echo "Checking the undamaged layout, log in $(OWN_DIR)/spares-probe/undamaged.log"
	@$(OWN_PYTHON) scripts/own/spares.py --def $(OWN_DEF) --config flow/config.mk $(OWN_LEF_ARGS) \
		$(OWN_SPARES_USED_ARG) > $(OWN_DIR)/spares-probe/undamaged.log && \
		tail -1 $(OWN_DIR)/spares-probe/undamaged.log || \
		{ grep "^FAIL" $(OWN_DIR)/spares-probe/undamaged.log; \
		echo "FAIL  spares probe: the undamaged layout fails the check"; exit 1; }
	$(OWN_PYTHON) scripts/own/spares_probe.py --def $(OWN_DEF) --output-dir $(OWN_DIR)/spares-probe $(OWN_LEF_ARGS) \
		$(OWN_SPARES_USED_ARG)
	@failed=0; \
	for damage in $(SPARES_PROBE_DAMAGES); do \
		copy=$(OWN_DIR)/spares-probe/$$damage; \
		used="$(OWN_SPARES_USED)"; [ ! -f $$copy.json ] || used=$$copy.json; \
		echo "Checking the copy with the damage $$damage, log in $$copy.log"; \
		$(OWN_PYTHON) scripts/own/spares.py --def $$copy.def --config flow/config.mk $(OWN_LEF_ARGS) \
			$${used:+--used $$used} > $$copy.log; status=$$?; \
		if [ $$status -ne 0 ] && grep -E -f $$copy.expect $$copy.log; then \
			echo "PASS  spares probe $$damage: the check fails and names the damage"; rm -f $$copy.def; \
		else \
			echo "FAIL  spares probe $$damage: the check exited $$status without naming the damage"; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	[ $$failed -eq 0 ]
