ifndef BENCH_MK
BENCH_MK := 1

BUILD ?= $(CURDIR)/build
PDK_ROOT ?= /opt/pdk
VERILATOR ?= verilator
PYTHON ?= python3

# SOURCES
BENCH_DIR := $(BUILD)/tb
SRAM_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS := \
	$(SRAM_MODEL_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_MODEL_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(SRAM_MODEL_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH_RTL = $(shell sed -e 's|//.*||' -e 's|#.*||' rtl/files.f)
BENCH_SOURCES := model/draytonite_model.sv tb/draytonite_stimulus.sv tb/gating_monitor.sv tb/draytonite_tb.sv
MODEL_SOURCES := model/draytonite_model.sv model/model_check.sv

# Runs and the core period come from design.json, the list that sign-off also runs.
BENCH_RUNS = $(shell $(PYTHON) -c 'import json; print(" ".join(r.replace(" ", ",") for r in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_PERIOD = $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --build-jobs 8

BENCH_EXE := $(BENCH_DIR)/verilator/draytonite_tb
MODEL_CHECK_EXE := $(BENCH_DIR)/model_check/model_check

.PHONY: bench bench-gated bench-banks bench-banks-faults model-check

# REFERENCE MODEL
model-check: $(MODEL_CHECK_EXE)
	$(MODEL_CHECK_EXE) | tee $(BENCH_DIR)/model_check.log
	tail -n 5 $(BENCH_DIR)/model_check.log | grep -q "^MODEL CHECK PASS"

$(MODEL_CHECK_EXE): $(MODEL_SOURCES)
	@mkdir -p $(BENCH_DIR)/model_check/obj_dir
	$(VERILATOR) $(VERILATOR_FLAGS) -Wno-WIDTH --top-module model_check \
		-Mdir $(BENCH_DIR)/model_check/obj_dir -o $@ $(MODEL_SOURCES)

# TESTBENCH ON THE RTL
# The kit's SRAM models need FUNCTIONAL, and tb/cell_models.v stands in for the kit cells.
$(BENCH_EXE): $(BENCH_SOURCES) tb/cell_models.v rtl/files.f $(BENCH_RTL)
	@mkdir -p $(BENCH_DIR)/verilator/obj_dir
	$(VERILATOR) $(VERILATOR_FLAGS) +define+FUNCTIONAL --top-module draytonite_tb \
		-Mdir $(BENCH_DIR)/verilator/obj_dir -o $@ \
		$(SRAM_MODELS) tb/cell_models.v $(BENCH_RTL) $(BENCH_SOURCES)

# The gated clock checks bind a monitor into the clock gate cells, so they run
# in a build of their own, on the RTL alone.
BENCH_GATED_EXE := $(BENCH_DIR)/gated/draytonite_tb

$(BENCH_GATED_EXE): $(BENCH_SOURCES) tb/gating_bind.sv tb/cell_models.v rtl/files.f $(BENCH_RTL)
	@mkdir -p $(BENCH_DIR)/gated/obj_dir
	$(VERILATOR) $(VERILATOR_FLAGS) +define+FUNCTIONAL --top-module draytonite_tb \
		-Mdir $(BENCH_DIR)/gated/obj_dir -o $@ \
		$(SRAM_MODELS) tb/cell_models.v $(BENCH_RTL) $(filter-out tb/draytonite_tb.sv,$(BENCH_SOURCES)) \
		tb/gating_bind.sv tb/draytonite_tb.sv

bench: BENCH_RUN_EXE = $(BENCH_EXE)
bench: BENCH_RUN_LOGS = $(BENCH_DIR)/logs
bench-gated: BENCH_RUN_EXE = $(BENCH_GATED_EXE)
bench-gated: BENCH_RUN_LOGS = $(BENCH_DIR)/gated/logs
bench-gated: BENCH_RUN_ARGS = +gated_clocks

bench: $(BENCH_EXE)
bench-gated: $(BENCH_GATED_EXE)

bench bench-gated:
	@mkdir -p $(BENCH_RUN_LOGS)
	@rm -f $(BENCH_RUN_LOGS)/*.log
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_RUN_LOGS)/$$(echo $$run | tr -d +).log; \
		$(BENCH_RUN_EXE) $$(echo $$run | tr ',' ' ') $(BENCH_RUN_ARGS) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
		if grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS'; then \
			echo "pass  $$run"; \
		else \
			echo "FAIL  $$run  ($$log)"; failed=1; \
		fi; \
	done; \
	grep -h '^FIGURE' $(BENCH_RUN_LOGS)/*.log || true; \
	exit $$failed

# BANK GATE CHECKS
# A checker bound into each module that holds a gated register bank keeps a copy of
# the bank on the unit's free clock and compares the two in every cycle. It runs in a
# build of its own, on the RTL alone. The bench never raises scan_en, so +scan_shift
# raises it for 16 cycles after the first core reset for the shift check.
BANK_CHECK_SOURCES := tb/bank_gating_checks.sv tb/bank_gating_bind.sv
BANK_RUN_ARGS := +scan_shift
BENCH_BANKS_DIR := $(BENCH_DIR)/banks
BENCH_BANKS_EXE := $(BENCH_BANKS_DIR)/draytonite_tb

# bank_bench: output, object folder and RTL sources
define bank_bench
	$(VERILATOR) $(VERILATOR_FLAGS) +define+FUNCTIONAL --top-module draytonite_tb -Mdir $(2) -o $(1) \
		$(SRAM_MODELS) tb/cell_models.v $(3) $(filter-out tb/draytonite_tb.sv,$(BENCH_SOURCES)) \
		$(BANK_CHECK_SOURCES) tb/draytonite_tb.sv
endef

# The table of bank gates follows the verdict, and its last line counts the gates found.
bank_run_passed = grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && \
	grep -Eq '^- bank gates found: ([0-9]+) of \1$$' $(1)

$(BENCH_BANKS_EXE): $(BENCH_SOURCES) $(BANK_CHECK_SOURCES) tb/cell_models.v rtl/files.f $(BENCH_RTL)
	@mkdir -p $(BENCH_BANKS_DIR)/obj_dir
	$(call bank_bench,$@,$(BENCH_BANKS_DIR)/obj_dir,$(BENCH_RTL))

bench-banks: $(BENCH_BANKS_EXE)
	@mkdir -p $(BENCH_BANKS_DIR)/logs
	@rm -f $(BENCH_BANKS_DIR)/logs/*.log
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_BANKS_DIR)/logs/$$(echo $$run | tr -d +).log; \
		$(BENCH_BANKS_EXE) $$(echo $$run | tr ',' ' ') $(BANK_RUN_ARGS) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
		if $(call bank_run_passed,$$log); then \
			echo "pass  $$run"; \
		else \
			echo "FAIL  $$run  ($$log)"; failed=1; \
		fi; \
	done; \
	sed -n '/^- bank gate /,/^- bank gates found/p' $(BENCH_BANKS_DIR)/logs/test=workload.log; \
	exit $$failed

# Each patch in tests/cases/bank_gates drops one term of a bank gate's enable, or
# ties its test input low, in a copy of the RTL. The workload run must then fail with
# a bench error that names the gate listed beside the patch below.
BANK_FAULT_DIR := $(BENCH_DIR)/banks_faults
BANK_FAULTS ?= \
	viterbi_state_path_write=u_viterbi.g_state \
	viterbi_minimum_frame_end=u_viterbi.u_minimum_gate \
	sorter_insert=u_sorter.u_entry_gate \
	loader_mouth_odd_lane=u_loader.g_pair \
	loader_framing_reset=u_loader.u_framing_gate \
	result_start=u_results.u_data_gate \
	viterbi_fetch_shift=u_viterbi.u_fetch_gate

bench-banks-faults: $(BENCH_SOURCES) $(BANK_CHECK_SOURCES) tb/cell_models.v rtl/files.f $(BENCH_RTL)
	@failed=0; \
	for fault in $(BANK_FAULTS); do \
		name=$${fault%%=*}; gate=$${fault#*=}; copy=$(BANK_FAULT_DIR)/$$name; \
		rm -rf $$copy && mkdir -p $$copy/obj_dir && cp -r rtl $$copy/ && \
			patch -s -p1 -d $$copy < tests/cases/bank_gates/$$name.patch || exit 1; \
		{ $(call bank_bench,$$copy/draytonite_tb,$$copy/obj_dir,$(addprefix $$copy/,$(BENCH_RTL))); } \
			> $$copy/build.log 2>&1 || { echo "FAIL  $$name did not build ($$copy/build.log)"; failed=1; continue; }; \
		$$copy/draytonite_tb +test=workload $(BANK_RUN_ARGS) +period_ns=$(BENCH_PERIOD) > $$copy/run.log 2>&1; \
		error=$$(grep '^BENCH ERROR' $$copy/run.log | grep -m1 -F "($$gate"); \
		if grep -q '^BENCH FAIL' $$copy/run.log && [ -n "$$error" ]; then \
			echo "fails as expected  $$name"; echo "    $$error"; \
		else \
			echo "FAIL  $$name was not reported at $$gate ($$copy/run.log)"; failed=1; \
		fi; \
	done; \
	exit $$failed

endif
