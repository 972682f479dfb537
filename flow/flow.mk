# Synthesis and layout targets

FLOW_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(abspath $(FLOW_MK_DIR)/..)
include $(FLOW_MK_DIR)/config.mk
TOOLS_MK = $(PROJECT_DIR)/tools/tools.mk

KLAYOUT ?= klayout
OPENROAD ?= openroad
PYTHON ?= python3

RESULTS = $(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/base
LOGS = $(FLOW_BUILD)/logs/$(PLATFORM)/$(DESIGN_NAME)/base
REPORTS = $(FLOW_BUILD)/reports/$(PLATFORM)/$(DESIGN_NAME)/base
STAGES = $(FLOW_BUILD)/stages
MODES = func_hi func_lo scan_shift

RTL_PACKAGE = $(PROJECT_DIR)/rtl/pca_pkg.sv
RTL_SOURCES = $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(wildcard $(PROJECT_DIR)/rtl/*.sv))
RTL_INCLUDES = $(wildcard $(PROJECT_DIR)/rtl/*.svh)
SDC_SOURCES = $(FLOW_SDC) $(wildcard $(CONSTRAINTS_DIR)/*.sdc)

# The RTL that a product synthesizes: rtl/, or with port gates the
# patched copy that eco/gate.mk makes (GATE_RTL_SOURCES)
ifeq ($(PORT_GATES),)
PRODUCT_RTL_DEPS = $(RTL_SOURCES) $(RTL_INCLUDES)
PRODUCT_RTL_SOURCES = $(RTL_SOURCES)
PRODUCT_RTL_DIR = $(PROJECT_DIR)/rtl
PORT_GATE_SCRIPTS = $(if $(SRAM_CLOCK_LATENCY),$(FLOW_MK_DIR)/sram_clock_latency.sdc)
else
PRODUCT_RTL_DEPS = $(PROJECT_DIR)/build/gated/rtl/.patched
PRODUCT_RTL_SOURCES = $(GATE_RTL_SOURCES)
PRODUCT_RTL_DIR = $(PROJECT_DIR)/build/gated/rtl
PORT_GATE_SCRIPTS = $(FLOW_MK_DIR)/port_gates.tcl $(FLOW_MK_DIR)/port_gate_latency.sdc
endif
PLACE_SCRIPTS = $(addprefix $(FLOW_MK_DIR)/,floorplan.tcl macros.tcl regions.tcl pins.tcl pdn.tcl supply_pins.tcl padding.tcl \
  scan.tcl scan_swap.tcl scan_stitch.tcl detail_place.tcl timing.tcl parasitics.tcl write_def.tcl config.mk)
CTS_SCRIPTS = $(addprefix $(FLOW_MK_DIR)/,clock_trunk.tcl clock_balance.tcl clock_tree.tcl modes.tcl port_gate_margin.sdc insertion.tcl)
ROUTE_SCRIPTS = $(addprefix $(FLOW_MK_DIR)/,global_route.tcl post_global_route.tcl)
FINAL_SCRIPTS = $(addprefix $(FLOW_MK_DIR)/,layer_map.py gds_pins.py)

# Run the stock flow from the build folder; the netlist and SDC are ours
ORFS_MAKE = cd $(FLOW_BUILD) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_MK_DIR)/config.mk \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# Write a stage's database as DEF: $(call write_def,STAGE)
write_def = STAGE_DB=$(RESULTS)/$(1).odb STAGE_DEF=$(STAGES)/$(1).def \
  $(call pnr_run,$(FLOW_MK_DIR)/write_def.tcl) > $(STAGES)/$(1).def.log 2>&1

# Report a stage in each mode at the slow corner: $(call report_modes,STAGE,SCRIPT,TAG)
report_modes = for mode in $(MODES); do \
  echo "flow: $(3) of $(1) in $$mode"; \
  STAGE_DB=$(RESULTS)/$(1).odb MODE=$$mode REPORT=$(STAGES)/$(1).$(3).$$mode.rpt \
  $(call pnr_run,$(FLOW_MK_DIR)/$(2)) > $(STAGES)/$(1).$(3).$$mode.log 2>&1 || exit 1; \
  grep -E '^(timing|insertion):' $(STAGES)/$(1).$(3).$$mode.rpt; done

# Report a stage's timing in each mode at both corners: $(call report_corners,STAGE)
report_corners = for corner in slow fast; do for mode in $(MODES); do \
  STAGE_DB=$(RESULTS)/$(1).odb MODE=$$mode CORNER=$$corner REPORT=$(STAGES)/$(1).timing.$$mode.$$corner.rpt \
  $(call pnr_run,$(FLOW_MK_DIR)/timing.tcl) > $(STAGES)/$(1).timing.$$mode.$$corner.log 2>&1 || exit 1; \
  grep -E '^timing:' $(STAGES)/$(1).timing.$$mode.$$corner.rpt; done; done

.PHONY: synth place cts-trial cts grt route final eco picture views clean-flow trial-route

synth: $(SYNTH_NETLIST_FILES)
place: $(STAGES)/3_place.def
cts-trial cts: $(STAGES)/4_cts.def
grt: $(STAGES)/5_1_grt.def
route: $(STAGES)/5_route.def
final: $(STAGES)/6_final.def $(RESULTS)/6_final.gds
views: $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS)

# SRAM views
# Give each input pin a gate area, which the shipped LEF lacks, so that
# antenna repair sees the nets into the SRAMs.
$(ADDITIONAL_LEFS): $(SRAM_DIR)/lef/$(SRAM_MASTER).lef
	mkdir -p $(dir $@)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@.tmp
	mv $@.tmp $@

# Drop the 40 ps transition limit on address and mask pins, which no cell
# meets; the constraints set the limit on those pins instead.
$(ADDITIONAL_LIBS): $(SRAM_DIR)/lib/$(SRAM_MASTER)_TT_1p8V_25C.lib
	mkdir -p $(dir $@)
	sed '/max_transition *: *0\.04 *;/d' $< > $@.tmp
	mv $@.tmp $@

# Synthesis at the slow corner
# The compact derivative places the 90 MHz product's netlist, which that
# product's make brings up to date; the derivative's stages are redone
# only when it changes.
# With port gates, that netlist is the patched RTL's 90 MHz synthesis
# (eco/gate.mk), made by the 90 MHz product's make with its own views.
# Its inputs are listed here only to call that make when one is newer.
ifeq ($(GRADE),compact)
$(SYNTH_NETLIST_FILES): $(RTL_SOURCES) $(RTL_INCLUDES) $(wildcard $(PROJECT_DIR)/constraints/*.sdc) \
  $(if $(PORT_GATES),$(PROJECT_DIR)/eco/gate.patch)
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) GRADE= UNGATED= $(if $(PORT_GATES),gated-synth,synth)
else
$(SYNTH_NETLIST_FILES): $(PRODUCT_RTL_DEPS) $(SDC_SOURCES) $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS) $(SYNTH_SCRIPT) $(TOOLS_MK)
	mkdir -p $(dir $@)
	DESIGN_NAME=$(DESIGN_NAME) \
	SYNTH_SOURCES="$(PRODUCT_RTL_SOURCES)" \
	SYNTH_INCLUDE=$(PRODUCT_RTL_DIR) \
	SYNTH_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)" \
	SYNTH_LEFS="$(FLOW_HOME)/platforms/$(PLATFORM)/lef/sky130_fd_sc_hd.tlef \
	  $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(ADDITIONAL_LEFS)" \
	SYNTH_DONT_USE="sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*" \
	SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_NETLIST=$@.tmp \
	$(SYNTH_CMD) > $(dir $@)synth.log 2>&1 || (tail -20 $(dir $@)synth.log; exit 1)
	$(call synth_summary,$(dir $@)synth.log)
	mv $@.tmp $@
endif

# With port gates, the constraints before the clock tree: each mode's
# file, then the gates' early latency
ifneq ($(PORT_GATES),)
$(FLOW_BUILD)/constraints/%.sdc: $(CONSTRAINTS_DIR)/%.sdc $(FLOW_MK_DIR)/port_gate_latency.sdc $(FLOW_MK_DIR)/config.mk
	mkdir -p $(dir $@)
	{ echo "# Generated by flow/flow.mk: $* constraints before the clock tree, with the port gates' early latency"; \
	  echo "source $(CONSTRAINTS_DIR)/$*.sdc"; \
	  echo "set port_gate_latency $(PORT_GATE_LATENCY)"; \
	  cat $(FLOW_MK_DIR)/port_gate_latency.sdc; } > $@.tmp
	mv $@.tmp $@
else ifneq ($(SRAM_CLOCK_LATENCY),)
$(FLOW_BUILD)/constraints/%.sdc: $(CONSTRAINTS_DIR)/%.sdc $(FLOW_MK_DIR)/sram_clock_latency.sdc $(FLOW_MK_DIR)/config.mk
	mkdir -p $(dir $@)
	{ echo "# Generated by flow/flow.mk: $* constraints before the clock tree, with the SRAM clock pins' early latency"; \
	  echo "source $(CONSTRAINTS_DIR)/$*.sdc"; \
	  echo "set sram_clock_latency $(SRAM_CLOCK_LATENCY)"; \
	  cat $(FLOW_MK_DIR)/sram_clock_latency.sdc; } > $@.tmp
	mv $@.tmp $@
endif

# Floorplan and placement, redone whole when the netlist or a setting changes
$(STAGES)/3_place.def: $(SYNTH_NETLIST_FILES) $(SDC_SOURCES) $(PLACE_SCRIPTS) $(PORT_GATE_SCRIPTS) $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS)
	rm -rf $(RESULTS) $(LOGS) $(REPORTS) $(FLOW_BUILD)/objects $(STAGES)
	mkdir -p $(RESULTS) $(STAGES)
	cp $(SYNTH_NETLIST_FILES) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS_MAKE) place
	for stage in 2_1_floorplan 2_floorplan 3_3_place_gp 3_place; do $(call write_def,$$stage) || exit 1; done
	$(call report_modes,3_place,timing.tcl,timing)

# Clock tree and the repair behind it
$(STAGES)/4_cts.def: $(STAGES)/3_place.def $(CTS_SCRIPTS) $(FLOW_MK_DIR)/config.mk $(TOOLS_MK) $(REPAIR_SETTINGS_TCL)
	rm -f $(RESULTS)/4_* $(LOGS)/4_* $(REPORTS)/4_* $(STAGES)/4_*
	$(ORFS_MAKE) cts
	$(call write_def,4_cts)
	$(call report_modes,4_cts,insertion.tcl,insertion)
	export CLOCK_TREE_BUILT=1; $(call report_corners,4_cts)
	$(if $(PORT_GATES),$(MAKE) --no-print-directory port-gate-arrivals ARRIVAL_STAGE=4_cts)

# Clock arrival at the SRAM port gates of a stage in every mode at ss,
# against the latest gate CLK's budget: make port-gate-arrivals
# ARRIVAL_STAGE=4_cts (placement estimate), 6_final (the router's
# extraction) or close (the closed layout on sign-off's parasitics)
ARRIVAL_STAGE ?= 4_cts
PORT_GATE_CLK_BUDGET ?= 2.9
.PHONY: port-gate-arrivals
port-gate-arrivals: NUM_CORES = 4
port-gate-arrivals:
	@test -n "$(PORT_GATES)" || { echo "port-gate-arrivals: this product has no port gates"; exit 1; }
	@for mode in $(MODES); do \
	  STAGE_DB=$(if $(filter close,$(ARRIVAL_STAGE)),$(CLOSE_RESULTS)/6_final.odb,$(RESULTS)/$(ARRIVAL_STAGE).odb) \
	  SPEF=$(if $(filter close,$(ARRIVAL_STAGE)),$(FINAL_SPEF_DIR)/$(SLOW_CORNER).spef) \
	  MODE=$$mode CORNER=slow PORT_GATE_CLK_BUDGET=$(PORT_GATE_CLK_BUDGET) \
	  EXTRACT=$(if $(filter 5_% 6_%,$(ARRIVAL_STAGE)),1,0) REPORT=$(STAGES)/$(ARRIVAL_STAGE).gate_arrivals.$$mode.rpt \
	  $(call pnr_run,$(PROJECT_DIR)/scripts/port_gate_arrivals.tcl) > $(STAGES)/$(ARRIVAL_STAGE).gate_arrivals.$$mode.log 2>&1 \
	    || { tail -5 $(STAGES)/$(ARRIVAL_STAGE).gate_arrivals.$$mode.log; exit 1; }; \
	  grep 'latest gate CLK' $(STAGES)/$(ARRIVAL_STAGE).gate_arrivals.$$mode.rpt; done

# Global route, repair in every mode and antenna repair
$(STAGES)/5_1_grt.def: $(STAGES)/4_cts.def $(ROUTE_SCRIPTS)
	rm -f $(RESULTS)/5_* $(LOGS)/5_* $(REPORTS)/5_* $(STAGES)/5_*
	$(ORFS_MAKE) grt
	$(call write_def,5_1_grt)
	grep -A9 'GRT-0096' $(LOGS)/5_1_grt.log | grep -E '^(Layer|Total)'
	export CLOCK_TREE_BUILT=1; $(call report_corners,5_1_grt)

# Detailed route and filler cells
$(STAGES)/5_route.def: $(STAGES)/5_1_grt.def
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(LOGS)/5_2_* $(LOGS)/5_3_* $(STAGES)/5_route.*
	$(ORFS_MAKE) route
	$(call write_def,5_route)
	grep 'DRT-0199' $(LOGS)/5_2_route.log | tail -1
	export CLOCK_TREE_BUILT=1 EXTRACT=1; $(call report_corners,5_route)

# Metal fill, the final database and its GDS, with the fill mapped to the
# kit's fill layers and every pin shape also drawn as metal
$(STAGES)/6_final.def $(RESULTS)/6_final.gds: $(STAGES)/5_route.def $(FINAL_SCRIPTS) $(FLOW_MK_DIR)/parasitics.tcl
	rm -f $(RESULTS)/6_* $(LOGS)/6_* $(REPORTS)/6_* $(STAGES)/6_*
	mkdir -p $(FLOW_BUILD)/views
	$(PYTHON) $(FLOW_MK_DIR)/layer_map.py $(FLOW_HOME)/platforms/$(PLATFORM)/$(PLATFORM).lyt $(FLOW_BUILD)/views/$(PLATFORM).lyt
	$(ORFS_MAKE) KLAYOUT_TECH_FILE=$(FLOW_BUILD)/views/$(PLATFORM).lyt $(RESULTS)/6_1_merged.gds
	$(KLAYOUT) -zz -rd in_gds=$(RESULTS)/6_1_merged.gds -rd out_gds=$(RESULTS)/6_final.gds \
	  -r $(FLOW_MK_DIR)/gds_pins.py > $(LOGS)/6_gds_pins.log 2>&1 || (cat $(LOGS)/6_gds_pins.log; exit 1)
	cat $(LOGS)/6_gds_pins.log
	$(call write_def,6_final)
	export CLOCK_TREE_BUILT=1 EXTRACT=1; $(call report_modes,6_final,insertion.tcl,insertion)
	export CLOCK_TREE_BUILT=1 EXTRACT=1; $(call report_corners,6_final)

# Timing ECO on the final database, with sign-off's parasitics where
# ECO_SPEF_DIR names them, refilled and streamed as the variant eco
ECO_RESULTS = $(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/eco
ECO_LOGS = $(FLOW_BUILD)/logs/$(PLATFORM)/$(DESIGN_NAME)/eco
ECO_SPEF_DIR ?=
eco: $(STAGES)/6_final.def
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(FLOW_BUILD)/reports/$(PLATFORM)/$(DESIGN_NAME)/eco $(STAGES)/eco_*
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	ECO_INPUT=$(RESULTS)/6_final.odb ECO_OUTPUT=$(ECO_RESULTS)/6_1_fill.odb ECO_REPORTS=$(STAGES) \
	ECO_SPEF_DIR=$(ECO_SPEF_DIR) $(call pnr_run,$(FLOW_MK_DIR)/eco.tcl) > $(STAGES)/eco.log 2>&1 || (tail -20 $(STAGES)/eco.log; exit 1)
	grep -E '^(eco|modes):' $(STAGES)/eco.log
	$(ORFS_MAKE) FLOW_VARIANT=eco KLAYOUT_TECH_FILE=$(FLOW_BUILD)/views/$(PLATFORM).lyt do-6_report do-gds
	$(KLAYOUT) -zz -rd in_gds=$(ECO_RESULTS)/6_1_merged.gds -rd out_gds=$(ECO_RESULTS)/6_final.gds \
	  -r $(FLOW_MK_DIR)/gds_pins.py > $(ECO_LOGS)/6_gds_pins.log 2>&1 || (cat $(ECO_LOGS)/6_gds_pins.log; exit 1)
	STAGE_DB=$(ECO_RESULTS)/6_final.odb STAGE_DEF=$(STAGES)/eco_final.def \
	  $(call pnr_run,$(FLOW_MK_DIR)/write_def.tcl) > $(STAGES)/eco_final.def.log 2>&1
	export CLOCK_TREE_BUILT=1 EXTRACT=1; for corner in slow fast; do for mode in $(MODES); do \
	  STAGE_DB=$(ECO_RESULTS)/6_final.odb MODE=$$mode CORNER=$$corner REPORT=$(STAGES)/eco_final.timing.$$mode.$$corner.rpt \
	  $(call pnr_run,$(FLOW_MK_DIR)/timing.tcl) > $(STAGES)/eco_final.timing.$$mode.$$corner.log 2>&1 || exit 1; \
	  grep -E '^timing:' $(STAGES)/eco_final.timing.$$mode.$$corner.rpt; done; done

# Trial global route of the placed design, to judge a floorplan before
# the tree: overflow, the congestion map by region and its picture. The
# congestion map needs OpenROAD's GUI, on a virtual display.
TRIAL = $(FLOW_BUILD)/trial
trial-route: $(STAGES)/3_place.def $(PROJECT_DIR)/scripts/trial_route.tcl $(PROJECT_DIR)/scripts/trial_congestion.py
	rm -rf $(TRIAL)
	mkdir -p $(TRIAL)
	TRIAL_DEF=$(STAGES)/3_place.def TRIAL_OUT=$(TRIAL) \
	TRIAL_LEFS="$(FLOW_HOME)/platforms/$(PLATFORM)/lef/sky130_fd_sc_hd.tlef \
	  $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(ADDITIONAL_LEFS)" \
	  timeout 1200 xvfb-run -a $(OPENROAD) -gui -no_init -threads 4 $(PROJECT_DIR)/scripts/trial_route.tcl \
	  > $(TRIAL)/trial.log 2>&1 || { tail -5 $(TRIAL)/trial.log; exit 1; }
	grep -A8 'GRT-0096' $(TRIAL)/trial.log | grep -E '^(met|Total)'
	$(PYTHON) $(PROJECT_DIR)/scripts/trial_congestion.py --map $(TRIAL)/congestion.csv --def $(STAGES)/3_place.def \
	  --png $(TRIAL)/congestion.png | tee $(TRIAL)/summary.txt

clean-flow:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects $(STAGES)
