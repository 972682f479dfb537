# Register hold shares of the 100 MHz grade

REGISTER_HOLD_BUILD ?= $(PROJECT_DIR)/build/register_hold
REGISTER_HOLD_ACTIVITY ?= build/signoff/$(GRADE_NAME)/activity/activity.tcl
REGISTER_HOLD_NETLIST ?= $(FINAL_NETLIST)
REGISTER_HOLD_CLOCK_PINS ?= build/own_$(GRADE)/power/session/clock_pins.tsv
REGISTER_HOLD_LIBS ?= $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(ADDITIONAL_LIBS)

# Nominal clocks in func_hi, the mode of the bench's workload, in MHz
REGISTER_HOLD_HI_MHZ := $(shell awk 'BEGIN { printf "%g", 1000 / $(CLK_HI_PERIOD) }')
REGISTER_HOLD_CLOCKS ?= clk_core=$(REGISTER_HOLD_HI_MHZ) clk_hi=$(REGISTER_HOLD_HI_MHZ) clk_lo=60 clk_sys=50

.PHONY: register-hold register-hold-groups register-hold-fault

# Hold shares from an activity file: $(call register_hold_run,OUT,ACTIVITY,NETLIST)
register_hold_run = $(PYTHON) scripts/register_hold.py activity --netlist $(3) --liberty $(REGISTER_HOLD_LIBS) \
  --activity $(2) $(foreach clock,$(REGISTER_HOLD_CLOCKS),--clock $(clock)) \
  --clock-pins $(REGISTER_HOLD_CLOCK_PINS) --out $(1)

register-hold: $(ADDITIONAL_LIBS)
	@test -n "$(GRADE)" || { echo "register-hold: run it with GRADE=100"; exit 1; }
	@test -s $(REGISTER_HOLD_CLOCK_PINS) \
	  || { echo "register-hold: FAIL: no $(REGISTER_HOLD_CLOCK_PINS), make GRADE=$(GRADE) power-groups writes it"; exit 1; }
	@mkdir -p $(REGISTER_HOLD_BUILD)
	$(call register_hold_run,$(REGISTER_HOLD_BUILD),$(REGISTER_HOLD_ACTIVITY),$(REGISTER_HOLD_NETLIST)) \
	  > $(REGISTER_HOLD_BUILD)/hold.log; status=$$?; cat $(REGISTER_HOLD_BUILD)/hold.log; exit $$status

# Group hold shares from the testbench's workload on the RTL, dumped to a VCD
# The VCD comes from Verilator, as the sign-off's bench does, because the
# simulator's own VCD leaves out the unpacked arrays that hold most registers.
REGISTER_HOLD_SIM = $(REGISTER_HOLD_BUILD)/groups
REGISTER_HOLD_RTL = pca_pkg pca_sync pca_reset_sync pca_clock_gate pca_config pca_ingress pca_ref_mixer pca_cordic \
  pca_phase_tracker pca_rotator pca_align_delay pca_resampler pca_sram pca_averager pca_readout pca_async_fifo \
  pca_passthrough pca_clock_mux pca_rate_control mousebird_pca
REGISTER_HOLD_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$(SRAM_MASTER).v

define REGISTER_HOLD_DUMP
module hold_dump;
  initial begin
    $$dumpfile("$(REGISTER_HOLD_SIM)/workload.vcd");
    $$dumpvars(0, pca_tb.dut);
  end
endmodule
bind pca_tb hold_dump hold_dump();
endef
export REGISTER_HOLD_DUMP

register-hold-groups: register-hold
	@rm -rf $(REGISTER_HOLD_SIM) && mkdir -p $(REGISTER_HOLD_SIM)
	@echo "$$REGISTER_HOLD_DUMP" > $(REGISTER_HOLD_SIM)/hold_dump.sv
	@echo "register-hold: building the workload bench on the RTL"
	@timeout 1800 verilator --binary --timing -j 4 --trace --top-module pca_tb -Mdir $(REGISTER_HOLD_SIM)/obj \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-UNOPTFLAT -Wno-MODDUP -Wno-ZERODLY \
	  --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= +incdir+rtl +incdir+tb \
	  $(REGISTER_HOLD_MODELS) $(foreach file,$(REGISTER_HOLD_RTL),rtl/$(file).sv) tb/pca_tb.sv \
	  $(REGISTER_HOLD_SIM)/hold_dump.sv > $(REGISTER_HOLD_SIM)/build.log 2>&1 \
	  || { tail -5 $(REGISTER_HOLD_SIM)/build.log; echo "register-hold: FAIL: the bench did not build"; exit 1; }

	@echo "register-hold: running the workload at $(CLK_HI_PERIOD) ns"
	@set -o pipefail; timeout 1800 $(REGISTER_HOLD_SIM)/obj/Vpca_tb +test=workload +period_ns=$(CLK_HI_PERIOD) \
	  +verilator+seed+1 2>&1 | grep -v '^ *[0-9]* \(Reading\|Writing\) ' > $(REGISTER_HOLD_SIM)/bench.log \
	  || { tail -5 $(REGISTER_HOLD_SIM)/bench.log; echo "register-hold: FAIL: the bench run failed"; exit 1; }
	@grep -E 'workload window|^BENCH' $(REGISTER_HOLD_SIM)/bench.log

	$(PYTHON) scripts/register_hold.py groups --registers $(REGISTER_HOLD_BUILD)/registers.tsv \
	  --vcd $(REGISTER_HOLD_SIM)/workload.vcd --bench-log $(REGISTER_HOLD_SIM)/bench.log --out $(REGISTER_HOLD_BUILD) \
	  > $(REGISTER_HOLD_BUILD)/groups.log; status=$$?; cat $(REGISTER_HOLD_BUILD)/groups.log; exit $$status

# Changed copies of the inputs, each of which must fail
REGISTER_HOLD_FAULT = $(REGISTER_HOLD_BUILD)/fault
register-hold-fault: $(ADDITIONAL_LIBS)
	@rm -rf $(REGISTER_HOLD_FAULT) && mkdir -p $(REGISTER_HOLD_FAULT)

	@echo "register-hold-fault: an activity file without one register's Q entry"
	@key=$$(grep -m 1 -o '^set "::so::activity([^)]*\$$_[A-Z0-9_]*\.Q)"' $(REGISTER_HOLD_ACTIVITY)); \
	test -n "$$key" || { echo "register-hold-fault: no register entry in $(REGISTER_HOLD_ACTIVITY)"; exit 1; }; \
	grep -v -F "$$key" $(REGISTER_HOLD_ACTIVITY) > $(REGISTER_HOLD_FAULT)/register.tcl; \
	pin=$$(echo "$$key" | sed 's/^set "::so::activity(//; s/)"$$//; s/\\//g'); \
	! $(call register_hold_run,$(REGISTER_HOLD_FAULT)/register,$(REGISTER_HOLD_FAULT)/register.tcl,$(REGISTER_HOLD_NETLIST)) \
	  > $(REGISTER_HOLD_FAULT)/register.log || { echo "register-hold-fault: it passed"; exit 1; }; \
	grep -F "FAIL: 1 register pin without an activity entry: $$pin" $(REGISTER_HOLD_FAULT)/register.log

	@echo "register-hold-fault: an activity file without the core clock's entry"
	@grep -v -F 'activity(u_clock_mux.u_core_merge.Y)' $(REGISTER_HOLD_ACTIVITY) > $(REGISTER_HOLD_FAULT)/clock.tcl
	@! $(call register_hold_run,$(REGISTER_HOLD_FAULT)/clock,$(REGISTER_HOLD_FAULT)/clock.tcl,$(REGISTER_HOLD_NETLIST)) \
	  > $(REGISTER_HOLD_FAULT)/clock.log || { echo "register-hold-fault: it passed"; exit 1; }
	@grep 'FAIL: the clock entry u_clock_mux.u_core_merge.Y of domain clk_core is missing' $(REGISTER_HOLD_FAULT)/clock.log

	@echo "register-hold-fault: an activity file with an unparsed line"
	@sed '1000s/{\([^ ]*\) /{\1x /' $(REGISTER_HOLD_ACTIVITY) > $(REGISTER_HOLD_FAULT)/unparsed.tcl
	@! $(call register_hold_run,$(REGISTER_HOLD_FAULT)/unparsed,$(REGISTER_HOLD_FAULT)/unparsed.tcl,$(REGISTER_HOLD_NETLIST)) \
	  > $(REGISTER_HOLD_FAULT)/unparsed.log || { echo "register-hold-fault: it passed"; exit 1; }
	@grep 'FAIL: .*unparsed.tcl:1000: unparsed line' $(REGISTER_HOLD_FAULT)/unparsed.log

	@echo "register-hold-fault: a netlist that is missing"
	@! $(call register_hold_run,$(REGISTER_HOLD_FAULT)/netlist,$(REGISTER_HOLD_ACTIVITY),$(REGISTER_HOLD_FAULT)/none.v) \
	  > $(REGISTER_HOLD_FAULT)/netlist.log || { echo "register-hold-fault: it passed"; exit 1; }
	@grep 'FAIL: the netlist .*none.v is missing' $(REGISTER_HOLD_FAULT)/netlist.log

	@echo "register-hold-fault: a VCD cut short"
	@test -s $(REGISTER_HOLD_SIM)/workload.vcd \
	  || { echo "register-hold-fault: no $(REGISTER_HOLD_SIM)/workload.vcd, make register-hold-groups writes it"; exit 1; }
	@head -c 40000000 $(REGISTER_HOLD_SIM)/workload.vcd > $(REGISTER_HOLD_FAULT)/cut.vcd
	@! $(PYTHON) scripts/register_hold.py groups --registers $(REGISTER_HOLD_BUILD)/registers.tsv \
	  --vcd $(REGISTER_HOLD_FAULT)/cut.vcd --bench-log $(REGISTER_HOLD_SIM)/bench.log --out $(REGISTER_HOLD_FAULT)/cut \
	  > $(REGISTER_HOLD_FAULT)/cut.log || { echo "register-hold-fault: it passed"; exit 1; }
	@grep 'FAIL: the VCD stops at' $(REGISTER_HOLD_FAULT)/cut.log
	@echo "register-hold-fault: each changed input fails, as it must"
