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

.PHONY: bench bench-gated model-check

# REFERENCE MODEL
model-check: $(MODEL_CHECK_EXE)
	$(MODEL_CHECK_EXE) | tee $(BENCH_DIR)/model_check.log
	tail -n 5 $(BENCH_DIR)/model_check.log | grep -q "^MODEL CHECK PASS"

$(MODEL_CHECK_EXE): $(MODEL_SOURCES)
	@mkdir -p $(BENCH_DIR)/model_check/obj_dir
	$(VERILATOR) $(VERILATOR_FLAGS) -Wno-WIDTH --top-module model_check \
		-Mdir $(BENCH_DIR)/model_check/obj_dir -o $@ $(MODEL_SOURCES)

# TESTBENCH ON THE RTL
# The kit's SRAM models need FUNCTIONAL, and tb/cell_models.v stands in for the two kit cells.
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

endif
