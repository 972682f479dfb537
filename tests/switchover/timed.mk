# Timed clock switchover on the final netlist

.PHONY: switchover-sdf switchover-timed switchover-timed-fault open-items switchover-open-fault clock-open-fault

TIMED_BUILD = $(OWN_BUILD)/switchover_timed
TIMED_SEED ?= 1
TIMED_SWITCHES ?= 8
TIMED_TIME_LIMIT = 600
TIMED_CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# The clk_core flop with the latest clock arrival at ss (2.872 ns in func_hi,
# make clock-stages), behind the sample clock gate of the averager
TIMED_LEAF ?= u_averager.w2_sum_i[21]$$_DFF_P_/CLK

# Each corner runs on its own delays: the slowest of ss and the fastest of ff
timed_side = $(if $(filter $(FAST_CORNER),$(1)),min,max)

# One SDF per corner, each in a session of its own
switchover-sdf: NUM_CORES = 4
switchover-sdf: $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS)
	@test -n "$(FINAL_SPEF_DIR)" || { echo "switchover-sdf: FINAL_SPEF_DIR is empty, the SDF needs extracted parasitics"; exit 1; }
	@mkdir -p $(TIMED_BUILD)
	@for corner in $(SLOW_CORNER) $(FAST_CORNER); do \
	  echo "switchover-sdf: $$corner"; \
	  if [ $$corner = $(FAST_CORNER) ]; then libs="$(FAST_LIB_FILES)"; else libs="$(SLOW_LIB_FILES)"; fi; \
	  CORNER=$$corner SDF=$(TIMED_BUILD)/$$corner.sdf LEAF_PIN='$(TIMED_LEAF)' CORNER_LIBS="$$libs" \
	  LAYOUT_DEF=$(FINAL_DEF) LAYOUT_LEFS="$(CELL_LEFS) $(ADDITIONAL_LEFS)" SPEF=$(FINAL_SPEF_DIR)/$$corner.spef \
	  timeout 900 $(call pnr_run,$(PROJECT_DIR)/scripts/write_sdf.tcl) > $(TIMED_BUILD)/$$corner.sdf.log 2>&1 \
	    || { tail -20 $(TIMED_BUILD)/$$corner.sdf.log; exit 1; }; \
	  grep -E '^(write_sdf:|Found|\[WARNING)' $(TIMED_BUILD)/$$corner.sdf.log; \
	done

# Cut the mux, the rate controller and the leaf's clock path out of the
# netlist, with each corner's SDF: $(call timed_cut,FOLDER)
timed_cut = mkdir -p $(1) && \
  $(PYTHON) scripts/cut_netlist.py --netlist $(FINAL_NETLIST) --liberty $(SLOW_LIB_FILES) --leaf '$(TIMED_LEAF)' \
    --output $(1)/cut.v \
    --sdf $(TIMED_BUILD)/$(SLOW_CORNER).sdf $(1)/cut.$(SLOW_CORNER).sdf $(1)/$(SLOW_CORNER).args \
    --sdf-side $(call timed_side,$(SLOW_CORNER)) \
    --sdf $(TIMED_BUILD)/$(FAST_CORNER).sdf $(1)/cut.$(FAST_CORNER).sdf $(1)/$(FAST_CORNER).args \
    --sdf-side $(call timed_side,$(FAST_CORNER)) > $(1)/cut.log 2>&1 \
  || { tail -20 $(1)/cut.log; exit 1; }; \
  grep -v -E '^cut_netlist: side_data' $(1)/cut.log

# Run the bench on the cut at one corner, keep its single PASS, OPEN or
# FAIL line in FOLDER/CORNER/verdict, and return 0, 2 or 1 for them. The
# simulator itself exits 0 on OPEN. $(call timed_run,FOLDER,CORNER,DEFINES)
timed_run = rm -f $(1)/$(2)/verdict; mkdir -p $(1)/$(2) && \
  { printf '%s\n' +define+UNIT_DELAY= $(foreach define,$(3),+define+$(define)) \
      $(TIMED_CELL_MODELS)/primitives.v $(TIMED_CELL_MODELS)/sky130_fd_sc_hd.v $(1)/cut.v \
      $(PROJECT_DIR)/tests/switchover/timed_tb.sv > $(1)/$(2)/files.f; } && \
  empty=$$(grep -o 'sdf_empty_values=[0-9]*' $(1)/$(2).args | cut -d= -f2) && \
  echo "switchover-timed: $(2), $(call timed_side,$(2)) SDF values, seed $(TIMED_SEED)" && \
  { SIM=$(SIM) SEED=$(TIMED_SEED) TIME_LIMIT=$(TIMED_TIME_LIMIT) SDF_FILE=$(1)/cut.$(2).sdf SDF_SCOPE=timed_tb.u_cut \
    SDF_SIDE=$(call timed_side,$(2)) SDF_EMPTY_VALUES=$$empty \
    tools/timed_sim.sh $(1)/$(2)/files.f timed_tb $(1)/$(2) +corner=$(2) +seed=$(TIMED_SEED) \
    +switches=$(TIMED_SWITCHES) +hi_period_ns=$(CLK_HI_PERIOD) $$(cat $(1)/$(2).args) > $(1)/$(2)/timed.log 2>&1; \
    run_status=$$?; \
    grep -E '^(timed|delay|steady|switch|duty|pins|leaf|phase|ERROR|PASS|OPEN|FAIL)' $(1)/$(2)/timed.log; \
    verdict=FAIL; \
    if [ $$run_status = 0 ] && [ "$$(grep -c -E '^(PASS|OPEN|FAIL) timed switchover' $(1)/$(2)/timed.log)" = 1 ] \
      && grep -q -E '^(PASS|OPEN) timed switchover $(2):' $(1)/$(2)/timed.log; then \
      verdict=$$(sed -n -E 's/^(PASS|OPEN) timed switchover .*/\1/p' $(1)/$(2)/timed.log); \
    fi; \
    echo $$verdict > $(1)/$(2)/verdict; \
    case $$verdict in PASS) true ;; OPEN) (exit 2) ;; *) false ;; esac; }

# The project's list of open items, whose row of this product lets a
# corner end OPEN: switchover_phase for the 90 MHz product and
# switchover_phase_100 for the 100 MHz grade. The duty-cycle stage table
# reads DUTY_ROW in the same way. Every product keeps its rows in
# tb/pending, the one list that the sign-off command reads.
PENDING_FILE ?= tb/pending
SWITCHOVER_ROW = switchover_phase$(if $(GRADE),_$(GRADE))
DUTY_ROW = duty_cycle$(if $(GRADE),_$(GRADE))
OPEN_ITEMS_TIMED_DIR ?= $(TIMED_BUILD)
OPEN_ITEMS_DUTY_DIR ?= $(DUTY_BUILD)
OPEN_ITEMS_POWER_GROUPS ?= $(POWER_BUILD)/groups.txt
OPEN_ITEMS_CLOCK_DIR ?= $(OWN_BUILD)/clock
# The clock targets of the grade's release 1.3 and of the derivative,
# judged where their rows stand on the list: ROW,LIMIT_NS,CORNERS
CLOCK_TARGETS = $(if $(filter 100,$(GRADE)),clock_skew_100$(comma)0.25$(comma)$(SLOW_CORNER)$(comma)$(FAST_CORNER) \
  clock_insertion_100$(comma)3.2$(comma)$(SLOW_CORNER)) \
  $(if $(filter compact,$(GRADE)),clock_skew_compact$(comma)0.3$(comma)$(SLOW_CORNER)$(comma)$(FAST_CORNER) \
  clock_insertion_compact$(comma)3.2$(comma)$(SLOW_CORNER)) \
  $(if $(ECO),clock_skew_$(ECO)$(comma)0.5$(comma)$(SLOW_CORNER) clock_insertion_$(ECO)$(comma)3.35$(comma)$(SLOW_CORNER))
comma := ,

# The figure with which each open row stands on the list. A row excuses
# that miss and no worse one: for the switchover, the shortfall of the
# mux output's worst steady clk_hi phase at each corner in ps
ifeq ($(GRADE),100)
LISTED_PHASE_SHORT = $(SLOW_CORNER)=8.9 $(FAST_CORNER)=6.6
LISTED_FIGURES = --power-listed logic_power_100=53.6 --clock-listed clock_skew_100=0.315 clock_insertion_100=3.242
else ifeq ($(GRADE),compact)
LISTED_PHASE_SHORT = $(SLOW_CORNER)=12.4 $(FAST_CORNER)=2.7
LISTED_FIGURES = --other-listed other_power_compact=$(PORT_DUTY_OTHER_LISTED_MW) --clock-listed clock_insertion_compact=3.227
else
LISTED_PHASE_SHORT = $(SLOW_CORNER)=1.7 $(FAST_CORNER)=1.5
LISTED_FIGURES =
endif

# Judge both corners' verdicts against the list, and an OPEN one against
# its row's listed shortfall: $(call timed_verdict,FOLDER,PENDING[,CORNER=PS ...])
timed_verdict = opens=0; fails=0; \
  for corner in $(SLOW_CORNER) $(FAST_CORNER); do \
    verdict=$$(cat $(1)/$$corner/verdict 2> /dev/null); \
    case "$$verdict" in \
      PASS) ;; \
      OPEN) opens=$$((opens + 1)) ;; \
      *) fails=$$((fails + 1)); echo "switchover-timed: $$corner ended $${verdict:-with no verdict}" ;; \
    esac; \
  done; \
  listed=0; \
  if [ -f $(2) ] && awk '$$1 == "$(SWITCHOVER_ROW)" && NF > 1 { found = 1 } END { exit !found }' $(2); then listed=1; fi; \
  if [ $$fails != 0 ]; then echo "switchover-timed: FAILED"; false; \
  elif [ $$opens != 0 ] && [ $$listed = 1 ]; then \
    awk '$$1 == "$(SWITCHOVER_ROW)"' $(2) > $(1)/listed_row; \
    if $(PYTHON) scripts/open_items.py --row $(SWITCHOVER_ROW) --duty-row $(DUTY_ROW) --period-ns $(CLK_HI_PERIOD) \
      --phase-listed $(or $(3),$(LISTED_PHASE_SHORT)) --pending $(1)/listed_row --timed-dir $(1) \
      --corners $(SLOW_CORNER) $(FAST_CORNER) > $(1)/listed_row.log; then \
      echo "switchover-timed: OPEN, $(SWITCHOVER_ROW) is on the pending list"; \
    else grep '^$(SWITCHOVER_ROW):' $(1)/listed_row.log; \
      echo "switchover-timed: FAILED, worse than the $(SWITCHOVER_ROW) row or unreadable"; false; fi; \
  elif [ $$opens != 0 ]; then \
    echo "switchover-timed: FAILED, OPEN at $$opens corners and $(SWITCHOVER_ROW) is not on the pending list ($(2))"; false; \
  elif [ $$listed = 1 ]; then \
    echo "switchover-timed: FAILED, both corners pass, so the $(SWITCHOVER_ROW) row must be removed from $(2)"; false; \
  else echo "switchover-timed: both corners pass"; fi

# Both corners, each of which must pass, or end OPEN while the list holds
# the product's row
switchover-timed: switchover-sdf
	@$(call timed_cut,$(TIMED_BUILD))
	@$(call timed_run,$(TIMED_BUILD),$(SLOW_CORNER),); \
	$(call timed_run,$(TIMED_BUILD),$(FAST_CORNER),); \
	$(call timed_verdict,$(TIMED_BUILD),$(PENDING_FILE))

# The interlock and settle counts forced away in the cut at ss: the run
# must fail, and on the phase check at the mux output
switchover-timed-fault: switchover-sdf
	@$(call timed_cut,$(TIMED_BUILD)/fault)
	@if $(call timed_run,$(TIMED_BUILD)/fault,$(SLOW_CORNER),TIMED_NO_INTERLOCK); then \
	  echo "switchover-timed-fault: the run passed without the interlock"; exit 1; fi
	@grep -q '^ERROR .*a phase at the mux shorter than the steady ones' $(TIMED_BUILD)/fault/$(SLOW_CORNER)/timed.log \
	  || { echo "switchover-timed-fault: the run failed, but not on a short phase"; exit 1; }
	@echo "switchover-timed-fault: the timed run fails on short phases without the interlock, as it must"

# Show every project row of the list open, on its evidence
OPEN_ITEMS_ROW = --row $(SWITCHOVER_ROW) --period-ns $(CLK_HI_PERIOD) --phase-listed $(LISTED_PHASE_SHORT) $(LISTED_FIGURES) \
  --duty-row $(DUTY_ROW) --duty-dir $(OPEN_ITEMS_DUTY_DIR) --duty-limit-ps $(DUTY_LIMIT_PS) \
  $(if $(filter 100,$(GRADE)),--power-row logic_power_$(GRADE) --power-groups $(OPEN_ITEMS_POWER_GROUPS) --power-limit-mw $(LOGIC_POWER_LIMIT_MW)) \
  $(foreach target,$(CLOCK_TARGETS),--clock-target $(target)) --clock-dir $(OPEN_ITEMS_CLOCK_DIR) \
  $(if $(ECO),--clock-suffix _$(ECO)) \
  $(if $(and $(filter compact,$(GRADE)),$(PORT_GATES)),--other-row other_power_compact --other-log $(PORT_DUTY_BUILD)/check.log)
open-items:
	@$(PYTHON) scripts/open_items.py $(OPEN_ITEMS_ROW) --pending $(PENDING_FILE) --timed-dir $(OPEN_ITEMS_TIMED_DIR) \
	  --corners $(SLOW_CORNER) $(FAST_CORNER)

# Each must fail: the corners' last OPEN verdicts judged against a list
# without the product's row, two passing verdicts against the list with
# it, and open-items on a made-up row, on logs whose OPEN line reads PASS
# or gives no figure, and on a folder with no logs
OPEN_FAULT = $(TIMED_BUILD)/open_fault
switchover-open-fault:
	@rm -rf $(OPEN_FAULT) && mkdir -p $(OPEN_FAULT)
	@grep -l -x OPEN $(TIMED_BUILD)/$(SLOW_CORNER)/verdict $(TIMED_BUILD)/$(FAST_CORNER)/verdict > /dev/null \
	  || { echo "switchover-open-fault: no OPEN corner, or no verdict, from the last make switchover-timed"; exit 1; }

	@echo "switchover-open-fault: the timed verdicts without the $(SWITCHOVER_ROW) row"
	@awk '$$1 != "$(SWITCHOVER_ROW)"' $(PENDING_FILE) > $(OPEN_FAULT)/without_row
	@! cmp -s $(PENDING_FILE) $(OPEN_FAULT)/without_row \
	  || { echo "switchover-open-fault: $(PENDING_FILE) has no $(SWITCHOVER_ROW) row to take out"; exit 1; }
	@if ($(call timed_verdict,$(TIMED_BUILD),$(OPEN_FAULT)/without_row)) > $(OPEN_FAULT)/without_row.log; then \
	  cat $(OPEN_FAULT)/without_row.log; echo "switchover-open-fault: OPEN passed without the row"; exit 1; fi
	@cat $(OPEN_FAULT)/without_row.log
	@grep -q '$(SWITCHOVER_ROW) is not on the pending list' $(OPEN_FAULT)/without_row.log \
	  || { echo "switchover-open-fault: the verdict failed, but not on the missing row"; exit 1; }

	@echo "switchover-open-fault: both corners passing while the $(SWITCHOVER_ROW) row stands"
	@for corner in $(SLOW_CORNER) $(FAST_CORNER); do mkdir -p $(OPEN_FAULT)/passed/$$corner; \
	  echo PASS > $(OPEN_FAULT)/passed/$$corner/verdict; done
	@if ($(call timed_verdict,$(OPEN_FAULT)/passed,$(PENDING_FILE))) > $(OPEN_FAULT)/passed_row.log; then \
	  cat $(OPEN_FAULT)/passed_row.log; echo "switchover-open-fault: the stale row passed"; exit 1; fi
	@cat $(OPEN_FAULT)/passed_row.log
	@grep -q 'the $(SWITCHOVER_ROW) row must be removed' $(OPEN_FAULT)/passed_row.log \
	  || { echo "switchover-open-fault: the verdict failed, but not on the stale row"; exit 1; }

	@echo "switchover-open-fault: the timed verdicts against a row listed with 0.0 ps short"
	@for corner in $(SLOW_CORNER) $(FAST_CORNER); do mkdir -p $(OPEN_FAULT)/tight/$$corner; \
	  cp $(TIMED_BUILD)/$$corner/verdict $(TIMED_BUILD)/$$corner/timed.log $(OPEN_FAULT)/tight/$$corner/; done
	@if ($(call timed_verdict,$(OPEN_FAULT)/tight,$(PENDING_FILE),$(SLOW_CORNER)=0.0 $(FAST_CORNER)=0.0)) \
	  > $(OPEN_FAULT)/tight.log; then cat $(OPEN_FAULT)/tight.log; echo "switchover-open-fault: OPEN passed"; exit 1; fi
	@cat $(OPEN_FAULT)/tight.log
	@grep -q '^$(SWITCHOVER_ROW): FAILED, .*worse than the 0.0 ps' $(OPEN_FAULT)/tight.log \
	  || { echo "switchover-open-fault: the verdict failed, but not on the listed figure"; exit 1; }
	@$(PYTHON) scripts/open_items.py $(OPEN_ITEMS_ROW) --phase-listed $(SLOW_CORNER)=0.0 $(FAST_CORNER)=0.0 \
	  --pending $(PENDING_FILE) --timed-dir $(TIMED_BUILD) --corners $(SLOW_CORNER) $(FAST_CORNER) \
	  > $(OPEN_FAULT)/tight_items.log; status=$$?; \
	cat $(OPEN_FAULT)/tight_items.log; [ $$status != 0 ] || { echo "switchover-open-fault: open-items passed"; exit 1; }
	@grep -q '^$(SWITCHOVER_ROW): FAILED, .*worse than the 0.0 ps' $(OPEN_FAULT)/tight_items.log \
	  || { echo "switchover-open-fault: open-items did not fail on the listed figure"; exit 1; }

	@echo "switchover-open-fault: open-items with a made-up project row"
	@{ cat $(PENDING_FILE); echo "spare_margin  a made-up row that no evidence stands behind"; } > $(OPEN_FAULT)/made_up
	@$(PYTHON) scripts/open_items.py $(OPEN_ITEMS_ROW) --pending $(OPEN_FAULT)/made_up --timed-dir $(TIMED_BUILD) \
	  --corners $(SLOW_CORNER) $(FAST_CORNER) > $(OPEN_FAULT)/made_up.log; status=$$?; \
	cat $(OPEN_FAULT)/made_up.log; [ $$status != 0 ] || { echo "switchover-open-fault: open-items passed"; exit 1; }
	@grep -q '^spare_margin: FAILED, no evidence' $(OPEN_FAULT)/made_up.log \
	  || { echo "switchover-open-fault: open-items did not fail on the made-up row"; exit 1; }

	@echo "switchover-open-fault: open-items on logs whose OPEN line reads PASS"
	@for corner in $(SLOW_CORNER) $(FAST_CORNER); do \
	  mkdir -p $(OPEN_FAULT)/passed/$$corner; \
	  sed -E 's/^OPEN timed switchover ([^:]*):.*/PASS timed switchover \1: 4 switches to clk_lo, 4 to clk_hi/' \
	    $(TIMED_BUILD)/$$corner/timed.log > $(OPEN_FAULT)/passed/$$corner/timed.log; \
	done
	@$(PYTHON) scripts/open_items.py $(OPEN_ITEMS_ROW) --pending $(PENDING_FILE) --timed-dir $(OPEN_FAULT)/passed \
	  --corners $(SLOW_CORNER) $(FAST_CORNER) > $(OPEN_FAULT)/passed.log; status=$$?; \
	cat $(OPEN_FAULT)/passed.log; [ $$status != 0 ] || { echo "switchover-open-fault: open-items passed"; exit 1; }
	@grep -q '^$(SWITCHOVER_ROW): FAILED, the mux output meets' $(OPEN_FAULT)/passed.log \
	  || { echo "switchover-open-fault: open-items did not fail on the passing logs"; exit 1; }

	@echo "switchover-open-fault: open-items on a log whose OPEN line gives no figure"
	@for corner in $(SLOW_CORNER) $(FAST_CORNER); do \
	  mkdir -p $(OPEN_FAULT)/unparsed/$$corner; \
	  sed -E 's/^(OPEN timed switchover [^:]*):.*/\1: mux output under half a clk_hi period/' \
	    $(TIMED_BUILD)/$$corner/timed.log > $(OPEN_FAULT)/unparsed/$$corner/timed.log; \
	done
	@$(PYTHON) scripts/open_items.py $(OPEN_ITEMS_ROW) --pending $(PENDING_FILE) --timed-dir $(OPEN_FAULT)/unparsed \
	  --corners $(SLOW_CORNER) $(FAST_CORNER) > $(OPEN_FAULT)/unparsed.log; status=$$?; \
	cat $(OPEN_FAULT)/unparsed.log; [ $$status != 0 ] || { echo "switchover-open-fault: open-items passed"; exit 1; }
	@grep -q '^$(SWITCHOVER_ROW): FAILED, .*unparsed OPEN line' $(OPEN_FAULT)/unparsed.log \
	  || { echo "switchover-open-fault: open-items did not fail on the unparsed line"; exit 1; }

	@echo "switchover-open-fault: open-items on a folder with no logs"
	@mkdir -p $(OPEN_FAULT)/empty
	@$(PYTHON) scripts/open_items.py $(OPEN_ITEMS_ROW) --pending $(PENDING_FILE) --timed-dir $(OPEN_FAULT)/empty \
	  --corners $(SLOW_CORNER) $(FAST_CORNER) > $(OPEN_FAULT)/empty.log; status=$$?; \
	cat $(OPEN_FAULT)/empty.log; [ $$status != 0 ] || { echo "switchover-open-fault: open-items passed"; exit 1; }
	@grep -q '^$(SWITCHOVER_ROW): FAILED, no timed switchover log' $(OPEN_FAULT)/empty.log \
	  || { echo "switchover-open-fault: open-items did not fail on the missing logs"; exit 1; }
	@echo "switchover-open-fault: each fails, as it must"

# The clock rows of the list on a clock report whose figures meet their
# targets and on no clock report: open-items must fail on both
CLOCK_OPEN_FAULT = $(OWN_BUILD)/clock_open_fault
clock-open-fault:
	@test -n "$(CLOCK_TARGETS)" || { echo "clock-open-fault: run it as make GRADE=100, GRADE=compact or ECO=gated clock-open-fault"; exit 1; }
	@rm -rf $(CLOCK_OPEN_FAULT) && mkdir -p $(CLOCK_OPEN_FAULT)/met
	@test -d $(OPEN_ITEMS_CLOCK_DIR) || { echo "clock-open-fault: no clock report in $(OPEN_ITEMS_CLOCK_DIR)"; exit 1; }
	@$(foreach target,$(CLOCK_TARGETS),echo "$(firstword $(subst $(comma), ,$(target)))  a row made up for the fault" \
	  >> $(CLOCK_OPEN_FAULT)/pending;)
	@for report in $(OPEN_ITEMS_CLOCK_DIR)/*.rpt; do \
	  sed -E 's/(clk_core +[0-9]+ sinks, insertion )[0-9.]+( ns .*skew )[0-9.]+ ns/\11.000\20.010 ns/' $$report \
	  > $(CLOCK_OPEN_FAULT)/met/$$(basename $$report); done
	@echo "clock-open-fault: a clock report whose clk_core figures meet every target"
	@$(PYTHON) scripts/open_items.py $(OPEN_ITEMS_ROW) --pending $(CLOCK_OPEN_FAULT)/pending --timed-dir $(OPEN_ITEMS_TIMED_DIR) \
	  --corners $(SLOW_CORNER) $(FAST_CORNER) --clock-dir $(CLOCK_OPEN_FAULT)/met > $(CLOCK_OPEN_FAULT)/met.log; status=$$?; \
	cat $(CLOCK_OPEN_FAULT)/met.log; [ $$status != 0 ] || { echo "clock-open-fault: open-items passed"; exit 1; }
	@test "$$(grep -c -E '^clock_(skew|insertion)_$(GRADE)$(ECO): FAILED, the clk_core (skew|insertion) meets' $(CLOCK_OPEN_FAULT)/met.log)" \
	  = $(words $(CLOCK_TARGETS)) || { echo "clock-open-fault: open-items did not fail every clock row on met figures"; exit 1; }
	@echo "clock-open-fault: a clock report whose clk_core figures are worse than the rows' listed ones"
	@mkdir -p $(CLOCK_OPEN_FAULT)/worse
	@for report in $(OPEN_ITEMS_CLOCK_DIR)/*.rpt; do \
	  sed -E 's/(clk_core +[0-9]+ sinks, insertion )[0-9.]+( ns .*skew )[0-9.]+ ns/\19.000\29.000 ns/' $$report \
	  > $(CLOCK_OPEN_FAULT)/worse/$$(basename $$report); done
	@$(PYTHON) scripts/open_items.py $(OPEN_ITEMS_ROW) --pending $(CLOCK_OPEN_FAULT)/pending --timed-dir $(OPEN_ITEMS_TIMED_DIR) \
	  --corners $(SLOW_CORNER) $(FAST_CORNER) --clock-dir $(CLOCK_OPEN_FAULT)/worse \
	  --clock-listed $(foreach target,$(CLOCK_TARGETS),$(word 1,$(subst $(comma), ,$(target)))=8.0) \
	  > $(CLOCK_OPEN_FAULT)/worse.log; status=$$?; \
	cat $(CLOCK_OPEN_FAULT)/worse.log; [ $$status != 0 ] || { echo "clock-open-fault: open-items passed"; exit 1; }
	@test "$$(grep -c -E '^clock_(skew|insertion)_$(GRADE)$(ECO): FAILED, the clk_core (skew|insertion) 9.000 ns .* worse than the 8.0 ns' \
	  $(CLOCK_OPEN_FAULT)/worse.log)" = $(words $(CLOCK_TARGETS)) \
	  || { echo "clock-open-fault: open-items did not fail every clock row on figures worse than listed"; exit 1; }
	@echo "clock-open-fault: the same report with no listed figures"
	@$(PYTHON) scripts/open_items.py $(OPEN_ITEMS_ROW) --pending $(CLOCK_OPEN_FAULT)/pending --timed-dir $(OPEN_ITEMS_TIMED_DIR) \
	  --corners $(SLOW_CORNER) $(FAST_CORNER) --clock-dir $(CLOCK_OPEN_FAULT)/worse --clock-listed none=0 \
	  > $(CLOCK_OPEN_FAULT)/unlisted.log; status=$$?; \
	cat $(CLOCK_OPEN_FAULT)/unlisted.log; [ $$status != 0 ] || { echo "clock-open-fault: open-items passed"; exit 1; }
	@test "$$(grep -c -E '^clock_(skew|insertion)_$(GRADE)$(ECO): FAILED, no listed figure' $(CLOCK_OPEN_FAULT)/unlisted.log)" \
	  = $(words $(CLOCK_TARGETS)) || { echo "clock-open-fault: open-items did not fail every clock row without a listed figure"; exit 1; }
	@echo "clock-open-fault: no clock report"
	@$(PYTHON) scripts/open_items.py $(OPEN_ITEMS_ROW) --pending $(CLOCK_OPEN_FAULT)/pending --timed-dir $(OPEN_ITEMS_TIMED_DIR) \
	  --corners $(SLOW_CORNER) $(FAST_CORNER) --clock-dir $(CLOCK_OPEN_FAULT)/none > $(CLOCK_OPEN_FAULT)/none.log; status=$$?; \
	cat $(CLOCK_OPEN_FAULT)/none.log; [ $$status != 0 ] || { echo "clock-open-fault: open-items passed"; exit 1; }
	@grep -q 'FAILED, no clock report folder' $(CLOCK_OPEN_FAULT)/none.log \
	  || { echo "clock-open-fault: open-items did not fail without a clock report"; exit 1; }
	@echo "clock-open-fault: each fails, as it must"
