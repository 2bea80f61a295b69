# 8-LANE DERIVATIVE
# Release 1.2's base RTL with LANES = 8. Make applies the RTL patch (the lane
# count default, which sign-off reads) and the bench patch to copies under
# build/derivative, so the base RTL and the locked bench stay as they are.
DERIVATIVE_DIR := $(BUILD)/derivative
DERIVATIVE_SOURCE := $(DERIVATIVE_DIR)/source
DERIVATIVE_RTL_PATCH := derivative/rtl.patch
DERIVATIVE_BENCH_PATCH := derivative/bench.patch

.PHONY: derivative-source

derivative-source: $(DERIVATIVE_SOURCE)/patched

# The copy holds rtl/, tb/, model/ and design.json, patched. Its design.json
# names the copies from the project's root, as sign-off reads it.
$(DERIVATIVE_SOURCE)/patched: $(DERIVATIVE_RTL_PATCH) $(wildcard $(DERIVATIVE_BENCH_PATCH)) $(RTL_LIST) \
  $(RTL_SOURCES) $(wildcard tb/*) $(wildcard model/*) design.json derivative/derivative.mk
	rm -rf $(DERIVATIVE_SOURCE)
	mkdir -p $(DERIVATIVE_SOURCE)
	cp -r rtl tb model design.json $(DERIVATIVE_SOURCE)/
	patch -s -p1 -d $(DERIVATIVE_SOURCE) < $(DERIVATIVE_RTL_PATCH)
	if [ -f $(DERIVATIVE_BENCH_PATCH) ]; then patch -s -p1 -d $(DERIVATIVE_SOURCE) < $(DERIVATIVE_BENCH_PATCH); fi
	sed -e 's|^rtl/|$(DERIVATIVE_SOURCE)/rtl/|' $(DERIVATIVE_SOURCE)/rtl/files.f > $(DERIVATIVE_SOURCE)/files.f
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); prefix = sys.argv[2]; \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  design["model"] = prefix + design["model"]; \
	  design["flow"]["sdc"] = ["eco/production.sdc"]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	  $(DERIVATIVE_SOURCE)/design.json $(patsubst $(CURDIR)/%,%,$(DERIVATIVE_SOURCE))/ $(DERIVATIVE_DIR)/design.json
	touch $@

# DERIVATIVE BENCH
# Three builds of the patched bench on the patched RTL, made inside the copy: the main bench,
# the gated clock monitors and the bank gate checks. Every run of the copy's design.json runs
# in each, with the plusargs of its build added.
DERIVATIVE_BENCH_DIR := $(DERIVATIVE_DIR)/bench
DERIVATIVE_JOBS ?= 4
DERIVATIVE_RUN_SECONDS ?= 300
DERIVATIVE_VERILATOR_FLAGS = --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	--build-jobs $(DERIVATIVE_JOBS)
DERIVATIVE_BENCH_FILES := model/draytonite_model.sv tb/draytonite_stimulus.sv tb/gating_monitor.sv
DERIVATIVE_CHECKS_main :=
DERIVATIVE_CHECKS_gated := tb/gating_bind.sv
DERIVATIVE_CHECKS_banks := tb/bank_gating_checks.sv tb/bank_gating_bind.sv
DERIVATIVE_ARGS_main :=
DERIVATIVE_ARGS_gated := +gated_clocks
DERIVATIVE_ARGS_banks := +scan_shift

DERIVATIVE_RUNS = $(shell $(PYTHON) -c 'import json; print(" ".join(r.replace(" ", ",") for r in json.load(open("$(DERIVATIVE_DIR)/design.json"))["bench"]["plusargs"]))')
DERIVATIVE_PERIOD = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DERIVATIVE_DIR)/design.json"))["clocks"][0]["period_ns"])')

.PHONY: bench-derivative bench-derivative-gated bench-derivative-banks bench-derivative-faults

# derivative_bench: source copy, output folder and the check files of the build
define derivative_bench
	cd $(1) && $(VERILATOR) $(DERIVATIVE_VERILATOR_FLAGS) +define+FUNCTIONAL --top-module draytonite_tb \
		-Mdir $(2)/obj_dir -o $(2)/draytonite_tb \
		$(SRAM_MODELS) tb/cell_models.v $$(sed -e 's|//.*||' -e 's|#.*||' rtl/files.f) \
		$(DERIVATIVE_BENCH_FILES) $(3) tb/draytonite_tb.sv
endef

# A run passes on its verdict, the last line before the bank table. A bank gate run also
# needs every gate of the table found.
derivative_passed_main = grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS'
derivative_passed_gated = $(derivative_passed_main)
derivative_passed_banks = $(derivative_passed_main) && grep -Eq '^- bank gates found: ([0-9]+) of \1$$' $(1)

# derivative_runs: build
define derivative_runs
	@mkdir -p $(DERIVATIVE_BENCH_DIR)/$(1)/logs
	@rm -f $(DERIVATIVE_BENCH_DIR)/$(1)/logs/*.log
	@failed=0; \
	for run in $(DERIVATIVE_RUNS); do \
		log=$(DERIVATIVE_BENCH_DIR)/$(1)/logs/$$(echo $$run | tr -d +).log; \
		timeout $(DERIVATIVE_RUN_SECONDS) $(DERIVATIVE_BENCH_DIR)/$(1)/draytonite_tb $$(echo $$run | tr ',' ' ') \
			$(DERIVATIVE_ARGS_$(1)) +period_ns=$(DERIVATIVE_PERIOD) > $$log 2>&1; \
		if $(call derivative_passed_$(1),$$log); then \
			echo "pass  $$run"; \
		else \
			echo "FAIL  $$run  ($$log)"; failed=1; \
			grep -m 3 '^BENCH ERROR' $$log | sed 's/^/    /'; \
		fi; \
	done; \
	grep -h '^FIGURE' $(DERIVATIVE_BENCH_DIR)/$(1)/logs/*.log || true; \
	exit $$failed
endef

$(DERIVATIVE_BENCH_DIR)/%/draytonite_tb: $(DERIVATIVE_SOURCE)/patched
	@mkdir -p $(@D)/obj_dir
	$(call derivative_bench,$(DERIVATIVE_SOURCE),$(@D),$(DERIVATIVE_CHECKS_$*))

bench-derivative: $(DERIVATIVE_BENCH_DIR)/main/draytonite_tb
	$(call derivative_runs,main)

bench-derivative-gated: $(DERIVATIVE_BENCH_DIR)/gated/draytonite_tb
	$(call derivative_runs,gated)

bench-derivative-banks: $(DERIVATIVE_BENCH_DIR)/banks/draytonite_tb
	$(call derivative_runs,banks)
	@sed -n '/^- bank gate /,/^- bank gates found/p' $(DERIVATIVE_BENCH_DIR)/banks/logs/test=workload.log

# DERIVATIVE FAULTS
# Each patch in tests/cases/derivative breaks a copy of the patched RTL where only eight lanes
# can show it. Its header names the build, the run and the bench error (an extended regular
# expression) that must follow.
DERIVATIVE_FAULT_DIR := $(DERIVATIVE_DIR)/faults
DERIVATIVE_FAULTS = $(basename $(notdir $(wildcard tests/cases/derivative/*.patch)))

bench-derivative-faults: $(DERIVATIVE_SOURCE)/patched
	@failed=0; \
	[ -n "$(DERIVATIVE_FAULTS)" ] || { echo "FAIL  no fault patches in tests/cases/derivative"; exit 1; }; \
	for name in $(DERIVATIVE_FAULTS); do \
		fault=tests/cases/derivative/$$name.patch; copy=$(DERIVATIVE_FAULT_DIR)/$$name; \
		build=$$(sed -n 's/^Build: //p' $$fault); run=$$(sed -n 's/^Run: //p' $$fault); \
		error=$$(sed -n 's/^Error: //p' $$fault); \
		case "$$build" in \
			main) checks="$(DERIVATIVE_CHECKS_main)";; \
			gated) checks="$(DERIVATIVE_CHECKS_gated)";; \
			banks) checks="$(DERIVATIVE_CHECKS_banks)";; \
			*) echo "FAIL  $$name names no build (main, gated or banks)"; failed=1; continue;; \
		esac; \
		if [ -z "$$run" ] || [ -z "$$error" ]; then echo "FAIL  $$name names no run or error"; failed=1; continue; fi; \
		rm -rf $$copy && mkdir -p $$copy/obj_dir && cp -r $(DERIVATIVE_SOURCE) $$copy/source && \
			patch -s -p1 -d $$copy/source < $$fault || { echo "FAIL  $$name does not apply"; failed=1; continue; }; \
		( $(call derivative_bench,$$copy/source,$$copy,$$checks) ) > $$copy/build.log 2>&1 || \
			{ echo "FAIL  $$name did not build ($$copy/build.log)"; failed=1; continue; }; \
		timeout $(DERIVATIVE_RUN_SECONDS) $$copy/draytonite_tb $$run +period_ns=$(DERIVATIVE_PERIOD) > $$copy/run.log 2>&1; \
		found=$$(grep '^BENCH ERROR' $$copy/run.log | grep -m1 -E -e "$$error"); \
		if grep -q '^BENCH FAIL' $$copy/run.log && [ -n "$$found" ]; then \
			echo "fails as expected  $$name"; echo "    $$found"; \
		else \
			echo "FAIL  $$name did not report /$$error/ in $$run ($$copy/run.log)"; failed=1; \
		fi; \
	done; \
	exit $$failed

# LAYOUT
# The same flow scripts build the derivative with LANES = 8, in a make of its
# own: synthesis and its proof, the layout to GDS and the flow's settings,
# which the hand-off and the checks read.
DERIVATIVE_MAKE = $(MAKE) --no-print-directory LANES=8

.PHONY: derivative-layout derivative-vars derivative-checks

derivative-layout: derivative-source
	$(DERIVATIVE_MAKE) synth equiv gds derivative-vars

derivative-vars: $(FLOW_OBJECTS)/vars.tcl

# OWN CHECKS
# Run inside the 8-lane make, so that the results, netlists and check folders
# are the derivative's. Every step runs, and the summary counts them.
DERIVATIVE_CHECKS := derivative-floorplan derivative-equiv derivative-xcheck derivative-scan derivative-hold \
  derivative-spares

.PHONY: $(DERIVATIVE_CHECKS)

derivative-checks:
	@passed=0; failed=0; \
	for step in $(DERIVATIVE_CHECKS); do \
	  echo "=== $$step"; \
	  if $(DERIVATIVE_MAKE) $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "derivative: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Since release 1.9 the derivative's global placement, like the grade's,
# leaves a few cells across the keep-out's edge, which legalization moves
# out, so its floorplan check reads the legalized placement.
derivative-floorplan:
	$(MAKE) --no-print-directory check-floorplan FLOW_CHECKED=$(FLOW_RESULTS)/3_5_place_dp.def

# Synthesized, placed and routed netlists against the RTL
derivative-equiv: equiv $(PLACED_NETLIST) $(ROUTED_NETLIST)
	$(MAKE) --no-print-directory equiv-layout LAYOUT_NETLIST=$(PLACED_NETLIST) LAYOUT_STAGE=$(PLACED_STAGE)
	$(MAKE) --no-print-directory equiv-layout LAYOUT_NETLIST=$(ROUTED_NETLIST) LAYOUT_STAGE=routed

derivative-xcheck: $(DERIVATIVE_SOURCE)/patched
	$(MAKE) --no-print-directory xcheck-rtl RTL_LIST=$(DERIVATIVE_SOURCE)/files.f
	$(MAKE) --no-print-directory xcheck-synth xcheck-routed

derivative-scan: scan-check

derivative-hold: hold-share

derivative-spares:
	$(MAKE) --no-print-directory spare-report SPARE_DEF=$(FLOW_RESULTS)/6_final.def

# PICTURES
# The routed layout and the spare clusters of the derivative, committed in runs/
.PHONY: derivative-pictures derivative-picture-files

derivative-pictures:
	$(DERIVATIVE_MAKE) derivative-picture-files

derivative-picture-files: $(FLOW_RESULTS)/6_final_small.png $(FLOW_RESULTS)/6_final.def scripts/spare_picture.py
	cp $(FLOW_RESULTS)/6_final_small.png runs/layout8.png
	$(PYTHON_EXE) scripts/spare_picture.py $(FLOW_RESULTS)/6_final.def $(SPARE_LEFS) -o runs/spares8.png

# PIN TABLE
# doc/pins8.rst is generated from the derivative's final DEF.
.PHONY: derivative-pin-table

derivative-pin-table:
	$(DERIVATIVE_MAKE) $(FLOW_RESULTS)/6_final.def
	python3 scripts/pin_table.py --base $(FLOW_WORK)/results/ihp-sg13g2/draytonite/lanes8/6_final.def \
	  --part "8-lane derivative" --target derivative-pin-table -o doc/pins8.rst
