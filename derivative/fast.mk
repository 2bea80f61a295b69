# 147.456 MHZ GRADE
# The 8-lane derivative's synthesis, outline and flow scripts at a core period
# of 6.781 ns, in a flow variant of its own. Only the constraints and the
# read clocks' lead differ (specification, chapter "The 147.456 MHz grade").
FAST_VARIANT := lanes8_fast
FAST_SDC := $(CURDIR)/constraints/draytonite8_fast.sdc
FAST_PERIOD := 6.781
FAST_CLOCK_LEAD := 2
# The feature memories' read clocks are tapped at the tree's root net and
# reach A_CLK through a branch of their own: a sg13g2_buf_16 beside the root
# buffer, repeaters so that no two buffers of the branch stand more than
# 1,000 um apart in x plus y, and a last one at the clock pin
# (specification, "Early read clock branch").
FAST_FEATURE_LEAD := root
FAST_CLOCK_BRANCH := sg13g2_buf_16 1000
# Global placement keeps two boxes clear at the east mouth of each tier's
# east channel: the corner beside the macro of lane 3 (lane 6 below) in the
# east column, 120 x 80 um, and the channel's mouth beside that macro's halo,
# 115 x 60 um (specification, "Global route of the grade").
FAST_MOUTH_BLOCKAGES := {3 6} {120 80} {115 60}
# The incremental routes after the repairs left an edge over the adjusted
# capacity in the lanes 2 and 3 channel, so the grade's nets are routed again
# once the repairs are done.
FAST_GLOBAL_ROUTE_AGAIN := 1
FAST_DIR := $(BUILD)/derivative/fast
FAST_RESULTS := $(BUILD)/flow/results/ihp-sg13g2/draytonite/$(FAST_VARIANT)
# The grade's global placement leaves a few cells across the keep-out's edge,
# which legalization moves out, so its floorplan check reads the legalized
# placement.
FAST_MAKE = $(MAKE) --no-print-directory LANES=8 FLOW_VARIANT=$(FAST_VARIANT) FLOW_SDC=$(FAST_SDC) \
  SRAM_CLOCK_LEAD=$(FAST_CLOCK_LEAD) FEATURE_CLOCK_LEAD=$(FAST_FEATURE_LEAD) READ_CLOCK_BRANCH="$(FAST_CLOCK_BRANCH)" \
  PLACE_MOUTH_BLOCKAGES="$(FAST_MOUTH_BLOCKAGES)" GLOBAL_ROUTE_AGAIN=$(FAST_GLOBAL_ROUTE_AGAIN) CHECKS_DIR=$(BUILD)/checks/$(FAST_VARIANT) EQUIV_DIR=$(BUILD)/equiv/8_fast \
  FLOW_CHECKED=$(FAST_RESULTS)/3_5_place_dp.def

.PHONY: fast-source fast-layout fast-stage fast-vars

# SOURCE
# The derivative's patched copy, read through a design.json of the grade's
# period and constraints
fast-source: $(FAST_DIR)/design.json

$(FAST_DIR)/design.json: $(DERIVATIVE_SOURCE)/patched derivative/fast.mk
	mkdir -p $(@D)
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); period = float(sys.argv[2]); \
	  design["clocks"][0].update(period_ns=period, target_ns=period); \
	  design["flow"]["sdc"] = [sys.argv[3]]; \
	  json.dump(design, open(sys.argv[4], "w"), indent=2)' \
	  $(DERIVATIVE_DIR)/design.json $(FAST_PERIOD) constraints/draytonite8_fast.sdc $@

# LAYOUT
# The derivative's synthesis and its proof, then the grade's layout to GDS.
fast-layout: derivative-source fast-source
	$(DERIVATIVE_MAKE) synth equiv
	$(FAST_MAKE) gds fast-vars

fast-vars: $(FLOW_OBJECTS)/vars.tcl

# A stage of the grade's flow alone, for example make fast-stage STAGE=global-route
fast-stage: derivative-source
	$(DERIVATIVE_MAKE) synth
	$(FAST_MAKE) $(STAGE)

# OWN CHECKS
# Run inside the grade's make, so that the results, netlists and check folders
# are the grade's. Every step runs, and the summary counts them.
FAST_CHECKS := fast-floorplan fast-same-floorplan fast-equiv fast-xcheck fast-scan fast-hold fast-spares \
  fast-schedule fast-abstract

.PHONY: fast-checks fast-check-faults $(FAST_CHECKS)

fast-checks:
	@passed=0; failed=0; \
	for step in $(FAST_CHECKS); do \
	  echo "=== $$step"; \
	  if $(FAST_MAKE) $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "draytonite8_fast: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

fast-floorplan: check-floorplan

# Outline, rows, tracks, pins, macros and supply wiring equal the derivative's
SAME_FLOORPLAN_ARGS = --macro-master '$(subst $(eval) ,|,$(MACROS))'
DERIVATIVE_FINAL_DEF = $(BUILD)/flow/results/ihp-sg13g2/draytonite/lanes8/6_final.def

fast-same-floorplan: $(FLOW_RESULTS)/6_final.def
	python3 scripts/same_floorplan.py $(DERIVATIVE_FINAL_DEF) $(FLOW_RESULTS)/6_final.def $(SAME_FLOORPLAN_ARGS)

# Placed and routed netlists against the RTL; the synthesized netlist is the derivative's
fast-equiv: $(PLACED_NETLIST) $(ROUTED_NETLIST)
	$(MAKE) --no-print-directory equiv-layout LAYOUT_NETLIST=$(PLACED_NETLIST) LAYOUT_STAGE=$(PLACED_STAGE)
	$(MAKE) --no-print-directory equiv-layout LAYOUT_NETLIST=$(ROUTED_NETLIST) LAYOUT_STAGE=routed

fast-xcheck: xcheck-routed

fast-scan: scan-check

fast-hold: hold-share

fast-spares:
	$(MAKE) --no-print-directory spare-report SPARE_DEF=$(FLOW_RESULTS)/6_final.def

# CLOCK SCHEDULE
# Each read clock's lead over its read registers, and the spread of the
# registers' arrivals, on the hand-off's extraction, one corner a session.
SCHEDULE_FEATURE_LEAD ?= 1.0 1.8
SCHEDULE_MODEL_LEAD ?= 0.25 0.9
SCHEDULE_SPREAD ?= 0.35
SCHEDULE_SLEW ?= 0.35
FAST_HANDOFF = $(HANDOFF_ROOT)/draytonite8_fast

# schedule_check: corner, database, SPEF, settings, SDC, log
define schedule_check
	SCHEDULE_CORNER=$(1) SCHEDULE_ODB=$(2) SCHEDULE_SPEF=$(3) SCHEDULE_VARS=$(4) SCHEDULE_SDC=$(5) \
	  SCHEDULE_FEATURE_LEAD="$(SCHEDULE_FEATURE_LEAD)" SCHEDULE_MODEL_LEAD="$(SCHEDULE_MODEL_LEAD)" \
	  SCHEDULE_SPREAD=$(SCHEDULE_SPREAD) SCHEDULE_SLEW=$(SCHEDULE_SLEW) $(PNR_EXE) -exit -no_init scripts/clock_schedule.tcl > $(6) 2>&1; \
	  status=$$?; grep -h '^clock-schedule\|^CLOCK SCHEDULE' $(6); test $$status -eq 0 && grep -q '^CLOCK SCHEDULE PASS' $(6)
endef

fast-schedule: | $(CHECKS_DIR)/
	$(call schedule_check,slow,$(FAST_HANDOFF)/draytonite.odb,$(FAST_HANDOFF)/draytonite_slow.spef,$(FLOW_OBJECTS)/vars.tcl,$(FAST_SDC),$(CHECKS_DIR)/schedule_slow.log)
	$(call schedule_check,fast,$(FAST_HANDOFF)/draytonite.odb,$(FAST_HANDOFF)/draytonite_fast.spef,$(FLOW_OBJECTS)/vars.tcl,$(FAST_SDC),$(CHECKS_DIR)/schedule_fast.log)

# ABSTRACT
# The grade's hand-off LEF must equal the derivative's but for the antenna
# figures of its pins and its Metal5 obstructions, which follow the routing
# inside. The block may route on Metal5 over the keep-out, and the grade
# does.
abstract_common = awk '/^  OBS/ { obstructions = 1 } obstructions && /^    LAYER/ { metal5 = ($$2 == "Metal5") } \
  !/^ *ANTENNA/ && !(obstructions && metal5)' $(1) > $(2)

fast-abstract: | $(CHECKS_DIR)/
	@test -s $(HANDOFF_ROOT)/draytonite8/draytonite.lef -a -s $(FAST_HANDOFF)/draytonite.lef || \
	  { echo "abstract: a hand-off LEF is missing"; exit 1; }
	$(call abstract_common,$(HANDOFF_ROOT)/draytonite8/draytonite.lef,$(CHECKS_DIR)/abstract_derivative.lef)
	$(call abstract_common,$(FAST_HANDOFF)/draytonite.lef,$(CHECKS_DIR)/abstract_grade.lef)
	@if diff $(CHECKS_DIR)/abstract_derivative.lef $(CHECKS_DIR)/abstract_grade.lef; then \
	  echo "abstract: equal to draytonite8's but for $$(diff $(HANDOFF_ROOT)/draytonite8/draytonite.lef \
	    $(FAST_HANDOFF)/draytonite.lef | grep -c '^>') lines of antenna figures and Metal5 obstructions"; \
	else echo "abstract: differs from draytonite8's beyond its antenna figures and Metal5 obstructions"; exit 1; fi

# FAULTS
# Faulted copies of the derivative's DEF must fail the floorplan comparison,
# the derivative's own tree, built without the lead, must fail the schedule,
# and a grade LEF with its first pin shape moved by a track must fail the
# abstract comparison.
fast-check-faults: | $(CHECKS_DIR)/
	mkdir -p $(CHECKS_DIR)/abstract_fault
	awk '!moved && $$1 == "RECT" { $$2 += 0.48; $$4 += 0.48; moved = 1 } { print }' $(FAST_HANDOFF)/draytonite.lef \
	  > $(CHECKS_DIR)/abstract_fault/draytonite.lef
	if $(MAKE) --no-print-directory fast-abstract FAST_HANDOFF=$(CHECKS_DIR)/abstract_fault; \
	  then echo "faults: a moved pin passed the abstract comparison"; exit 1; \
	  else echo "faults: the moved pin failed the abstract comparison as expected"; fi
	sh tests/same_floorplan_faults.sh $(DERIVATIVE_FINAL_DEF) $(CHECKS_DIR)/same_floorplan
	if $(call schedule_check,slow,$(HANDOFF_ROOT)/draytonite8/draytonite.odb,$(HANDOFF_ROOT)/draytonite8/draytonite_slow.spef,$(FLOW_OBJECTS)/vars.tcl,$(FAST_SDC),$(CHECKS_DIR)/schedule_derivative.log); \
	  then echo "faults: the derivative's tree passed the grade's schedule"; exit 1; \
	  else echo "faults: the derivative's tree failed the grade's schedule as expected"; fi

fast-faults:
	$(FAST_MAKE) fast-check-faults

.PHONY: fast-faults

# PICTURE
# The grade's routed layout, committed in runs/
.PHONY: fast-picture fast-picture-file

fast-picture:
	$(FAST_MAKE) fast-picture-file

fast-picture-file: $(FLOW_RESULTS)/6_final_small.png
	cp $(FLOW_RESULTS)/6_final_small.png runs/layout8_fast.png
