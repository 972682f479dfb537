# Equivalence of the placed netlist with the product's RTL (the patched
# copy for a product with port gates)

# Synthesis keeps its inner stages beside the netlist as hints for eqcheck
SYNTH_STAGES = $(dir $(SYNTH_NETLIST_FILES))stages

EQUIV_DIR = $(PROJECT_DIR)/build/equiv$(if $(GRADE),_$(GRADE))
EQUIV_SCRIPT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/equiv.sh
EQUIV_THREADS ?= 8
EQUIV_WALL_S ?= 1200

# The chains drive the scan outputs, which the RTL ties low, and scan_en
# holds every scan flop on its functional input
EQUIV_CMD = EQUIV_DIR=$(EQUIV_DIR) TOP=$(DESIGN_NAME) \
  RTL_SOURCES="$(PRODUCT_RTL_SOURCES)" RTL_INCLUDE=$(PRODUCT_RTL_DIR) LIBS="$(SLOW_LIB_FILES)" \
  SYNTH_STAGES=$(SYNTH_STAGES) STAGE_DB=$(RESULTS)/3_place.odb \
  NETLIST_SCRIPT=$(PROJECT_DIR)/flow/write_netlist.tcl PNR_RUN="$(call pnr_run,)" \
  DESIGN_JSON=$(PROJECT_DIR)/$(if $(filter 100,$(GRADE)),design_100.json,$(if $(PORT_GATES),design_gated.json,design.json)) \
  SYNTH=$(SYNTH) EQUIV=$(EQUIV) \
  THREADS=$(EQUIV_THREADS) WALL_S=$(EQUIV_WALL_S) CONSTANTS="scan_en: 0" REMOVED_PORTS=scan_out \
  $(EQUIV_SCRIPT)

# Keep the including Makefile's default goal
equiv_default_goal := $(.DEFAULT_GOAL)

.PHONY: equiv equiv-fault

equiv: place
	$(EQUIV_CMD)

# Swap one gate in a copy of the netlist, which must fail
equiv-fault: EQUIV_DIR = $(PROJECT_DIR)/build/equiv$(if $(GRADE),_$(GRADE))/fault
equiv-fault: place
	FAULT=1 $(EQUIV_CMD)

.DEFAULT_GOAL := $(equiv_default_goal)
