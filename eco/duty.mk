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
# (runs/pd-eco-duty.rst). DUTY_RESIZE resizes other cells in place, each
# as INSTANCE=MASTER.
#
# The pair serves both legs, and the clk_hi leg's own stages (mostly
# u_leg_merge) leave it 3.9 ps (ss) and 2.7 ps (ff) below clk_lo. The pin
# driver's rise-fall difference grows with the load on its net, by about
# 1.4 ps per fF at ss and 0.5 ps at ff, so the clk_hi pin's two other
# loads are resized to lift clk_hi alone: the enable flop's clock inverter
# (_58928_, a name from release 1.0's synthesis) and the leg buffer.
DUTY_FIRST_CELL ?= sky130_fd_sc_hd__inv_2
DUTY_SECOND_CELL ?= sky130_fd_sc_hd__inv_8
DUTY_LOAD_PIN ?= u_clock_mux.u_func_gate/A
DUTY_RESIZE ?= _58928_=sky130_fd_sc_hd__clkinv_1 clk_hi_leg_buffer=sky130_fd_sc_hd__buf_4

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
# mux output held to DUTY_LIMIT_PS at both corners. A miss ends OPEN
# while tb/pending holds the product's DUTY_ROW, which is set in
# tests/switchover/timed.mk, and a row with no miss behind it fails.
DUTY_BUILD = $(OWN_BUILD)/duty
DUTY_LIMIT_PS = 5.0
DUTY_STAGE_LEAF ?= u_averager.w2_sum_i[21]$$_DFF_P_/CLK

duty_table = $(PYTHON) scripts/duty_table.py \
  --corner $(SLOW_CORNER) $(1)/$(SLOW_CORNER).stages $(TIMED_BUILD)/$(SLOW_CORNER).sdf max \
  --corner $(FAST_CORNER) $(1)/$(FAST_CORNER).stages $(TIMED_BUILD)/$(FAST_CORNER).sdf min

.PHONY: duty-stages duty-stages-fault duty-open-fault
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
	$(call duty_table,$(DUTY_BUILD)) --limit-ps $(DUTY_LIMIT_PS) --pending $(PENDING_FILE) --row $(DUTY_ROW) \
	  --report $(DUTY_BUILD)/table.txt

# Each must fail: a limit below the residual and a stage file without the
# mux output's line, both judged against a list without the product's row,
# a limit above every residual while the row stands, and, where the list
# holds the row, the product's own misses with the row taken out
DUTY_FAULT = $(DUTY_BUILD)/fault
duty-stages-fault: duty-stages
	@rm -rf $(DUTY_FAULT) && mkdir -p $(DUTY_FAULT)
	@awk '$$1 != "$(DUTY_ROW)"' $(PENDING_FILE) > $(DUTY_FAULT)/without_row
	@{ awk '$$1 != "$(DUTY_ROW)"' $(PENDING_FILE); \
	  awk '$$1 == "$(DUTY_ROW)" { found = 1; print } END { if (!found) print "$(DUTY_ROW)  a row with no miss behind it" }' \
	    $(PENDING_FILE); } > $(DUTY_FAULT)/with_row

	@echo "duty-stages-fault: a limit of 0.5 ps"
	@if $(call duty_table,$(DUTY_BUILD)) --limit-ps 0.5 --pending $(DUTY_FAULT)/without_row --row $(DUTY_ROW) \
	  --report $(DUTY_FAULT)/tight.txt > $(DUTY_FAULT)/tight.log; then \
	  cat $(DUTY_FAULT)/tight.log; echo "duty-stages-fault: the table passed at 0.5 ps"; exit 1; fi
	@grep -E '^FAIL duty' $(DUTY_FAULT)/tight.log || true
	@grep -q '^FAIL duty: .* limit 0.5 ps$$' $(DUTY_FAULT)/tight.log \
	  || { echo "duty-stages-fault: the table failed, but not on the limit"; exit 1; }

	@echo "duty-stages-fault: a $(SLOW_CORNER) stage file without u_clock_mux.u_core_merge/Y"
	@cp $(DUTY_BUILD)/$(FAST_CORNER).stages $(DUTY_FAULT)/$(FAST_CORNER).stages
	@grep -v ' u_clock_mux.u_core_merge/Y ' $(DUTY_BUILD)/$(SLOW_CORNER).stages > $(DUTY_FAULT)/$(SLOW_CORNER).stages
	@if $(call duty_table,$(DUTY_FAULT)) --limit-ps $(DUTY_LIMIT_PS) --pending $(DUTY_FAULT)/without_row --row $(DUTY_ROW) \
	  --report $(DUTY_FAULT)/chain.txt > $(DUTY_FAULT)/chain.log; then \
	  cat $(DUTY_FAULT)/chain.log; echo "duty-stages-fault: the table passed without the mux output"; exit 1; fi
	@cat $(DUTY_FAULT)/chain.log
	@grep -q '^FAIL duty: .*does not pass u_clock_mux.u_core_merge/Y' $(DUTY_FAULT)/chain.log \
	  || { echo "duty-stages-fault: the table failed, but not on the missing mux output"; exit 1; }

	@echo "duty-stages-fault: a limit of 20 ps while the $(DUTY_ROW) row stands"
	@if $(call duty_table,$(DUTY_BUILD)) --limit-ps 20.0 --pending $(DUTY_FAULT)/with_row --row $(DUTY_ROW) \
	  --report $(DUTY_FAULT)/stale.txt > $(DUTY_FAULT)/stale.log; then \
	  cat $(DUTY_FAULT)/stale.log; echo "duty-stages-fault: the stale row passed"; exit 1; fi
	@grep -E '^FAIL duty' $(DUTY_FAULT)/stale.log || true
	@grep -q '^FAIL duty: .*the $(DUTY_ROW) row must be removed' $(DUTY_FAULT)/stale.log \
	  || { echo "duty-stages-fault: the table failed, but not on the stale row"; exit 1; }

	@if cmp -s $(PENDING_FILE) $(DUTY_FAULT)/without_row; then \
	  echo "duty-stages-fault: $(PENDING_FILE) has no $(DUTY_ROW) row, so no OPEN case for $(PRODUCT_NAME)"; \
	else \
	  echo "duty-stages-fault: $(PRODUCT_NAME)'s misses with the $(DUTY_ROW) row taken out"; \
	  if $(call duty_table,$(DUTY_BUILD)) --limit-ps $(DUTY_LIMIT_PS) --pending $(DUTY_FAULT)/without_row \
	    --row $(DUTY_ROW) --report $(DUTY_FAULT)/open.txt > $(DUTY_FAULT)/open.log; then \
	    cat $(DUTY_FAULT)/open.log; echo "duty-stages-fault: OPEN passed without the row"; exit 1; fi; \
	  grep -E '^FAIL duty' $(DUTY_FAULT)/open.log || true; \
	  grep -q '^FAIL duty: $(DUTY_ROW) is not on the pending list' $(DUTY_FAULT)/open.log \
	    || { echo "duty-stages-fault: the table failed, but not on the missing row"; exit 1; }; \
	fi
	@echo "duty-stages-fault: each fails, as it must"

# open-items on the product's duty row must fail with a table whose
# functional legs meet the limit, with one whose mux output line of clk_lo
# at the fast corner is cut short, and with no table. Each case judges a
# list that holds the row alone, taken from the pending list or made up.
DUTY_OPEN_FAULT = $(DUTY_BUILD)/open_fault
duty_open_items = $(PYTHON) scripts/open_items.py $(OPEN_ITEMS_ROW) --pending $(DUTY_OPEN_FAULT)/pending \
  --timed-dir $(TIMED_BUILD) --corners $(SLOW_CORNER) $(FAST_CORNER) --duty-dir $(1)
duty-open-fault:
	@rm -rf $(DUTY_OPEN_FAULT) && mkdir -p $(DUTY_OPEN_FAULT)
	@test -f $(DUTY_BUILD)/table.txt \
	  || { echo "duty-open-fault: no $(DUTY_BUILD)/table.txt from the last make duty-stages"; exit 1; }
	@awk '$$1 == "$(DUTY_ROW)" { found = 1; print } END { if (!found) print "$(DUTY_ROW)  a row made up for the fault" }' \
	  $(PENDING_FILE) > $(DUTY_OPEN_FAULT)/pending

	@echo "duty-open-fault: a table whose functional legs meet $(DUTY_LIMIT_PS) ps"
	@mkdir -p $(DUTY_OPEN_FAULT)/met
	@sed -E '/duty: clk_(hi|lo) [^ ]+ mux output:/ s/distortion [-+][0-9.]+ ps/distortion +0.0 ps/' \
	  $(DUTY_BUILD)/table.txt > $(DUTY_OPEN_FAULT)/met/table.txt
	@$(call duty_open_items,$(DUTY_OPEN_FAULT)/met) > $(DUTY_OPEN_FAULT)/met.log; status=$$?; \
	cat $(DUTY_OPEN_FAULT)/met.log; [ $$status != 0 ] || { echo "duty-open-fault: open-items passed"; exit 1; }
	@grep -q '^$(DUTY_ROW): FAILED, the functional legs meet' $(DUTY_OPEN_FAULT)/met.log \
	  || { echo "duty-open-fault: open-items did not fail on the table without misses"; exit 1; }

	@echo "duty-open-fault: a table whose clk_lo line at $(FAST_CORNER) is cut short"
	@mkdir -p $(DUTY_OPEN_FAULT)/unparsed
	@sed -E '/duty: clk_lo $(FAST_CORNER) mux output:/ s/, high .*//' \
	  $(DUTY_BUILD)/table.txt > $(DUTY_OPEN_FAULT)/unparsed/table.txt
	@$(call duty_open_items,$(DUTY_OPEN_FAULT)/unparsed) > $(DUTY_OPEN_FAULT)/unparsed.log; status=$$?; \
	cat $(DUTY_OPEN_FAULT)/unparsed.log; [ $$status != 0 ] || { echo "duty-open-fault: open-items passed"; exit 1; }
	@grep -q '^$(DUTY_ROW): FAILED, .*unparsed line' $(DUTY_OPEN_FAULT)/unparsed.log \
	  || { echo "duty-open-fault: open-items did not fail on the unparsed line"; exit 1; }

	@echo "duty-open-fault: a folder with no table"
	@mkdir -p $(DUTY_OPEN_FAULT)/empty
	@$(call duty_open_items,$(DUTY_OPEN_FAULT)/empty) > $(DUTY_OPEN_FAULT)/empty.log; status=$$?; \
	cat $(DUTY_OPEN_FAULT)/empty.log; [ $$status != 0 ] || { echo "duty-open-fault: open-items passed"; exit 1; }
	@grep -q '^$(DUTY_ROW): FAILED, no duty-cycle stage table' $(DUTY_OPEN_FAULT)/empty.log \
	  || { echo "duty-open-fault: open-items did not fail on the missing table"; exit 1; }
	@echo "duty-open-fault: each fails, as it must"

# Estimate a resize of the legs' own stages ahead of the duty pair on the
# final layout's wires: each trial in DUTY_LEG_TRIALS is a comma-joined
# list of INSTANCE=MASTER, and "none" is the layout as built. The rise-fall
# difference at the mux output of each leg is printed per trial and
# corner; the trials' stage files stand in $(DUTY_BUILD)/legs.
DUTY_LEG_TRIALS ?= none \
  u_clock_mux.u_lo_gate=sky130_fd_sc_hd__nand2_1 u_clock_mux.u_lo_gate=sky130_fd_sc_hd__nand2_4 \
  u_clock_mux.u_lo_gate=sky130_fd_sc_hd__nand2_8 u_clock_mux.u_hi_gate=sky130_fd_sc_hd__nand2_1 \
  u_clock_mux.u_hi_gate=sky130_fd_sc_hd__nand2_4 u_clock_mux.u_hi_gate=sky130_fd_sc_hd__nand2_8
.PHONY: duty-legs
duty-legs: NUM_CORES = 4
duty-legs: $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS)
	@rm -rf $(DUTY_BUILD)/legs && mkdir -p $(DUTY_BUILD)/legs
	@index=0; for trial in $(DUTY_LEG_TRIALS); do index=$$((index + 1)); \
	  folder=$(DUTY_BUILD)/legs/$$index; mkdir -p $$folder; echo "$$trial" > $$folder/trial.txt; \
	  for corner in $(SLOW_CORNER) $(FAST_CORNER); do \
	    if [ $$corner = $(FAST_CORNER) ]; then libs="$(FAST_LIB_FILES)"; else libs="$(SLOW_LIB_FILES)"; fi; \
	    CORNER=$$corner REPORT=$$folder/$$corner.stages LEAF_PIN='$(DUTY_STAGE_LEAF)' CORNER_LIBS="$$libs" \
	    DUTY_STAGES_SWAP="$$(if [ $$trial != none ]; then echo $$trial | tr , ' '; fi)" \
	    LAYOUT_DEF=$(FINAL_DEF) LAYOUT_LEFS="$(CELL_LEFS) $(ADDITIONAL_LEFS)" SPEF=$(FINAL_SPEF_DIR)/$$corner.spef \
	    timeout 900 $(call pnr_run,$(PROJECT_DIR)/scripts/duty_stages.tcl) > $$folder/$$corner.log 2>&1 \
	      || { tail -5 $$folder/$$corner.log; exit 1; }; \
	  done; \
	  $(PYTHON) scripts/duty_legs.py --trial "$$trial" --stages $$folder/$(SLOW_CORNER).stages $$folder/$(FAST_CORNER).stages \
	    || exit 1; \
	done
