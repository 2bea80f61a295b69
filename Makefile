LANES ?= 6
BUILD := $(CURDIR)/build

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
OUTLINE_MARGIN ?= 10

.PHONY: all lint synth outline equiv equiv-layout
all: synth

include tools/tools.mk
-include flow/flow.mk
-include scripts/checks.mk
-include tb/bench.mk
-include tools/bench_sim.mk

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
		--margin $(OUTLINE_MARGIN) --json $@ --mk $(SYNTH_DIR)/outline.mk

%/:
	mkdir -p $@

# SIGN-OFF INPUTS
# The supply feed points follow the TopMetal1 straps of the floorplan.
POWER_SOURCES := signoff/draytonite.power.toml

power-sources: $(FLOW_RESULTS)/2_floorplan.def scripts/power_sources.py
	python3 scripts/power_sources.py $< $(POWER_SOURCES)

.PHONY: power-sources
