# Duty pair sizes on the final layout

# Run it beside the Makefile: make -f Makefile -f scripts/duty_pairs.mk
# GRADE=100 duty-pairs. It times every pair of these inverters as
# u_clock_mux.u_duty_first and u_duty_second, on the final layout and its
# parasitics, and ranks them against the stage table of make duty-stages.
DUTY_PAIR_CELLS ?= inv_1 inv_2 inv_4 inv_6 inv_8 clkinv_1 clkinv_2 clkinv_4 clkinv_8 clkinvlp_2 clkinvlp_4
DUTY_PAIRS_BUILD = $(OWN_BUILD)/duty_pairs
DUTY_PAIRS_TABLE ?= $(DUTY_BUILD)/table.txt

.PHONY: duty-pairs duty-pairs-fault

# Time every pair at one corner, by arrivals in a mode or by the SDF's
# arcs on one side: $(call duty_pairs_sweep,MODE or arcs,CORNER,LIBERTY,SIDE)
duty_pairs_sweep = DUTY_PAIRS_STEP=$$([ $(1) = arcs ] && echo arcs || echo sweep) MODE=$(1) SDF_SIDE=$(4) CORNER=$(2) \
  DUTY_CELLS="$(DUTY_PAIR_CELLS)" CORNER_LIBS="$(3)" \
  LAYOUT_DEF=$(FINAL_DEF) LAYOUT_LEFS="$(CELL_LEFS) $(ADDITIONAL_LEFS)" SPEF=$(FINAL_SPEF_DIR)/$(2).spef \
  CONSTRAINTS_DIR=$(CONSTRAINTS_DIR) REPORT=$(DUTY_PAIRS_BUILD)/$(1).$(2).pairs \
  timeout 900 $(call pnr_run,$(PROJECT_DIR)/scripts/duty_pairs.tcl) > $(DUTY_PAIRS_BUILD)/$(1).$(2).log 2>&1

# Rank the sweeps in a folder: $(call duty_pairs_rank,FOLDER,REPORT)
duty_pairs_rank = DUTY_PAIRS_STEP=rank PAIRS_DIR=$(1) SLOW_CORNER=$(SLOW_CORNER) FAST_CORNER=$(FAST_CORNER) \
  STAGE_TABLE=$(DUTY_PAIRS_TABLE) LIMIT_PS=$(DUTY_LIMIT_PS) REPORT=$(2) \
  $(call pnr_run,$(PROJECT_DIR)/scripts/duty_pairs.tcl)

duty-pairs: NUM_CORES = 4
duty-pairs: $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS)
	@test -f $(DUTY_PAIRS_TABLE) || { echo "duty-pairs: no stage table $(DUTY_PAIRS_TABLE), run make duty-stages"; exit 1; }
	@mkdir -p $(DUTY_PAIRS_BUILD)
	@for corner in $(SLOW_CORNER) $(FAST_CORNER); do for mode in func_hi func_lo arcs; do \
	  echo "duty-pairs: $$mode at $$corner"; \
	  if [ $$corner = $(FAST_CORNER) ]; then libs="$(FAST_LIB_FILES)"; side=min; else libs="$(SLOW_LIB_FILES)"; side=max; fi; \
	  $(call duty_pairs_sweep,$$mode,$$corner,$$libs,$$side) || { tail -20 $(DUTY_PAIRS_BUILD)/$$mode.$$corner.log; exit 1; }; \
	  grep '^duty_pairs:' $(DUTY_PAIRS_BUILD)/$$mode.$$corner.log; \
	done; done
	@$(call duty_pairs_rank,$(DUTY_PAIRS_BUILD),$(DUTY_PAIRS_BUILD)/ranking.txt) > $(DUTY_PAIRS_BUILD)/ranking.log 2>&1 \
	  || { tail -20 $(DUTY_PAIRS_BUILD)/ranking.log; exit 1; }
	@grep '^duty_pairs:' $(DUTY_PAIRS_BUILD)/ranking.log

# A sweep without the layout's own pair and a sweep line cut short: the
# ranking must fail on each
duty-pairs-fault: NUM_CORES = 1
duty-pairs-fault: duty-pairs
	@rm -rf $(DUTY_PAIRS_BUILD)/fault && mkdir -p $(DUTY_PAIRS_BUILD)/fault/unpaired $(DUTY_PAIRS_BUILD)/fault/cut
	@cp $(DUTY_PAIRS_BUILD)/*.pairs $(DUTY_PAIRS_BUILD)/fault/unpaired
	@cp $(DUTY_PAIRS_BUILD)/*.pairs $(DUTY_PAIRS_BUILD)/fault/cut
	@current=$$(awk '$$1 == "current" { print $$4, $$5 }' $(DUTY_PAIRS_BUILD)/func_lo.$(FAST_CORNER).pairs); \
	awk -v pair="$$current" '!($$1 == "sweep" && $$2 " " $$3 == pair)' $(DUTY_PAIRS_BUILD)/func_lo.$(FAST_CORNER).pairs \
	  > $(DUTY_PAIRS_BUILD)/fault/unpaired/func_lo.$(FAST_CORNER).pairs
	@sed -i '5 s/ [^ ]*$$//' $(DUTY_PAIRS_BUILD)/fault/cut/func_hi.$(SLOW_CORNER).pairs
	@for case in unpaired cut; do \
	  echo "duty-pairs-fault: $$case"; \
	  if $(call duty_pairs_rank,$(DUTY_PAIRS_BUILD)/fault/$$case,$(DUTY_PAIRS_BUILD)/fault/$$case.txt) \
	    > $(DUTY_PAIRS_BUILD)/fault/$$case.log 2>&1; then \
	    echo "duty-pairs-fault: the ranking passed on the $$case sweep"; exit 1; fi; \
	  grep -m1 '^Error' $(DUTY_PAIRS_BUILD)/fault/$$case.log || true; \
	done
	@grep -q 'no clk_lo figure at $(FAST_CORNER)' $(DUTY_PAIRS_BUILD)/fault/unpaired.log \
	  || { echo "duty-pairs-fault: the ranking failed, but not on the missing pair"; exit 1; }
	@grep -q 'unparsed line' $(DUTY_PAIRS_BUILD)/fault/cut.log \
	  || { echo "duty-pairs-fault: the ranking failed, but not on the cut line"; exit 1; }
	@echo "duty-pairs-fault: the ranking fails on a sweep without the layout's pair and on a cut line, as it must"
