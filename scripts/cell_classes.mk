# Cell classes of a sign-off run at the 100 MHz grade

CLASSES_RUN ?= build/signoff/mousebird_pca_100
CLASSES_DEF ?= $(CLASSES_RUN)/layout/final.def
CLASSES_SYNTH ?= build/flow_100/synth/mousebird_pca.v
CLASSES_BUILD ?= $(PROJECT_DIR)/build/own_100/classes
CLASSES_MODE ?= func_hi

# Two sessions run side by side, so each takes half of the four threads
CLASSES_TIMER ?= $(OPENROAD) -exit -no_init -threads 2

.PHONY: cell-classes cell-classes-fault

# Time one corner: $(call classes_session,CORNER,CHECK,FOLDER,SPEF)
classes_session = CORNER=$(1) CLASSES_CHECK=$(2) CLASSES_OUT=$(3)/$(1).tsv \
  CLASSES_CLOCK_CELLS=$(CLASSES_BUILD)/clock_cells.txt CLASSES_HOLD_CELLS=$(CLASSES_BUILD)/hold_cells.txt \
  CORNER_LIBS="$(if $(filter $(FAST_CORNER),$(1)),$(FAST_LIB_FILES),$(SLOW_LIB_FILES))" \
  LAYOUT_DEF=$(CLASSES_DEF) LAYOUT_LEFS="$(CELL_LEFS) $(ADDITIONAL_LEFS)" SPEF=$(4) \
  CONSTRAINTS_DIR=$(CONSTRAINTS_DIR) SDC=$(CONSTRAINTS_DIR)/$(CLASSES_MODE).sdc \
  timeout 1800 $(CLASSES_TIMER) $(PROJECT_DIR)/scripts/cell_classes.tcl > $(3)/$(1).log 2>&1

classes_tables = $(PYTHON) scripts/cell_classes.py $(1) --layout $(CLASSES_DEF) --synthesis $(CLASSES_SYNTH) \
  --out $(CLASSES_BUILD)

# Setup slack and delays at ss and hold slack at ff, in func_hi
cell-classes: $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS)
	@start=$$(date +%s); \
	for file in $(CLASSES_DEF) $(CLASSES_SYNTH) $(CLASSES_RUN)/layout/final.def \
	  $(CLASSES_RUN)/parasitics/$(SLOW_CORNER).spef $(CLASSES_RUN)/parasitics/$(FAST_CORNER).spef; do \
	  [ -s $$file ] || { echo "cell-classes: FAIL: $$file is missing"; exit 1; }; done; \
	mkdir -p $(CLASSES_BUILD); \
	$(call classes_tables,lists) --run-layout $(CLASSES_RUN)/layout/final.def || exit 1; \
	echo "cell-classes: timer sessions at $(SLOW_CORNER) and $(FAST_CORNER)"; \
	$(call classes_session,$(SLOW_CORNER),max,$(CLASSES_BUILD),$(CLASSES_RUN)/parasitics/$(SLOW_CORNER).spef) & setup=$$!; \
	$(call classes_session,$(FAST_CORNER),min,$(CLASSES_BUILD),$(CLASSES_RUN)/parasitics/$(FAST_CORNER).spef) & hold=$$!; \
	wait $$setup; setup_status=$$?; wait $$hold; hold_status=$$?; \
	for corner in $(SLOW_CORNER) $(FAST_CORNER); do grep '^cell-classes:' $(CLASSES_BUILD)/$$corner.log; done; \
	[ $$setup_status -eq 0 ] && [ $$hold_status -eq 0 ] \
	  || { echo "cell-classes: FAIL: a timer session ended with status $$setup_status at ss, $$hold_status at ff"; exit 1; }; \
	$(call classes_tables,tables) --setup $(CLASSES_BUILD)/$(SLOW_CORNER).tsv --hold $(CLASSES_BUILD)/$(FAST_CORNER).tsv \
	  || exit 1; \
	echo "cell-classes: $$(($$(date +%s) - start)) s"

# A SPEF cut short after a whole net reads without an error, and the
# session must still fail on the nets it leaves bare
CLASSES_FAULT = $(CLASSES_BUILD)/fault
cell-classes-fault: $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS)
	rm -rf $(CLASSES_FAULT)
	mkdir -p $(CLASSES_FAULT)
	head -c 40000000 $(CLASSES_RUN)/parasitics/$(SLOW_CORNER).spef > $(CLASSES_FAULT)/head.spef
	last=$$(grep -n '^\*D_NET' $(CLASSES_FAULT)/head.spef | tail -n 1 | cut -d: -f1); \
	  head -n $$((last - 1)) $(CLASSES_FAULT)/head.spef > $(CLASSES_FAULT)/$(SLOW_CORNER).spef
	$(call classes_tables,lists) --run-layout $(CLASSES_RUN)/layout/final.def > $(CLASSES_FAULT)/lists.log
	! $(call classes_session,$(SLOW_CORNER),max,$(CLASSES_FAULT),$(CLASSES_FAULT)/$(SLOW_CORNER).spef)
	grep 'cell-classes: FAIL: .*driven nets have no parasitics' $(CLASSES_FAULT)/$(SLOW_CORNER).log
	@echo "cell-classes-fault: the session fails on a SPEF cut short, as it must"
