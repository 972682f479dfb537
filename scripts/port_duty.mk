# SRAM port clock duty of the gating ECO

PORT_DUTY_BUILD = $(PROJECT_DIR)/build/port_duty
PORT_DUTY_SIM = $(PORT_DUTY_BUILD)/sim
PORT_DUTY_REPORT = $(PORT_DUTY_BUILD)/report.txt
PORT_DUTY_DESIGN = design_gated.json
PORT_DUTY_LIMITS = signoff/mousebird_pca.limits.toml
PORT_DUTY_BASE ?= build/signoff/mousebird_pca_duty
PORT_DUTY_RUN ?= build/signoff/mousebird_pca_gated
PORT_DUTY_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v $(SRAM_MODEL)

# The design's files, include folders and first clock's period, which
# sign-off's workload run takes from the same file
port_duty_design = $(shell $(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); print($(1))' \
  $(PORT_DUTY_DESIGN))
PORT_DUTY_FILES = $(call port_duty_design," ".join(design["files"]))
PORT_DUTY_INCLUDES = $(call port_duty_design," ".join("+incdir+" + folder for folder in design["inc"]))
PORT_DUTY_PERIOD = $(call port_duty_design,design["clocks"][0]["period_ns"])

port_duty_tool = $(PYTHON) scripts/port_duty.py $(1) --limits $(PORT_DUTY_LIMITS)

.PHONY: port-duty port-duty-check port-duty-fault port-duty-groups

# Count each port's clock edges, open gates and accesses in the workload
# on the patched RTL, then predict the SRAMs' Liberty power from them
port-duty: $(GATE_RTL_STAMP) $(ADDITIONAL_LIBS)
	@rm -rf $(PORT_DUTY_SIM) && mkdir -p $(PORT_DUTY_SIM)
	@echo "port-duty: building the workload bench on the gated RTL with a probe on every SRAM"
	@timeout 1800 verilator --binary --timing -j 4 --timescale 1ns/1ps --top-module pca_tb -Mdir $(PORT_DUTY_SIM)/obj \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-UNOPTFLAT -Wno-MODDUP -Wno-ZERODLY \
	  --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= $(PORT_DUTY_INCLUDES) +incdir+tb \
	  $(PORT_DUTY_MODELS) $(PORT_DUTY_FILES) tb/pca_tb.sv tests/port_duty/port_duty_probe.sv \
	  > $(PORT_DUTY_SIM)/build.log 2>&1 \
	  || { tail -5 $(PORT_DUTY_SIM)/build.log; echo "port-duty: FAIL: the bench did not build"; exit 1; }

	@echo "port-duty: running the workload at $(PORT_DUTY_PERIOD) ns, as sign-off's power run does"
	@timeout 600 $(PORT_DUTY_SIM)/obj/Vpca_tb +verilator+seed+1 +test=workload +period_ns=$(PORT_DUTY_PERIOD) \
	  > $(PORT_DUTY_SIM)/bench.log 2>&1 \
	  || { tail -5 $(PORT_DUTY_SIM)/bench.log; echo "port-duty: FAIL: the bench run failed"; exit 1; }
	@grep -E 'workload window|^BENCH' $(PORT_DUTY_SIM)/bench.log

	@$(call port_duty_tool,predict) --base $(PORT_DUTY_BASE) --bench-log $(PORT_DUTY_SIM)/bench.log \
	  --period $(PORT_DUTY_PERIOD) --liberty $(ADDITIONAL_LIBS) --out $(PORT_DUTY_REPORT) \
	  > $(PORT_DUTY_BUILD)/predict.log; status=$$?; cat $(PORT_DUTY_BUILD)/predict.log; exit $$status

# Judge a sign-off run's SRAM and other power against the prediction:
# make port-duty-check [PORT_DUTY_RUN=build/signoff/NAME]
port_duty_check = $(call port_duty_tool,check) --base $(PORT_DUTY_BASE) --prediction $(PORT_DUTY_REPORT) \
  --bench-log $(PORT_DUTY_SIM)/bench.log --run $(1)

port-duty-check: port-duty
	@$(call port_duty_check,$(PORT_DUTY_RUN))

# Changed inputs: release 1.1's run itself, copies of it with the SRAMs at
# the prediction, 15 % above it, with other power 2.5 % up and with an
# SRAM missing, a prediction without its total and a bench log without
# one probe. All but the copy at the prediction must fail.
PORT_DUTY_FAULT = $(PORT_DUTY_BUILD)/fault
port_duty_plant = $(call port_duty_tool,plant) --run $(PORT_DUTY_BASE) --prediction $(PORT_DUTY_REPORT) --out $(1)

# Look for a line in a fault's log, and show the log if it is not there:
# $(call port_duty_expect,PATTERN,NAME)
port_duty_expect = grep -E '$(1)' $(PORT_DUTY_FAULT)/$(2).log || { cat $(PORT_DUTY_FAULT)/$(2).log; exit 1; }

# Judge a changed copy, which must fail: $(call port_duty_fails,NAME)
port_duty_fails = ! $(call port_duty_check,$(PORT_DUTY_FAULT)/$(1)) > $(PORT_DUTY_FAULT)/$(1).log \
  || { cat $(PORT_DUTY_FAULT)/$(1).log; exit 1; }

port-duty-fault: port-duty
	@rm -rf $(PORT_DUTY_FAULT) && mkdir -p $(PORT_DUTY_FAULT)

	@echo "port-duty-fault: release 1.1's run, whose SRAM clocks are not gated"
	@ln -s $(abspath $(PORT_DUTY_BASE)) $(PORT_DUTY_FAULT)/base
	@$(call port_duty_fails,base)
	@$(call port_duty_expect,^port-duty-check: FAIL halving,base)
	@$(call port_duty_expect,^port-duty-check: FAIL prediction,base)

	@echo "port-duty-fault: a copy with the SRAMs at the prediction, which must pass"
	@$(call port_duty_plant,$(PORT_DUTY_FAULT)/good) --sram-factor 1.0
	@$(call port_duty_check,$(PORT_DUTY_FAULT)/good) > $(PORT_DUTY_FAULT)/good.log \
	  || { cat $(PORT_DUTY_FAULT)/good.log; exit 1; }
	@$(call port_duty_expect,^port-duty-check: PASS$$,good)

	@echo "port-duty-fault: a copy with the SRAMs 15 % above the prediction"
	@$(call port_duty_plant,$(PORT_DUTY_FAULT)/high) --sram-factor 1.15
	@$(call port_duty_fails,high)
	@$(call port_duty_expect,^port-duty-check: PASS halving,high)
	@$(call port_duty_expect,^port-duty-check: FAIL prediction,high)

	@echo "port-duty-fault: a copy with the SRAMs at the prediction and other power 2.5 % up"
	@$(call port_duty_plant,$(PORT_DUTY_FAULT)/other) --sram-factor 1.0 --other-factor 1.025
	@$(call port_duty_fails,other)
	@$(call port_duty_expect,^port-duty-check: FAIL other power,other)

	@echo "port-duty-fault: a copy without one SRAM"
	@$(call port_duty_plant,$(PORT_DUTY_FAULT)/dropped) --sram-factor 1.0 --drop-sram
	@$(call port_duty_fails,dropped)
	@$(call port_duty_expect,^port-duty-check: FAIL: .*lists 7 SRAMs,dropped)

	@echo "port-duty-fault: a prediction without its total"
	@grep -v '^predicted_sram_liberty_mw ' $(PORT_DUTY_REPORT) > $(PORT_DUTY_FAULT)/report.txt
	@! $(call port_duty_tool,check) --base $(PORT_DUTY_BASE) --prediction $(PORT_DUTY_FAULT)/report.txt \
	  --run $(PORT_DUTY_FAULT)/good > $(PORT_DUTY_FAULT)/report.log || { cat $(PORT_DUTY_FAULT)/report.log; exit 1; }
	@$(call port_duty_expect,^port-duty-check: FAIL: .*has no line predicted_sram_liberty_mw,report)

	@echo "port-duty-fault: a bench log without one SRAM's probe line"
	@grep -v '^PORT_DUTY .*u_sram_q3\.' $(PORT_DUTY_SIM)/bench.log > $(PORT_DUTY_FAULT)/bench.log
	@! $(call port_duty_tool,predict) --base $(PORT_DUTY_BASE) --bench-log $(PORT_DUTY_FAULT)/bench.log \
	  --period $(PORT_DUTY_PERIOD) --liberty $(ADDITIONAL_LIBS) --out $(PORT_DUTY_FAULT)/probe/report.txt \
	  > $(PORT_DUTY_FAULT)/probe.log || { cat $(PORT_DUTY_FAULT)/probe.log; exit 1; }
	@$(call port_duty_expect,^port-duty: FAIL: .*probe lines for 7 macros,probe)
	@echo "port-duty-fault: each changed input fails and the copy at the prediction passes, as they must"

# Power by group of a sign-off run, release 1.1's unless told:
# make port-duty-groups [PORT_DUTY_GROUPS_RUN=build/signoff/NAME]
# The synthesis netlist is release 1.1's, whose cells the ECO keeps; the
# ECO's own synthesis of the patched RTL names its cells differently.
PORT_DUTY_GROUPS_RUN ?= $(PORT_DUTY_BASE)
PORT_DUTY_GROUPS = $(PORT_DUTY_BUILD)/groups/$(notdir $(PORT_DUTY_GROUPS_RUN))
PORT_DUTY_GROUPS_CONFIG = signoff/mousebird_pca_duty.toml

port-duty-groups:
	@synthesis=$$($(PYTHON) -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["files"]["synth"])' \
	  $(PORT_DUTY_GROUPS_CONFIG)) \
	  || { echo "port-duty-groups: FAIL: no synthesis netlist in $(PORT_DUTY_GROUPS_CONFIG)"; exit 1; }; \
	test -s $$synthesis || { echo "port-duty-groups: FAIL: $$synthesis is missing"; exit 1; }; \
	$(MAKE) --no-print-directory power-groups-session POWER_RUN=$(PORT_DUTY_GROUPS_RUN) \
	  POWER_BUILD=$(PORT_DUTY_GROUPS) || exit 1; \
	$(PYTHON) scripts/power_groups.py --run $(PORT_DUTY_GROUPS_RUN) --synthesis $$synthesis \
	  --session $(PORT_DUTY_GROUPS)/session --out $(PORT_DUTY_GROUPS) > $(PORT_DUTY_GROUPS)/groups.log; \
	status=$$?; cat $(PORT_DUTY_GROUPS)/groups.log; exit $$status
