# Power by group of the 100 MHz grade

POWER_RUN ?= build/signoff/mousebird_pca_100
POWER_BUILD ?= $(PROJECT_DIR)/build/own_100/power
POWER_SYNTH ?= build/flow_100/synth/mousebird_pca.v
POWER_GRADE_DEF ?= build/flow_100/stages/close_final.def
POWER_CORNER ?= tt_025C_1v80
POWER_SESSION = $(POWER_BUILD)/session

# The router does not read the sign-off database's older schema, so the
# clock-pin session runs in the open timer that wrote instances.tsv
POWER_TIMER ?= $(OPENROAD) -exit -no_init -threads 4

.PHONY: power-groups power-groups-session power-groups-fault power-open-fault

# Group the run's instances: $(call power_groups_run,OUT[,OPTIONS])
power_groups_run = $(PYTHON) scripts/power_groups.py --run $(POWER_RUN) --synthesis $(POWER_SYNTH) \
  --session $(POWER_SESSION) --out $(1) $(2)

# Clock-pin power of every register and SRAM, on sign-off's inputs
power-groups-session:
	@for file in power/instances.tsv power/ports.sdc power/macro0.lib layout/final.odb layout/final.def \
	  parasitics/$(POWER_CORNER).spef activity/activity.tcl report.json; do \
	  [ -s $(POWER_RUN)/$$file ] || { echo "power-groups: $(POWER_RUN)/$$file is missing"; exit 1; }; done
	@mkdir -p $(POWER_SESSION)
	@echo "power-groups: clock-pin session on $(POWER_RUN)"
	@POWER_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(POWER_CORNER).lib $(POWER_RUN)/power/macro0.lib" \
	  POWER_ODB=$(POWER_RUN)/layout/final.odb POWER_SPEF=$(POWER_RUN)/parasitics/$(POWER_CORNER).spef \
	  POWER_SDC=$(POWER_RUN)/power/ports.sdc POWER_ACTIVITY=$(POWER_RUN)/activity/activity.tcl POWER_OUT=$(POWER_SESSION) \
	  timeout 1800 $(POWER_TIMER) $(PROJECT_DIR)/scripts/power_groups.tcl > $(POWER_SESSION)/session.log 2>&1 \
	  || { tail -5 $(POWER_SESSION)/session.log; exit 1; }
	@grep '^power-groups:' $(POWER_SESSION)/session.log
	@grep -q 'clock-pin power written' $(POWER_SESSION)/session.log

power-groups: power-groups-session
	$(call power_groups_run,$(POWER_BUILD),--grade-layout $(POWER_GRADE_DEF))

# An instances.tsv cut short, one with an unparsed line, an instance that
# no rule classifies and a report.json whose total disagrees: each must fail
POWER_FAULT = $(POWER_BUILD)/fault
power-groups-fault: power-groups
	rm -rf $(POWER_FAULT)
	mkdir -p $(POWER_FAULT)
	head -n 300000 $(POWER_RUN)/power/instances.tsv > $(POWER_FAULT)/cut.tsv
	! $(call power_groups_run,$(POWER_FAULT)/cut,--instances $(POWER_FAULT)/cut.tsv) > $(POWER_FAULT)/cut.log
	grep 'FAIL: .*cut.tsv lacks' $(POWER_FAULT)/cut.log
	sed '1000s/\t[^\t]*$$/\t0.0x1/' $(POWER_RUN)/power/instances.tsv > $(POWER_FAULT)/unparsed.tsv
	! $(call power_groups_run,$(POWER_FAULT)/unparsed,--instances $(POWER_FAULT)/unparsed.tsv) > $(POWER_FAULT)/unparsed.log
	grep 'FAIL: .*unparsed.tsv:1000: unparsed line' $(POWER_FAULT)/unparsed.log
	sed '0,/^_[0-9]*_\t/s//stray_cell_1\t/' $(POWER_RUN)/power/instances.tsv > $(POWER_FAULT)/stray.tsv
	! $(call power_groups_run,$(POWER_FAULT)/stray,--instances $(POWER_FAULT)/stray.tsv) > $(POWER_FAULT)/stray.log
	grep 'FAIL: .*stray_cell_1 .*no rule classifies it' $(POWER_FAULT)/stray.log
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["power_mw"] *= 1.01; \
	  json.dump(report, open(sys.argv[2], "w"))' $(POWER_RUN)/report.json $(POWER_FAULT)/report.json
	! $(call power_groups_run,$(POWER_FAULT)/report,--report $(POWER_FAULT)/report.json) > $(POWER_FAULT)/report.log
	grep 'FAIL: the logic total' $(POWER_FAULT)/report.log
	@echo "power-groups-fault: a cut table, an unparsed line, a stray instance and a wrong total each fail, as they must"

# open-items on the logic power row must fail with a table whose logic
# total meets the limit and with no table
POWER_OPEN_FAULT = $(POWER_BUILD)/open_fault
power_open_items = $(PYTHON) scripts/open_items.py $(OPEN_ITEMS_ROW) --pending $(POWER_OPEN_FAULT)/pending \
  --timed-dir $(TIMED_BUILD) --corners $(SLOW_CORNER) $(FAST_CORNER) --power-groups $(1)
power-open-fault:
	@test -n "$(GRADE)" || { echo "power-open-fault: run it as make GRADE=100 power-open-fault"; exit 1; }
	@rm -rf $(POWER_OPEN_FAULT) && mkdir -p $(POWER_OPEN_FAULT)
	@test -f $(POWER_BUILD)/groups.txt || { echo "power-open-fault: no $(POWER_BUILD)/groups.txt from make power-groups"; exit 1; }
	@awk '$$1 == "logic_power_$(GRADE)" { found = 1; print } END { if (!found) print "logic_power_$(GRADE)  a row made up for the fault" }' \
	  $(PENDING_FILE) > $(POWER_OPEN_FAULT)/pending

	@echo "power-open-fault: a table whose logic total meets $(LOGIC_POWER_LIMIT_MW) mW"
	@sed -E 's/^(logic \(all but the SRAMs\) +)[0-9.]+/\1 40.0000/' $(POWER_BUILD)/groups.txt > $(POWER_OPEN_FAULT)/met.txt
	@$(call power_open_items,$(POWER_OPEN_FAULT)/met.txt) > $(POWER_OPEN_FAULT)/met.log; status=$$?; \
	cat $(POWER_OPEN_FAULT)/met.log; [ $$status != 0 ] || { echo "power-open-fault: open-items passed"; exit 1; }
	@grep -q '^logic_power_$(GRADE): FAILED, the logic power 40.000 mW meets' $(POWER_OPEN_FAULT)/met.log \
	  || { echo "power-open-fault: open-items did not fail on the table that meets the limit"; exit 1; }

	@echo "power-open-fault: a table whose logic total is worse than the row's listed figure"
	@sed -E 's/^(logic \(all but the SRAMs\) +)[0-9.]+/\1 99.0000/' $(POWER_BUILD)/groups.txt > $(POWER_OPEN_FAULT)/worse.txt
	@$(call power_open_items,$(POWER_OPEN_FAULT)/worse.txt) > $(POWER_OPEN_FAULT)/worse.log; status=$$?; \
	cat $(POWER_OPEN_FAULT)/worse.log; [ $$status != 0 ] || { echo "power-open-fault: open-items passed"; exit 1; }
	@grep -q '^logic_power_$(GRADE): FAILED, the logic power 99.000 mW is worse than' $(POWER_OPEN_FAULT)/worse.log \
	  || { echo "power-open-fault: open-items did not fail on the table worse than the listed figure"; exit 1; }

	@echo "power-open-fault: no table"
	@$(call power_open_items,$(POWER_OPEN_FAULT)/none.txt) > $(POWER_OPEN_FAULT)/none.log; status=$$?; \
	cat $(POWER_OPEN_FAULT)/none.log; [ $$status != 0 ] || { echo "power-open-fault: open-items passed"; exit 1; }
	@grep -q '^logic_power_$(GRADE): FAILED, no power-by-group table' $(POWER_OPEN_FAULT)/none.log \
	  || { echo "power-open-fault: open-items did not fail without a table"; exit 1; }
	@echo "power-open-fault: each fails, as it must"
