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
