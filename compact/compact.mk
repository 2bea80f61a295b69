# COMPACT OUTLINE
# The released base's synthesized netlist in an outline sized for 65%
# starting utilization, with its own floorplan (specification, chapter "The
# compact outline"). It is built to the production figures from its first
# layout, so its flow reads the production constraints.
COMPACT_VARIANT := compact
COMPACT_DIR := $(BUILD)/compact
COMPACT_OUTLINE := $(COMPACT_DIR)/outline.json
COMPACT_UTILIZATION := 0.65
COMPACT_SDC := $(CURDIR)/eco/production.sdc
COMPACT_RESULTS := $(BUILD)/flow/results/ihp-sg13g2/draytonite/$(COMPACT_VARIANT)
# Sign-off's hold at fast on the first layout read 0.09 ns below the flow's
# own margin of 0.1 ns, at the model memories' address pins, so the flow
# repairs hold to 0.15 ns here.
COMPACT_HOLD_MARGIN := 0.15
COMPACT_MAKE = $(MAKE) --no-print-directory LANES=6 FLOW_VARIANT=$(COMPACT_VARIANT) FLOW_SDC=$(COMPACT_SDC) \
  FLOW_OUTLINE=$(COMPACT_OUTLINE) FLOORPLAN_STYLE=compact CHECKS_DIR=$(BUILD)/checks/$(COMPACT_VARIANT) \
  EQUIV_DIR=$(BUILD)/equiv/compact FLOW_CHECKED=$(COMPACT_RESULTS)/3_5_place_dp.def \
  HOLD_SLACK_MARGIN=$(COMPACT_HOLD_MARGIN) CHECK_STYLE=compact

.PHONY: compact-outline compact-layout compact-stage compact-vars

# OUTLINE
# The utilization is a floor here, so the core is rounded down to whole
# rows and sites.
compact-outline: $(COMPACT_OUTLINE)

$(COMPACT_OUTLINE): $(SYNTH_NETLIST) scripts/outline.py
	mkdir -p $(@D)
	python3 scripts/outline.py --netlist $(SYNTH_NETLIST) --cells $(CELL_LIB) --macros $(MACRO_LIBS) \
	  --margin $(OUTLINE_MARGIN) --utilization $(COMPACT_UTILIZATION) --at-least --json $@

# Global placement leaves a few cells across the keep-out's edge, which
# legalization moves out, so the floorplan check reads the legalized placement.

# LAYOUT
compact-layout: synth equiv $(COMPACT_OUTLINE)
	$(COMPACT_MAKE) gds compact-vars

compact-vars: $(FLOW_OBJECTS)/vars.tcl

# A stage of the compact flow alone, for example make compact-stage STAGE=global-route
compact-stage: synth $(COMPACT_OUTLINE)
	$(COMPACT_MAKE) $(STAGE)

# OWN CHECKS
# Run inside the compact make, so that the results, netlists and check
# folders are the compact part's. Every step runs, and the summary counts them.
COMPACT_CHECKS := compact-floorplan compact-equiv compact-xcheck compact-scan compact-hold compact-spares \
  compact-schedule compact-keepout

.PHONY: compact-checks $(COMPACT_CHECKS)

compact-checks:
	@passed=0; failed=0; \
	for step in $(COMPACT_CHECKS); do \
	  echo "=== $$step"; \
	  if $(COMPACT_MAKE) $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "draytonite_compact: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

compact-floorplan: check-floorplan

# Placed and routed netlists against the RTL; the synthesized netlist is the base's
compact-equiv: $(PLACED_NETLIST) $(ROUTED_NETLIST)
	$(MAKE) --no-print-directory equiv-layout LAYOUT_NETLIST=$(PLACED_NETLIST) LAYOUT_STAGE=$(PLACED_STAGE)
	$(MAKE) --no-print-directory equiv-layout LAYOUT_NETLIST=$(ROUTED_NETLIST) LAYOUT_STAGE=routed

compact-xcheck: xcheck-routed

compact-scan: scan-check

compact-hold: hold-share

compact-spares:
	$(MAKE) --no-print-directory spare-report SPARE_DEF=$(FLOW_RESULTS)/6_final.def

# CLOCK TREE
# Insertion delay and the spread of the core registers' arrivals on the
# hand-off's extraction, one corner a session. The base's tree clocks a
# model memory's read clock with its read registers, so the leads are
# reported with bounds that only rule out a macro clocked far off its
# registers.
COMPACT_HANDOFF = $(HANDOFF_ROOT)/compact
FAST_GRADE_VARS = $(FLOW_WORK)/objects/ihp-sg13g2/draytonite/lanes8_fast/vars.tcl

compact-schedule: SCHEDULE_FEATURE_LEAD = 0.3 1.2
compact-schedule: SCHEDULE_MODEL_LEAD = -0.15 0.15
compact-schedule: export SCHEDULE_AHEAD = 0
compact-schedule: export SCHEDULE_MACROS = 8
compact-schedule: | $(CHECKS_DIR)/
	$(call schedule_check,slow,$(COMPACT_HANDOFF)/draytonite.odb,$(COMPACT_HANDOFF)/draytonite_slow.spef,$(FLOW_OBJECTS)/vars.tcl,$(COMPACT_SDC),$(CHECKS_DIR)/schedule_slow.log)
	$(call schedule_check,fast,$(COMPACT_HANDOFF)/draytonite.odb,$(COMPACT_HANDOFF)/draytonite_fast.spef,$(FLOW_OBJECTS)/vars.tcl,$(COMPACT_SDC),$(CHECKS_DIR)/schedule_fast.log)

# KEEP-OUT
# No shape of the block in the square on any layer but the supply layers
compact-keepout: keepout-gds

# FAULTS
# Faulted copies of the legalized placement must fail the floorplan check on
# the compact arrangement, faulted copies of the GDS the keep-out check, and
# the grade's tree, whose read clocks lead by two buffer levels, the compact
# part's clock bounds.
compact-check-faults: SCHEDULE_FEATURE_LEAD = 0.3 1.2
compact-check-faults: SCHEDULE_MODEL_LEAD = -0.15 0.15
compact-check-faults: export SCHEDULE_AHEAD = 0
compact-check-faults: $(FLOW_CHECKED) $(FLOW_OBJECTS)/vars.tcl | $(CHECKS_DIR)/
	sh tests/compact_floorplan_faults.sh $(PNR_EXE) $(FLOW_CHECKED) $(FLOW_OBJECTS)/vars.tcl $(CHECKS_DIR)/floorplan_faults
	sh tests/check_floorplan_faults.sh $(PNR_EXE) $(FLOW_CHECKED) $(FLOW_OBJECTS)/vars.tcl $(CHECKS_DIR)/base_faults
	$(MAKE) --no-print-directory keepout-gds-faults
	if SCHEDULE_MACROS=10 $(call schedule_check,slow,$(FAST_HANDOFF)/draytonite.odb,$(FAST_HANDOFF)/draytonite_slow.spef,$(FAST_GRADE_VARS),$(FAST_SDC),$(CHECKS_DIR)/schedule_grade.log); \
	  then echo "faults: the grade's tree passed the compact part's clock bounds"; exit 1; \
	  else echo "faults: the grade's tree failed the compact part's clock bounds as expected"; fi

compact-faults:
	$(COMPACT_MAKE) compact-check-faults

.PHONY: compact-faults compact-check-faults

# PICTURE
# The compact part's routed layout, committed in runs/
.PHONY: compact-picture compact-picture-file

compact-picture:
	$(COMPACT_MAKE) compact-picture-file

compact-picture-file: $(FLOW_RESULTS)/6_final_small.png
	cp $(FLOW_RESULTS)/6_final_small.png runs/layout_compact.png

# PIN TABLE
# doc/pins_compact.rst is generated from the compact part's final DEF.
.PHONY: compact-pin-table

compact-pin-table:
	$(COMPACT_MAKE) $(COMPACT_RESULTS)/6_final.def
	python3 scripts/pin_table.py --base $(COMPACT_RESULTS)/6_final.def \
	  --part "compact outline" --target compact-pin-table -o doc/pins_compact.rst
