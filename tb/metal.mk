ifndef METAL_BENCH_MK
METAL_BENCH_MK := 1

BUILD ?= $(CURDIR)/build
VERILATOR ?= verilator
PYTHON ?= python3

# METAL FIX BENCH
# The patched RTL and bench come from the metal fix copy, which also holds the check
# files of tb/. The bank gate checks run as in bench-banks, with the metal checks beside
# them. Every run of design.json and the run that writes CTRL.GATE in mid-word must pass.
METAL_SOURCE ?= $(BUILD)/eco/metal/source
METAL_BENCH_DIR := $(BUILD)/eco/metal/bench
METAL_BENCH_EXE := $(METAL_BENCH_DIR)/draytonite_tb
METAL_CHECK_SOURCES := tb/bank_gating_checks.sv tb/bank_gating_bind.sv tb/metal_checks.sv tb/metal_bind.sv
METAL_EXTRA_RUNS := +test=gate_writes
METAL_RUN_ARGS := +scan_shift

.PHONY: bench-metal bench-metal-faults

# metal_bench: copy of the source and output, run inside the copy
define metal_bench
	cd $(1) && $(VERILATOR) $(VERILATOR_FLAGS) +define+FUNCTIONAL --top-module draytonite_tb \
		-Mdir $(2)/obj_dir -o $(2)/draytonite_tb \
		$(SRAM_MODELS) tb/cell_models.v $$(sed -e 's|//.*||' -e 's|#.*||' rtl/files.f) \
		$(filter-out tb/draytonite_tb.sv,$(BENCH_SOURCES)) $(METAL_CHECK_SOURCES) tb/draytonite_tb.sv
endef

# A run passes on its verdict, with both gate tables complete and the hold-open counts printed.
metal_run_passed = grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && \
	grep -Eq '^- bank gates found: ([0-9]+) of \1$$' $(1) && \
	grep -Eq '^- metal gates found: ([0-9]+) of \1$$' $(1) && \
	grep -q '^- metal hold-open cycles: ' $(1)

# Sum of one hold-open count over the logs
metal_held = sed -n 's/^- metal hold-open cycles: core \([0-9]*\) engine \([0-9]*\) ring \([0-9]*\)$$/\$(1)/p' $(2) | \
	awk '{ total += $$1 } END { print total + 0 }'

$(METAL_BENCH_EXE): $(METAL_SOURCE)/patched
	@mkdir -p $(METAL_BENCH_DIR)/obj_dir
	$(call metal_bench,$(METAL_SOURCE),$(METAL_BENCH_DIR))

bench-metal: $(METAL_BENCH_EXE)
	@mkdir -p $(METAL_BENCH_DIR)/logs
	@rm -f $(METAL_BENCH_DIR)/logs/*.log
	@runs="$$($(PYTHON) -c 'import json; print(" ".join(r.replace(" ", ",") for r in json.load(open("$(METAL_SOURCE)/design.json"))["bench"]["plusargs"]))') $(METAL_EXTRA_RUNS)"; \
	period=$$($(PYTHON) -c 'import json; print(json.load(open("$(METAL_SOURCE)/design.json"))["clocks"][0]["period_ns"])'); \
	failed=0; \
	for run in $$runs; do \
		log=$(METAL_BENCH_DIR)/logs/$$(echo $$run | tr -d +).log; \
		timeout 600 $(METAL_BENCH_EXE) $$(echo $$run | tr ',' ' ') $(METAL_RUN_ARGS) +period_ns=$$period > $$log 2>&1; \
		if $(call metal_run_passed,$$log); then \
			echo "pass  $$run  ($$(sed -n 's/^- metal hold-open cycles: //p' $$log))"; \
		else \
			echo "FAIL  $$run  ($$log)"; failed=1; \
			grep -m 3 '^BENCH ERROR' $$log | sed 's/^/    /'; \
		fi; \
		grep -h '^- metal hold-open check' $$log | sed 's/^- /    /'; \
	done; \
	core=$$($(call metal_held,1,$(METAL_BENCH_DIR)/logs/*.log)); \
	engine=$$($(call metal_held,2,$(METAL_BENCH_DIR)/logs/*.log)); \
	ring=$$($(call metal_held,3,$(METAL_BENCH_DIR)/logs/*.log)); \
	echo "hold-open cycles over all runs: core $$core, engine $$engine, ring $$ring"; \
	if [ "$$core" -eq 0 ] || [ "$$engine" -eq 0 ] || [ "$$ring" -eq 0 ]; then \
		echo "FAIL  the runs never held a core, engine or ring bank gate open"; failed=1; \
	fi; \
	exit $$failed

# METAL FIX FAULTS
# Each patch in tests/cases/metal breaks one part of the metal fix in a copy of the patched
# source. Its header names the run and the bench error (an extended regular expression)
# that must follow.
METAL_FAULT_DIR := $(METAL_BENCH_DIR)/faults
METAL_FAULTS = $(basename $(notdir $(wildcard tests/cases/metal/*.patch)))

bench-metal-faults: $(METAL_SOURCE)/patched
	@failed=0; \
	[ -n "$(METAL_FAULTS)" ] || { echo "FAIL  no fault patches in tests/cases/metal"; exit 1; }; \
	period=$$($(PYTHON) -c 'import json; print(json.load(open("$(METAL_SOURCE)/design.json"))["clocks"][0]["period_ns"])'); \
	for name in $(METAL_FAULTS); do \
		case=tests/cases/metal/$$name.patch; copy=$(METAL_FAULT_DIR)/$$name; \
		run=$$(sed -n 's/^Run: //p' $$case); error=$$(sed -n 's/^Error: //p' $$case); \
		if [ -z "$$run" ] || [ -z "$$error" ]; then echo "FAIL  $$name names no run or error"; failed=1; continue; fi; \
		rm -rf $$copy && mkdir -p $$copy && cp -r $(METAL_SOURCE) $$copy/source && \
			patch -s -p1 -d $$copy/source < $$case || { echo "FAIL  $$name does not apply"; failed=1; continue; }; \
		( $(call metal_bench,$$copy/source,$$copy) ) > $$copy/build.log 2>&1 || \
			{ echo "FAIL  $$name did not build ($$copy/build.log)"; failed=1; continue; }; \
		timeout 600 $$copy/draytonite_tb $$(echo $$run | tr ',' ' ') $(METAL_RUN_ARGS) +period_ns=$$period > $$copy/run.log 2>&1; \
		found=$$(grep '^BENCH ERROR' $$copy/run.log | grep -m1 -E -e "$$error"); \
		if grep -q '^BENCH FAIL' $$copy/run.log && [ -n "$$found" ]; then \
			echo "fails as expected  $$name"; echo "    $$found"; \
		else \
			echo "FAIL  $$name did not report /$$error/ in $$run ($$copy/run.log)"; failed=1; \
		fi; \
	done; \
	exit $$failed

endif
