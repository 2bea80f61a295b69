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
COMPACT_MAKE = $(MAKE) --no-print-directory LANES=6 FLOW_VARIANT=$(COMPACT_VARIANT) FLOW_SDC=$(COMPACT_SDC) \
  FLOW_OUTLINE=$(COMPACT_OUTLINE) FLOORPLAN_STYLE=compact CHECKS_DIR=$(BUILD)/checks/$(COMPACT_VARIANT) \
  EQUIV_DIR=$(BUILD)/equiv/compact FLOW_CHECKED=$(COMPACT_RESULTS)/3_5_place_dp.def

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
