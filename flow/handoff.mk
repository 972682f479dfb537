# Hand-off views of a routed layout

# The layout and the sign-off run that timed it
HANDOFF_NAME ?= mousebird_pca
HANDOFF_DEF ?= $(STAGES)/6_final.def
HANDOFF_GDS ?= $(RESULTS)/6_final.gds
HANDOFF_SIGNOFF ?= build/signoff/$(HANDOFF_NAME)

# A grade's views go to a folder of its own under the same names, and
# its abstract must keep release 1.1's outline and pins
ifeq ($(GRADE)$(ECO),)
HANDOFF = build/handoff
HANDOFF_FAULT = build/handoff_fault
else
HANDOFF = build/handoff_$(GRADE)$(ECO)
HANDOFF_FAULT = $(HANDOFF)/fault
HANDOFF_REFERENCE_LEF ?= build/handoff/mousebird_pca.lef
HANDOFF_LEF_CHECK = $(HANDOFF)/lef_check.txt
endif
ifeq ($(GRADE),compact)
HANDOFF_LEF_ORDER = --order
endif
HANDOFF_CORNERS = ss_100C_1v60 ff_n40C_1v95
HANDOFF_CELL_LIBS = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
HANDOFF_LAYOUT = $(HANDOFF)/mousebird_pca.gds $(HANDOFF)/mousebird_pca.lef $(HANDOFF)/mousebird_pca.v \
  $(HANDOFF)/mousebird_pca.supply.v $(HANDOFF)/pin_order.txt
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/mousebird_pca.$(corner).spef)
HANDOFF_LIBS = $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/mousebird_pca.$(mode).$(corner).lib))
HANDOFF_SDCS = $(foreach mode,$(MODES),$(HANDOFF)/mousebird_pca.$(mode).sdc)
HANDOFF_REPORT = $(HANDOFF)/check/signoff_report.json
HANDOFF_JOBS ?= 6
STA ?= sta
PIN_ORDER = doc/pin_order$(if $(filter compact,$(GRADE)),_compact).txt

# Replace a file only when its content changes: $(call handoff_update,FILE)
# Make then rebuilds what depends on it exactly when the source or its
# content has changed, and a copy from another source is never kept.
handoff_update = { cmp -s $(1).tmp $(1) && rm $(1).tmp; } || mv $(1).tmp $(1)

.PHONY: handoff handoff-layout handoff-views handoff-fault handoff-lef-fault pin-order handoff-always

# Build every view, then check them
# The layout views come first, so that the sign-off run can compare the
# pin order before the rest of the hand-off reads its parasitics.
handoff:
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-views
	@echo "handoff: views in $(HANDOFF) from $(HANDOFF_DEF) and the sign-off run in $(HANDOFF_SIGNOFF)"

handoff-layout: $(HANDOFF_LAYOUT) $(HANDOFF_LEF_CHECK)
	@echo "handoff-layout: layout views in $(HANDOFF) from $(HANDOFF_DEF)"

handoff-views: $(HANDOFF_LAYOUT) $(HANDOFF)/timing_check.txt $(HANDOFF)/views_check.txt $(HANDOFF_LEF_CHECK)

# Record the layout's source
$(HANDOFF)/layout_source.txt: handoff-always
	@mkdir -p $(HANDOFF)
	@printf 'def %s\ngds %s\n' $(abspath $(HANDOFF_DEF)) $(abspath $(HANDOFF_GDS)) > $@.tmp
	@$(call handoff_update,$@)

$(HANDOFF)/mousebird_pca.gds: $(HANDOFF_GDS) $(HANDOFF)/layout_source.txt
	cp $(HANDOFF_GDS) $@

# Write the abstract, the netlists and the pin order in one session
$(filter-out %.gds,$(HANDOFF_LAYOUT)): NUM_CORES = 4
$(HANDOFF)/mousebird_pca.lef $(HANDOFF)/mousebird_pca.v $(HANDOFF)/mousebird_pca.supply.v $(HANDOFF)/pin_order.txt &: \
  $(HANDOFF_DEF) $(HANDOFF)/layout_source.txt flow/handoff.tcl
	@echo "handoff: layout views of $(HANDOFF_DEF)"
	HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_OUT=$(HANDOFF) PIN_ORDER=$(PIN_ORDER) \
	  $(call pnr_run,flow/handoff.tcl) > $(HANDOFF)/handoff_layout.log 2>&1 || { tail -20 $(HANDOFF)/handoff_layout.log; exit 1; }
	grep '^handoff:' $(HANDOFF)/handoff_layout.log

# Copy the parasitics that the sign-off run timed, one file a corner
# The copy is made on every call, so that parasitics of another run are
# never kept. Whether they are the layout's is judged by the timing check.
$(HANDOFF_SPEFS): $(HANDOFF)/mousebird_pca.%.spef: handoff-always
	@test -f $(HANDOFF_SIGNOFF)/parasitics/$*.spef || \
	  { echo "handoff: no $(HANDOFF_SIGNOFF)/parasitics/$*.spef; run the sign-off of $(HANDOFF_NAME) on $(HANDOFF_DEF) first"; exit 1; }
	@mkdir -p $(HANDOFF)
	cp $(HANDOFF_SIGNOFF)/parasitics/$*.spef $@.tmp
	@$(call handoff_update,$@)

$(HANDOFF_REPORT): handoff-always
	@test -f $(HANDOFF_SIGNOFF)/report.json || \
	  { echo "handoff: no $(HANDOFF_SIGNOFF)/report.json; run the sign-off of $(HANDOFF_NAME) on $(HANDOFF_DEF) first"; exit 1; }
	@mkdir -p $(dir $@)
	cp $(HANDOFF_SIGNOFF)/report.json $@.tmp
	@$(call handoff_update,$@)

# Resolve each mode's constraints to a file of their own
$(HANDOFF)/mousebird_pca.%.sdc: $(HANDOFF)/mousebird_pca.v $(HANDOFF_SPEFS) \
  $(sort $(wildcard $(PROJECT_DIR)/constraints/*.sdc $(CONSTRAINTS_DIR)/*.sdc)) flow/handoff_sdc.tcl $(ADDITIONAL_LIBS)
	HANDOFF_OUT=$(HANDOFF) HANDOFF_MODE=$* HANDOFF_CONSTRAINTS=$(CONSTRAINTS_DIR) \
	  HANDOFF_CELL_LIBS="$(HANDOFF_CELL_LIBS)" HANDOFF_LIBS="$(ADDITIONAL_LIBS)" \
	  $(STA) -no_init -exit flow/handoff_sdc.tcl > $(HANDOFF)/handoff_sdc.$*.log 2>&1 || { tail -20 $(HANDOFF)/handoff_sdc.$*.log; exit 1; }
	grep '^handoff:' $(HANDOFF)/handoff_sdc.$*.log

# Write the timing view of each mode and corner in a session of its own
$(HANDOFF_LIBS): NUM_CORES = 2
define handoff_lib_rule
$(HANDOFF)/mousebird_pca.$(1).$(2).lib: $(HANDOFF)/mousebird_pca.$(1).sdc $(HANDOFF)/mousebird_pca.$(2).spef flow/handoff_lib.tcl
	HANDOFF_OUT=$(HANDOFF) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
	  HANDOFF_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(2).lib $(ADDITIONAL_LIBS)" \
	  $$(call pnr_run,flow/handoff_lib.tcl) > $(HANDOFF)/handoff_lib.$(1).$(2).log 2>&1 || { tail -20 $(HANDOFF)/handoff_lib.$(1).$(2).log; exit 1; }
	grep '^handoff:' $(HANDOFF)/handoff_lib.$(1).$(2).log
endef
$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_lib_rule,$(mode),$(corner)))))

# Check that the constraints read without a warning, give the project's
# slack and sign-off's figures, and that each timing view reads cleanly
$(HANDOFF)/timing_check.txt: $(HANDOFF_SDCS) $(HANDOFF_LIBS) $(HANDOFF_REPORT) scripts/handoff_check.py \
  scripts/handoff_timing.tcl
	$(PYTHON) scripts/handoff_check.py --handoff $(HANDOFF) --constraints $(CONSTRAINTS_DIR) --modes $(MODES) \
	  --cell-lib $(HANDOFF_CELL_LIBS) --macro-lib $(ADDITIONAL_LIBS) --signoff-report $(HANDOFF_REPORT) \
	  --timer $(STA) --jobs $(HANDOFF_JOBS)

# Check the views' pins and the pin order against the committed table
$(HANDOFF)/views_check.txt: $(HANDOFF_LIBS) $(HANDOFF)/mousebird_pca.lef $(HANDOFF)/mousebird_pca.v \
  $(HANDOFF)/mousebird_pca.supply.v $(HANDOFF)/pin_order.txt $(PIN_ORDER) scripts/handoff_views.py
	set -o pipefail; $(PYTHON) scripts/handoff_views.py --lef $(HANDOFF)/mousebird_pca.lef \
	  --netlist $(HANDOFF)/mousebird_pca.v --supply-netlist $(HANDOFF)/mousebird_pca.supply.v --liberty $(HANDOFF_LIBS) \
	  --pin-order $(HANDOFF)/pin_order.txt --committed $(PIN_ORDER) | tee $@.tmp
	mv $@.tmp $@

# Copy the pin order of a new layout into the committed table
# A grade keeps release 1.1's pins, so its layout never writes the table;
# the compact derivative has a table of its own.
ifneq ($(filter-out compact,$(GRADE))$(ECO),)
pin-order:
	@echo "pin-order: $(PIN_ORDER) is release 1.1's pin order, which the grade must match, so it is not copied"
	@exit 1
else
pin-order: $(HANDOFF)/pin_order.txt
	cp $(HANDOFF)/pin_order.txt $(PIN_ORDER)
endif

# Check a grade's abstract against release 1.1's: the outline and every
# pin shape; for the compact derivative, each signal pin's edge and order
ifneq ($(GRADE)$(ECO),)
$(HANDOFF_LEF_CHECK): $(HANDOFF)/mousebird_pca.lef scripts/handoff_lef.py handoff-always
	@rm -f $@
	set -o pipefail; $(PYTHON) scripts/handoff_lef.py --lef $(HANDOFF)/mousebird_pca.lef \
	  --reference $(HANDOFF_REFERENCE_LEF) $(HANDOFF_LEF_ORDER) | tee $@.tmp
	mv $@.tmp $@

# The same check on a copy with clk_hi moved by one met3 track, which must
# fail; for the derivative, on a copy with clk_hi and clk_lo swapped
ifeq ($(GRADE),compact)
handoff-lef-fault: $(HANDOFF_LEF_CHECK)
	rm -rf $(HANDOFF)/lef_fault
	mkdir -p $(HANDOFF)/lef_fault
	awk '$$1 == "PIN" { pin = $$2 } $$1 == "RECT" && pin == "clk_hi" && !hi { hi = $$0 } $$1 == "RECT" && pin == "clk_lo" && !lo { lo = $$0 } \
	  { lines[NR] = $$0; pins[NR] = pin } END { for (i = 1; i <= NR; i++) { line = lines[i]; \
	  if (pins[i] == "clk_hi" && line == hi) line = lo; else if (pins[i] == "clk_lo" && line == lo) line = hi; print line } }' \
	  $(HANDOFF)/mousebird_pca.lef > $(HANDOFF)/lef_fault/mousebird_pca.lef
	! $(PYTHON) scripts/handoff_lef.py --lef $(HANDOFF)/lef_fault/mousebird_pca.lef --reference $(HANDOFF_REFERENCE_LEF) \
	  --order > $(HANDOFF)/lef_fault/lef_check.log
	grep '^handoff-lef: FAIL west edge order: .*pin [0-9]* is clk_lo, reference clk_hi' $(HANDOFF)/lef_fault/lef_check.log
	@echo "handoff-lef-fault: the check fails with clk_hi and clk_lo swapped, as it must"
else
handoff-lef-fault: $(HANDOFF_LEF_CHECK)
	rm -rf $(HANDOFF)/lef_fault
	mkdir -p $(HANDOFF)/lef_fault
	awk '$$1 == "PIN" || $$1 == "OBS" { pin = $$2 } pin == "clk_hi" && $$1 == "RECT" && !done { $$3 += 0.68; $$5 += 0.68; done = 1 } \
	  { print }' \
	  $(HANDOFF)/mousebird_pca.lef > $(HANDOFF)/lef_fault/mousebird_pca.lef
	! $(PYTHON) scripts/handoff_lef.py --lef $(HANDOFF)/lef_fault/mousebird_pca.lef --reference $(HANDOFF_REFERENCE_LEF) \
	  > $(HANDOFF)/lef_fault/lef_check.log
	grep '^handoff-lef: FAIL pin clk_hi: ' $(HANDOFF)/lef_fault/lef_check.log
	@echo "handoff-lef-fault: the check fails with clk_hi moved, as it must"
endif
endif

# The same checks on changed copies, each of which must fail
HANDOFF_FAULT_CHECK = $(PYTHON) scripts/handoff_check.py --constraints $(CONSTRAINTS_DIR) --modes func_hi \
  --cell-lib $(HANDOFF_CELL_LIBS) --macro-lib $(ADDITIONAL_LIBS) --timer $(STA) --jobs 4
handoff-fault: $(HANDOFF)/timing_check.txt $(HANDOFF)/views_check.txt $(if $(GRADE)$(ECO),handoff-lef-fault)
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
	mkdir -p $(HANDOFF_FAULT)/uncertainty
	for file in mousebird_pca.v $(notdir $(HANDOFF_SPEFS)); do \
	  ln -s $(abspath $(HANDOFF))/$$file $(HANDOFF_FAULT)/uncertainty/$$file; done
	grep -v 'set_clock_uncertainty -setup .*clk_core' $(HANDOFF)/mousebird_pca.func_hi.sdc \
	  > $(HANDOFF_FAULT)/uncertainty/mousebird_pca.func_hi.sdc
	! $(HANDOFF_FAULT_CHECK) --handoff $(HANDOFF_FAULT)/uncertainty --signoff-report $(HANDOFF_REPORT)
	@echo "handoff-fault: sign-off's func_hi setup slack at ss moved by 20 ps"
	mkdir -p $(HANDOFF_FAULT)/report
	for file in mousebird_pca.v mousebird_pca.func_hi.sdc $(notdir $(HANDOFF_SPEFS)); do \
	  ln -s $(abspath $(HANDOFF))/$$file $(HANDOFF_FAULT)/report/$$file; done
	$(PYTHON) -c "import json, sys; report = json.load(open(sys.argv[1])); \
	  report['figures']['setup_slack_func_hi_ss_100C_1v60_ns'] += 0.020; json.dump(report, open(sys.argv[2], 'w'))" \
	  $(HANDOFF_REPORT) $(HANDOFF_FAULT)/report/signoff_report.json
	! $(HANDOFF_FAULT_CHECK) --handoff $(HANDOFF_FAULT)/report --signoff-report $(HANDOFF_FAULT)/report/signoff_report.json \
	  > $(HANDOFF_FAULT)/report.log 2>&1
	grep 'FAIL func_hi ss_100C_1v60: setup slack .* differs from sign-off' $(HANDOFF_FAULT)/report.log
	@echo "handoff-fault: the ss parasitics without their first net"
	mkdir -p $(HANDOFF_FAULT)/spef
	for file in mousebird_pca.v mousebird_pca.func_hi.sdc mousebird_pca.ff_n40C_1v95.spef; do \
	  ln -s $(abspath $(HANDOFF))/$$file $(HANDOFF_FAULT)/spef/$$file; done
	awk '/^\*D_NET/ { nets++ } nets == 1 { if (/^\*END/) nets++; next } { print }' \
	  $(HANDOFF)/mousebird_pca.ss_100C_1v60.spef > $(HANDOFF_FAULT)/spef/mousebird_pca.ss_100C_1v60.spef
	! $(HANDOFF_FAULT_CHECK) --handoff $(HANDOFF_FAULT)/spef --signoff-report $(HANDOFF_REPORT) \
	  > $(HANDOFF_FAULT)/spef.log 2>&1
	grep 'FAIL func_hi ss_100C_1v60: 1 loaded nets without parasitics' $(HANDOFF_FAULT)/spef.log
	@echo "handoff-fault: func_hi constraints without their offset lines"
	mkdir -p $(HANDOFF_FAULT)/offsets
	for file in mousebird_pca.v $(notdir $(HANDOFF_SPEFS)); do \
	  ln -s $(abspath $(HANDOFF))/$$file $(HANDOFF_FAULT)/offsets/$$file; done
	grep -v '^#   offset ' $(HANDOFF)/mousebird_pca.func_hi.sdc > $(HANDOFF_FAULT)/offsets/mousebird_pca.func_hi.sdc
	! $(HANDOFF_FAULT_CHECK) --handoff $(HANDOFF_FAULT)/offsets --signoff-report $(HANDOFF_REPORT) \
	  > $(HANDOFF_FAULT)/offsets.log 2>&1
	grep 'FAIL mousebird_pca.func_hi.sdc states no offset of .* at ss_100C_1v60' $(HANDOFF_FAULT)/offsets.log
# State each offset 1 ps further from the mean than written. The check
# measures every reference pin's offset again and allows 0.1 ps for the
# SDC's rounding, so this copy fails whatever offsets the layout has.
	@echo "handoff-fault: func_hi constraints stating every offset 1 ps too large"
	mkdir -p $(HANDOFF_FAULT)/overstated
	for file in mousebird_pca.v $(notdir $(HANDOFF_SPEFS)); do \
	  ln -s $(abspath $(HANDOFF))/$$file $(HANDOFF_FAULT)/overstated/$$file; done
	$(PYTHON) -c "import re, sys; text = open(sys.argv[1]).read(); \
	  grow = lambda match: '%s%+.4f ns' % (match[1], float(match[2]) + (0.001 if match[2][0] == '+' else -0.001)); \
	  text, count = re.subn(r'^(#   offset \S+ \S+ )([-+][0-9.]+) ns$$', grow, text, flags=re.M); \
	  count or sys.exit('no offset line to change'); open(sys.argv[2], 'w').write(text)" \
	  $(HANDOFF)/mousebird_pca.func_hi.sdc $(HANDOFF_FAULT)/overstated/mousebird_pca.func_hi.sdc
	! $(HANDOFF_FAULT_CHECK) --handoff $(HANDOFF_FAULT)/overstated --signoff-report $(HANDOFF_REPORT) \
	  > $(HANDOFF_FAULT)/overstated.log 2>&1
	grep -E 'FAIL func_hi (ss_100C_1v60|ff_n40C_1v95): clk_\w+ is stated .* ps off its mean, but its reference pin lies' \
	  $(HANDOFF_FAULT)/overstated.log
	@echo "handoff-fault: each changed copy fails, as it must"
