FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# DESIGN
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = draytonite
export DESIGN_NICKNAME = draytonite
LANES ?= 6
export LANES

# The netlist comes from the project's own synthesis, which the flow does not rerun.
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/$(LANES)/synth.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/draytonite.sdc
# The flow drops SDC_FILE after synthesis, so the hooks read it under this name.
export DRAYTONITE_SDC = $(SDC_FILE)

# MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# CORNERS
export CORNERS = slow fast

# FLOORPLAN
# The die comes from the outline that synthesis derives. The core sits 21
# sites and 3 rows inside it, so rows and tracks start on one grid.
OUTLINE_FILE ?= $(PROJECT_DIR)/build/synth/$(LANES)/outline.json
OUTLINE_DIE := $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["die_um"])' $(OUTLINE_FILE))
ifeq ($(words $(OUTLINE_DIE)),4)
OUTLINE_WIDTH := $(word 3,$(OUTLINE_DIE))
OUTLINE_HEIGHT := $(word 4,$(OUTLINE_DIE))
else
$(error flow: no outline in $(OUTLINE_FILE))
endif
CORE_INSET_X = 10.08
CORE_INSET_Y = 11.34
export DIE_AREA = 0 0 $(OUTLINE_WIDTH) $(OUTLINE_HEIGHT)
export CORE_AREA = $(CORE_INSET_X) $(CORE_INSET_Y) \
  $(shell awk "BEGIN { print $(OUTLINE_WIDTH) - $(CORE_INSET_X) }") \
  $(shell awk "BEGIN { print $(OUTLINE_HEIGHT) - $(CORE_INSET_Y) }")
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/before_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 20 20
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export PLACE_DENSITY = 0.65
# Repairs of slew and load keep part of each limit in hand (percent).
# Sign-off extracts its own wires at maximum RC, 12% above nominal, and read
# 1.23 ns on a 700 um net that the placement estimate had at 0.92 ns.
export SLEW_MARGIN = 35
export CAP_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
# Boxes that global placement keeps clear at a channel's mouth (flow/blockages.tcl)
export PLACE_MOUTH_BLOCKAGES

# CLOCK TREE
# The library allows a fanout of 8, on clock nets too, so the leaves take at
# most 8 sinks. No buffer distance is given: with a buffer every 160 um the
# tree behind the bank gates grew to 38 levels, and every free branch was
# delayed to match.
export CTS_CLUSTER_SIZE = 8
export PRE_CTS_TCL = $(FLOW_DIR)/before_clock_tree.tcl
export POST_CTS_TCL = $(FLOW_DIR)/after_clock_tree.tcl
# Timing is repaired in the hook, once the SDC counts port budgets from the
# tree's mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1
# Buffer levels by which each SRAM's read clock leads its read register's leaf
export SRAM_CLOCK_LEAD ?= 0
# A feature memory's own lead in buffer levels (or root), and the cell and
# the largest distance between the buffers of its read clock's own branch;
# unset, the feature memories follow SRAM_CLOCK_LEAD and take no branch.
export FEATURE_CLOCK_LEAD
export READ_CLOCK_BRANCH
# Hold into the SRAMs needs margin at the fast corner.
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/after_global_route.tcl
# A second whole global route after the repairs (flow/after_global_route.tcl)
export GLOBAL_ROUTE_AGAIN

# FINISH
# Decap cells next to some cells break Metal1 spacing, so only fill cells are used.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# RUN
export NUM_CORES = 4
