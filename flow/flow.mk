FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

-include $(PROJECT_DIR)/tools/tools.mk

# INPUTS
LANES ?= 6
FLOW_NETLIST ?= $(PROJECT_DIR)/build/synth/$(LANES)/synth.v
FLOW_SDC ?= $(PROJECT_DIR)/constraints/draytonite.sdc
FLOW_OUTLINE ?= $(PROJECT_DIR)/build/synth/$(LANES)/outline.json
FLOW_WORK ?= $(PROJECT_DIR)/build/flow
FLOW_VARIANT ?= lanes$(LANES)
FLOW_CORES ?= 4

FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/draytonite/$(FLOW_VARIANT)
FLOW_OBJECTS = $(FLOW_WORK)/objects/ihp-sg13g2/draytonite/$(FLOW_VARIANT)

# The netlist and SDC are copied in as the flow's synthesis results, and
# make is told (-o) never to rebuild them, so the flow starts at 1_synth.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) LANES=$(LANES) \
  SYNTH_NETLIST_FILES=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) OUTLINE_FILE=$(FLOW_OUTLINE) \
  NUM_CORES=$(FLOW_CORES) OPENROAD_EXE=$(PNR_EXE) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

FLOW_START = $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_RESULTS)/outline.json

.PHONY: floorplan place cts global-route route gds flow-tool

flow-tool:
	@test -n "$(PNR_EXE)" || { echo "flow: PNR_EXE is not set (tools/tools.mk)"; exit 1; }

# A new netlist or SDC removes 1_synth.odb, so every later stage is redone.
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	mkdir -p $(FLOW_RESULTS)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

# An SDC that sources a neighbour by its own path (the production constraints)
# is read in place instead.
$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(FLOW_RESULTS)
	if grep -q 'info script' $<; then echo "source $(abspath $<)" > $@; else cp $< $@; fi
	rm -f $(FLOW_RESULTS)/1_synth.odb

# A new outline redoes the floorplan and all after it.
$(FLOW_RESULTS)/outline.json: $(FLOW_OUTLINE)
	mkdir -p $(FLOW_RESULTS)
	cp $< $@
	rm -f $(FLOW_RESULTS)/2_1_floorplan.odb

# HOOKS
# The flow does not follow its hook scripts, so a changed hook removes the
# first database of its stage, and the flow restarts there.
FLOORPLAN_HOOKS = $(addprefix $(FLOW_DIR)/,plan.tcl plan_compact.tcl before_floorplan.tcl floorplan.tcl keepout.tcl spine.tcl scan_swap.tcl tracks.tcl \
  pins.tcl macros.tcl rows.tcl blockages.tcl pdn.tcl)
PLACE_HOOKS = $(addprefix $(FLOW_DIR)/,global_place.tcl scan_stitch.tcl port_buffers.tcl spare_cells.tcl place_check.tcl fastroute.tcl)
CTS_HOOKS = $(addprefix $(FLOW_DIR)/,before_clock_tree.tcl after_clock_tree.tcl)
ROUTE_HOOKS = $(addprefix $(FLOW_DIR)/,global_route.tcl after_global_route.tcl)

# Soft blockages given on the command line are kept in a file that changes
# only with them.
FLOORPLAN_SETTINGS = $(if $(PLACE_MOUTH_BLOCKAGES),PLACE_MOUTH_BLOCKAGES=$(PLACE_MOUTH_BLOCKAGES))
FLOORPLAN_SETTINGS_FILE = $(FLOW_RESULTS)/floorplan.settings
$(shell mkdir -p $(FLOW_RESULTS) && test -f $(FLOORPLAN_SETTINGS_FILE) \
  && test "$$(cat $(FLOORPLAN_SETTINGS_FILE))" = "$(FLOORPLAN_SETTINGS)" || echo "$(FLOORPLAN_SETTINGS)" > $(FLOORPLAN_SETTINGS_FILE))

$(FLOW_RESULTS)/floorplan.hooks: $(FLOORPLAN_HOOKS) $(FLOORPLAN_SETTINGS_FILE)
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/2_1_floorplan.odb
	touch $@

$(FLOW_RESULTS)/place.hooks: $(PLACE_HOOKS)
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/3_3_place_gp.odb
	touch $@

# The clock tree's settings, and a hold margin given on the command line, are
# kept in a file that changes only with them.
CTS_SETTINGS = SRAM_CLOCK_LEAD=$(or $(SRAM_CLOCK_LEAD),0)$(if $(HOLD_SLACK_MARGIN), HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN))$\
  $(if $(FEATURE_CLOCK_LEAD), FEATURE_CLOCK_LEAD=$(FEATURE_CLOCK_LEAD))$(if $(READ_CLOCK_BRANCH), READ_CLOCK_BRANCH=$(READ_CLOCK_BRANCH))
CTS_SETTINGS_FILE = $(FLOW_RESULTS)/cts.settings
$(shell mkdir -p $(FLOW_RESULTS) && test "$$(cat $(CTS_SETTINGS_FILE) 2>/dev/null)" = "$(CTS_SETTINGS)" \
  || echo "$(CTS_SETTINGS)" > $(CTS_SETTINGS_FILE))

$(FLOW_RESULTS)/cts.hooks: $(CTS_HOOKS) $(CTS_SETTINGS_FILE)
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/4_1_cts.odb
	touch $@

# The global route's setting is kept in a file that changes only with it.
ROUTE_SETTINGS = $(if $(GLOBAL_ROUTE_AGAIN),GLOBAL_ROUTE_AGAIN=$(GLOBAL_ROUTE_AGAIN))
ROUTE_SETTINGS_FILE = $(FLOW_RESULTS)/route.settings
$(shell mkdir -p $(FLOW_RESULTS) && test -f $(ROUTE_SETTINGS_FILE) \
  && test "$$(cat $(ROUTE_SETTINGS_FILE))" = "$(ROUTE_SETTINGS)" || echo "$(ROUTE_SETTINGS)" > $(ROUTE_SETTINGS_FILE))

$(FLOW_RESULTS)/route.hooks: $(ROUTE_HOOKS) $(ROUTE_SETTINGS_FILE)
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/5_1_grt.odb
	touch $@

# STAGES
floorplan: flow-tool $(FLOW_START) $(FLOW_RESULTS)/floorplan.hooks
	$(ORFS) floorplan

place: flow-tool $(FLOW_START) $(FLOW_RESULTS)/floorplan.hooks $(FLOW_RESULTS)/place.hooks
	$(ORFS) 3_3_place_gp

cts: flow-tool $(FLOW_START) $(FLOW_RESULTS)/floorplan.hooks $(FLOW_RESULTS)/place.hooks $(FLOW_RESULTS)/cts.hooks
	$(ORFS) cts

# Global route alone, to judge congestion and timing before detailed routing
global-route: flow-tool $(FLOW_START) $(FLOW_RESULTS)/floorplan.hooks $(FLOW_RESULTS)/place.hooks $(FLOW_RESULTS)/cts.hooks \
  $(FLOW_RESULTS)/route.hooks
	$(ORFS) grt

route: flow-tool $(FLOW_START) $(FLOW_RESULTS)/floorplan.hooks $(FLOW_RESULTS)/place.hooks $(FLOW_RESULTS)/cts.hooks \
  $(FLOW_RESULTS)/route.hooks
	$(ORFS) route

gds: flow-tool $(FLOW_START) $(FLOW_RESULTS)/floorplan.hooks $(FLOW_RESULTS)/place.hooks $(FLOW_RESULTS)/cts.hooks \
  $(FLOW_RESULTS)/route.hooks
	$(ORFS) finish

# DEF COPIES
# The open tools and the floorplan check read the layout as DEF.
$(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb | flow-tool
	FLOW_ODB=$< FLOW_DEF=$@ $(PNR_EXE) -exit -no_init $(FLOW_DIR)/write_def.tcl

# PICTURES
# Drawn by the open tools from the DEF copies, for example 3_place.png,
# 5_1_grt_congestion.png (a heat map of their own global route) or 6_final.png.
PICTURE_EXE ?= openroad
PICTURE_RESOLUTION ?= 1.5
PICTURE_VIEW = placed
$(FLOW_RESULTS)/5_%.png $(FLOW_RESULTS)/6_%.png: PICTURE_VIEW = routed
$(FLOW_RESULTS)/%_congestion.png: PICTURE_VIEW = congestion

define draw_picture
	QT_QPA_PLATFORM=offscreen PICTURE_VARS=$(FLOW_OBJECTS)/vars.tcl PICTURE_DEF=$< PICTURE_VIEW=$(PICTURE_VIEW) \
	  PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) PICTURE_PNG=$@ $(PICTURE_EXE) -exit -no_init $(FLOW_DIR)/picture.tcl
endef

$(FLOW_RESULTS)/%_congestion.png: $(FLOW_RESULTS)/%.def $(FLOW_OBJECTS)/vars.tcl $(FLOW_DIR)/picture.tcl
	$(draw_picture)

$(FLOW_RESULTS)/%.png: $(FLOW_RESULTS)/%.def $(FLOW_OBJECTS)/vars.tcl $(FLOW_DIR)/picture.tcl
	$(draw_picture)

# FLOORPLAN CHECK
FLOW_CHECKED ?= $(FLOW_RESULTS)/3_3_place_gp.def

$(FLOW_OBJECTS)/vars.tcl: $(FLOW_DIR)/config.mk
	$(ORFS) vars

.PHONY: check-floorplan check-floorplan-faults place-check-faults

check-floorplan: $(FLOW_CHECKED) $(FLOW_OBJECTS)/vars.tcl | flow-tool
	CHECK_DEF=$(FLOW_CHECKED) CHECK_VARS=$(FLOW_OBJECTS)/vars.tcl CHECK_LANES=$(LANES) CHECK_STYLE=$(FLOORPLAN_STYLE) \
	  $(PNR_EXE) -exit -no_init $(PROJECT_DIR)/scripts/check_floorplan.tcl

# A placed layout with a flipped macro, a pin moved along the keep-out, a broken scan chain, a
# spare flop in a chain or a row in the keep-out's clearance must
# fail the check.
check-floorplan-faults: $(FLOW_CHECKED) $(FLOW_OBJECTS)/vars.tcl | flow-tool
	$(PROJECT_DIR)/tests/check_floorplan_faults.sh $(PNR_EXE) $(FLOW_CHECKED) $(FLOW_OBJECTS)/vars.tcl \
	  $(FLOW_RESULTS)/faults

# The check at the end of global placement must fail a lookup that matches nothing, an
# unclocked register, overlapping macros and an open SRAM supply pin.
PLACE_CHECK_CASES = lookup endpoint macro supply revision

place-check-faults: $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_OBJECTS)/vars.tcl | flow-tool
	mkdir -p $(FLOW_RESULTS)/faults
	for case in $(PLACE_CHECK_CASES); do \
	  CHECK_CASE=$$case CHECK_ODB=$< CHECK_VARS=$(FLOW_OBJECTS)/vars.tcl CHECK_SDC=$(FLOW_SDC) \
	  CHECK_WORK=$(FLOW_RESULTS)/faults CHECK_SCRIPT=$(FLOW_DIR)/place_check.tcl \
	  $(PNR_EXE) -exit -no_init $(PROJECT_DIR)/tests/place_check_faults.tcl > $(FLOW_RESULTS)/faults/$$case.log 2>&1; \
	  status=$$?; tail -1 $(FLOW_RESULTS)/faults/$$case.log; test $$status -eq 0 || exit 1; \
	done
