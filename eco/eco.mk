ECO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# INPUTS
# The ECO starts from the routed base that make gds leaves, and takes the
# libraries and fill cells from that run's settings.
ECO_BASE_ODB ?= $(FLOW_RESULTS)/6_final.odb
ECO_VARS ?= $(FLOW_OBJECTS)/vars.tcl
ECO_SDC := $(ECO_DIR)/production.sdc
ECO_RESULTS ?= $(BUILD)/eco/production

.PHONY: eco eco-gds eco-counts

eco: $(ECO_RESULTS)/draytonite.def

eco-gds: $(ECO_RESULTS)/draytonite.gds

$(ECO_RESULTS)/draytonite.def: $(ECO_BASE_ODB) $(ECO_VARS) $(ECO_DIR)/production.tcl $(ECO_SDC) $(SDC_FILE) \
  $(FLOW_DIR)/fastroute.tcl $(FLOW_DIR)/global_route.tcl | flow-tool
	mkdir -p $(ECO_RESULTS)
	ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_VARS=$(ECO_VARS) ECO_SDC=$(ECO_SDC) ECO_RESULTS=$(ECO_RESULTS) \
	  ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)" \
	  $(PNR_EXE) -exit -no_init $(ECO_DIR)/production.tcl > $(ECO_RESULTS)/eco.log 2>&1 \
	  || { tail -20 $(ECO_RESULTS)/eco.log; exit 1; }
	grep '^eco:' $(ECO_RESULTS)/eco.log

# STREAM
# The flow's KLayout merge, with a technology file of its own whose LEF paths
# count from the ECO's results folder.
ECO_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
ECO_LEFS = $(ECO_PLATFORM)/lef/sg13g2_tech.lef $(ECO_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
ECO_GDS_CELLS = $(ECO_PLATFORM)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)
# The SRAMs' LEFs name bit-cell tiles that have no layout of their own.
ECO_GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(ECO_RESULTS)/klayout.lyt: $(ECO_PLATFORM)/sg13g2.lyt
	mkdir -p $(ECO_RESULTS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(ECO_LEFS) --reference-dir $(ECO_RESULTS) --map-files $(wildcard $(ECO_PLATFORM)/*map)

$(ECO_RESULTS)/draytonite.gds: $(ECO_RESULTS)/draytonite.def $(ECO_RESULTS)/klayout.lyt
	GDS_ALLOW_EMPTY='$(ECO_GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=draytonite -rd in_def=$< \
	  -rd in_files="$(ECO_GDS_CELLS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(ECO_RESULTS)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_RESULTS)/stream.log 2>&1 \
	  || { tail -20 $(ECO_RESULTS)/stream.log; exit 1; }
	grep -E 'ERROR|orphan' $(ECO_RESULTS)/stream.log || true

# COUNTS
# Cells added or moved against the base, and the share of hold buffers, both
# old and new, in standard-cell area.
ECO_BASE_DEF ?= $(basename $(ECO_BASE_ODB)).def

eco-counts: $(ECO_RESULTS)/draytonite.def
	$(MAKE) --no-print-directory eco-count BASE=$(ECO_BASE_DEF) ECO=$<
	$(MAKE) --no-print-directory hold-share HOLD_DEF=$< HOLD_NAMES='hold[0-9]+ eco_hold_[0-9]+'

# The hand-off rules name the results of both revisions, so they follow the ECO's.
-include $(FLOW_DIR)/handoff.mk
