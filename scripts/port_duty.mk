# SRAM port clock duty of the gated products

# Release 1.1's sign-off run, on whose SRAM power every product's clock-pin
# energies are calibrated
PORT_DUTY_BASE ?= build/signoff/mousebird_pca_duty
PORT_DUTY_BASE_LIMITS = signoff/mousebird_pca.limits.toml
PORT_DUTY_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v $(SRAM_MODEL)

# Products: release 1.5 (no GRADE), the grade and the derivative. The
# grade's workload is not release 1.1's, so the count of release 1.5's
# design only calibrates it (PORT_DUTY_CALIBRATE) and its own run gives
# the SRAMs' switching and leakage. The grade and the derivative are
# judged against release 1.4's figures of the records, whose sign-off
# runs are no longer made.
ifeq ($(GRADE),100)
PORT_DUTY_BUILD = $(PROJECT_DIR)/build/port_duty_100
PORT_DUTY_CONFIG = signoff/mousebird_pca_100.toml
PORT_DUTY_RUN ?= build/signoff/mousebird_pca_100
PORT_DUTY_CALIBRATE = design_gated.json
PORT_DUTY_RECORDS = 1
# Release 1.4's grade at tt on the workload: all but the SRAMs 53.682 mW
# (logic_power_100 in runs/release-1.4.rst), and the SRAMs' Liberty power
# its power_mw 142.324 mW (runs/signoff.csv) less that and 8 x 5.56 mW
PORT_DUTY_BASE_NAME ?= release 1.4's grade
PORT_DUTY_BASE_SRAM_MW ?= 44.2
PORT_DUTY_BASE_OTHER_MW ?= 53.682
else ifeq ($(GRADE),compact)
PORT_DUTY_BUILD = $(PROJECT_DIR)/build/port_duty_compact
PORT_DUTY_CONFIG = signoff/mousebird_pca_compact.toml
PORT_DUTY_RUN ?= build/signoff/mousebird_pca_compact
PORT_DUTY_CALIBRATE =
PORT_DUTY_RECORDS = 1
# Release 1.4's derivative at tt on the workload (runs/pd-compact.rst):
# the SRAMs' 79.8 mW less 8 x 5 mW, and all but the SRAMs 129.7 mW less
# 79.8 mW
PORT_DUTY_BASE_NAME ?= release 1.4's derivative
PORT_DUTY_BASE_SRAM_MW ?= 39.8
PORT_DUTY_BASE_OTHER_MW ?= 49.9
else
PORT_DUTY_BUILD = $(PROJECT_DIR)/build/port_duty
PORT_DUTY_CONFIG = signoff/mousebird_pca_gated.toml
PORT_DUTY_RUN ?= build/signoff/mousebird_pca_gated
PORT_DUTY_CALIBRATE =
PORT_DUTY_RECORDS =
endif
PORT_DUTY_SIM = $(PORT_DUTY_BUILD)/sim
PORT_DUTY_REPORT = $(PORT_DUTY_BUILD)/report.txt
PORT_DUTY_CALIBRATION = $(PORT_DUTY_BUILD)/calibration/report.txt

# The design description and limits of the product's sign-off run, and
# the design's files, include folders and first clock's period, which
# sign-off's workload run takes from the same file
port_duty_config = $(shell $(PYTHON) -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))[sys.argv[2]])' \
  $(PORT_DUTY_CONFIG) $(1))
PORT_DUTY_DESIGN = $(call port_duty_config,design)
PORT_DUTY_LIMITS = $(call port_duty_config,include)
port_duty_json = $(shell $(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); print($(2))' $(1))
PORT_DUTY_FILES = $(call port_duty_json,$(PORT_DUTY_DESIGN)," ".join(design["files"]))
PORT_DUTY_INCLUDES = $(call port_duty_json,$(PORT_DUTY_DESIGN)," ".join("+incdir+" + folder for folder in design["inc"]))
PORT_DUTY_PERIOD = $(call port_duty_json,$(PORT_DUTY_DESIGN),design["clocks"][0]["period_ns"])
PORT_DUTY_CALIBRATION_PERIOD = $(call port_duty_json,$(PORT_DUTY_CALIBRATE),design["clocks"][0]["period_ns"])

# Base figures that the verdicts name, where they come from the records
PORT_DUTY_RECORD_OPTIONS = $(if $(PORT_DUTY_RECORDS),--base-name "$(PORT_DUTY_BASE_NAME)" \
  --base-sram-mw $(PORT_DUTY_BASE_SRAM_MW) --base-other-mw $(PORT_DUTY_BASE_OTHER_MW))

port_duty_predict = $(PYTHON) scripts/port_duty.py predict --limits $(PORT_DUTY_BASE_LIMITS) --base $(PORT_DUTY_BASE) \
  --liberty $(ADDITIONAL_LIBS)

.PHONY: port-duty port-duty-inputs port-duty-check port-duty-fault port-duty-groups

# Check the base figures, release 1.1's run and the design before the bench
port-duty-inputs: $(GATE_RTL_STAMP)
ifneq ($(PORT_DUTY_RECORDS),)
	@for setting in "PORT_DUTY_BASE_NAME=$(strip $(PORT_DUTY_BASE_NAME))" "PORT_DUTY_BASE_SRAM_MW=$(strip $(PORT_DUTY_BASE_SRAM_MW))" \
	  "PORT_DUTY_BASE_OTHER_MW=$(strip $(PORT_DUTY_BASE_OTHER_MW))"; do \
	  [ -n "$${setting#*=}" ] || { echo "port-duty: FAIL: no $${setting%%=*}, a base figure of the records"; exit 1; }; done
	@echo "port-duty: base $(PORT_DUTY_BASE_NAME), SRAMs $(PORT_DUTY_BASE_SRAM_MW) mW, all but the SRAMs $(PORT_DUTY_BASE_OTHER_MW) mW"
endif
	@for file in report.json power/instances.tsv power/macro0.lib activity/activity.tcl; do \
	  [ -s $(PORT_DUTY_BASE)/$$file ] || { echo "port-duty: FAIL: $(PORT_DUTY_BASE)/$$file is missing; release 1.1's" \
	  "sign-off run calibrates every product"; exit 1; }; done
	@$(PYTHON) scripts/port_duty.py design --config $(PORT_DUTY_CONFIG) --rtl build/gated/rtl \
	  $(if $(PORT_DUTY_CALIBRATE),--same-as $(PORT_DUTY_CALIBRATE))

# Count each port's clock edges, open gates and accesses in the workload
# on the patched RTL, then predict the SRAMs' Liberty power from them
port-duty: port-duty-inputs $(ADDITIONAL_LIBS)
	@rm -rf $(PORT_DUTY_SIM) $(dir $(PORT_DUTY_CALIBRATION)) && mkdir -p $(PORT_DUTY_SIM)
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
ifneq ($(PORT_DUTY_CALIBRATE),)

	@echo "port-duty: running the workload at $(PORT_DUTY_CALIBRATION_PERIOD) ns of $(PORT_DUTY_CALIBRATE) for the calibration"
	@timeout 600 $(PORT_DUTY_SIM)/obj/Vpca_tb +verilator+seed+1 +test=workload +period_ns=$(PORT_DUTY_CALIBRATION_PERIOD) \
	  > $(PORT_DUTY_SIM)/calibration.log 2>&1 \
	  || { tail -5 $(PORT_DUTY_SIM)/calibration.log; echo "port-duty: FAIL: the calibration run failed"; exit 1; }
	@grep -E 'workload window|^BENCH' $(PORT_DUTY_SIM)/calibration.log
	@mkdir -p $(dir $(PORT_DUTY_CALIBRATION))
	@$(port_duty_predict) --bench-log $(PORT_DUTY_SIM)/calibration.log --period $(PORT_DUTY_CALIBRATION_PERIOD) \
	  --out $(PORT_DUTY_CALIBRATION) > $(dir $(PORT_DUTY_CALIBRATION))predict.log; status=$$?; \
	  grep '^port-duty:' $(dir $(PORT_DUTY_CALIBRATION))predict.log; exit $$status
endif

	@$(port_duty_predict) --bench-log $(PORT_DUTY_SIM)/bench.log --period $(PORT_DUTY_PERIOD) \
	  $(if $(PORT_DUTY_CALIBRATE),--calibration $(PORT_DUTY_CALIBRATION)) --out $(PORT_DUTY_REPORT) \
	  > $(PORT_DUTY_BUILD)/predict.log; status=$$?; cat $(PORT_DUTY_BUILD)/predict.log; exit $$status

# Judge a sign-off run's SRAM and other power against the prediction:
# make [GRADE=100|compact] port-duty-check [PORT_DUTY_RUN=build/signoff/NAME]
# $(call port_duty_check,RUN[,PREDICTION])
port_duty_check = $(PYTHON) scripts/port_duty.py check --limits $(PORT_DUTY_LIMITS) --base-limits $(PORT_DUTY_BASE_LIMITS) \
  --base $(PORT_DUTY_BASE) $(PORT_DUTY_RECORD_OPTIONS) --prediction $(or $(2),$(PORT_DUTY_REPORT)) \
  --bench-log $(PORT_DUTY_SIM)/bench.log --run $(1) $(PORT_DUTY_OPEN_OPTIONS)

# The derivative's other-power target may stand open on the pending list,
# up to the figure with which its row stands there
PORT_DUTY_OTHER_LISTED_MW = 51.2
PORT_DUTY_OPEN_OPTIONS = $(if $(filter compact,$(GRADE)),--pending tb/pending --other-row other_power_compact \
  --other-listed-mw $(PORT_DUTY_OTHER_LISTED_MW))

port-duty-check: port-duty
	@$(call port_duty_check,$(PORT_DUTY_RUN)) > $(PORT_DUTY_BUILD)/check.log; status=$$?; \
	cat $(PORT_DUTY_BUILD)/check.log; exit $$status

# Changed inputs: release 1.1's run itself, copies of it with the SRAMs at
# the prediction, 15 % above it, with other power 2.5 % above the base and
# with an SRAM missing, a prediction without its total and a bench log
# without one probe. The grade and the derivative add a copy with the
# SRAMs at release 1.4's figure and a base figure left unset, and the
# grade a calibration from another run and a calibration log without one
# probe. The grade's copies take its counted workload's length and period.
# All but the copy at the prediction must fail.
PORT_DUTY_FAULT = $(PORT_DUTY_BUILD)/fault
PORT_DUTY_TOTAL = $(if $(PORT_DUTY_CALIBRATE),predicted_sram_internal_mw,predicted_sram_liberty_mw)
port_duty_plant = $(PYTHON) scripts/port_duty.py plant --limits $(PORT_DUTY_LIMITS) --run $(PORT_DUTY_BASE) \
  --prediction $(PORT_DUTY_REPORT) $(if $(PORT_DUTY_CALIBRATE),--as-counted) --out $(1)

# Look for a line in a fault's log, and show the log if it is not there:
# $(call port_duty_expect,PATTERN,NAME)
port_duty_expect = grep -E '$(1)' $(PORT_DUTY_FAULT)/$(2).log || { cat $(PORT_DUTY_FAULT)/$(2).log; exit 1; }

# Judge a changed copy, which must fail: $(call port_duty_fails,NAME)
port_duty_fails = ! $(call port_duty_check,$(PORT_DUTY_FAULT)/$(1)) > $(PORT_DUTY_FAULT)/$(1).log \
  || { cat $(PORT_DUTY_FAULT)/$(1).log; exit 1; }

port-duty-fault: PORT_DUTY_OPEN_OPTIONS =
port-duty-fault: port-duty
	@rm -rf $(PORT_DUTY_FAULT) && mkdir -p $(PORT_DUTY_FAULT)

	@echo "port-duty-fault: release 1.1's run, whose SRAM clocks are not gated"
	@ln -s $(abspath $(PORT_DUTY_BASE)) $(PORT_DUTY_FAULT)/base
	@$(call port_duty_fails,base)
ifeq ($(PORT_DUTY_CALIBRATE),)
	@$(call port_duty_expect,^port-duty-check: FAIL halving,base)
	@$(call port_duty_expect,^port-duty-check: FAIL prediction,base)
else
	@$(call port_duty_expect,^port-duty-check: FAIL: the run.s (workload|period)_ns is,base)
endif
ifneq ($(PORT_DUTY_RECORDS),)

	@echo "port-duty-fault: a copy with the SRAMs at $(PORT_DUTY_BASE_NAME) $(PORT_DUTY_BASE_SRAM_MW) mW, as if not gated"
	@$(call port_duty_plant,$(PORT_DUTY_FAULT)/ungated) --sram-mw $(PORT_DUTY_BASE_SRAM_MW)
	@$(call port_duty_fails,ungated)
	@$(call port_duty_expect,^port-duty-check: FAIL halving,ungated)
	@$(call port_duty_expect,^port-duty-check: FAIL prediction,ungated)
endif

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

	@echo "port-duty-fault: a copy with the SRAMs at the prediction and other power 2.5 % above the base"
	@$(call port_duty_plant,$(PORT_DUTY_FAULT)/other) --sram-factor 1.0 --other-factor 1.025 \
	  $(if $(PORT_DUTY_RECORDS),--other-base-mw $(PORT_DUTY_BASE_OTHER_MW))
	@$(call port_duty_fails,other)
	@$(call port_duty_expect,^port-duty-check: FAIL other power,other)

	@echo "port-duty-fault: a copy without one SRAM"
	@$(call port_duty_plant,$(PORT_DUTY_FAULT)/dropped) --sram-factor 1.0 --drop-sram
	@$(call port_duty_fails,dropped)
	@$(call port_duty_expect,^port-duty-check: FAIL: .*lists 7 SRAMs,dropped)

	@echo "port-duty-fault: a prediction without its total"
	@grep -v '^$(PORT_DUTY_TOTAL) ' $(PORT_DUTY_REPORT) > $(PORT_DUTY_FAULT)/report.txt
	@! $(call port_duty_check,$(PORT_DUTY_FAULT)/good,$(PORT_DUTY_FAULT)/report.txt) > $(PORT_DUTY_FAULT)/report.log \
	  || { cat $(PORT_DUTY_FAULT)/report.log; exit 1; }
	@$(call port_duty_expect,^port-duty-check: FAIL: .*has no line $(PORT_DUTY_TOTAL),report)

	@echo "port-duty-fault: a bench log without one SRAM's probe line"
	@grep -v '^PORT_DUTY .*u_sram_q3\.' $(PORT_DUTY_SIM)/bench.log > $(PORT_DUTY_FAULT)/bench.log
	@! $(port_duty_predict) --bench-log $(PORT_DUTY_FAULT)/bench.log --period $(PORT_DUTY_PERIOD) \
	  $(if $(PORT_DUTY_CALIBRATE),--calibration $(PORT_DUTY_CALIBRATION)) --out $(PORT_DUTY_FAULT)/probe/report.txt \
	  > $(PORT_DUTY_FAULT)/probe.log || { cat $(PORT_DUTY_FAULT)/probe.log; exit 1; }
	@$(call port_duty_expect,^port-duty: FAIL: .*probe lines for 7 macros,probe)
ifneq ($(PORT_DUTY_CALIBRATE),)

	@echo "port-duty-fault: a calibration log without one SRAM's probe line"
	@grep -v '^PORT_DUTY .*u_sram_i1\.' $(PORT_DUTY_SIM)/calibration.log > $(PORT_DUTY_FAULT)/calibration.log
	@! $(port_duty_predict) --bench-log $(PORT_DUTY_FAULT)/calibration.log --period $(PORT_DUTY_CALIBRATION_PERIOD) \
	  --out $(PORT_DUTY_FAULT)/calibration_probe/report.txt > $(PORT_DUTY_FAULT)/calibration_probe.log \
	  || { cat $(PORT_DUTY_FAULT)/calibration_probe.log; exit 1; }
	@$(call port_duty_expect,^port-duty: FAIL: .*probe lines for 7 macros,calibration_probe)

	@echo "port-duty-fault: a calibration on another release 1.1 run"
	@sed -E 's/^(base_sram_liberty_mw) .*/\1 41.000000/' $(PORT_DUTY_CALIBRATION) > $(PORT_DUTY_FAULT)/calibration.txt
	@! $(port_duty_predict) --bench-log $(PORT_DUTY_SIM)/bench.log --period $(PORT_DUTY_PERIOD) \
	  --calibration $(PORT_DUTY_FAULT)/calibration.txt --out $(PORT_DUTY_FAULT)/calibration_run/report.txt \
	  > $(PORT_DUTY_FAULT)/calibration_run.log || { cat $(PORT_DUTY_FAULT)/calibration_run.log; exit 1; }
	@$(call port_duty_expect,^port-duty: FAIL: .*calibrated on another release 1.1 run,calibration_run)
endif
ifneq ($(PORT_DUTY_RECORDS),)

	@echo "port-duty-fault: PORT_DUTY_BASE_SRAM_MW left unset"
	@! $(MAKE) --no-print-directory port-duty-inputs PORT_DUTY_BASE_SRAM_MW= > $(PORT_DUTY_FAULT)/setting.log 2>&1 \
	  || { cat $(PORT_DUTY_FAULT)/setting.log; exit 1; }
	@$(call port_duty_expect,^port-duty: FAIL: no PORT_DUTY_BASE_SRAM_MW,setting)
endif
	@$(if $(filter compact,$(GRADE)),$(port_duty_open_fault))
	@echo "port-duty-fault: each changed input fails and the copy at the prediction passes, as they must"

# Power by group of a sign-off run: release 1.1's unless told, or with
# GRADE=compact the derivative's, on the synthesis netlist of a sign-off
# configuration.
# make [GRADE=compact] port-duty-groups [PORT_DUTY_GROUPS_RUN=build/signoff/NAME]
# Release 1.5's netlist is release 1.1's, whose cells the ECO keeps; the
# ECO's own synthesis of the patched RTL names its cells differently. The
# derivative is built from that synthesis.
ifeq ($(GRADE),compact)
PORT_DUTY_GROUPS_RUN ?= build/signoff/mousebird_pca_compact
PORT_DUTY_GROUPS_CONFIG = signoff/mousebird_pca_compact.toml
else
PORT_DUTY_GROUPS_RUN ?= $(PORT_DUTY_BASE)
PORT_DUTY_GROUPS_CONFIG = signoff/mousebird_pca_duty.toml
endif
PORT_DUTY_GROUPS = $(PORT_DUTY_BUILD)/groups/$(notdir $(PORT_DUTY_GROUPS_RUN))

port-duty-groups:
	@test "$(GRADE)" != 100 || { echo "port-duty-groups: FAIL: the grade's power by group is make GRADE=100 power-groups"; exit 1; }
	@synthesis=$$($(PYTHON) -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["files"]["synth"])' \
	  $(PORT_DUTY_GROUPS_CONFIG)) \
	  || { echo "port-duty-groups: FAIL: no synthesis netlist in $(PORT_DUTY_GROUPS_CONFIG)"; exit 1; }; \
	test -s $$synthesis || { echo "port-duty-groups: FAIL: $$synthesis is missing"; exit 1; }; \
	echo "port-duty-groups: $(PORT_DUTY_GROUPS_RUN) on the synthesis netlist $$synthesis"; \
	$(MAKE) --no-print-directory power-groups-session POWER_RUN=$(PORT_DUTY_GROUPS_RUN) \
	  POWER_BUILD=$(PORT_DUTY_GROUPS) || exit 1; \
	$(PYTHON) scripts/power_groups.py --run $(PORT_DUTY_GROUPS_RUN) --synthesis $$synthesis \
	  --session $(PORT_DUTY_GROUPS)/session --out $(PORT_DUTY_GROUPS) > $(PORT_DUTY_GROUPS)/groups.log; \
	status=$$?; cat $(PORT_DUTY_GROUPS)/groups.log; exit $$status

# The derivative's other-power row, on a list that holds it (made up for
# the fault where the list has none): a copy just under the row's listed
# figure must end OPEN, and must fail against the list without the row; a
# copy just over it and the copy at the prediction, whose other power
# meets the target, must fail against the list with it
define port_duty_open_fault
{ awk '$$1 != "other_power_compact"' tb/pending; \
  awk '$$1 == "other_power_compact" { found = 1; print } END { if (!found) print "other_power_compact  a row made up for the fault" }' \
    tb/pending; } > $(PORT_DUTY_FAULT)/pending_with_row; \
awk '$$1 != "other_power_compact"' tb/pending > $(PORT_DUTY_FAULT)/pending_without_row; \
echo "port-duty-fault: a copy 0.2 % under the listed $(PORT_DUTY_OTHER_LISTED_MW) mW against the list with the row"; \
$(call port_duty_plant,$(PORT_DUTY_FAULT)/listed_under) --sram-factor 1.0 --other-factor 0.998 \
  --other-base-mw $(PORT_DUTY_OTHER_LISTED_MW); \
$(call port_duty_check,$(PORT_DUTY_FAULT)/listed_under) --pending $(PORT_DUTY_FAULT)/pending_with_row \
  --other-row other_power_compact --other-listed-mw $(PORT_DUTY_OTHER_LISTED_MW) > $(PORT_DUTY_FAULT)/listed_under.log \
  || { cat $(PORT_DUTY_FAULT)/listed_under.log; exit 1; }; \
grep -E '^port-duty-check: OPEN other power.*on the pending list with' $(PORT_DUTY_FAULT)/listed_under.log; \
echo "port-duty-fault: the same copy against the list without the row"; \
! $(call port_duty_check,$(PORT_DUTY_FAULT)/listed_under) --pending $(PORT_DUTY_FAULT)/pending_without_row \
  --other-row other_power_compact --other-listed-mw $(PORT_DUTY_OTHER_LISTED_MW) > $(PORT_DUTY_FAULT)/open_without_row.log \
  || { cat $(PORT_DUTY_FAULT)/open_without_row.log; exit 1; }; \
grep -E '^port-duty-check: FAIL other power' $(PORT_DUTY_FAULT)/open_without_row.log; \
echo "port-duty-fault: a copy 0.2 % over the listed $(PORT_DUTY_OTHER_LISTED_MW) mW against the list with the row"; \
$(call port_duty_plant,$(PORT_DUTY_FAULT)/listed_over) --sram-factor 1.0 --other-factor 1.002 \
  --other-base-mw $(PORT_DUTY_OTHER_LISTED_MW); \
! $(call port_duty_check,$(PORT_DUTY_FAULT)/listed_over) --pending $(PORT_DUTY_FAULT)/pending_with_row \
  --other-row other_power_compact --other-listed-mw $(PORT_DUTY_OTHER_LISTED_MW) > $(PORT_DUTY_FAULT)/listed_over.log \
  || { cat $(PORT_DUTY_FAULT)/listed_over.log; exit 1; }; \
grep -E '^port-duty-check: FAIL other power.*worse than the' $(PORT_DUTY_FAULT)/listed_over.log; \
echo "port-duty-fault: the copy at the prediction against the list with the row"; \
! $(call port_duty_check,$(PORT_DUTY_FAULT)/good) --pending $(PORT_DUTY_FAULT)/pending_with_row --other-row other_power_compact \
  --other-listed-mw $(PORT_DUTY_OTHER_LISTED_MW) > $(PORT_DUTY_FAULT)/open_met.log \
  || { cat $(PORT_DUTY_FAULT)/open_met.log; exit 1; }; \
grep -E '^port-duty-check: FAIL other power.*must leave' $(PORT_DUTY_FAULT)/open_met.log; \
echo "port-duty-fault: open-items on a check output whose other-power verdict reads PASS"; \
test -f $(PORT_DUTY_BUILD)/check.log || { echo "port-duty-fault: no $(PORT_DUTY_BUILD)/check.log"; exit 1; }; \
sed 's/^port-duty-check: OPEN other power/port-duty-check: PASS other power/' $(PORT_DUTY_BUILD)/check.log \
  > $(PORT_DUTY_FAULT)/check_pass.log; \
grep other_power_compact $(PORT_DUTY_FAULT)/pending_with_row > $(PORT_DUTY_FAULT)/pending_other; \
! $(PYTHON) scripts/open_items.py --row switchover_phase_compact --duty-row duty_cycle_compact \
  --other-row other_power_compact --other-log $(PORT_DUTY_FAULT)/check_pass.log --pending $(PORT_DUTY_FAULT)/pending_other \
  > $(PORT_DUTY_FAULT)/open_items_pass.log || { cat $(PORT_DUTY_FAULT)/open_items_pass.log; exit 1; }; \
grep -E '^other_power_compact: FAILED' $(PORT_DUTY_FAULT)/open_items_pass.log
endef
