# Readout FIFO reset test

FIFO_BUILD = $(PROJECT_DIR)/build/fifo
FIFO_SOURCE ?= rtl/pca_async_fifo.sv
FIFO_RUN = SIM=$(SIM) SIM_HOOK=$(PROJECT_DIR)/tools/sim_hook.sh FIFO_PLUSARGS="$(FIFO_PLUSARGS)" tests/fifo/run.sh

.PHONY: fifo-reset fifo-reset-fault

# The FIFO of rtl/, or another with FIFO_SOURCE=FILE
fifo-reset:
	$(FIFO_RUN) $(FIFO_SOURCE) $(FIFO_BUILD)/rtl

# A copy with both pointer copies back at two stages must fail every reset
# case, and still finish the rate case
fifo-reset-fault:
	rm -rf $(FIFO_BUILD)/fault
	mkdir -p $(FIFO_BUILD)/fault
	$(PYTHON) tests/fifo/two_stage_copy.py $(FIFO_SOURCE) $(FIFO_BUILD)/fault/pca_async_fifo.sv
	! $(FIFO_RUN) $(FIFO_BUILD)/fault/pca_async_fifo.sv $(FIFO_BUILD)/fault
	@for result in 'FAIL fifo core idle' 'FAIL fifo core readout' 'FAIL fifo sys' 'PASS fifo rate'; do \
	  grep -q "^$$result:" $(FIFO_BUILD)/fault/fifo.log \
	    || { echo "fifo-reset-fault: no '$$result' line in $(FIFO_BUILD)/fault/fifo.log"; exit 1; }; \
	done
	@echo "fifo-reset-fault: every reset case fails with two-stage pointer copies, as it must"
