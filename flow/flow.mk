FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

-include $(PROJECT_DIR)/tools/tools.mk

# INPUTS
LANES ?= 8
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

.PHONY: floorplan place cts route gds flow-tool

flow-tool:
	@test -n "$(PNR_EXE)" || { echo "flow: PNR_EXE is not set (tools/tools.mk)"; exit 1; }

# A new netlist or SDC removes 1_synth.odb, so every later stage is redone.
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	mkdir -p $(FLOW_RESULTS)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(FLOW_RESULTS)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

# A new outline redoes the floorplan and all after it.
$(FLOW_RESULTS)/outline.json: $(FLOW_OUTLINE)
	mkdir -p $(FLOW_RESULTS)
	cp $< $@
	rm -f $(FLOW_RESULTS)/2_1_floorplan.odb

# STAGES
floorplan: flow-tool $(FLOW_START)
	$(ORFS) floorplan

place: flow-tool $(FLOW_START)
	$(ORFS) 3_3_place_gp

cts: flow-tool $(FLOW_START)
	$(ORFS) cts

route: flow-tool $(FLOW_START)
	$(ORFS) route

gds: flow-tool $(FLOW_START)
	$(ORFS) finish

# DEF COPIES
# The open tools and the floorplan check read the layout as DEF.
$(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb | flow-tool
	FLOW_ODB=$< FLOW_DEF=$@ $(PNR_EXE) -exit -no_init $(FLOW_DIR)/write_def.tcl

# FLOORPLAN CHECK
FLOW_CHECKED ?= $(FLOW_RESULTS)/3_3_place_gp.def

$(FLOW_OBJECTS)/vars.tcl: $(FLOW_DIR)/config.mk
	$(ORFS) vars

.PHONY: check-floorplan check-floorplan-faults place-check-faults

check-floorplan: $(FLOW_CHECKED) $(FLOW_OBJECTS)/vars.tcl | flow-tool
	CHECK_DEF=$(FLOW_CHECKED) CHECK_VARS=$(FLOW_OBJECTS)/vars.tcl \
	  $(PNR_EXE) -exit -no_init $(PROJECT_DIR)/scripts/check_floorplan.tcl

# A placed layout with a flipped macro and a pin moved along the keep-out must fail the check.
check-floorplan-faults: $(FLOW_CHECKED) $(FLOW_OBJECTS)/vars.tcl | flow-tool
	$(PROJECT_DIR)/tests/check_floorplan_faults.sh $(PNR_EXE) $(FLOW_CHECKED) $(FLOW_OBJECTS)/vars.tcl \
	  $(FLOW_RESULTS)/faults

# The check at the end of global placement must fail a lookup that matches nothing, an
# unclocked register, overlapping macros and an open SRAM supply pin.
PLACE_CHECK_CASES = lookup endpoint macro supply

place-check-faults: $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_OBJECTS)/vars.tcl | flow-tool
	mkdir -p $(FLOW_RESULTS)/faults
	for case in $(PLACE_CHECK_CASES); do \
	  CHECK_CASE=$$case CHECK_ODB=$< CHECK_VARS=$(FLOW_OBJECTS)/vars.tcl CHECK_SDC=$(FLOW_SDC) \
	  CHECK_WORK=$(FLOW_RESULTS)/faults CHECK_SCRIPT=$(FLOW_DIR)/place_check.tcl \
	  $(PNR_EXE) -exit -no_init $(PROJECT_DIR)/tests/place_check_faults.tcl > $(FLOW_RESULTS)/faults/$$case.log 2>&1; \
	  status=$$?; tail -1 $(FLOW_RESULTS)/faults/$$case.log; test $$status -eq 0 || exit 1; \
	done
