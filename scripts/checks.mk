# PATHS
# The 8-lane derivative's checks write to a folder of their own.
CHECKS_DIR := $(BUILD)/checks$(if $(filter-out 6,$(LANES)),/lanes$(LANES))

CHECK_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
CHECK_LEF_ARGS = $(addprefix --lef ,$(CHECK_LEFS))
ROUTED_DEF ?= $(FLOW_RESULTS)/6_final.def
ROUTED_NETLIST ?= $(FLOW_RESULTS)/6_final.v

.PHONY: checks check-faults hold-share hold-share-faults eco-count eco-count-faults

checks: xcheck scan-check hold-share

check-faults: xcheck-faults scan-check-faults hold-share-faults eco-count-faults

# HOLD BUFFER SHARE
# The specification's production target is under 8% of standard-cell area. The
# layout flow's hold repair names its buffers hold1, hold2 and so on.
HOLD_DEF ?= $(ROUTED_DEF)
HOLD_LIMIT ?= 8
HOLD_NAMES ?= hold[0-9]+
HOLD_ARGS = $(CHECK_LEF_ARGS) $(foreach pattern,$(HOLD_NAMES),--name '$(pattern)')

hold-share: $(abspath $(HOLD_DEF))
	python3 scripts/hold_share.py $(HOLD_DEF) $(HOLD_ARGS) --limit $(HOLD_LIMIT)

# A limit of zero is below any measured share, and a missing layout must fail too.
hold-share-faults: $(abspath $(HOLD_DEF)) | $(CHECKS_DIR)/hold/
	if python3 scripts/hold_share.py $(HOLD_DEF) $(HOLD_ARGS) --limit 0 > $(CHECKS_DIR)/hold/zero_limit.log; then \
	  cat $(CHECKS_DIR)/hold/zero_limit.log; echo "faults: a zero limit passed"; exit 1; fi
	if python3 scripts/hold_share.py $(CHECKS_DIR)/hold/absent.def $(HOLD_ARGS) --limit $(HOLD_LIMIT) \
	  > $(CHECKS_DIR)/hold/absent.log; then echo "faults: a missing layout passed"; exit 1; fi
	tail -2 $(CHECKS_DIR)/hold/zero_limit.log
	@echo "faults: the zero limit and the missing layout failed as expected"

# ECO CHANGE COUNT
# The specification allows at most 4% of standard cells added or moved.
ECO_LIMIT ?= 4

eco-count:
	@test -n "$(BASE)" -a -n "$(ECO)" || { echo "eco-count: give BASE=routed base DEF and ECO=ECO DEF"; exit 1; }
	python3 scripts/eco_count.py $(BASE) $(ECO) $(CHECK_LEF_ARGS) --limit $(ECO_LIMIT)

ECO_FAULT_BASE ?= $(ROUTED_DEF)

eco-count-faults: $(abspath $(ECO_FAULT_BASE)) | $(CHECKS_DIR)/eco/
	python3 tests/eco_count_faults.py $(ECO_FAULT_BASE) $(CHECKS_DIR)/eco $(CHECK_LEF_ARGS)

# KEEP-OUT IN THE GDS
# Only the supply straps on Metal5, TopVia1 and TopMetal1 may draw in the
# northeast square, wells and implants included. The die comes from the routed
# DEF and must match the GDS outline. The compact part is checked with
# FLOW_VARIANT=compact.
PYTHON_EXE ?= python3
KEEPOUT_GDS ?= $(FLOW_RESULTS)/6_final.gds
KEEPOUT_DEF ?= $(ROUTED_DEF)
KEEPOUT_TOP ?= draytonite
KEEPOUT_FAULTS ?= $(CHECKS_DIR)/keepout_faults

.PHONY: keepout-gds keepout-gds-faults

keepout-gds:
	$(PYTHON_EXE) scripts/check_keepout_gds.py $(KEEPOUT_GDS) --top $(KEEPOUT_TOP) $(if $(KEEPOUT_DEF),--def $(KEEPOUT_DEF))

# The faulted copies start from a copy of the input cut back to the square's
# edge, which must pass, so a released part that still reaches in can be used.
keepout-gds-faults:
	$(PYTHON_EXE) tests/keepout_gds_faults.py $(KEEPOUT_GDS) --top $(KEEPOUT_TOP) --out $(KEEPOUT_FAULTS) \
	  $(if $(KEEPOUT_WELL_SPACE),--well-space $(KEEPOUT_WELL_SPACE))

# EVERY PART
# Each part's GDS against its routed DEF, then the faulted copies of the
# base's GDS. The parts whose rows end 2.2 um short of the square must also
# keep their NWell the kit's 1.8 um between wells of two nets (NW.b1) from
# it. The compact part's rows end 1.0 um short, so it is checked without.
KEEPOUT_WELL_SPACE_RULE = 1.8
KEEPOUT_PARTS = base:$(FLOW_RESULTS)/6_final:$(KEEPOUT_WELL_SPACE_RULE) \
  production:$(ECO_RESULTS)/draytonite:$(KEEPOUT_WELL_SPACE_RULE) \
  metal:$(METAL_RESULTS)/draytonite:$(KEEPOUT_WELL_SPACE_RULE) \
  derivative:$(DERIVATIVE_RESULTS)/6_final:$(KEEPOUT_WELL_SPACE_RULE) \
  grade:$(FAST_GRADE_RESULTS)/6_final:$(KEEPOUT_WELL_SPACE_RULE) \
  compact:$(COMPACT_LAYOUT_RESULTS)/6_final:

.PHONY: keepout-all

keepout-all: | $(CHECKS_DIR)/keepout/
	@failed=0; \
	for part in $(KEEPOUT_PARTS); do \
	  name=$${part%%:*}; rest=$${part#*:}; stem=$${rest%%:*}; space=$${rest#*:}; \
	  echo "=== keep-out of $$name"; \
	  $(PYTHON_EXE) scripts/check_keepout_gds.py $$stem.gds --top $(KEEPOUT_TOP) --def $$stem.def \
	    $${space:+--well-space $$space} > $(CHECKS_DIR)/keepout/$$name.log 2>&1 || failed=$$((failed + 1)); \
	  grep -E "^(PASS|FAIL)|gaps|NWell " $(CHECKS_DIR)/keepout/$$name.log; \
	done; \
	echo "=== faulted copies of the base's GDS"; \
	$(MAKE) --no-print-directory keepout-gds-faults KEEPOUT_GDS=$(FLOW_RESULTS)/6_final.gds \
	  KEEPOUT_FAULTS=$(CHECKS_DIR)/keepout/faults KEEPOUT_WELL_SPACE=$(KEEPOUT_WELL_SPACE_RULE) || failed=$$((failed + 1)); \
	echo "keep-out: $$failed of 7 steps failed"; \
	test $$failed -eq 0

include tools/checks.mk
