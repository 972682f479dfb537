# Readout pace test

READOUT_BUILD = $(PROJECT_DIR)/build/readout
READOUT_SOURCE ?= rtl/pca_readout.sv
READOUT_RUN = SIM=$(SIM) SIM_HOOK=$(PROJECT_DIR)/tools/sim_hook.sh tests/readout/run.sh

.PHONY: readout-pace readout-pace-fault

# The readout of rtl/, or another with READOUT_SOURCE=FILE
readout-pace:
	$(READOUT_RUN) $(READOUT_SOURCE) $(READOUT_BUILD)/rtl

# A copy whose reads wait for the FIFO's room must leave empty cycles in
# every clk_lo case and the margin case and none in the clk_hi case
readout-pace-fault:
	rm -rf $(READOUT_BUILD)/fault
	mkdir -p $(READOUT_BUILD)/fault
	$(PYTHON) tests/readout/no_run_ahead.py $(READOUT_SOURCE) $(READOUT_BUILD)/fault/pca_readout.sv
	! $(READOUT_RUN) $(READOUT_BUILD)/fault/pca_readout.sv $(READOUT_BUILD)/fault
	@for result in 'FAIL readout clk_core 16.667 ns, clk_sys 19.980 ns' 'FAIL readout clk_core 16.667 ns, clk_sys 19.990 ns' \
	  'FAIL readout clk_core 16.749 ns, clk_sys 20.008 ns' 'FAIL readout clk_core 16.667 ns, clk_sys 20.000 ns' \
	  'FAIL readout clk_core 18.000 ns, clk_sys 19.980 ns' \
	  'PASS readout clk_core 11.111 ns, clk_sys 19.980 ns'; do \
	  grep -q "^$$result:" $(READOUT_BUILD)/fault/readout.log \
	    || { echo "readout-pace-fault: no '$$result' line in $(READOUT_BUILD)/fault/readout.log"; exit 1; }; \
	done
	@echo "readout-pace-fault: the copy without run-ahead leaves empty cycles at clk_lo and none at clk_hi, as it must"
