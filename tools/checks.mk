# SIMULATION
# Kit cells and SRAMs run from the kit's own models without timing, one thread.
CHECK_SIM = $(SIM_RUN) -nospecify -DFUNCTIONAL --threads 1
CHECK_MODELS = -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v) \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# check_sim: log, word of the passing line, sources and arguments
define check_sim
	$(CHECK_SIM) $(3) > $(1) 2>&1; status=$$?; tail -3 $(1); test $$status -eq 0 && grep -q "^$(2) PASS" $(1)
endef

# check_sim_fails: the same, for a faulty input that must fail the check itself
define check_sim_fails
	$(CHECK_SIM) $(3) > $(1) 2>&1; status=$$?; grep -m1 "$(2) FAIL" $(1); \
	if test $$status -ne 0 && grep -q "$(2) FAIL" $(1); then echo "faults: $(notdir $(1)) failed as expected"; \
	else tail -5 $(1); echo "faults: $(notdir $(1)) did not fail the check"; exit 1; fi
endef

.PHONY: xcheck xcheck-rtl xcheck-synth xcheck-routed xcheck-faults scan-check scan-check-faults

# FOUR-STATE RESET CHECK
# The routed netlist is checked once the layout flow has written it.
XCHECK_DIR = $(CHECKS_DIR)/xcheck
XCHECK_BENCH = $(CURDIR)/tests/xcheck_tb.v

xcheck: xcheck-rtl xcheck-synth $(if $(wildcard $(ROUTED_NETLIST)),xcheck-routed)
	$(if $(wildcard $(ROUTED_NETLIST)),,@echo "xcheck: no routed netlist at $(ROUTED_NETLIST), so it was not checked")

xcheck-rtl: | $(XCHECK_DIR)/
	$(call check_sim,$(XCHECK_DIR)/rtl.log,XCHECK,--top xcheck_tb $(XCHECK_BENCH) -f $(RTL_LIST) $(CHECK_MODELS))

xcheck-synth: $(SYNTH_NETLIST) | $(XCHECK_DIR)/
	$(call check_sim,$(XCHECK_DIR)/synth.log,XCHECK,--top xcheck_tb $(XCHECK_BENCH) $(SYNTH_NETLIST) $(CHECK_MODELS))

XCHECK_ROUTED_LOG ?= $(XCHECK_DIR)/routed.log

xcheck-routed: | $(XCHECK_DIR)/
	@test -f $(ROUTED_NETLIST) || { echo "xcheck: no routed netlist at $(ROUTED_NETLIST)"; exit 1; }
	$(call check_sim,$(XCHECK_ROUTED_LOG),XCHECK,--top xcheck_tb $(XCHECK_BENCH) $(ROUTED_NETLIST) $(CHECK_MODELS))

# Each patch in tests/cases takes a reset off a control flop in a copy of the RTL.
xcheck-faults: | $(XCHECK_DIR)/
	for fault in tests/cases/*.patch; do \
	  name=$$(basename $$fault .patch); copy=$(XCHECK_DIR)/$$name; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/ && patch -s -p1 -d $$copy < $$fault || exit 1; \
	  cd $$copy && { $(call check_sim_fails,$(XCHECK_DIR)/$$name.log,XCHECK,--top xcheck_tb $(XCHECK_BENCH) \
	    -f $(RTL_LIST) $(CHECK_MODELS)); } || exit 1; cd $(CURDIR); \
	done

# SCAN SHIFT CHECK
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_NETLIST ?= $(ROUTED_NETLIST)
SCAN_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt
SCAN_RUN = --top scan_shift_tb tests/scan_shift_tb.v $(CHECK_MODELS) +chains=$(SCAN_CHAINS)
SCAN_INPUTS = $(abspath $(SCAN_NETLIST) $(SCAN_CHAINS))
SCAN_LOG ?= $(SCAN_DIR)/shift.log

scan-check: $(SCAN_INPUTS) | $(SCAN_DIR)/
	$(call check_sim,$(SCAN_LOG),SCAN,$(SCAN_NETLIST) $(SCAN_RUN))

# A swapped and a cut link in copies of the netlist must fail.
scan-check-faults: $(SCAN_INPUTS) | $(SCAN_DIR)/
	python3 tests/scan_faults.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)/faults
	$(call check_sim_fails,$(SCAN_DIR)/faults/swapped.log,SCAN,$(SCAN_DIR)/faults/swapped.v $(SCAN_RUN))
	$(call check_sim_fails,$(SCAN_DIR)/faults/cut.log,SCAN,$(SCAN_DIR)/faults/cut.v $(SCAN_RUN))

# NETLISTS OF LAYOUT STAGES
# For a check on a stage before the final one (SCAN_NETLIST=$(CHECKS_DIR)/netlists/4_cts.v).
$(CHECKS_DIR)/netlists/%.v: $(FLOW_RESULTS)/%.odb | $(CHECKS_DIR)/netlists/
	CHECK_ODB=$< CHECK_NETLIST=$@ $(PNR_EXE) -exit -no_init scripts/write_netlist.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }
