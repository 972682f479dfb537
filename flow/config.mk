# Mousebird-PCA layout settings

export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Product: GRADE is empty for the 90 MHz product (releases 1.0 and 1.1),
# 100 for the 100 MHz grade, which builds the same RTL with the same
# scripts in a folder of its own against the grade's constraints, or
# compact for the compact derivative, which builds the 90 MHz netlist
# against the 90 MHz constraints on a smaller outline of its own
# These are set here and not taken from the environment, so that a make
# of one product started from the make of another builds its own.
# Since release 1.6 the grade and the derivative build the patched RTL of
# the SRAM port clock gating (eco/gate.patch), with the 16 port gates
# designed into their layouts; UNGATED=1 selects release 1.4's ungated
# builds of either, in a folder of their own.
export GRADE ?=
export UNGATED ?=
# Every product sets each variable that it exports, empty where it has no
# setting, since a product's make started from another product's make
# (make signoff, or a grade's make of release 1.1) inherits that make's
# exports. make product-env compares them.
ifeq ($(GRADE),)
export FLOW_BUILD = $(PROJECT_DIR)/build/flow
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints
else ifeq ($(GRADE),compact)
export FLOW_BUILD = $(PROJECT_DIR)/build/flow_$(GRADE)$(if $(UNGATED),_ungated)
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints
else
export FLOW_BUILD = $(PROJECT_DIR)/build/flow_$(GRADE)$(if $(UNGATED),_ungated)
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints/grade_$(GRADE)
endif
ifneq ($(GRADE),)
export PORT_GATES = $(if $(UNGATED),,1)
else
export PORT_GATES =
endif
ifndef SYNTH
include $(PROJECT_DIR)/tools/tools.mk
endif

export PLATFORM = sky130hd
export DESIGN_NAME = mousebird_pca
export DESIGN_NICKNAME = mousebird_pca
export WORK_HOME = $(FLOW_BUILD)
export NUM_CORES = 8

# Synthesis; the compact derivative takes the 90 MHz netlist of its RTL:
# release 1.1's, or ungated, or the patched RTL's (make gated-synth)
ifeq ($(GRADE),compact)
ifeq ($(PORT_GATES),)
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/flow/synth/mousebird_pca.v
else
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/gated/synth/mousebird_pca.v
endif
else
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/mousebird_pca.v
endif
# Before the clock tree, a product with port gates reads its constraints
# through a copy that gives the gates' CLK pins an early clock latency
# (flow/port_gate_latency.sdc); the tree's stage takes it off again.
# Release 1.0's layout, which release 1.5's ECO gates at the SRAM pins,
# gives the SRAM clock pins such a latency instead
# (flow/sram_clock_latency.sdc)
ifeq ($(PORT_GATES)$(GRADE),)
export SRAM_CLOCK_LATENCY = -0.4
export FLOW_SDC = $(FLOW_BUILD)/constraints/func_hi.sdc
else ifeq ($(PORT_GATES),)
export SRAM_CLOCK_LATENCY =
export FLOW_SDC = $(CONSTRAINTS_DIR)/func_hi.sdc
else
export SRAM_CLOCK_LATENCY =
export FLOW_SDC = $(FLOW_BUILD)/constraints/func_hi.sdc
endif
export SDC_FILE = $(FLOW_SDC)

# SRAM views, run-time copies with the changes that the flow needs
export SRAM_MASTER = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export ADDITIONAL_LEFS = $(FLOW_BUILD)/views/$(SRAM_MASTER).lef
export ADDITIONAL_LIBS = $(FLOW_BUILD)/views/$(SRAM_MASTER)_TT_1p8V_25C.lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_MASTER).gds

# Corners
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met4

# SRAM field, x in um of a reference core 2855 um wide
export SRAM_REFERENCE_WIDTH = 2855
export SRAM_COLUMN_X = 740
export SRAM_CHANNEL = 160
export SRAM_CHANNEL_DENSITY = 25
export SRAM_ROW_GAP = 60
export SRAM_HALO = 5

# The compact derivative's outline (doc/spec.rst, section Compact
# derivative): the SRAM field of 1,526.2 x 1,846.2 um with 450 um west of
# it for the pins, the clock mux and the sample path, an 84 um east strip
# and 75 um above and below, snapped to sites and rows; release 1.1's
# field arrangement, with the west column at 450 um of the core's width.
# Floorplan attempts 1 and 2 overflowed global routing in the south
# margin under the west column and then beside the readout pins, so the
# margins are capped at 30% density, the east strip is 20 um wider than
# planned and the readout pins stand at twice the pitch.
ifeq ($(GRADE),compact)
export SRAM_MARGIN_DENSITY = $(COMPACT_MARGIN_DENSITY)
export PIN_READOUT_PITCH = $(COMPACT_READOUT_PITCH)
export FLOORPLAN_CORE_SIZE = $(COMPACT_CORE_SIZE)
export SRAM_REFERENCE_WIDTH = $(firstword $(COMPACT_CORE_SIZE))
export SRAM_COLUMN_X = $(COMPACT_WEST)
export READOUT_REGION = $(PORT_GATES)
export READOUT_REGION_WIDTH = $(COMPACT_READOUT_REGION_WIDTH)
export READOUT_REGION_CELLS = $(COMPACT_READOUT_REGION_CELLS)
else
export SRAM_MARGIN_DENSITY =
export PIN_READOUT_PITCH =
export FLOORPLAN_CORE_SIZE =
export READOUT_REGION =
export READOUT_REGION_WIDTH =
export READOUT_REGION_CELLS =
endif
COMPACT_READOUT_REGION_WIDTH ?= 15
COMPACT_READOUT_REGION_CELLS ?= ^u_async_fifo\.rd_(data|last|valid)
COMPACT_WEST ?= 450
COMPACT_CORE_SIZE ?= 2060.34 1996.48
COMPACT_MARGIN_DENSITY ?= 30
COMPACT_READOUT_PITCH ?= 6.8
COMPACT_UTILIZATION = 64.0
COMPACT_ASPECT = 1.032
export MACRO_PLACE_HALO = $(SRAM_HALO) $(SRAM_HALO)
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl

# Clock mux beside the clock pins
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/regions.tcl
export CLOCK_MUX_FENCE_WIDTH = 40
# The grade's fence is half as tall: on the RTL with the readout's queue
# the placer spread the mux's clock path over 68 um of it, and clk_core
# left the mux 0.18 ns later than in release 1.7, which the whole tree
# then carried. The derivative's is as tall as the grade's: at 80%
# density its mux settled 20 to 40 um north of the clock pins in the 80 um
# fence, and the longer clk_hi and clk_lo nets put the mux output's rise
# 10.7 and 12.2 ps behind its fall at ss (make duty-stages, limit 5 ps).
export CLOCK_MUX_FENCE_HEIGHT = $(if $(filter 100 compact,$(GRADE)),40,80)

# The grade's layout carries the mux's duty-cycle correction of release
# 1.1 (eco/duty.mk): an inverter pair ahead of the functional clock gate,
# inserted at the floorplan and placed in the mux fence. Of the pairs
# measured on the grade's routed layouts, release 1.2's (inv_6 and
# clkinv_4, worst leg 7.1 ps) beat release 1.3's (inv_4 and clkinv_4,
# 11.0 ps). The derivative's pair is chosen from the stage table of its
# own routed layout.
ifeq ($(GRADE),)
export DUTY_PAIR =
else ifeq ($(GRADE),compact)
export DUTY_PAIR = $(COMPACT_DUTY_PAIR) u_clock_mux.u_func_gate/A
else
export DUTY_PAIR = sky130_fd_sc_hd__inv_6 sky130_fd_sc_hd__clkinv_4 u_clock_mux.u_func_gate/A
endif
# The stage table's ranking moves with the layout by several ps: inv_2 and
# clkinv_4, first on release 1.7's derivative at an estimated 4.1 ps,
# measured -8.4 ps at ss on a layout of the readout's queue and -6.8 ps at
# ff on another, where inv_2 and clkinv_2 ranked at 1.4 and 6.7 ps. Both
# are faster than inv_6 and clkinv_4, by 44 and 56 ps at ss.
COMPACT_DUTY_PAIR ?= sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__clkinv_2

# The trunk feeds the clock gates from lighter stops and keeps each
# gate's loads within 300 um, in every product. Release 1.7's release 1.0
# had one hub for its eleven channel gates and no span bound: a pipeline
# gate copy took 27 loads over 420 um, its branch ended at 3.070 ns on the
# estimate, 0.23 ns after the latest register tap, and the balance delayed
# every branch to it. A span bound alone split that cluster into small
# copies whose load on the hub made the channel's gated branches later.
# The derivative keeps them within 150 um: a FIFO copy whose loads lay in
# two groups 280 um apart got a tree of three stages, 0.12 ns later than
# any other branch.
export CLOCK_GATE_FEEDS = split
export CLOCK_GATE_SPAN = $(if $(filter compact,$(GRADE)),150,300)

# Release 1.0 and the derivative hang the east strip's gates on two trunk
# stops (flow/clock_trunk.tcl). Release 1.0 also puts each clock leg's
# buffer and the other loads of the leg's pin beside the leg's mux gate
# (flow/clock_tree.tcl), which keeps the two legs alike for the duty-cycle
# ECO.
export CLOCK_EAST_GATE_STOPS = $(if $(filter 100,$(GRADE)),,1)
ifeq ($(GRADE),)
export CLOCK_LEG_AT_GATE = 1
else
export CLOCK_LEG_AT_GATE =
endif

# Power; with port gates, the floorplan's last step then places each
# gate at its SRAM pin, fixed, before global placement
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
ifeq ($(PORT_GATES),)
export POST_PDN_TCL = $(FLOW_DIR)/supply_pins.tcl
else
export POST_PDN_TCL = $(FLOW_DIR)/port_gates.tcl
endif
# The port gate's cell, its distance from the macro's edge, the most that
# its CLK pin may stand from the SRAM pin, and the early latency of its
# CLK pin on ideal clocks (about the gate's stage at ss)
export PORT_GATE_CELL ?= sky130_fd_sc_hd__sdlclkp_2
export PORT_GATE_DISTANCE ?= 12
export PORT_GATE_REACH ?= 20
export PORT_GATE_LATENCY ?= -0.3
# Each port gate's own tap, beside it on a trunk stop (flow/clock_trunk.tcl)
export PORT_TAP_BUFFER ?= sky130_fd_sc_hd__clkbuf_2
export PORT_TAP_INVERTER ?= sky130_fd_sc_hd__clkinv_2
# The derivative's port taps hang on trunk stops of their own, not on the
# register taps' stops (clock_trunk.tcl)
ifeq ($(GRADE)$(PORT_GATES),compact1)
export PORT_TAP_STOPS = 1
else
export PORT_TAP_STOPS =
endif
export PWR_NETS_VOLTAGES = VPWR 1.8
export GND_NETS_VOLTAGES = VGND 0.0

# Scan
export SCAN ?= 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Placement
# The grade packs its cells at 80% density. Its logic power at tt is
# mostly the switching of wires (leaf nets, repair buffers, trunk), and at
# 50% the cells, 8% of the core, spread over twice their own area. On
# release 1.8's netlist the tree stage's estimate fell from 55.10 to
# 53.14 mW at 80% (53.53 mW at 70%), setup after the tree rose from +0.63
# to +0.80 ns and the router left no violation.
# The derivative, whose cells already cover 26% of the free core outside
# the SRAMs, also packs them at 80%: its tree stage's estimate fell from
# 52.43 to 49.29 mW (49.71 mW at 70%, 51.18 mW at 60%), and its global
# route left 5 gcell edges over the adjusted capacity, all with free
# tracks, against 1 at 50%.
export PLACE_DENSITY = $(if $(filter 100 compact,$(GRADE)),0.80,0.50)
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl

# Clock tree and repair behind it
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 24 $(CLOCK_TREE_OPTIONS) \
  $(if $(filter compact,$(GRADE)),-buf_list {$(COMPACT_CLOCK_TREE_CELLS)})
# The derivative builds its trees from clock buffers and inverters alone.
# Left to every buffer of the kit, the channel taps' trees took buf_12 and
# buf_16 cells, which draw 14 and 19 uW of internal power each at tt,
# where the sample taps' inverters draw 2 to 5 uW; the tree's estimate of
# power at tt fell by 0.16 mW without them.
COMPACT_CLOCK_TREE_CELLS = $(addprefix sky130_fd_sc_hd__,clkbuf_2 clkbuf_4 clkbuf_8 clkinv_2 clkinv_4 clkinv_8 clkinv_16 \
  inv_2 inv_4 inv_6 inv_8 inv_12 inv_16)
export CLOCK_INVERTER_CELL = sky130_fd_sc_hd__clkinv_16
export CLOCK_BUFFER_CELL = sky130_fd_sc_hd__clkbuf_16
export CLOCK_GATE_CELL = sky130_fd_sc_hd__sdlclkp_4
export CLOCK_TAP_SINKS = sample 800 channel 64 east 64
# The channel and east taps of the grade and the derivative, 40 to 60
# sinks each at the far ends of the trunk's longest nets, are clkinv_4
# (flow/clock_trunk.tcl)
export CLOCK_TAP_INVERTERS = $(if $(filter 100 compact,$(GRADE)),channel sky130_fd_sc_hd__clkinv_4 east sky130_fd_sc_hd__clkinv_4)
export CLOCK_GATE_CLUSTER = 48
export CLOCK_BALANCE_TOLERANCE = 0.04
export CLOCK_DELAY_CELLS = sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2 \
  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_16
export INSERTION_BUDGET = 3.5
export SKEW_BUDGET = 0.6
# The grade's closure stage and routing take about 0.07 ns of hold at ff
# from the tree's estimate, so its hold repair aims 0.05 ns further
export HOLD_SLACK_MARGIN = $(if $(GRADE),0.2,0.15)
# Release 1.0's repairs aim setup at 0.95 ns on the placement estimate,
# which reads about 0.2 ns above the routed figure. On the RTL of the
# readout's two-word queue, release 1.1 then had +1.287 ns of setup and
# +0.132 ns of hold on sign-off's parasitics, against +1.051 and +0.119 ns
# with 0.05, for 0.5 mW more at tt. The grades close on sign-off's
# parasitics in their own stage.
ifeq ($(GRADE),)
export SETUP_SLACK_MARGIN = 0.95
else ifeq ($(GRADE),compact)
export SETUP_SLACK_MARGIN = 0.55
else
export SETUP_SLACK_MARGIN = 0.05
endif
# The derivative's floorplan repairs to 0.55 ns, which keeps release
# 1.8's placement, mux and trunk: 0.05 there moved the balance target,
# left clk_core at 3.240 / 3.263 ns after the closure and setup at
# +0.488 ns on sign-off's parasitics. Behind the tree it repairs to 0.3 ns,
# and the 16 port gates' enables keep 0.55 ns in the flow's own
# constraints (flow/port_gate_margin.sdc): with the readout's queue the
# core reset reaches the Q read gates' enables through 7 ns of repeaters,
# and their clock-gating setup read +0.42 ns after routing with 0.05. A
# margin of 0.55 on the whole block cost 0.13 mW at tt on the tree's and
# the global route's estimates.
ifeq ($(GRADE),compact)
export TREE_SETUP_SLACK_MARGIN = 0.3
export PORT_GATE_SETUP_MARGIN = 0.25
else
export TREE_SETUP_SLACK_MARGIN =
export PORT_GATE_SETUP_MARGIN =
endif
# Weight of power against area in the repairs behind the tree
# (tools/repair_settings.tcl): for the derivative 1 % of power is worth
# 1 % of area, which took 0.33 mW off the tree's estimate of power at tt
export REPAIR_POWER_WEIGHT = $(if $(filter compact,$(GRADE)),1)
# Release 1.0's repairs keep a tenth of each slew limit in hand: without
# it one routed net of release 1.7's layout read 0.77 ns at ss on
# sign-off's parasitics against 0.75 ns. The grade and the derivative
# keep none; their closure stage works on those parasitics.
ifeq ($(GRADE),)
export SLEW_MARGIN = 10
else
export SLEW_MARGIN =
endif

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# Detailed route and fill
export USE_FILL = 1
