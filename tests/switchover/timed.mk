# Timed clock switchover on the final netlist

.PHONY: switchover-sdf switchover-timed switchover-timed-fault

TIMED_BUILD = $(OWN_BUILD)/switchover_timed
TIMED_SEED ?= 1
TIMED_SWITCHES ?= 8
TIMED_TIME_LIMIT = 600
TIMED_CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# The clk_core flop with the latest clock arrival at ss (2.872 ns in func_hi,
# make clock-stages), behind the sample clock gate of the averager
TIMED_LEAF = u_averager.w2_sum_i[21]$$_DFF_P_/CLK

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

# Run the bench on the cut at one corner and require its single pass line:
# $(call timed_run,FOLDER,CORNER,DEFINES)
timed_run = mkdir -p $(1)/$(2) && \
  { printf '%s\n' +define+UNIT_DELAY= $(foreach define,$(3),+define+$(define)) \
      $(TIMED_CELL_MODELS)/primitives.v $(TIMED_CELL_MODELS)/sky130_fd_sc_hd.v $(1)/cut.v \
      $(PROJECT_DIR)/tests/switchover/timed_tb.sv > $(1)/$(2)/files.f; } && \
  empty=$$(grep -o 'sdf_empty_values=[0-9]*' $(1)/$(2).args | cut -d= -f2) && \
  echo "switchover-timed: $(2), $(call timed_side,$(2)) SDF values, seed $(TIMED_SEED)" && \
  { SIM=$(SIM) SEED=$(TIMED_SEED) TIME_LIMIT=$(TIMED_TIME_LIMIT) SDF_FILE=$(1)/cut.$(2).sdf SDF_SCOPE=timed_tb.u_cut \
    SDF_SIDE=$(call timed_side,$(2)) SDF_EMPTY_VALUES=$$empty \
    tools/timed_sim.sh $(1)/$(2)/files.f timed_tb $(1)/$(2) +corner=$(2) +seed=$(TIMED_SEED) \
    +switches=$(TIMED_SWITCHES) $$(cat $(1)/$(2).args) > $(1)/$(2)/timed.log 2>&1; run_status=$$?; \
    grep -E '^(timed|delay|steady|switch|duty|pins|leaf|ERROR|PASS|FAIL)' $(1)/$(2)/timed.log; \
    [ $$run_status = 0 ] && [ "$$(grep -c -E '^(PASS|FAIL) timed switchover' $(1)/$(2)/timed.log)" = 1 ] \
      && grep -q '^PASS timed switchover $(2)' $(1)/$(2)/timed.log; }

# Both corners, each of which must pass
switchover-timed: switchover-sdf
	@$(call timed_cut,$(TIMED_BUILD))
	@status=0; \
	$(call timed_run,$(TIMED_BUILD),$(SLOW_CORNER),) || status=1; \
	$(call timed_run,$(TIMED_BUILD),$(FAST_CORNER),) || status=1; \
	if [ $$status = 0 ]; then echo "switchover-timed: both corners pass"; \
	else echo "switchover-timed: FAILED"; fi; \
	exit $$status

# The interlock and settle counts forced away in the cut at ss: the run
# must fail, and on the phase check at the mux output
switchover-timed-fault: switchover-sdf
	@$(call timed_cut,$(TIMED_BUILD)/fault)
	@if $(call timed_run,$(TIMED_BUILD)/fault,$(SLOW_CORNER),TIMED_NO_INTERLOCK); then \
	  echo "switchover-timed-fault: the run passed without the interlock"; exit 1; fi
	@grep -q '^ERROR .*a phase at the mux shorter than the steady ones' $(TIMED_BUILD)/fault/$(SLOW_CORNER)/timed.log \
	  || { echo "switchover-timed-fault: the run failed, but not on a short phase"; exit 1; }
	@echo "switchover-timed-fault: the timed run fails on short phases without the interlock, as it must"
