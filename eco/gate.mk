# SRAM port clock gating ECO on release 1.1's routed layout (release 1.5)

# The patched RTL: a copy of rtl/ with eco/gate.patch applied
GATE_BUILD = $(PROJECT_DIR)/build/gated
GATE_RTL_DIR = $(GATE_BUILD)/rtl
GATE_PATCH = $(PROJECT_DIR)/eco/gate.patch
GATE_RTL_STAMP = $(GATE_RTL_DIR)/.patched
GATE_RTL_SOURCES = $(GATE_RTL_DIR)/pca_pkg.sv \
  $(filter-out $(GATE_RTL_DIR)/pca_pkg.sv,$(patsubst $(PROJECT_DIR)/rtl/%,$(GATE_RTL_DIR)/%,$(wildcard $(PROJECT_DIR)/rtl/*.sv)))
GATE_SYNTH = $(GATE_BUILD)/synth/mousebird_pca.v

.PHONY: gated-rtl gated-synth

gated-rtl: $(GATE_RTL_STAMP)

$(GATE_RTL_STAMP): $(RTL_SOURCES) $(RTL_INCLUDES) $(GATE_PATCH)
	rm -rf $(GATE_RTL_DIR)
	mkdir -p $(GATE_BUILD)
	cp -r $(PROJECT_DIR)/rtl $(GATE_RTL_DIR)
	patch -p1 --no-backup-if-mismatch -d $(GATE_RTL_DIR) < $(GATE_PATCH)
	touch $@

# The patched RTL's synthesis, as the 90 MHz product's, for equivalence
# and as the compact derivative's netlist since release 1.6; it reads the
# 90 MHz constraints whichever product's make builds it
GATE_SYNTH_SDC = $(PROJECT_DIR)/constraints/func_hi.sdc
ifeq ($(GRADE),)
gated-synth: $(GATE_SYNTH)

$(GATE_SYNTH): SYNTH_STAGES = $(GATE_BUILD)/synth/stages
$(GATE_SYNTH): $(GATE_RTL_STAMP) $(GATE_SYNTH_SDC) $(wildcard $(PROJECT_DIR)/constraints/*.sdc) $(ADDITIONAL_LEFS) \
  $(ADDITIONAL_LIBS) $(SYNTH_SCRIPT) $(TOOLS_MK)
	mkdir -p $(dir $@)
	DESIGN_NAME=$(DESIGN_NAME) \
	SYNTH_SOURCES="$(GATE_RTL_SOURCES)" \
	SYNTH_INCLUDE=$(GATE_RTL_DIR) \
	SYNTH_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)" \
	SYNTH_LEFS="$(FLOW_HOME)/platforms/$(PLATFORM)/lef/sky130_fd_sc_hd.tlef \
	  $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(ADDITIONAL_LEFS)" \
	SYNTH_DONT_USE="sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*" \
	SYNTH_SDC=$(GATE_SYNTH_SDC) \
	SYNTH_NETLIST=$@.tmp \
	$(SYNTH_CMD) > $(dir $@)synth.log 2>&1 || (tail -20 $(dir $@)synth.log; exit 1)
	$(call synth_summary,$(dir $@)synth.log)
	mv $@.tmp $@
endif

# The ECO on release 1.1's routed database
GATE_RESULTS = $(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/gated
GATE_LOGS = $(FLOW_BUILD)/logs/$(PLATFORM)/$(DESIGN_NAME)/gated
GATE_REPORTS = $(FLOW_BUILD)/reports/$(PLATFORM)/$(DESIGN_NAME)/gated
GATE_DEF = $(STAGES)/gated_final.def
GATE_SCRIPTS = $(PROJECT_DIR)/eco/gate.tcl $(PROJECT_DIR)/eco/gate.mk $(FINAL_SCRIPTS)
GATE_START_RC = $(GATE_BUILD)/start_rc

# The gate and its estimated delay at ss from its CLK to the SRAM pin,
# with which each gate's feed is chosen on the branch of its pin, the
# distance from the macro's edge at which the gate is put before
# legalisation, and the drive of the write holds, which reach both
# columns. GATE_FEEDS names a feed by hand, as PIN=NET. A gate may also
# take an inverted point of its branch through an inverter of its own
# (GATE_INVERTER, GATE_INVERTER_DELAY at ss). The inverter's estimate
# holds the load that it and its wire add to the feed: release 1.7's
# u_sram_i3 write pin, fed that way, read 0.2 ns later on sign-off's
# parasitics than an estimate with 0.10 ns.
GATE_CELL ?= sky130_fd_sc_hd__sdlclkp_2
GATE_DELAY ?= 0.30
GATE_INVERTER ?= sky130_fd_sc_hd__clkinv_2
GATE_INVERTER_DELAY ?= 0.30
GATE_DISTANCE ?= 12
GATE_HOLD_SIZE ?= 4
GATE_FEEDS ?=

.PHONY: gated gated-timing gated-settings-file

# Keep the settings in a file that changes only with them, so that a new
# choice redoes the ECO
GATE_SETTINGS = $(STAGES)/eco_gated_settings.txt
$(GATE_SETTINGS): gated-settings-file
	@mkdir -p $(dir $@)
	@echo "$(GATE_CELL) $(GATE_DELAY) $(GATE_DISTANCE) $(GATE_HOLD_SIZE) $(GATE_FEEDS) $(GATE_INVERTER) $(GATE_INVERTER_DELAY)" > $@.tmp
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi
gated-settings-file:

gated: $(GATE_DEF) $(GATE_RESULTS)/6_final.gds

# Sign-off's extraction of release 1.1, on which the feeds are chosen
$(GATE_START_RC)/parasitics/ss_100C_1v60.spef: $(DUTY_DEF) $(DUTY_RESULTS)/6_final.gds
	env -u CONSTRAINTS_DIR signoff run $(ECO_CONFIG) --only parasitics --out $(GATE_START_RC) -j 4 \
	  > $(GATE_BUILD)/start_rc.log 2>&1 || { tail -20 $(GATE_BUILD)/start_rc.log; exit 1; }
	test -f $@ && test -f $(GATE_START_RC)/parasitics/ff_n40C_1v95.spef

# Edit the routed database, route the change, then write the final views
# as the flow variant gated
$(GATE_DEF) $(GATE_RESULTS)/6_final.gds: NUM_CORES = 8
$(GATE_DEF) $(GATE_RESULTS)/6_final.gds: $(DUTY_DEF) $(DUTY_RESULTS)/6_final.gds $(GATE_START_RC)/parasitics/ss_100C_1v60.spef \
  $(GATE_SCRIPTS) $(GATE_SETTINGS)
	rm -rf $(GATE_RESULTS) $(GATE_LOGS) $(GATE_REPORTS) $(STAGES)/gated_*
	mkdir -p $(GATE_RESULTS) $(GATE_LOGS)
	ECO_INPUT=$(DUTY_RESULTS)/6_final.odb ECO_OUTPUT=$(GATE_RESULTS)/6_1_fill.odb ECO_REPORTS=$(STAGES) \
	ECO_SPEF_SLOW=$(GATE_START_RC)/parasitics/ss_100C_1v60.spef ECO_SPEF_FAST=$(GATE_START_RC)/parasitics/ff_n40C_1v95.spef \
	GATE_CELL=$(GATE_CELL) GATE_DELAY=$(GATE_DELAY) GATE_DISTANCE=$(GATE_DISTANCE) GATE_HOLD_SIZE=$(GATE_HOLD_SIZE) \
	GATE_INVERTER=$(GATE_INVERTER) GATE_INVERTER_DELAY=$(GATE_INVERTER_DELAY) \
	GATE_FEEDS="$(GATE_FEEDS)" \
	  $(call pnr_run,$(PROJECT_DIR)/eco/gate.tcl) > $(STAGES)/gated_eco.log 2>&1 || (tail -20 $(STAGES)/gated_eco.log; exit 1)
	grep -E '^eco:' $(STAGES)/gated_eco.log | cut -c1-300
	cp $(DUTY_RESULTS)/6_1_fill.sdc $(GATE_RESULTS)/6_1_fill.sdc
	$(ORFS_MAKE) FLOW_VARIANT=gated KLAYOUT_TECH_FILE=$(FLOW_BUILD)/views/$(PLATFORM).lyt do-6_report do-gds \
	  > $(STAGES)/gated_views.log 2>&1 || (tail -20 $(STAGES)/gated_views.log; exit 1)
	$(KLAYOUT) -zz -rd in_gds=$(GATE_RESULTS)/6_1_merged.gds -rd out_gds=$(GATE_RESULTS)/6_final.gds \
	  -r $(FLOW_MK_DIR)/gds_pins.py > $(GATE_LOGS)/6_gds_pins.log 2>&1 || (cat $(GATE_LOGS)/6_gds_pins.log; exit 1)
	cat $(GATE_LOGS)/6_gds_pins.log
	STAGE_DB=$(GATE_RESULTS)/6_final.odb STAGE_DEF=$(GATE_DEF) \
	  $(call pnr_run,$(FLOW_MK_DIR)/write_def.tcl) > $(STAGES)/gated_final.def.log 2>&1 || (tail -5 $(STAGES)/gated_final.def.log; exit 1)

# Timing of the ECO database in every mode at both corners, and its
# slew, capacitance and fanout in func_hi, on the router's extraction
gated-timing: NUM_CORES = 4
gated-timing: $(GATE_DEF)
	export CLOCK_TREE_BUILT=1 EXTRACT=1; for corner in slow fast; do for mode in $(MODES); do \
	  STAGE_DB=$(GATE_RESULTS)/6_final.odb MODE=$$mode CORNER=$$corner REPORT=$(STAGES)/gated_final.timing.$$mode.$$corner.rpt \
	  $(call pnr_run,$(FLOW_MK_DIR)/timing.tcl) > $(STAGES)/gated_final.timing.$$mode.$$corner.log 2>&1 || exit 1; \
	  grep -E '^timing:' $(STAGES)/gated_final.timing.$$mode.$$corner.rpt; done; done
	@export CLOCK_TREE_BUILT=1 EXTRACT=1; status=0; for corner in slow fast; do \
	  STAGE_DB=$(GATE_RESULTS)/6_final.odb MODE=func_hi CORNER=$$corner REPORT=$(STAGES)/gated_final.electrical.$$corner \
	  $(call pnr_run,$(PROJECT_DIR)/eco/gate_electrical.tcl) > $(STAGES)/gated_final.electrical.$$corner.log 2>&1 || exit 1; \
	  grep '^electrical:' $(STAGES)/gated_final.electrical.$$corner.log || exit 1; \
	  grep -q '^electrical: .* slew 0 over, capacitance 0 over, fanout 0 over' $(STAGES)/gated_final.electrical.$$corner.log \
	    || status=1; done; exit $$status

# Sign-off of the ECO: its configuration, hand-off and own checks
GATE_NAME = mousebird_pca_gated
GATE_CONFIG = signoff/$(GATE_NAME).toml
ifeq ($(ECO),gated)
HANDOFF_NAME = $(GATE_NAME)
HANDOFF_DEF = $(GATE_DEF)
HANDOFF_GDS = $(GATE_RESULTS)/6_final.gds
endif
GATE_CHECKS = port-duty-check gated-port-clocks gated-port-clocks-netlist gated-slack gated-power-groups
GATE_FAULTS = port-duty-fault gated-port-clocks-fault gated-port-clocks-netlist-fault gated-slack-fault

# Lock, design description and benches on the patched RTL, for CI
.PHONY: gated-bench
gated-bench: gated-rtl
	signoff run $(GATE_CONFIG) --only lock,design,bench --out build/signoff/gated_bench -j $(SIGNOFF_CORES)

# A part of the die for the picture, x0 y0 x1 y1 in um, or the whole die
GATE_PICTURE_AREA ?=

# Setup and hold at the gates' enables and at the SRAMs' pins, per mode
# and corner, on the sign-off run's parasitics, with the gate enables held
# to the product's floors: clock-gating setup in func_hi at ss, and hold
# in every mode at ff
GATE_SETUP_FLOOR = $(if $(filter 100,$(GRADE)),0.3,0.5)
GATE_HOLD_FLOOR = 0.1
gate_slack_judge = awk -v setup_floor=$(1) -v hold_floor=$(2) -v slow=$(SLOW_CORNER) -v fast=$(FAST_CORNER) \
  '$$1 == "gate_slack:" && $$4 == "gate" && $$5 == "enables" { value = $$7 + 0; \
     if ($$6 == "setup" && $$2 == "func_hi" && $$3 == slow) { setups++; if (value < setup_floor) { bad++; print "gated-slack: FAIL " $$0 } } \
     if ($$6 == "hold" && $$3 == fast) { holds++; if (value < hold_floor) { bad++; print "gated-slack: FAIL " $$0 } } } \
   END { if (setups != 1 || holds != 3) { print "gated-slack: FAIL: " setups + 0 " setup and " holds + 0 " hold lines of the gate enables, where 1 and 3 are expected"; exit 1 } \
     if (bad) exit 1; print "gated-slack: PASS gate enables, setup at least " setup_floor " ns in func_hi at " slow ", hold at least " hold_floor " ns at " fast }'

.PHONY: gated-slack gated-slack-fault
gated-slack: NUM_CORES = 4
gated-slack: $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS)
	@mkdir -p $(OWN_BUILD)/gate_slack
	@for mode in $(MODES); do for corner in $(SLOW_CORNER) $(FAST_CORNER); do \
	  MODE=$$mode CORNER=$$corner CONSTRAINTS_DIR=$(CONSTRAINTS_DIR) \
	  CORNER_LIBS="$$(if [ $$corner = $(FAST_CORNER) ]; then echo $(FAST_LIB_FILES); else echo $(SLOW_LIB_FILES); fi)" \
	  LAYOUT_DEF=$(FINAL_DEF) LAYOUT_LEFS="$(CELL_LEFS) $(ADDITIONAL_LEFS)" SPEF=$(FINAL_SPEF_DIR)/$$corner.spef \
	  timeout 900 $(call pnr_run,$(PROJECT_DIR)/eco/gate_slack.tcl) > $(OWN_BUILD)/gate_slack/$$mode.$$corner.log 2>&1 \
	    || { tail -5 $(OWN_BUILD)/gate_slack/$$mode.$$corner.log; exit 1; }; \
	  grep '^gate_slack:' $(OWN_BUILD)/gate_slack/$$mode.$$corner.log; done; done
	@cat $(OWN_BUILD)/gate_slack/*.log | $(call gate_slack_judge,$(GATE_SETUP_FLOOR),$(GATE_HOLD_FLOOR))

# The judge on the same lines with floors that no gate meets, and on the
# lines with one hold line taken out: each must fail
gated-slack-fault:
	@test -n "$$(ls $(OWN_BUILD)/gate_slack/*.log 2> /dev/null)" || { echo "gated-slack-fault: no logs of make gated-slack"; exit 1; }
	@! cat $(OWN_BUILD)/gate_slack/*.log | $(call gate_slack_judge,10,10)
	@! cat $(OWN_BUILD)/gate_slack/*.log | grep -v 'scan_shift $(FAST_CORNER) gate enables hold' \
	  | $(call gate_slack_judge,$(GATE_SETUP_FLOOR),$(GATE_HOLD_FLOOR))
	@echo "gated-slack-fault: the judge fails on floors that no gate meets and on a missing line, as it must"
