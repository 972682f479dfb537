# Team tools

SYNTH = /usr/local/bin/gatesyn
PNR = /usr/local/bin/laypnr
SIM = /usr/local/bin/poppy
EQUIV = /usr/local/bin/eqcheck

# The layout flow runs its steps in the router
export OPENROAD_EXE = $(PNR)

# Settings of the router's own for the repairs behind the tree
export REPAIR_SETTINGS_TCL := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/repair_settings.tcl

# Bound each tap tree's skew, leave the gate copies to flow/clock_trunk.tcl
# and the mux gates uncopied, and aim the leaves at 200 ps of slew at ss
export CLOCK_TREE_OPTIONS = -max_skew 0.4 -no_gate_clones -max_slew 0.2

# Synthesis reads the slow corner and the SRAM view, the SRAM last
SYNTH_THREADS ?= 4
SYNTH_SCRIPT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/synth.tcl
SYNTH_CMD = SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SDC_DIR="/opt/signoff $(PROJECT_DIR)/constraints" SYNTH_STAGES=$(SYNTH_STAGES) \
  $(SYNTH) $(SYNTH_SCRIPT)

# Run a script in the router: $(call pnr_run,SCRIPT)
pnr_run = $(PNR) -exit -no_init -threads $(NUM_CORES) $(1)

# Print the cell count and the timing estimate of a synthesis log
synth_summary = grep -E 'cells, [0-9]+ of them registers|^Note: \[FLOW-04[04]\]' $(1) || true

include $(dir $(lastword $(MAKEFILE_LIST)))equiv.mk
