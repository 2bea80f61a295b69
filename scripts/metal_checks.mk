# METAL FIX CHECKS
METAL_CHECKS_DIR = $(BUILD)/checks/metal

# Metal1 to Metal5 drawing, pin and text, and Via1 to Via4, as the kit's layer
# map writes them. A metal-only stepping may change nothing else.
METAL_LAYERS ?= 8/0 8/2 8/25 19/0 10/0 10/2 10/25 29/0 30/0 30/2 30/25 \
  49/0 50/0 50/2 50/25 66/0 67/0 67/2 67/25

.PHONY: spare-report net-changes gds-layers metal-check-faults

# SPARE CELLS
SPARE_LEFS = --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),--lef $(KIT)/sg13g2_sram/lef/$(macro).lef)

spare-report:
	@test -n "$(SPARE_DEF)" || { echo "spare-report: give SPARE_DEF=layout DEF (and SPARE_START_DEF=earlier DEF)"; exit 1; }
	python3 scripts/spare_cells.py $(SPARE_DEF) $(if $(SPARE_START_DEF),--start $(SPARE_START_DEF)) $(SPARE_LEFS)

# CONNECTIVITY AND PLACEMENT
# Cleared with NET_CHANGES_ARGS= to compare layouts that may move cells.
NET_CHANGES_ARGS ?= --metal-only

net-changes:
	@test -n "$(START_DEF)" -a -n "$(END_DEF)" || { echo "net-changes: give START_DEF=... and END_DEF=..."; exit 1; }
	python3 scripts/net_changes.py $(START_DEF) $(END_DEF) $(NET_CHANGES_ARGS)

# GDS LAYERS
GDS_ALLOW ?= $(METAL_LAYERS)

gds-layers:
	@test -n "$(START_GDS)" -a -n "$(END_GDS)" || { echo "gds-layers: give START_GDS=... and END_GDS=..."; exit 1; }
	python3 scripts/gds_layers.py $(START_GDS) $(END_GDS) --allow "$(GDS_ALLOW)"

# FAULTS
# The routed base layout is added to the cases when it has been built.
METAL_FAULT_DEF ?= $(wildcard $(FLOW_RESULTS)/6_final.def)
METAL_FAULT_GDS ?= $(wildcard $(FLOW_RESULTS)/6_final.gds)

metal-check-faults:
	mkdir -p $(METAL_CHECKS_DIR)
	python3 tests/metal_check_faults.py $(METAL_CHECKS_DIR) --allow "$(METAL_LAYERS)" \
	  $(if $(METAL_FAULT_DEF),--def $(METAL_FAULT_DEF)) $(if $(METAL_FAULT_GDS),--gds $(METAL_FAULT_GDS))
