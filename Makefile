# Mousebird-PCA

SHELL := /bin/bash
PROJECT_DIR := $(abspath .)
GRADE ?=
ifeq ($(GRADE),)
CONFIG := signoff/mousebird_pca.toml
else
CONFIG := signoff/mousebird_pca_$(GRADE).toml
endif
SIGNOFF_CORES ?= 8
PYTHON ?= python3
.DEFAULT_GOAL := ci

include tools/tools.mk
include flow/flow.mk
include eco/duty.mk
include eco/gate.mk
include flow/grade.mk
include flow/handoff.mk

.PHONY: ci ci-programs model cases-check bench function place-checks place-checks-fault early floorplan-check switchover \
  switchover-fault

# Checks that CI runs on every landing, each in a make call of its own
CI_STEPS = model cases-check function place place-checks place-checks-fault early floorplan-check equiv \
  equiv-fault grade-place-checks grade-early grade-equiv compact-place-checks compact-place-checks-fault compact-early \
  compact-floorplan-check compact-equiv gated-cases-check gated-bench fifo-reset fifo-reset-fault readout-pace \
  readout-pace-fault fourstate fourstate-fault fourstate-scan-fault product-env product-env-fault

ci:
	@passed=0; failed=0; begin=$$(date +%s); \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=passed; \
	  else failed=$$((failed + 1)); result=FAILED; fi; \
	  echo "ci: $$step $$result after $$(($$(date +%s) - start)) s"; \
	done; \
	echo "ci: $$(($$(date +%s) - begin)) s in all"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The 100 MHz grade through global placement, from the patched RTL: its
# constraints and port gates on the placed design in every mode, the
# early sign-off check and equivalence
.PHONY: grade-place-checks grade-early grade-equiv
grade-place-checks grade-early grade-equiv:
	$(MAKE) --no-print-directory GRADE=100 $(patsubst grade-%,%,$@)

# The compact derivative through global placement: the same, the placed
# design's checks on faulty copies (a port gate moved from its pin among
# them) and its floorplan check
.PHONY: compact-place-checks compact-place-checks-fault compact-early compact-floorplan-check compact-equiv
compact-place-checks compact-place-checks-fault compact-early compact-floorplan-check compact-equiv:
	$(MAKE) --no-print-directory GRADE=compact $(patsubst compact-%,%,$@)

# Each product's make exports the same settings alone and from another
# product's make (scripts/product_env.py); the fault reads a further
# makefile that exports a variable for release 1.1 alone, and must fail
.PHONY: product-env product-env-fault
product-env:
	$(PYTHON) scripts/product_env.py

product-env-fault:
	mkdir -p build/product_env_fault
	printf 'ifeq ($$(GRADE),)\nexport PRODUCT_ENV_LEAK = 1\nendif\n' > build/product_env_fault/leak.mk
	! $(PYTHON) scripts/product_env.py --extra build/product_env_fault/leak.mk > build/product_env_fault/check.log
	cat build/product_env_fault/check.log
	grep -q "^product-env: FAIL 100 MHz grade started from release 1.1's make: PRODUCT_ENV_LEAK is '1', alone unset" \
	  build/product_env_fault/check.log
	@echo "product-env-fault: the check fails on a variable that only release 1.1 exports, as it must"

# Programs that CI calls
ci-programs:
	@echo make python3 signoff openroad verilator yosys $(SYNTH) $(PNR) $(EQUIV) $(SIM)

# Reference model self-check
model:
	$(PYTHON) model/check_model.py

# Regenerate the cases into the build folder and compare them with the committed ones
cases-check:
	rm -rf build/cases
	mkdir -p build/cases
	CASE_DIR=$(PROJECT_DIR)/build/cases $(PYTHON) model/cases.py > build/cases/cases.log
	diff -r -x __pycache__ tests/cases build/cases --exclude=cases.log
	@echo "cases-check: the committed cases equal the generator's output"

# Testbench on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_CORES)

# Testbench, coverage and mutants
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(SIGNOFF_CORES)

# Constraints in every mode, macros and supplies of the placed design,
# run by every placement
place: place-checks
place-checks: $(STAGES)/3_place.def
	for check in layout $(if $(PORT_GATES),port_gates) $(MODES); do \
	  echo "place-checks: $$check"; \
	  STAGE_DB=$(RESULTS)/3_place.odb PLACE_CHECK=$$check \
	  $(call pnr_run,$(PROJECT_DIR)/flow/place_checks.tcl) > $(STAGES)/3_place.checks.$$check.log 2>&1; \
	  status=$$?; grep '^place-checks:' $(STAGES)/3_place.checks.$$check.log; \
	  [ $$status -eq 0 ] || { tail -5 $(STAGES)/3_place.checks.$$check.log; exit 1; }; done

# The same checks on faulty copies, each of which must fail
place-checks-fault: $(STAGES)/3_place.def
	STAGE_DB=$(RESULTS)/3_place.odb FAULT_DIR=$(PROJECT_DIR)/build/place_checks_fault \
	  PNR_RUN="$(call pnr_run,)" scripts/place_checks_fault.sh

# Constraints and taps on the placed design
early: $(STAGES)/3_place.def
	signoff run $(CONFIG) --early $(STAGES)/3_place.def --out build/signoff/early$(if $(GRADE),_$(GRADE)) -j $(SIGNOFF_CORES)

# Floorplan and scan targets on the placed design
# The derivative's outline has its own utilization and aspect, derived in
# doc/spec.rst; settings that differ between products go as make has them
floorplan-check: $(STAGES)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --def $(STAGES)/3_place.def --netlist $(SYNTH_NETLIST_FILES) --config flow/config.mk \
	  --lef $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef --lef $(ADDITIONAL_LEFS) \
	  $(foreach name,SRAM_REFERENCE_WIDTH SRAM_COLUMN_X SRAM_CHANNEL SRAM_ROW_GAP SRAM_HALO MAX_ROUTING_LAYER,--set $(name)=$($(name))) \
	  $(if $(filter compact,$(GRADE)),--utilization-target $(COMPACT_UTILIZATION) --aspect-target $(COMPACT_ASPECT) --east-strip)

# Clock switchover on the RTL, and once with the interlock removed, which must fail
switchover:
	tests/switchover/run.sh --simulator verilator

switchover-fault:
	! tests/switchover/run.sh --simulator verilator --fault interlock
	@echo "switchover-fault: the check fails without the interlock, as it must"

# Own sign-off scripts
# They judge the final layout and netlist, which is the duty-cycle ECO's,
# or with GRADE=100 the grade's, against $(CONSTRAINTS_DIR) and the
# grade's clk_hi period, in build/own or build/own_100. Point FINAL_DEF,
# FINAL_NETLIST and FINAL_SPEF_DIR elsewhere to judge another stage (an
# empty FINAL_SPEF_DIR estimates parasitics from placement), such as
# release 1.0's layout with $(STAGES)/6_final.def, $(RESULTS)/6_final.v
# and build/signoff/mousebird_pca/parasitics.
ifeq ($(GRADE)$(ECO),gated)
OWN_BUILD = $(PROJECT_DIR)/build/own_gated
FINAL_DEF ?= $(GATE_DEF)
FINAL_NETLIST ?= $(GATE_RESULTS)/6_final.v
FINAL_SPEF_DIR ?= $(PROJECT_DIR)/build/signoff/$(GATE_NAME)/parasitics
else ifeq ($(GRADE),)
OWN_BUILD = $(PROJECT_DIR)/build/own
FINAL_DEF ?= $(DUTY_DEF)
FINAL_NETLIST ?= $(DUTY_RESULTS)/6_final.v
FINAL_SPEF_DIR ?= $(PROJECT_DIR)/build/signoff/mousebird_pca_duty/parasitics
else
OWN_BUILD = $(PROJECT_DIR)/build/own_$(GRADE)
FINAL_DEF ?= $(GRADE_DEF)
FINAL_NETLIST ?= $(GRADE_RESULTS)/6_final.v
FINAL_SPEF_DIR ?= $(PROJECT_DIR)/build/signoff/$(GRADE_NAME)/parasitics
endif
CHAIN_REPORT ?= $(REPORTS)/scan_chains.rpt
SKEW_BUDGET ?= 0.6
CHECK_TIME_LIMIT = 1800
CELL_LEFS = $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
SRAM_MODEL = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$(SRAM_MASTER).v
SLOW_CORNER = ss_100C_1v60
FAST_CORNER = ff_n40C_1v95

include tools/fourstate.mk
include formal/mutants.mk
include tests/switchover/timed.mk
include scripts/power_groups.mk
include scripts/port_duty.mk
include tests/gated/gated.mk
include tests/fifo/fifo.mk
include tests/readout/readout.mk

.PHONY: own-checks own-faults own-netlist clock-report clock-report-fault clock-stages port-budgets passthrough passthrough-fault \
  scan-shift scan-shift-fault switchover-bench switchover-netlist switchover-netlist-fault

# The gated grade and derivative (release 1.6): the port clock monitor on
# the product's netlist, the gate enables' slack and the port duty; the
# patched RTL's runs stand in release 1.5's checks
PORT_GATE_CHECKS = port-duty-check gated-port-clocks-netlist gated-slack $(if $(filter compact,$(GRADE)),port-duty-groups)
PORT_GATE_FAULTS = port-duty-fault gated-port-clocks-netlist-fault gated-slack-fault

own-checks: clock-report port-budgets passthrough scan-shift fourstate switchover switchover-bench switchover-netlist switchover-timed \
  duty-stages $(if $(filter 100,$(GRADE)),power-groups) $(if $(ECO),$(GATE_CHECKS)) \
  $(if $(PORT_GATES),$(PORT_GATE_CHECKS)) own-faults

own-faults: clock-report-fault passthrough-fault scan-shift-fault fourstate-fault fourstate-scan-fault switchover-fault \
  switchover-netlist-fault switchover-timed-fault switchover-open-fault duty-stages-fault duty-open-fault \
  handoff-fault $(if $(filter 100,$(GRADE)),power-groups-fault power-open-fault) $(if $(GRADE)$(ECO),clock-open-fault) \
  $(if $(ECO),$(GATE_FAULTS)) $(if $(PORT_GATES),$(PORT_GATE_FAULTS))


# Release 1.5's power by group, before (release 1.1's run) and after the
# ECO (its own run), on release 1.1's synthesis netlist, whose cells the
# ECO keeps
.PHONY: gated-power-groups
gated-power-groups:
	$(MAKE) --no-print-directory port-duty-groups PORT_DUTY_GROUPS_RUN=build/signoff/mousebird_pca_duty
	$(MAKE) --no-print-directory port-duty-groups PORT_DUTY_GROUPS_RUN=build/signoff/$(GATE_NAME)

# Write a stage's netlist for the checks below: make own-netlist STAGE=4_cts
own-netlist: NUM_CORES = 4
own-netlist:
	mkdir -p $(OWN_BUILD)/netlist
	STAGE_DB=$(RESULTS)/$(STAGE).odb NETLIST=$(OWN_BUILD)/netlist/$(STAGE).v \
	  $(call pnr_run,$(PROJECT_DIR)/scripts/write_netlist.tcl) > $(OWN_BUILD)/netlist/$(STAGE).log 2>&1 \
	  || (tail -5 $(OWN_BUILD)/netlist/$(STAGE).log; exit 1)
	@echo "own-netlist: wrote $(OWN_BUILD)/netlist/$(STAGE).v"

# Clock insertion, skew and duty cycle in one mode and corner:
# $(call clock_run,MODE,CORNER,CONSTRAINTS_DIR,INSERTION_LIMIT,FOLDER)
clock_run = MODE=$(1) CORNER=$(2) CONSTRAINTS_DIR=$(3) INSERTION_LIMIT=$(4) SKEW_LIMIT=$(SKEW_BUDGET) \
  CORNER_LIBS="$(if $(filter $(FAST_CORNER),$(2)),$(FAST_LIB_FILES),$(SLOW_LIB_FILES))" \
  LAYOUT_DEF=$(FINAL_DEF) LAYOUT_LEFS="$(CELL_LEFS) $(ADDITIONAL_LEFS)" \
  SPEF=$(if $(FINAL_SPEF_DIR),$(FINAL_SPEF_DIR)/$(2).spef) \
  RC_SCRIPT=$(FLOW_HOME)/platforms/$(PLATFORM)/setRC.tcl REPORT=$(5)/$(1).$(2).rpt \
  timeout 900 $(call pnr_run,$(PROJECT_DIR)/scripts/clock_report.tcl) > $(5)/$(1).$(2).log 2>&1

# Insertion delay and skew per domain, mode and corner, on the final layout
clock-report: NUM_CORES = 4
clock-report: $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS)
	@mkdir -p $(OWN_BUILD)/clock
	@status=0; \
	for mode in $(MODES); do \
	  echo "clock-report: $$mode at $(SLOW_CORNER)"; \
	  $(call clock_run,$$mode,$(SLOW_CORNER),$(CONSTRAINTS_DIR),$(INSERTION_BUDGET),$(OWN_BUILD)/clock) || status=1; \
	  grep -E '^(clock|duty|slew|PASS|FAIL|Error)' $(OWN_BUILD)/clock/$$mode.$(SLOW_CORNER).log || status=1; \
	  echo "clock-report: $$mode at $(FAST_CORNER)"; \
	  $(call clock_run,$$mode,$(FAST_CORNER),$(CONSTRAINTS_DIR),$(INSERTION_BUDGET),$(OWN_BUILD)/clock) || status=1; \
	  grep -E '^(clock|duty|slew|PASS|FAIL|Error)' $(OWN_BUILD)/clock/$$mode.$(FAST_CORNER).log || status=1; \
	done; \
	exit $$status

# The same with a clock-path slew limit that no clock pin meets, and with
# a 1 ns insertion limit, both at the fast corner: each must fail
# The whole constraints tree is copied, because a grade's files read the
# common file one folder up.
CLOCK_FAULT_CONSTRAINTS = $(OWN_BUILD)/clock_fault/constraints$(patsubst $(PROJECT_DIR)/constraints%,%,$(CONSTRAINTS_DIR))
clock-report-fault: NUM_CORES = 4
clock-report-fault: $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS)
	rm -rf $(OWN_BUILD)/clock_fault
	mkdir -p $(OWN_BUILD)/clock_fault
	cp -r $(PROJECT_DIR)/constraints $(OWN_BUILD)/clock_fault/constraints
	test -f $(CLOCK_FAULT_CONSTRAINTS)/common.sdc
	echo 'set_max_transition -clock_path 0.05 [all_clocks]' >> $(CLOCK_FAULT_CONSTRAINTS)/common.sdc
	! $(call clock_run,func_hi,$(FAST_CORNER),$(CLOCK_FAULT_CONSTRAINTS),$(INSERTION_BUDGET),$(OWN_BUILD)/clock_fault)
	grep -E '^FAIL clock func_hi .* clock pins over their slew limit' $(OWN_BUILD)/clock_fault/func_hi.$(FAST_CORNER).log
	mkdir -p $(OWN_BUILD)/clock_fault/limit
	! $(call clock_run,func_hi,$(FAST_CORNER),$(CONSTRAINTS_DIR),1.0,$(OWN_BUILD)/clock_fault/limit)
	grep -E '^FAIL clock func_hi .*clk_core insertion' $(OWN_BUILD)/clock_fault/limit/func_hi.$(FAST_CORNER).log
	@echo "clock-report-fault: the report fails on a slew limit and on an insertion limit, as it must"

# Clock path to one sink, stage by stage, on the final layout at the slow
# corner: make clock-stages SINK='PIN' [MODE=func_lo]
clock-stages: NUM_CORES = 4
clock-stages: $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS)
	MODE=$(or $(MODE),func_hi) SINK='$(SINK)' CORNER_LIBS="$(SLOW_LIB_FILES)" CONSTRAINTS_DIR=$(CONSTRAINTS_DIR) \
	  LAYOUT_DEF=$(FINAL_DEF) LAYOUT_LEFS="$(CELL_LEFS) $(ADDITIONAL_LEFS)" SPEF=$(FINAL_SPEF_DIR)/$(SLOW_CORNER).spef \
	  $(call pnr_run,$(PROJECT_DIR)/scripts/clock_stages.tcl)

# Worst setup and hold slack of each interface and the sample inputs'
# hold cells, per mode and corner, on the final layout
port-budgets: NUM_CORES = 4
port-budgets: $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS)
	@mkdir -p $(OWN_BUILD)/ports
	@for mode in func_hi func_lo; do for corner in $(SLOW_CORNER) $(FAST_CORNER); do \
	  MODE=$$mode CORNER=$$corner CONSTRAINTS_DIR=$(CONSTRAINTS_DIR) \
	  CORNER_LIBS="$$(if [ $$corner = $(FAST_CORNER) ]; then echo $(FAST_LIB_FILES); else echo $(SLOW_LIB_FILES); fi)" \
	  LAYOUT_DEF=$(FINAL_DEF) LAYOUT_LEFS="$(CELL_LEFS) $(ADDITIONAL_LEFS)" SPEF=$(FINAL_SPEF_DIR)/$$corner.spef \
	  $(call pnr_run,$(PROJECT_DIR)/scripts/port_budgets.tcl) > $(OWN_BUILD)/ports/$$mode.$$corner.log 2>&1 || exit 1; \
	  grep '^port_budgets:' $(OWN_BUILD)/ports/$$mode.$$corner.log; done; done

# Two clk_sys register stages on every pass-through bit, and once with the
# second stage of bit 5 fed from pt_in, which must fail
passthrough: $(ADDITIONAL_LIBS)
	timeout $(CHECK_TIME_LIMIT) $(PYTHON) scripts/check_passthrough.py --netlist $(FINAL_NETLIST) \
	  --liberty $(SLOW_LIB_FILES)

# Find bit 5's second stage by its name, because repair can leave a buffer
# between the stages
passthrough-fault: $(ADDITIONAL_LIBS)
	mkdir -p $(OWN_BUILD)/passthrough_fault
	$(PYTHON) -c "import re, sys; text, count = re.subn(r'(u_passthrough\.pt_out\[5\]\S* +\(\.D\()[^)]*', r'\1pt_in[5]', \
	  open(sys.argv[1]).read()); open(sys.argv[2], 'w').write(text); \
	  print(f'passthrough-fault: D pins of pt_out[5] fed from pt_in[5]: {count}, where one is needed'); sys.exit(count != 1)" \
	  $(FINAL_NETLIST) $(OWN_BUILD)/passthrough_fault/netlist.v
	! $(PYTHON) scripts/check_passthrough.py --netlist $(OWN_BUILD)/passthrough_fault/netlist.v \
	  --liberty $(SLOW_LIB_FILES)
	@echo "passthrough-fault: the check fails with one stage on bit 5, as it must"

# Shift a pattern through every chain of the final netlist
scan-shift: $(ADDITIONAL_LIBS)
	mkdir -p $(OWN_BUILD)/scan
	timeout $(CHECK_TIME_LIMIT) $(PYTHON) scripts/scan_chains.py --netlist $(FINAL_NETLIST) \
	  --liberty $(SLOW_LIB_FILES) --flow-report $(CHAIN_REPORT) --plusargs $(OWN_BUILD)/scan/chains.args
	NETLIST=$(FINAL_NETLIST) CHAIN_ARGS=$(OWN_BUILD)/scan/chains.args BUILD_DIR=$(OWN_BUILD)/scan \
	  TIME_LIMIT=$(CHECK_TIME_LIMIT) tests/scan/run.sh

# Trace a netlist whose chain 15 starts from scan_in[14], and shift with
# one chain's length off by one: both must fail. Hold and antenna cells
# may share the scan input, so every load of scan_in[15] moves.
scan-shift-fault: scan-shift
	mkdir -p $(OWN_BUILD)/scan_fault
	$(PYTHON) scripts/plant_fault.py --every $(FINAL_NETLIST) $(OWN_BUILD)/scan_fault/netlist.v \
	  '.A(scan_in[15])' '.A(scan_in[14])'
	! $(PYTHON) scripts/scan_chains.py --netlist $(OWN_BUILD)/scan_fault/netlist.v --liberty $(SLOW_LIB_FILES) \
	  --plusargs $(OWN_BUILD)/scan_fault/chains.args
	$(PYTHON) -c "import re, sys; text = open(sys.argv[1]).read(); \
	  open(sys.argv[2], 'w').write(re.sub(r'\+length3=(\d+)', lambda m: f'+length3={int(m[1]) + 1}', text))" \
	  $(OWN_BUILD)/scan/chains.args $(OWN_BUILD)/scan_fault/longer.args
	! NETLIST=$(FINAL_NETLIST) CHAIN_ARGS=$(OWN_BUILD)/scan_fault/longer.args BUILD_DIR=$(OWN_BUILD)/scan \
	  TIME_LIMIT=$(CHECK_TIME_LIMIT) tests/scan/run.sh
	@echo "scan-shift-fault: the trace fails on a miswired chain and the shift on a wrong length, as they must"

# The testbench's switch case on the RTL and on the final netlist, with
# every phase of clk_core measured
# The ECO's bench runs on the patched RTL
switchover-bench: $(if $(ECO)$(PORT_GATES),$(GATE_RTL_STAMP))
	BUILD_DIR=$(OWN_BUILD)/switch_rtl $(if $(ECO)$(PORT_GATES),DESIGN_JSON=$(PRODUCT_DESIGN) RTL_INCLUDE=$(GATE_RTL_DIR)) \
	  tests/switchover/bench.sh

# Netlist runs go through the team simulator's hook, because Verilator
# with the kit's cell models clocks the flops behind a clock gate late and
# puts every readout word one FIFO slot too far
SWITCHOVER_PROBES = CLK_CORE_PROBE=u_dut.clk_core LEG_HI_PROBE=u_dut.leg_hi_on LEG_LO_PROBE=u_dut.leg_lo_on \
  RESTART_PROBE=u_dut.tracker_restart
SWITCHOVER_NETLIST = SIM=$(SIM) SIM_HOOK=$(PROJECT_DIR)/tools/sim_hook.sh TIME_LIMIT=$(CHECK_TIME_LIMIT) \
  DUT_MODULE=switchover_netlist DUT_FILES="$(SRAM_MODEL) $(FINAL_NETLIST) tests/switchover/switchover_netlist.sv"

switchover-netlist:
	$(SWITCHOVER_NETLIST) DEFINES="$(SWITCHOVER_PROBES)" BUILD_DIR=$(OWN_BUILD)/switchover_netlist \
	  tests/switchover/run.sh --simulator hook
	SIM=$(SIM) SIM_HOOK=$(PROJECT_DIR)/tools/sim_hook.sh TIME_LIMIT=$(CHECK_TIME_LIMIT) \
	  DUT_FILES="$(SRAM_MODEL) $(FINAL_NETLIST)" DEFINES=NETLIST BUILD_DIR=$(OWN_BUILD)/switch_netlist \
	  tests/switchover/bench.sh --simulator hook

# Force the netlist's interlock and settle counts away: must fail
switchover-netlist-fault:
	! $(SWITCHOVER_NETLIST) DEFINES="$(SWITCHOVER_PROBES) NETLIST_NO_INTERLOCK" \
	  BUILD_DIR=$(OWN_BUILD)/switchover_netlist_fault tests/switchover/run.sh --simulator hook
	grep -q '^ERROR .*both legs on' $(OWN_BUILD)/switchover_netlist_fault/switchover.log
	@echo "switchover-netlist-fault: the netlist run fails without the interlock, as it must"

# Sign-off from a clean checkout: release 1.0's routed layout and its
# duty-cycle ECO (release 1.1), then the 100 MHz grade and the compact
# derivative, each with its closure.
# For each product, the hand-off's layout views (the sign-off run
# compares their pin order with the committed one), the whole sign-off
# run, the hand-off's timing views on its parasitics, then the project's
# own checks. Each step runs even when an earlier one fails, and any
# failure fails. Items on the pending list leave a product's verdict OPEN.
ECO_CONFIG = signoff/mousebird_pca_duty.toml
PRODUCT_DESIGN = $(shell $(PYTHON) -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb")).get("design", "design.json"))' \
  $(PRODUCT_CONFIG))
PRODUCT_CONFIG = $(if $(GRADE),$(CONFIG),$(if $(ECO),$(GATE_CONFIG),$(ECO_CONFIG)))
PRODUCT_NAME = $(if $(filter compact,$(GRADE)),the compact derivative,$(if $(GRADE),the $(GRADE) MHz grade,$(if $(ECO),release 1.5,release 1.1)))
.PHONY: signoff signoff-product signoff-100 signoff-compact signoff-gated
signoff: final duty
	@status=0; \
	$(MAKE) --no-print-directory signoff-product || status=1; \
	$(MAKE) --no-print-directory ECO=gated signoff-gated || status=1; \
	$(MAKE) --no-print-directory GRADE=100 signoff-100 || status=1; \
	$(MAKE) --no-print-directory GRADE=compact signoff-compact || status=1; \
	exit $$status

# The grade or the derivative alone, on release 1.1's layout as built
signoff-100 signoff-compact:
	@test "$(GRADE)" = $(patsubst signoff-%,%,$@) || { echo "$@: run it as make GRADE=$(patsubst signoff-%,%,$@) $@"; exit 1; }
	@$(MAKE) --no-print-directory GRADE= duty handoff-layout || { echo "make signoff: $(PRODUCT_NAME) FAILED"; exit 1; }
	@$(MAKE) --no-print-directory close || { echo "make signoff: $(PRODUCT_NAME) FAILED"; exit 1; }
	@$(MAKE) --no-print-directory signoff-product

# The clock gating ECO on release 1.1's layout as built, after release
# 1.1's sign-off, whose extraction and abstract it reads
signoff-gated:
	@test "$(ECO)" = gated || { echo "$@: run it as make ECO=gated $@"; exit 1; }
	@$(MAKE) --no-print-directory ECO= duty handoff-layout || { echo "make signoff: $(PRODUCT_NAME) FAILED"; exit 1; }
	@$(MAKE) --no-print-directory gated-synth gated || { echo "make signoff: $(PRODUCT_NAME) FAILED"; exit 1; }
	@$(MAKE) --no-print-directory signoff-product

signoff-product:
	@status=0; \
	$(MAKE) --no-print-directory handoff-layout || status=1; \
	env -u CONSTRAINTS_DIR signoff run $(PRODUCT_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	if [ $$status != 0 ]; then echo "make signoff: $(PRODUCT_NAME) FAILED"; exit 1; fi; \
	$(MAKE) --no-print-directory open-items > $(OWN_BUILD)/open_items.log 2>&1; open_status=$$?; \
	cat $(OWN_BUILD)/open_items.log; \
	if [ $$open_status != 0 ]; then echo "make signoff: $(PRODUCT_NAME) FAILED"; exit 1; fi; \
	if grep -q '^open-items: none open' $(OWN_BUILD)/open_items.log; then echo "make signoff: $(PRODUCT_NAME) PASS"; \
	else echo "make signoff: $(PRODUCT_NAME) OPEN, every check passed but the items on tb/pending"; fi
