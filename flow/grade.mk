# Speed grades

# clk_hi period and half period of each product, for the own checks
ifeq ($(GRADE),)
export CLK_HI_PERIOD = 11.111
else ifeq ($(GRADE),100)
export CLK_HI_PERIOD = 10.0
else ifeq ($(GRADE),compact)
export CLK_HI_PERIOD = 11.111
else
$(error GRADE is empty for the 90 MHz product, 100 for the 100 MHz grade or compact for the compact derivative, not $(GRADE))
endif

# The grade's logic power at tt, total less the SRAMs: 10% under
# release 1.2's 53.8 mW
LOGIC_POWER_LIMIT_MW = 48.4

# The grade's final layout and its sign-off name
GRADE_NAME = mousebird_pca_$(GRADE)
GRADE_RESULTS = $(CLOSE_RESULTS)
GRADE_DEF = $(CLOSE_DEF)
GRADE_GDS = $(CLOSE_RESULTS)/6_final.gds

# Closure of the routed grade
# Sign-off's extraction of the routed layout, then a balance of the
# clk_core branches on it, routed as the flow variant close
CLOSE_RESULTS = $(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NAME)/close
CLOSE_LOGS = $(FLOW_BUILD)/logs/$(PLATFORM)/$(DESIGN_NAME)/close
CLOSE_REPORTS = $(FLOW_BUILD)/reports/$(PLATFORM)/$(DESIGN_NAME)/close
CLOSE_DEF = $(STAGES)/close_final.def
CLOSE_RC = $(STAGES)/close_rc
CLOSE_TOLERANCE ?= 0.02
# The derivative's closure aims at its latest branch, not the median: at
# 80% density the east tap's branch ends 0.13 ns after the median on
# sign-off's parasitics with no delay cell to lose, which left 0.38 ns of
# skew against the 0.30 ns target
CLOSE_TARGET ?= $(if $(filter compact,$(GRADE)),3.04)
# Transition at a branch input, on the estimate, that no change may exceed:
# a clkbuf_1 that met 0.4 ns there reached 0.77 ns on the routed wire
CLOSE_MAX_SLEW ?= 0.4
# Hold margin of the repair after the balance, on sign-off's parasitics:
# the floor is 0.100 ns at ff, and a rebuild of the grade with release
# 1.2's duty pair left 0.098 ns on a scan shift path after the balance
CLOSE_HOLD_MARGIN ?= 0.13
# How far past its aim, on the estimate, a closure change may end a
# branch: unbounded in release 1.4's builds; the gated grade's first
# closure overshot one branch by 0.10 ns and missed the 3.2 ns plan
CLOSE_MAX_OVERSHOOT ?= $(if $(and $(filter 100,$(GRADE)),$(PORT_GATES)),0.02)
# Setup slack that delay added to a branch must leave to the paths that
# its sinks launch, on sign-off's parasitics: the gated products' floors
# (grade +0.3 ns, derivative +0.5 ns) and 0.05 ns for the difference to
# sign-off's own timing
CLOSE_SETUP_FLOOR ?= $(if $(PORT_GATES),$(if $(filter 100,$(GRADE)),0.35,0.55))
# The gated grade judges a change by both ends of each path that it
# moves, and keeps the worst path's slack: its worst path ran between two
# sample taps that were 0.16 to 0.21 ns early
CLOSE_SETUP_CAPTURES ?= $(if $(and $(filter 100,$(GRADE)),$(PORT_GATES)),1)
# Transition at the loads of a resized tap or gate copy, on the estimate,
# that no change may exceed: the sample taps' nets read within 0.03 ns of
# the estimate on sign-off's parasitics, and the limit is 0.75 ns. At 80%
# density an early sample tap needed a clkinv_8, whose net came to 0.52 ns.
CLOSE_MAX_DRIVER_SLEW ?= $(if $(and $(filter 100,$(GRADE)),$(PORT_GATES)),0.55)
# The same for a gate copy that drives registers itself: the tree aims
# its leaves at 0.2 ns at ss, and sign-off holds the registers' clock
# pins to 150 ps at tt, about 0.27 ns at ss
CLOSE_MAX_SINK_SLEW ?= $(if $(and $(filter 100,$(GRADE)),$(PORT_GATES)),0.25)
# Slew of a net that feeds a branch, projected on sign-off's parasitics,
# that a change may take it to: the late channel taps' net read 0.686 ns
# there against 0.563 ns on the estimate, and a faster delay cell on it
# was refused for 2 ps more on the estimate
CLOSE_MAX_TRUNK_SLEW ?= $(if $(and $(filter 100,$(GRADE)),$(PORT_GATES)),0.7)
# Where a late branch reaches its aim by no single change, whether it may
# take off or shrink its nearest cell and add a smaller one, and how much
# less an early end counts than a late one: the derivative's port gates
# hold single delay cells of up to 0.93 ns, and its latest SRAM pins kept
# 3.48 ns on sign-off's parasitics without these
CLOSE_PAIRS ?= $(if $(filter compact,$(GRADE)),1)
CLOSE_EARLY_WEIGHT ?= $(if $(filter compact,$(GRADE)),0.5,1)
# Whether the closure's hold buffers move beside their loads: at 80%
# density one of the derivative's, left at the driver, drove a 278 um scan
# hop at 0.89 ns of slew at ss
CLOSE_HOLD_AT_LOAD ?= $(if $(filter compact,$(GRADE)),1)
# The derivative's clk_hi leg is resized where the closure routes its
# changes. A NAND stage's rise-fall difference falls with its size at ss
# and rises at ff, the opposite of what the pin net's load does, so a
# nand2_4 for the leg's own mux gate takes the rise-fall difference at the
# mux output toward zero at both corners: the arc sums on sign-off's
# parasitics give clk_hi +0.0 ps at ss and -0.1 ps at ff, against +2.1 and
# -3.2 ps with the nand2_2
CLOSE_RESIZE ?= $(if $(filter compact,$(GRADE)),u_clock_mux.u_hi_gate=sky130_fd_sc_hd__nand2_4)
CLOSE_DELAY_CELLS = sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkbuf_1 \
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
CLOSE_SETTINGS = $(STAGES)/close_settings.txt

.PHONY: close close-rc close-settings-file

close: $(CLOSE_DEF) $(CLOSE_RESULTS)/6_final.gds
close-rc: $(CLOSE_RC)/parasitics/ss_100C_1v60.spef

$(CLOSE_SETTINGS): close-settings-file
	@mkdir -p $(dir $@)
	@echo "$(CLOSE_TOLERANCE) $(CLOSE_MAX_SLEW) $(CLOSE_TARGET) $(CLOSE_HOLD_MARGIN) $(CLOSE_DELAY_CELLS)$(if $(CLOSE_MAX_OVERSHOOT), $(CLOSE_MAX_OVERSHOOT))$(if $(CLOSE_SETUP_FLOOR), floor $(CLOSE_SETUP_FLOOR))$(if $(CLOSE_SETUP_CAPTURES), captures)$(if $(CLOSE_MAX_DRIVER_SLEW), driver $(CLOSE_MAX_DRIVER_SLEW) $(CLOSE_MAX_SINK_SLEW))$(if $(CLOSE_MAX_TRUNK_SLEW), trunk $(CLOSE_MAX_TRUNK_SLEW))$(if $(CLOSE_PAIRS), pairs)$(if $(filter-out 1,$(CLOSE_EARLY_WEIGHT)), early $(CLOSE_EARLY_WEIGHT))$(if $(CLOSE_HOLD_AT_LOAD), hold-at-load)$(if $(CLOSE_RESIZE), resize $(CLOSE_RESIZE))" > $@.tmp
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi
close-settings-file:

$(CLOSE_RC)/parasitics/ss_100C_1v60.spef: $(STAGES)/6_final.def $(RESULTS)/6_final.gds
	env -u CONSTRAINTS_DIR signoff run $(CONFIG) --only parasitics -D layout_def=$(STAGES)/6_final.def \
	  -D layout_gds=$(RESULTS)/6_final.gds --out $(CLOSE_RC) -j 4 > $(STAGES)/close_rc.log 2>&1 \
	  || { tail -20 $(STAGES)/close_rc.log; exit 1; }
	test -f $@

$(CLOSE_DEF) $(CLOSE_RESULTS)/6_final.gds: NUM_CORES = 8
$(CLOSE_DEF) $(CLOSE_RESULTS)/6_final.gds: $(CLOSE_RC)/parasitics/ss_100C_1v60.spef $(FLOW_MK_DIR)/close.tcl \
  $(FLOW_MK_DIR)/grade.mk $(FINAL_SCRIPTS) $(CLOSE_SETTINGS)
	rm -rf $(CLOSE_RESULTS) $(CLOSE_LOGS) $(CLOSE_REPORTS) $(STAGES)/close_final.* $(STAGES)/close.log
	mkdir -p $(CLOSE_RESULTS) $(CLOSE_LOGS)
	CLOSE_INPUT=$(RESULTS)/6_final.odb CLOSE_OUTPUT=$(CLOSE_RESULTS)/6_1_fill.odb CLOSE_REPORTS=$(STAGES) \
	CLOSE_SPEF_DIR=$(CLOSE_RC)/parasitics CLOSE_TOLERANCE=$(CLOSE_TOLERANCE) CLOSE_TARGET=$(CLOSE_TARGET) \
	CLOSE_DELAY_CELLS="$(CLOSE_DELAY_CELLS)" CLOSE_MAX_SLEW=$(CLOSE_MAX_SLEW) CLOSE_HOLD_MARGIN=$(CLOSE_HOLD_MARGIN) \
	CLOSE_MAX_OVERSHOOT=$(CLOSE_MAX_OVERSHOOT) CLOSE_SETUP_FLOOR=$(CLOSE_SETUP_FLOOR) CLOSE_SETUP_CAPTURES=$(CLOSE_SETUP_CAPTURES) \
	CLOSE_MAX_DRIVER_SLEW=$(CLOSE_MAX_DRIVER_SLEW) CLOSE_MAX_SINK_SLEW=$(CLOSE_MAX_SINK_SLEW) CLOSE_MAX_TRUNK_SLEW=$(CLOSE_MAX_TRUNK_SLEW) \
	CLOSE_PAIRS=$(CLOSE_PAIRS) CLOSE_EARLY_WEIGHT=$(CLOSE_EARLY_WEIGHT) CLOSE_HOLD_AT_LOAD=$(CLOSE_HOLD_AT_LOAD) CLOSE_RESIZE="$(CLOSE_RESIZE)" \
	  $(call pnr_run,$(FLOW_MK_DIR)/close.tcl) > $(STAGES)/close.log 2>&1 || { tail -20 $(STAGES)/close.log; exit 1; }
	grep -E '^close:' $(STAGES)/close.log
	$(ORFS_MAKE) FLOW_VARIANT=close KLAYOUT_TECH_FILE=$(FLOW_BUILD)/views/$(PLATFORM).lyt do-6_report do-gds \
	  > $(STAGES)/close_views.log 2>&1 || { tail -20 $(STAGES)/close_views.log; exit 1; }
	$(KLAYOUT) -zz -rd in_gds=$(CLOSE_RESULTS)/6_1_merged.gds -rd out_gds=$(CLOSE_RESULTS)/6_final.gds \
	  -r $(FLOW_MK_DIR)/gds_pins.py > $(CLOSE_LOGS)/6_gds_pins.log 2>&1 || { cat $(CLOSE_LOGS)/6_gds_pins.log; exit 1; }
	cat $(CLOSE_LOGS)/6_gds_pins.log
	STAGE_DB=$(CLOSE_RESULTS)/6_final.odb STAGE_DEF=$(CLOSE_DEF) \
	  $(call pnr_run,$(FLOW_MK_DIR)/write_def.tcl) > $(STAGES)/close_final.def.log 2>&1 \
	  || { tail -5 $(STAGES)/close_final.def.log; exit 1; }
	export CLOCK_TREE_BUILT=1 EXTRACT=1; for corner in slow fast; do for mode in $(MODES); do \
	  STAGE_DB=$(CLOSE_RESULTS)/6_final.odb MODE=$$mode CORNER=$$corner REPORT=$(STAGES)/close_final.timing.$$mode.$$corner.rpt \
	  $(call pnr_run,$(FLOW_MK_DIR)/timing.tcl) > $(STAGES)/close_final.timing.$$mode.$$corner.log 2>&1 || exit 1; \
	  grep -E '^timing:' $(STAGES)/close_final.timing.$$mode.$$corner.rpt; done; done

# The grade's hand-off views come from its own layout and sign-off run
ifneq ($(GRADE),)
HANDOFF_NAME = $(GRADE_NAME)
HANDOFF_DEF = $(GRADE_DEF)
HANDOFF_GDS = $(GRADE_GDS)
endif

# The grade's latest clk_core leaf at ss in func_hi after the closure
# stage (make clock-report), behind a channel copy of the FIFO's storage
# gate, for the timed switchover and the stage table. The derivative
# takes the same register; its latest sink is an SRAM clock pin.
ifneq ($(GRADE),)
TIMED_LEAF = u_async_fifo.storage[6][38]$$_DFFE_PP_/CLK
DUTY_STAGE_LEAF = u_async_fifo.storage[6][38]$$_DFFE_PP_/CLK
endif

# Picture of each product's routed layout for the documents: release
# 1.1's in doc/layout.png, a grade's in doc/layout_GRADE.png
ifeq ($(GRADE)$(ECO),gated)
PICTURE_SOURCE = $(GATE_DEF)
PICTURE_FILE = $(PROJECT_DIR)/doc/layout_gated.png
PICTURE_AREA = $(GATE_PICTURE_AREA)
else ifeq ($(GRADE),)
PICTURE_SOURCE = $(DUTY_DEF)
PICTURE_FILE = $(PROJECT_DIR)/doc/layout.png
else
PICTURE_SOURCE = $(CLOSE_DEF)
PICTURE_FILE = $(PROJECT_DIR)/doc/layout_$(GRADE).png
endif
picture: $(PICTURE_SOURCE) $(PROJECT_DIR)/scripts/layout_picture.tcl
	PICTURE_DEF=$(PICTURE_SOURCE) PICTURE_PNG=$(PICTURE_FILE) PICTURE_WIDTH=800 PICTURE_AREA="$(PICTURE_AREA)" \
	PICTURE_LEFS="$(FLOW_HOME)/platforms/$(PLATFORM)/lef/sky130_fd_sc_hd.tlef \
	  $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(ADDITIONAL_LEFS)" \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit $(PROJECT_DIR)/scripts/layout_picture.tcl
