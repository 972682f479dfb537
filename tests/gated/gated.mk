# SRAM port clock checks of release 1.5

GATED_BENCH_BUILD = $(PROJECT_DIR)/build/gated_bench
# The product's final netlist: release 1.5's ECO, or a gated grade's
GATED_NETLIST ?= $(FINAL_NETLIST)
GATED_JOBS ?= 4
GATED_BENCHES = pca_tb pca_gated_tb
GATED_FAULT_BUILD = $(GATED_BENCH_BUILD)/fault
GATED_RUN = JOBS=$(GATED_JOBS) SRAM_MODEL=$(SRAM_MODEL) tests/gated/run.sh

# The hook judges a netlist from X, as the other netlist runs do
GATED_HOOK = SIM=$(SIM) SIM_HOOK=$(PROJECT_DIR)/tools/sim_hook.sh

.PHONY: gated-port-clocks gated-port-clocks-netlist gated-port-clocks-fault gated-port-clocks-netlist-fault \
  gated-cases-check

# The monitor over every run of both benches on the patched RTL, then its
# counts of long-gated accesses and bank crossings by run
gated-port-clocks: $(GATE_RTL_STAMP)
	@status=0; \
	for bench in $(GATED_BENCHES); do $(GATED_RUN) --bench $$bench || status=1; done; \
	$(PYTHON) tests/gated/summary.py $(addprefix $(GATED_BENCH_BUILD)/,$(GATED_BENCHES)) || status=1; \
	exit $$status

# The same on a gate netlist: make gated-port-clocks-netlist [GATED_NETLIST=FILE]
gated-port-clocks-netlist:
	@test -f $(GATED_NETLIST) || { echo "gated-port-clocks-netlist: no netlist $(GATED_NETLIST)"; exit 1; }
	@status=0; \
	for bench in $(GATED_BENCHES); do \
	  $(GATED_HOOK) NETLIST=$(GATED_NETLIST) BUILD_DIR=$(GATED_BENCH_BUILD)/netlist_$$bench \
	    $(GATED_RUN) --bench $$bench --simulator hook || status=1; \
	done; \
	$(PYTHON) tests/gated/summary.py $(addprefix $(GATED_BENCH_BUILD)/netlist_,$(GATED_BENCHES)) || status=1; \
	exit $$status

# The patch without the extra edge after each access, in which each gate's
# enable is its port's access alone, must fail every run of the design's
# bench with the monitor's DR-16 message
gated-port-clocks-fault: $(GATE_PATCH) $(RTL_SOURCES) $(RTL_INCLUDES)
	rm -rf $(GATED_FAULT_BUILD)
	mkdir -p $(GATED_FAULT_BUILD)
	sed -e 's/assign write_clock_enable = write_enable || write_hold;/assign write_clock_enable = write_enable;/' \
	  -e 's/assign read_clock_enable = read_enable || read_pending || !rst_n;/assign read_clock_enable = read_enable;/' \
	  $(GATE_PATCH) > $(GATED_FAULT_BUILD)/gate_fault.patch
	diff $(GATE_PATCH) $(GATED_FAULT_BUILD)/gate_fault.patch | grep -c '^> .*clock_enable = \(write\|read\)_enable;$$' \
	  | grep -qx 2 || { echo "gated-port-clocks-fault: the two enables were not both found in $(GATE_PATCH)"; exit 1; }
	cp -r $(PROJECT_DIR)/rtl $(GATED_FAULT_BUILD)/rtl
	patch -p1 --no-backup-if-mismatch -d $(GATED_FAULT_BUILD)/rtl < $(GATED_FAULT_BUILD)/gate_fault.patch
	! RTL_DIR=$(GATED_FAULT_BUILD)/rtl BUILD_DIR=$(GATED_FAULT_BUILD)/pca_tb $(GATED_RUN) --bench pca_tb
	@$(call gated_all_dr16,$(GATED_FAULT_BUILD)/pca_tb,gated-port-clocks-fault)
	@echo "gated-port-clocks-fault: the monitor fails every run on the patch without the extra edge, as it must"

# The gates of a copy of the netlist enabled by their port's chip select
# alone must fail every run in the same way
gated-port-clocks-netlist-fault:
	@test -f $(GATED_NETLIST) || { echo "gated-port-clocks-netlist-fault: no netlist $(GATED_NETLIST)"; exit 1; }
	rm -rf $(GATED_FAULT_BUILD)_netlist
	mkdir -p $(GATED_FAULT_BUILD)_netlist
	$(PYTHON) tests/gated/netlist_fault.py $(GATED_NETLIST) $(GATED_FAULT_BUILD)_netlist/netlist.v
	! $(GATED_HOOK) NETLIST=$(GATED_FAULT_BUILD)_netlist/netlist.v BUILD_DIR=$(GATED_FAULT_BUILD)_netlist/pca_tb \
	  $(GATED_RUN) --bench pca_tb --simulator hook
	@$(call gated_all_dr16,$(GATED_FAULT_BUILD)_netlist/pca_tb,gated-port-clocks-netlist-fault)
	@echo "gated-port-clocks-netlist-fault: the monitor fails on the netlist's gates without the extra edge, as it must"

# Every run listed in FOLDER/runs.txt left a log with the monitor's DR-16
# message and its failing line: $(call gated_all_dr16,FOLDER,TARGET)
gated_all_dr16 = runs=$$(wc -l < $(1)/runs.txt); logs=0; \
  for log in $(1)/runs/*.log; do \
    grep -q 'DR-16: SRAM' $$log && grep -q -E '^FAIL port clocks: [1-9][0-9]* DR-16 violations' $$log \
      || { echo "$(2): $$log lacks the DR-16 failure"; exit 1; }; \
    logs=$$((logs + 1)); \
  done; \
  [ $$logs = $$runs ] || { echo "$(2): $$logs logs for $$runs runs"; exit 1; }; \
  grep -H -E "^FAIL port clocks" $(1)/runs/*.log | sed "s|^.*/runs/||"

# Regenerate the cases into the build folder and compare them with the committed ones
gated-cases-check:
	rm -rf $(GATED_BENCH_BUILD)/cases
	mkdir -p $(GATED_BENCH_BUILD)/cases
	CASE_DIR=$(GATED_BENCH_BUILD)/cases $(PYTHON) tests/gated/gated_cases.py > $(GATED_BENCH_BUILD)/cases.log
	diff -r tests/gated/cases $(GATED_BENCH_BUILD)/cases
	@echo "gated-cases-check: the committed cases equal the generator's output"
