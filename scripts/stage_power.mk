# Power of a flow stage at tt, by class of cell

# A stage's DEF with placement parasitics and the activity of a sign-off run of the grade, for
# judging a layout change before routing:
# make -f Makefile -f scripts/stage_power.mk GRADE=100 stage-power STAGE_POWER_DEF=DEF
STAGE_POWER_DEF ?= $(STAGES)/4_cts.def
STAGE_POWER_ACTIVITY ?= $(PROJECT_DIR)/build/signoff/$(GRADE_NAME)/activity/activity.tcl

.PHONY: stage-power
stage-power: $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS)
	@[ -s $(STAGE_POWER_DEF) ] || { echo "stage-power: no $(STAGE_POWER_DEF)"; exit 1; }
	@[ -s $(STAGE_POWER_ACTIVITY) ] || { echo "stage-power: no $(STAGE_POWER_ACTIVITY)"; exit 1; }
	STAGE_DEF=$(STAGE_POWER_DEF) ACTIVITY=$(STAGE_POWER_ACTIVITY) LAYOUT_LEFS="$(CELL_LEFS) $(ADDITIONAL_LEFS)" \
	TYPICAL_LIB_FILES="$(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(ADDITIONAL_LIBS)" \
	  $(OPENROAD) -exit -no_init -threads 4 $(PROJECT_DIR)/scripts/stage_power.tcl > $(STAGE_POWER_DEF).power.log 2>&1 \
	  || { tail -5 $(STAGE_POWER_DEF).power.log; exit 1; }
	grep '^stage_power:' $(STAGE_POWER_DEF).power.log
	grep -q '^stage_power: logic' $(STAGE_POWER_DEF).power.log
