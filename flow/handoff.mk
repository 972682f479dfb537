# Hand-off views of the final layout

HANDOFF = build/handoff
HANDOFF_CORNERS = ss_100C_1v60 ff_n40C_1v95
HANDOFF_CELL_LIBS = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
HANDOFF_LIBS = $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/mousebird_pca.$(mode).$(corner).lib))
HANDOFF_SDCS = $(foreach mode,$(MODES),$(HANDOFF)/mousebird_pca.$(mode).sdc)
HANDOFF_JOBS ?= 6
STA ?= sta
PIN_ORDER = doc/pin_order.txt

.PHONY: handoff handoff-views handoff-fault pin-order

# Build every view from the final layout, then check them
handoff: $(STAGES)/6_final.def
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-views
	@echo "handoff: views in $(HANDOFF)"

handoff-views: $(HANDOFF)/mousebird_pca.gds $(HANDOFF)/timing_check.txt $(HANDOFF)/views_check.txt

$(HANDOFF)/mousebird_pca.gds: $(RESULTS)/6_final.gds
	cp $< $@

# Write the layout views and parasitics, one corner a session
$(HANDOFF)/mousebird_pca.ss_100C_1v60.spef: HANDOFF_CORNER = slow
$(HANDOFF)/mousebird_pca.ff_n40C_1v95.spef: HANDOFF_CORNER = fast
$(HANDOFF)/mousebird_pca.%.spef: NUM_CORES = 4
$(HANDOFF)/mousebird_pca.%.spef: $(STAGES)/6_final.def
	@mkdir -p $(HANDOFF)
	@echo "handoff: layout views at $*"
	HANDOFF_DEF=$(STAGES)/6_final.def HANDOFF_CORNER=$(HANDOFF_CORNER) HANDOFF_OUT=$(HANDOFF) \
	  $(call pnr_run,flow/handoff.tcl) > $(HANDOFF)/handoff.$*.log 2>&1 || { tail -20 $(HANDOFF)/handoff.$*.log; exit 1; }
	grep '^handoff:' $(HANDOFF)/handoff.$*.log

$(HANDOFF)/mousebird_pca.v $(HANDOFF)/mousebird_pca.supply.v $(HANDOFF)/mousebird_pca.lef $(HANDOFF)/pin_order.txt: \
  $(HANDOFF)/mousebird_pca.ss_100C_1v60.spef
	test -f $@

# Resolve each mode's constraints to a file of their own
$(HANDOFF)/mousebird_pca.%.sdc: $(HANDOFF)/mousebird_pca.v $(HANDOFF)/mousebird_pca.ss_100C_1v60.spef \
  $(HANDOFF)/mousebird_pca.ff_n40C_1v95.spef
	HANDOFF_OUT=$(HANDOFF) HANDOFF_MODE=$* HANDOFF_CONSTRAINTS=$(PROJECT_DIR)/constraints \
	  HANDOFF_CELL_LIBS="$(HANDOFF_CELL_LIBS)" HANDOFF_LIBS="$(ADDITIONAL_LIBS)" \
	  $(STA) -no_init -exit flow/handoff_sdc.tcl > $(HANDOFF)/handoff_sdc.$*.log 2>&1 || { tail -20 $(HANDOFF)/handoff_sdc.$*.log; exit 1; }
	grep '^handoff:' $(HANDOFF)/handoff_sdc.$*.log

# Write the timing view of each mode and corner in a session of its own
$(HANDOFF_LIBS): NUM_CORES = 2
define handoff_lib_rule
$(HANDOFF)/mousebird_pca.$(1).$(2).lib: $(HANDOFF)/mousebird_pca.$(1).sdc $(HANDOFF)/mousebird_pca.$(2).spef
	HANDOFF_OUT=$(HANDOFF) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
	  HANDOFF_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(2).lib $(ADDITIONAL_LIBS)" \
	  $(call pnr_run,flow/handoff_lib.tcl) > $(HANDOFF)/handoff_lib.$(1).$(2).log 2>&1 || { tail -20 $(HANDOFF)/handoff_lib.$(1).$(2).log; exit 1; }
	grep '^handoff:' $(HANDOFF)/handoff_lib.$(1).$(2).log
endef
$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_lib_rule,$(mode),$(corner)))))

# Check that the constraints read without a warning and give the project's
# slack, and that each timing view reads without a warning
$(HANDOFF)/timing_check.txt: $(HANDOFF_SDCS) $(HANDOFF_LIBS)
	$(PYTHON) scripts/handoff_check.py --handoff $(HANDOFF) --constraints constraints --modes $(MODES) \
	  --cell-lib $(HANDOFF_CELL_LIBS) --macro-lib $(ADDITIONAL_LIBS) --timer $(STA) --jobs $(HANDOFF_JOBS)

# Check the views' pins and the pin order against the committed table
$(HANDOFF)/views_check.txt: $(HANDOFF_LIBS) $(HANDOFF)/mousebird_pca.lef $(HANDOFF)/mousebird_pca.v \
  $(HANDOFF)/mousebird_pca.supply.v $(HANDOFF)/pin_order.txt
	set -o pipefail; $(PYTHON) scripts/handoff_views.py --lef $(HANDOFF)/mousebird_pca.lef \
	  --netlist $(HANDOFF)/mousebird_pca.v --supply-netlist $(HANDOFF)/mousebird_pca.supply.v --liberty $(HANDOFF_LIBS) \
	  --pin-order $(HANDOFF)/pin_order.txt --committed $(PIN_ORDER) | tee $@.tmp
	mv $@.tmp $@

# Copy the pin order of a new layout into the committed table
pin-order: $(HANDOFF)/pin_order.txt
	cp $(HANDOFF)/pin_order.txt $(PIN_ORDER)

# The same checks on changed copies, each of which must fail
HANDOFF_FAULT = build/handoff_fault
handoff-fault: $(HANDOFF)/timing_check.txt $(HANDOFF)/views_check.txt
	rm -rf $(HANDOFF_FAULT)
	mkdir -p $(HANDOFF_FAULT)
	@echo "handoff-fault: a pin of the committed table moved by one track"
	awk '!/^#/ && !done && $$1 == "west" { $$2 = sprintf("%.3f", $$2 + 3.4); done = 1 } { print }' \
	  $(PIN_ORDER) > $(HANDOFF_FAULT)/pin_order.txt
	! $(PYTHON) scripts/handoff_views.py --lef $(HANDOFF)/mousebird_pca.lef --netlist $(HANDOFF)/mousebird_pca.v \
	  --supply-netlist $(HANDOFF)/mousebird_pca.supply.v --liberty $(HANDOFF_LIBS) \
	  --pin-order $(HANDOFF)/pin_order.txt --committed $(HANDOFF_FAULT)/pin_order.txt
	@echo "handoff-fault: a timing view without smp_valid"
	$(PYTHON) -c "import re, sys; text = open(sys.argv[1]).read(); \
	  open(sys.argv[2], 'w').write(re.sub(r'pin\(\"smp_valid\"\)', 'pin(\"smp_ready\")', text))" \
	  $(HANDOFF)/mousebird_pca.func_hi.ss_100C_1v60.lib $(HANDOFF_FAULT)/mousebird_pca.func_hi.ss_100C_1v60.lib
	! $(PYTHON) scripts/handoff_views.py --lef $(HANDOFF)/mousebird_pca.lef --netlist $(HANDOFF)/mousebird_pca.v \
	  --supply-netlist $(HANDOFF)/mousebird_pca.supply.v --liberty $(HANDOFF_FAULT)/mousebird_pca.func_hi.ss_100C_1v60.lib \
	  --pin-order $(HANDOFF)/pin_order.txt --committed $(PIN_ORDER)
	@echo "handoff-fault: func_hi constraints without the clk_core setup uncertainty"
	for file in mousebird_pca.v mousebird_pca.ss_100C_1v60.spef mousebird_pca.ff_n40C_1v95.spef; do \
	  ln -s $(abspath $(HANDOFF))/$$file $(HANDOFF_FAULT)/$$file; done
	grep -v 'set_clock_uncertainty -setup .*clk_core' $(HANDOFF)/mousebird_pca.func_hi.sdc > $(HANDOFF_FAULT)/mousebird_pca.func_hi.sdc
	! $(PYTHON) scripts/handoff_check.py --handoff $(HANDOFF_FAULT) --constraints constraints --modes func_hi \
	  --cell-lib $(HANDOFF_CELL_LIBS) --macro-lib $(ADDITIONAL_LIBS) --timer $(STA) --jobs 4
	@echo "handoff-fault: each changed copy fails, as it must"
