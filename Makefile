# Mousebird-PCA

SHELL := /bin/bash
PROJECT_DIR := $(abspath .)
CONFIG := signoff/mousebird_pca.toml
SIGNOFF_CORES ?= 8
PYTHON ?= python3

include tools/tools.mk
include flow/flow.mk

.PHONY: ci model cases-check bench function early floorplan-check switchover switchover-fault

# Checks that CI runs on every landing
ci: model cases-check function place early floorplan-check equiv

# Reference model self-check
model:
	$(PYTHON) model/check_model.py

# Regenerate the cases into the build folder and compare them with the committed ones
cases-check:
	rm -rf build/cases
	mkdir -p build/cases
	CASE_DIR=$(PROJECT_DIR)/build/cases $(PYTHON) model/cases.py > build/cases/cases.log
	diff -r -x __pycache__ tests/cases build/cases --exclude=cases.log
	@echo "cases-check: the committed cases equal the generator's output"

# Testbench on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_CORES)

# Testbench, coverage and mutants
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(SIGNOFF_CORES)

# Constraints and taps on the placed design
early: $(STAGES)/3_place.def
	signoff run $(CONFIG) --early $(STAGES)/3_place.def --out build/signoff/early -j $(SIGNOFF_CORES)

# Floorplan and scan targets on the placed design
floorplan-check: $(STAGES)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --def $(STAGES)/3_place.def --netlist $(SYNTH_NETLIST_FILES) --config flow/config.mk --lef $(ADDITIONAL_LEFS)

# Clock switchover on the RTL, and once with the interlock removed, which must fail
switchover:
	tests/switchover/run.sh --simulator verilator

switchover-fault:
	! tests/switchover/run.sh --simulator verilator --fault interlock
	@echo "switchover-fault: the check fails without the interlock, as it must"

# Hand-off views of the final layout, each timing view in a session of its own
HANDOFF = build/handoff
.PHONY: handoff
handoff: $(STAGES)/6_final.def
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	for corner in slow fast; do \
	  echo "handoff: views at the $$corner corner"; \
	  HANDOFF_DEF=$(STAGES)/6_final.def HANDOFF_CORNER=$$corner HANDOFF_OUT=$(HANDOFF) \
	  openroad -exit -no_init -threads 4 flow/handoff.tcl > $(HANDOFF)/handoff.$$corner.log 2>&1 || { tail -20 $(HANDOFF)/handoff.$$corner.log; exit 1; }; \
	  grep '^handoff:' $(HANDOFF)/handoff.$$corner.log; \
	done
	cp $(RESULTS)/6_final.gds $(HANDOFF)/mousebird_pca.gds
	cp constraints/*.sdc $(HANDOFF)/
	@echo "handoff: views in $(HANDOFF)"
