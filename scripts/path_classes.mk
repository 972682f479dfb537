# Path classes of a layout at the 100 MHz grade

# The layout and its parasitics have no place in this tree, so give both:
# make path-classes PATH_DEF=LAYOUT.def PATH_SPEF_DIR=FOLDER, where FOLDER
# holds one SPEF per corner named after the corner
PATH_DEF ?=
PATH_SPEF_DIR ?=
PATH_MODE ?= func_hi
PATH_COUNT ?= 50
PATH_CONSTRAINTS_DIR ?= $(PROJECT_DIR)/constraints/grade_100
PATH_BUILD = $(PROJECT_DIR)/build/own_100/paths

.PHONY: path-classes path-classes-fault path-inputs

# Time one corner: $(call path_run,CORNER,DELAY,TAG,EXTRA,FOLDER[,SPEF_DIR])
path_run = MODE=$(PATH_MODE) CORNER=$(1) PATH_DELAY=$(2) PATH_COUNT=$(PATH_COUNT) $(4) \
  CORNER_LIBS="$(if $(filter $(FAST_CORNER),$(1)),$(FAST_LIB_FILES),$(SLOW_LIB_FILES))" \
  LAYOUT_DEF=$(PATH_DEF) LAYOUT_LEFS="$(CELL_LEFS) $(ADDITIONAL_LEFS)" SPEF=$(or $(6),$(PATH_SPEF_DIR))/$(1).spef \
  CONSTRAINTS_DIR=$(PATH_CONSTRAINTS_DIR) REPORT=$(5)/$(PATH_MODE).$(1).$(3).rpt \
  timeout 900 $(call pnr_run,$(PROJECT_DIR)/scripts/path_classes.tcl) > $(5)/$(PATH_MODE).$(1).$(3).log 2>&1

path-inputs:
	@if [ -z "$(PATH_DEF)" ] || [ -z "$(PATH_SPEF_DIR)" ]; then \
	  echo "path-classes: give the layout and its parasitics, PATH_DEF=LAYOUT.def PATH_SPEF_DIR=FOLDER"; exit 1; fi

# Worst setup paths at the slow corner, classed, and hold at the fast
# corner to the same endpoints and from the sample inputs
path-classes: NUM_CORES = 4
path-classes: path-inputs $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS)
	@mkdir -p $(PATH_BUILD)
	@echo "path-classes: setup at $(SLOW_CORNER)"
	@$(call path_run,$(SLOW_CORNER),max,setup,,$(PATH_BUILD)) \
	  || { tail -5 $(PATH_BUILD)/$(PATH_MODE).$(SLOW_CORNER).setup.log; exit 1; }
	@grep '^paths:' $(PATH_BUILD)/$(PATH_MODE).$(SLOW_CORNER).setup.log
	$(PYTHON) scripts/path_classes.py $(PATH_BUILD)/$(PATH_MODE).$(SLOW_CORNER).setup.rpt --count $(PATH_COUNT) \
	  --endpoints $(PATH_BUILD)/$(PATH_MODE).endpoints.txt > $(PATH_BUILD)/$(PATH_MODE).endpoints.log \
	  || { tail -3 $(PATH_BUILD)/$(PATH_MODE).endpoints.log; exit 1; }
	@echo "path-classes: hold at $(FAST_CORNER) to the same endpoints"
	@$(call path_run,$(FAST_CORNER),min,hold,PATH_TO=$(PATH_BUILD)/$(PATH_MODE).endpoints.txt,$(PATH_BUILD)) \
	  || { tail -5 $(PATH_BUILD)/$(PATH_MODE).$(FAST_CORNER).hold.log; exit 1; }
	@grep '^paths:' $(PATH_BUILD)/$(PATH_MODE).$(FAST_CORNER).hold.log
	@echo "path-classes: hold at $(FAST_CORNER) from the sample inputs"
	@$(call path_run,$(FAST_CORNER),min,smp_hold,PATH_FROM='smp_*',$(PATH_BUILD)) \
	  || { tail -5 $(PATH_BUILD)/$(PATH_MODE).$(FAST_CORNER).smp_hold.log; exit 1; }
	@grep '^paths:' $(PATH_BUILD)/$(PATH_MODE).$(FAST_CORNER).smp_hold.log
	$(PYTHON) scripts/path_classes.py $(PATH_BUILD)/$(PATH_MODE).$(SLOW_CORNER).setup.rpt --count $(PATH_COUNT) \
	  --hold $(PATH_BUILD)/$(PATH_MODE).$(FAST_CORNER).hold.rpt --hold $(PATH_BUILD)/$(PATH_MODE).$(FAST_CORNER).smp_hold.rpt \
	  --out $(PATH_BUILD)/$(PATH_MODE).classes.txt

# The report cut short, a SPEF cut short and a request for more paths
# than the sample input smp_data[0] has: each must fail
path-classes-fault: NUM_CORES = 4
path-classes-fault: path-classes
	rm -rf $(PATH_BUILD)/fault
	mkdir -p $(PATH_BUILD)/fault/parasitics
	head -n 2000 $(PATH_BUILD)/$(PATH_MODE).$(SLOW_CORNER).setup.rpt > $(PATH_BUILD)/fault/cut.rpt
	! $(PYTHON) scripts/path_classes.py $(PATH_BUILD)/fault/cut.rpt --count $(PATH_COUNT)
	head -c 2000000 $(PATH_SPEF_DIR)/$(SLOW_CORNER).spef > $(PATH_BUILD)/fault/parasitics/$(SLOW_CORNER).spef
	! $(call path_run,$(SLOW_CORNER),max,setup,,$(PATH_BUILD)/fault,$(PATH_BUILD)/fault/parasitics)
	grep -m1 'ERROR' $(PATH_BUILD)/fault/$(PATH_MODE).$(SLOW_CORNER).setup.log
	! $(call path_run,$(FAST_CORNER),min,few,PATH_FROM='smp_data[0]',$(PATH_BUILD)/fault)
	grep 'paths: only 1 paths' $(PATH_BUILD)/fault/$(PATH_MODE).$(FAST_CORNER).few.log
	@echo "path-classes-fault: the classes fail on a cut report, a cut SPEF and too few paths, as they must"
