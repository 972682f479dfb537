# Team tools

SYNTH = /usr/local/bin/gatesyn
PNR = /usr/local/bin/laypnr
SIM = /usr/local/bin/poppy
EQUIV = /usr/local/bin/eqcheck

# The layout flow runs its steps in the router
export OPENROAD_EXE = $(PNR)

# Bound the tree's skew, and keep the clock mux gates uncopied
export CLOCK_TREE_OPTIONS = -max_skew 0.4 -no_gate_clones

# Synthesis reads the slow corner and the SRAM view, the SRAM last
SYNTH_THREADS ?= 4
SYNTH_SCRIPT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/synth.tcl
SYNTH_CMD = SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SDC_DIR=/opt/signoff $(SYNTH) $(SYNTH_SCRIPT)

# Run a script in the router: $(call pnr_run,SCRIPT)
pnr_run = $(PNR) -exit -no_init -threads $(NUM_CORES) $(1)

# Print the cell count and the timing estimate of a synthesis log
synth_summary = grep -E 'cells, [0-9]+ of them registers|^Note: \[FLOW-04[04]\]' $(1) || true
