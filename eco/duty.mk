# Duty-cycle ECO on the released layout

DUTY_RESULTS = $(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/duty
DUTY_LOGS = $(FLOW_BUILD)/logs/$(PLATFORM)/$(DESIGN_NAME)/duty
DUTY_REPORTS = $(FLOW_BUILD)/reports/$(PLATFORM)/$(DESIGN_NAME)/duty
DUTY_DEF = $(STAGES)/duty_final.def
DUTY_SCRIPTS = $(PROJECT_DIR)/eco/duty.tcl $(PROJECT_DIR)/eco/duty.mk $(FINAL_SCRIPTS)

# An inverter pair on the mux's functional clock, ahead of the test gate.
# The first inverter falls faster than it rises, and the second rises
# faster than it falls, so the pair delays the clock pins' falling edge
# by about what the pin driver and the NAND stages add to the rising one
# (runs/pd-eco-duty.rst). DUTY_RESIZE can resize mux stages as well, each
# as INSTANCE=MASTER.
DUTY_FIRST_CELL ?= sky130_fd_sc_hd__inv_6
DUTY_SECOND_CELL ?= sky130_fd_sc_hd__clkinv_4
DUTY_LOAD_PIN ?= u_clock_mux.u_func_gate/A
DUTY_RESIZE ?=

.PHONY: duty duty-timing duty-settings-file

# Keep the cell choices in a file that changes only with them, so that a
# new choice redoes the ECO
DUTY_SETTINGS = $(STAGES)/eco_duty_settings.txt
$(DUTY_SETTINGS): duty-settings-file
	@mkdir -p $(dir $@)
	@echo "$(DUTY_FIRST_CELL) $(DUTY_SECOND_CELL) $(DUTY_LOAD_PIN) $(DUTY_RESIZE)" > $@.tmp
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi
duty-settings-file:

duty: $(DUTY_DEF) $(DUTY_RESULTS)/6_final.gds

# Edit the routed database, route the change, then write the final views
# as the flow variant duty
$(DUTY_DEF) $(DUTY_RESULTS)/6_final.gds: NUM_CORES = 8
$(DUTY_DEF) $(DUTY_RESULTS)/6_final.gds: $(STAGES)/6_final.def $(RESULTS)/6_final.gds $(DUTY_SCRIPTS) $(DUTY_SETTINGS)
	rm -rf $(DUTY_RESULTS) $(DUTY_LOGS) $(DUTY_REPORTS) $(STAGES)/duty_*
	mkdir -p $(DUTY_RESULTS) $(DUTY_LOGS)
	ECO_INPUT=$(RESULTS)/6_final.odb ECO_OUTPUT=$(DUTY_RESULTS)/6_1_fill.odb ECO_REPORTS=$(STAGES) \
	DUTY_FIRST_CELL=$(DUTY_FIRST_CELL) DUTY_SECOND_CELL=$(DUTY_SECOND_CELL) DUTY_LOAD_PIN=$(DUTY_LOAD_PIN) DUTY_RESIZE="$(DUTY_RESIZE)" \
	  $(call pnr_run,$(PROJECT_DIR)/eco/duty.tcl) > $(STAGES)/duty_eco.log 2>&1 || (tail -20 $(STAGES)/duty_eco.log; exit 1)
	grep -E '^eco:' $(STAGES)/duty_eco.log
	cp $(RESULTS)/6_1_fill.sdc $(DUTY_RESULTS)/6_1_fill.sdc
	$(ORFS_MAKE) FLOW_VARIANT=duty KLAYOUT_TECH_FILE=$(FLOW_BUILD)/views/$(PLATFORM).lyt do-6_report do-gds \
	  > $(STAGES)/duty_views.log 2>&1 || (tail -20 $(STAGES)/duty_views.log; exit 1)
	$(KLAYOUT) -zz -rd in_gds=$(DUTY_RESULTS)/6_1_merged.gds -rd out_gds=$(DUTY_RESULTS)/6_final.gds \
	  -r $(FLOW_MK_DIR)/gds_pins.py > $(DUTY_LOGS)/6_gds_pins.log 2>&1 || (cat $(DUTY_LOGS)/6_gds_pins.log; exit 1)
	cat $(DUTY_LOGS)/6_gds_pins.log
	STAGE_DB=$(DUTY_RESULTS)/6_final.odb STAGE_DEF=$(DUTY_DEF) \
	  $(call pnr_run,$(FLOW_MK_DIR)/write_def.tcl) > $(STAGES)/duty_final.def.log 2>&1 || (tail -5 $(STAGES)/duty_final.def.log; exit 1)

# Timing of the ECO database in every mode at both corners, on the
# router's extraction
duty-timing: NUM_CORES = 4
duty-timing: $(DUTY_DEF)
	export CLOCK_TREE_BUILT=1 EXTRACT=1; for corner in slow fast; do for mode in $(MODES); do \
	  STAGE_DB=$(DUTY_RESULTS)/6_final.odb MODE=$$mode CORNER=$$corner REPORT=$(STAGES)/duty_final.timing.$$mode.$$corner.rpt \
	  $(call pnr_run,$(FLOW_MK_DIR)/timing.tcl) > $(STAGES)/duty_final.timing.$$mode.$$corner.log 2>&1 || exit 1; \
	  grep -E '^timing:' $(STAGES)/duty_final.timing.$$mode.$$corner.rpt; done; done

# The hand-off is the ECO's
HANDOFF_NAME = mousebird_pca_duty
HANDOFF_DEF = $(DUTY_DEF)
HANDOFF_GDS = $(DUTY_RESULTS)/6_final.gds

# Rise and fall delay of every clock stage from each clock pin to the mux
# output and to the timed leaf, from the timer and from the SDF of the
# timed switchover, with the functional legs' rise-fall difference at the
# mux output held to DUTY_LIMIT_PS at both corners
DUTY_BUILD = $(OWN_BUILD)/duty
DUTY_LIMIT_PS = 5.0
DUTY_STAGE_LEAF ?= u_averager.w2_sum_i[21]$$_DFF_P_/CLK

duty_table = $(PYTHON) scripts/duty_table.py \
  --corner $(SLOW_CORNER) $(1)/$(SLOW_CORNER).stages $(TIMED_BUILD)/$(SLOW_CORNER).sdf max \
  --corner $(FAST_CORNER) $(1)/$(FAST_CORNER).stages $(TIMED_BUILD)/$(FAST_CORNER).sdf min

.PHONY: duty-stages duty-stages-fault
duty-stages: NUM_CORES = 4
duty-stages: switchover-sdf
	@mkdir -p $(DUTY_BUILD)
	@for corner in $(SLOW_CORNER) $(FAST_CORNER); do \
	  echo "duty-stages: $$corner"; \
	  if [ $$corner = $(FAST_CORNER) ]; then libs="$(FAST_LIB_FILES)"; else libs="$(SLOW_LIB_FILES)"; fi; \
	  CORNER=$$corner REPORT=$(DUTY_BUILD)/$$corner.stages LEAF_PIN='$(DUTY_STAGE_LEAF)' CORNER_LIBS="$$libs" \
	  LAYOUT_DEF=$(FINAL_DEF) LAYOUT_LEFS="$(CELL_LEFS) $(ADDITIONAL_LEFS)" SPEF=$(FINAL_SPEF_DIR)/$$corner.spef \
	  timeout 900 $(call pnr_run,$(PROJECT_DIR)/scripts/duty_stages.tcl) > $(DUTY_BUILD)/$$corner.log 2>&1 \
	    || { tail -20 $(DUTY_BUILD)/$$corner.log; exit 1; }; \
	  grep '^duty_stages:' $(DUTY_BUILD)/$$corner.log; \
	done
	$(call duty_table,$(DUTY_BUILD)) --limit-ps $(DUTY_LIMIT_PS) --report $(DUTY_BUILD)/table.txt

# A limit below the residual, and a stage file without the mux output's
# line: both must fail
duty-stages-fault: duty-stages
	rm -rf $(DUTY_BUILD)/fault
	mkdir -p $(DUTY_BUILD)/fault
	! $(call duty_table,$(DUTY_BUILD)) --limit-ps 0.5 --report $(DUTY_BUILD)/fault/table.txt
	cp $(DUTY_BUILD)/$(FAST_CORNER).stages $(DUTY_BUILD)/fault/$(FAST_CORNER).stages
	grep -v ' u_clock_mux.u_core_merge/Y ' $(DUTY_BUILD)/$(SLOW_CORNER).stages > $(DUTY_BUILD)/fault/$(SLOW_CORNER).stages
	! $(call duty_table,$(DUTY_BUILD)/fault) --limit-ps $(DUTY_LIMIT_PS) --report $(DUTY_BUILD)/fault/table.txt
	@echo "duty-stages-fault: the table fails on a tight limit and on a chain without the mux output, as it must"
