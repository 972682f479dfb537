# Four-state simulation of the RTL in Poppy

.PHONY: fourstate fourstate-fault

fourstate:
	SIM=$(SIM) BUILD_DIR=$(OWN_BUILD)/fourstate tools/fourstate.sh

# Leave out the core reset, so that the core's outputs stay unknown: must fail
fourstate-fault:
	! SIM=$(SIM) BUILD_DIR=$(OWN_BUILD)/fourstate_fault FOURSTATE_DEFINES=+define+FAULT_NO_CORE_RESET \
	  tools/fourstate.sh
	grep -q '^ERROR .*core_ready is x' $(OWN_BUILD)/fourstate_fault/fourstate.log
	@echo "fourstate-fault: the run fails without the core reset, as it must"

# Take the tie of scan_out out of a copy of the RTL, so that the 16 scan
# outputs are undriven at the ports: must fail on scan_out
FOURSTATE_SCAN_FAULT = $(OWN_BUILD)/fourstate_scan_fault
.PHONY: fourstate-scan-fault
fourstate-scan-fault:
	rm -rf $(FOURSTATE_SCAN_FAULT) && mkdir -p $(FOURSTATE_SCAN_FAULT)
	cp -r rtl $(FOURSTATE_SCAN_FAULT)/rtl
	$(PYTHON) scripts/plant_fault.py rtl/mousebird_pca.sv $(FOURSTATE_SCAN_FAULT)/rtl/mousebird_pca.sv \
	  "  assign scan_out = '0;" ""
	! SIM=$(SIM) BUILD_DIR=$(FOURSTATE_SCAN_FAULT) RTL_DIR=$(FOURSTATE_SCAN_FAULT)/rtl tools/fourstate.sh
	grep -q -E '^ERROR .*scan_out is x{16} at' $(FOURSTATE_SCAN_FAULT)/fourstate.log
	@echo "fourstate-scan-fault: the run fails with scan_out undriven, as it must"
