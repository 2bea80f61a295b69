LANES ?= 6
BUILD := $(CURDIR)/build

# FILE DATES
# A new checkout dates every file anew. Files whose content has not changed
# since the last call get their earlier date back, so make redoes a stage only
# when the content of its inputs changes.
RESTAMP := $(shell python3 scripts/restamp.py $(BUILD)/stamps.json)

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# DESIGN
RTL_LIST := rtl/files.f
RTL_SOURCES = $(shell sed -e 's|//.*||' -e 's|#.*||' $(RTL_LIST) 2>/dev/null)
SDC_FILE := constraints/draytonite.sdc

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
MACRO_LIBS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# RESULTS
LINT_STUBS := $(BUILD)/lint/cells.v
SYNTH_DIR := $(BUILD)/synth/$(LANES)
SYNTH_NETLIST := $(SYNTH_DIR)/synth.v
OUTLINE := $(SYNTH_DIR)/outline.json
EQUIV_DIR := $(BUILD)/equiv/$(LANES)
METAL_DIR := $(BUILD)/eco/metal
METAL_SOURCE := $(METAL_DIR)/source
METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_SYNTH_NETLIST := $(METAL_SYNTH_DIR)/synth.v
METAL_EQUIV_DIR := $(METAL_DIR)/equiv
METAL_RESULTS := $(METAL_DIR)/layout
METAL_NETLIST := $(METAL_RESULTS)/draytonite.v
OUTLINE_MARGIN ?= 10
# The 6-lane die stays that of the RTL freeze of release 1.0, so that the
# chip's floorplan takes later releases unchanged. The 8-lane die stays the
# one that the derivative's own synthesis gave at its first layout
# (specification, chapter "8-lane derivative"), for the same reason.
ifeq ($(LANES),6)
OUTLINE_DIE ?= 2188.32 1459.08
endif
# The 8-lane derivative is built to the production figures from its first
# layout, so its flow reads the production constraints.
ifeq ($(LANES),8)
OUTLINE_DIE ?= 2391.84 1595.16
FLOW_SDC ?= $(CURDIR)/eco/production.sdc
endif

.PHONY: all lint synth outline equiv equiv-layout
all: synth

include tools/tools.mk
-include flow/flow.mk
-include eco/eco.mk
-include eco/metal.mk
-include derivative/derivative.mk
-include derivative/fast.mk
-include compact/compact.mk
-include scripts/checks.mk
-include scripts/metal_checks.mk
-include tb/bench.mk
-include tb/metal.mk
-include tools/bench_sim.mk
-include tools/status_sim.mk
-include scripts/power.mk

# TARGETS
lint: $(LINT_STUBS)
	$(RTL_LINT)

synth: $(SYNTH_NETLIST) $(OUTLINE)

outline: $(OUTLINE)

equiv: $(EQUIV_DIR)/synth/passed

equiv-layout: $(EQUIV_DIR)/$(LAYOUT_STAGE)/passed

# RULES
$(LINT_STUBS): scripts/liberty_stubs.py | $(BUILD)/lint/
	python3 scripts/liberty_stubs.py $(CELL_LIB) $(MACRO_LIBS) -o $@

$(OUTLINE): $(SYNTH_NETLIST) scripts/outline.py
	python3 scripts/outline.py --netlist $(SYNTH_NETLIST) --cells $(CELL_LIB) --macros $(MACRO_LIBS) \
		--margin $(OUTLINE_MARGIN) $(if $(OUTLINE_DIE),--die $(OUTLINE_DIE)) --json $@ --mk $(SYNTH_DIR)/outline.mk

%/:
	mkdir -p $@

# SIGN-OFF INPUTS
# The supply feed points follow the TopMetal1 straps of the floorplan.
POWER_SOURCES := signoff/draytonite.power.toml

power-sources: $(FLOW_RESULTS)/2_floorplan.def scripts/power_sources.py
	python3 scripts/power_sources.py $< $(POWER_SOURCES)

.PHONY: power-sources

# CONTINUOUS INTEGRATION
# The test command of the README. Every step runs, and the summary counts them.
CI_DIR := $(BUILD)/ci
PLACED_STAGE := 3_3_place_gp
PLACED_NETLIST = $(CHECKS_DIR)/netlists/$(PLACED_STAGE).v
CI_STEPS := ci-function ci-status ci-model ci-docs ci-synth ci-place ci-equiv ci-scan ci-early ci-xcheck ci-faults \
  ci-metal ci-derivative-bench ci-derivative-synth ci-derivative-early ci-fast-bench ci-fast-early ci-compact-early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	signoff run signoff/draytonite.toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/function

# The status path benches on the RTL, and each on the faults that it must catch
ci-status: status-checks status-checks-faults

ci-model: model-check

ci-docs:
	for file in README.rst doc/*.rst runs/*.rst tools/README.rst; do \
	  python3 -m docutils --halt=warning $$file /dev/null || exit 1; done

ci-synth: synth equiv

ci-place: place check-floorplan

ci-equiv: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory equiv-layout LAYOUT_NETLIST=$(PLACED_NETLIST) LAYOUT_STAGE=$(PLACED_STAGE)

ci-scan: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(PLACED_NETLIST)

ci-early: $(FLOW_RESULTS)/$(PLACED_STAGE).def
	signoff run signoff/draytonite.toml --early $(FLOW_RESULTS)/$(PLACED_STAGE).def --out $(CI_DIR)/early

ci-xcheck: xcheck-rtl xcheck-synth

ci-faults: check-floorplan-faults place-check-faults xcheck-faults metal-check-faults

# The metal fix revision's patched bench on its patched RTL, beside the main one
ci-metal: bench-metal

# The 8-lane derivative: its patched bench on the RTL, its synthesis with the
# proof against the RTL, and sign-off's early checks on its placed layout
ci-derivative-bench: bench-derivative

ci-derivative-synth:
	$(MAKE) --no-print-directory LANES=8 synth equiv

DERIVATIVE_PLACED_DEF = $(BUILD)/flow/results/ihp-sg13g2/draytonite/lanes8/$(PLACED_STAGE).def

ci-derivative-early: derivative-source
	$(MAKE) --no-print-directory LANES=8 place $(DERIVATIVE_PLACED_DEF)
	signoff run signoff/draytonite8.toml --early $(DERIVATIVE_PLACED_DEF) --out $(CI_DIR)/derivative-early

# The 147.456 MHz grade: the derivative's bench at the grade's period, and
# on its placed layout the floorplan comparison with the derivative's, that
# comparison's faults and sign-off's early checks. Its RTL and synthesis are
# the derivative's.
ci-fast-bench: fast-source
	signoff run signoff/draytonite8_fast.toml --only lock,design,bench --out $(CI_DIR)/fast-function

FAST_PLACED_DEF = $(BUILD)/flow/results/ihp-sg13g2/draytonite/lanes8_fast/$(PLACED_STAGE).def

ci-fast-early: derivative-source fast-source
	$(MAKE) --no-print-directory LANES=8 place $(DERIVATIVE_PLACED_DEF)
	$(FAST_MAKE) place $(FAST_PLACED_DEF)
	python3 scripts/same_floorplan.py $(DERIVATIVE_PLACED_DEF) $(FAST_PLACED_DEF) $(SAME_FLOORPLAN_ARGS)
	sh tests/same_floorplan_faults.sh $(DERIVATIVE_PLACED_DEF) $(CI_DIR)/same_floorplan
	signoff run signoff/draytonite8_fast.toml --early $(FAST_PLACED_DEF) --out $(CI_DIR)/fast-early

# The compact outline: its layout to the clock tree, its floorplan check on the
# legalized placement and sign-off's
# early checks
COMPACT_PLACED_DEF = $(BUILD)/flow/results/ihp-sg13g2/draytonite/compact/$(PLACED_STAGE).def

ci-compact-early: synth
	$(MAKE) --no-print-directory compact-stage STAGE="cts check-floorplan $(COMPACT_PLACED_DEF)"
	signoff run signoff/draytonite_compact.toml --early $(COMPACT_PLACED_DEF) --out $(CI_DIR)/compact-early

.PHONY: ci $(CI_STEPS)

# SIGN-OFF
# From a clean checkout: synthesis, the base layout to GDS, the production ECO
# and its GDS, the metal fix ECO and its GDS, the 8-lane derivative's
# synthesis and layout, its 147.456 MHz grade's layout, the compact part's
# layout, the hand-off views of all six, the six whole sign-off runs, then the
# project's own checks on the six final netlists.
# Every step runs, and the summary counts them.
SIGNOFF_FLAGS ?= --record
SIGNOFF_CORES ?= 8
SIGNOFF_CONFIGS := signoff/draytonite.toml signoff/draytonite_eco.toml signoff/draytonite_metal.toml \
  signoff/draytonite8.toml signoff/draytonite8_fast.toml signoff/draytonite_compact.toml
PRODUCTION_NETLIST = $(ECO_RESULTS)/draytonite.v
OWN_CHECKS := status-checks status-checks-faults checks check-floorplan eco-counts equiv-final production-checks spares metal-checks derivative-checks \
  fast-checks fast-faults compact-checks compact-faults keepout-all handoff-check-faults abstract-faults abstract-trial

signoff: synth equiv gds eco eco-gds metal-synth metal metal-gds derivative-layout fast-layout compact-layout handoff
	@passed=0; failed=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  echo "=== signoff run $$config"; \
	  if signoff run $$config -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$config FAILED"; fi; \
	done; \
	for step in $(OWN_CHECKS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Both final netlists against the RTL, with scan held off.
equiv-final: $(ROUTED_NETLIST) $(PRODUCTION_NETLIST)
	$(MAKE) --no-print-directory equiv-layout LAYOUT_NETLIST=$(ROUTED_NETLIST) LAYOUT_STAGE=base
	$(MAKE) --no-print-directory equiv-layout LAYOUT_NETLIST=$(PRODUCTION_NETLIST) LAYOUT_STAGE=production

# Scan shift and the four-state reset on the production netlist, which adds
# hold buffers to the routed base.
production-checks: $(PRODUCTION_NETLIST)
	$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(PRODUCTION_NETLIST) \
	  SCAN_LOG=$(CHECKS_DIR)/scan/production.log
	$(MAKE) --no-print-directory xcheck-routed ROUTED_NETLIST=$(PRODUCTION_NETLIST) \
	  XCHECK_ROUTED_LOG=$(CHECKS_DIR)/xcheck/production.log

# Spare cells by kind and region in both released layouts; the production
# ECO must leave every one of them as the base placed it.
spares: $(FLOW_RESULTS)/6_final.def $(ECO_RESULTS)/draytonite.def | $(CHECKS_DIR)/
	$(MAKE) --no-print-directory spare-report SPARE_DEF=$(FLOW_RESULTS)/6_final.def
	$(MAKE) --no-print-directory spare-report SPARE_DEF=$(ECO_RESULTS)/draytonite.def \
	  SPARE_START_DEF=$(FLOW_RESULTS)/6_final.def > $(CHECKS_DIR)/spares_production.log; \
	  status=$$?; tail -4 $(CHECKS_DIR)/spares_production.log; test $$status -eq 0
	grep -q "^spare-cells: 0 spare cells changed" $(CHECKS_DIR)/spares_production.log

.PHONY: signoff equiv-final production-checks spares

# README PICTURE
# A small routed view of the final layout, committed with the figures it shows.
readme-picture: $(FLOW_RESULTS)/6_final.def $(FLOW_OBJECTS)/vars.tcl
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/6_final_small.png
	cp $(FLOW_RESULTS)/6_final_small.png runs/layout.png

$(FLOW_RESULTS)/6_final_small.png: PICTURE_RESOLUTION = 3.6
$(FLOW_RESULTS)/6_final_small.png: PICTURE_VIEW = routed
$(FLOW_RESULTS)/6_final_small.png: $(FLOW_RESULTS)/6_final.def $(FLOW_OBJECTS)/vars.tcl $(FLOW_DIR)/picture.tcl
	$(draw_picture)

.PHONY: readme-picture

# KEEP-OUT CORNER
# The southwest corner of the square in the base's GDS and the grade's, 30 um
# on a side, with the square's edges drawn in.
keepout-pictures: $(FLOW_RESULTS)/6_final.gds $(FAST_GRADE_RESULTS)/6_final.gds
	cd scripts && $(PYTHON_EXE) corner_picture.py $(FLOW_RESULTS)/6_final.gds --def $(FLOW_RESULTS)/6_final.def \
	  -o $(PROJECT_DIR)/runs/keepout_corner.png
	cd scripts && $(PYTHON_EXE) corner_picture.py $(FAST_GRADE_RESULTS)/6_final.gds --def $(FAST_GRADE_RESULTS)/6_final.def \
	  -o $(PROJECT_DIR)/runs/keepout_corner8_fast.png

.PHONY: keepout-pictures
