# HAND-OFF VIEWS
# Each revision gets a folder of its own under HANDOFF_ROOT, for the chip's integration.
HANDOFF_ROOT ?= $(PROJECT_DIR)/build/handoff
HANDOFF_REVISIONS ?= base production metal draytonite8 draytonite8_fast
HANDOFF_CORNERS = slow fast
HANDOFF_MODES = func shift
HANDOFF_VIEWS = draytonite.gds draytonite.odb draytonite.lef draytonite.v \
  $(foreach corner,$(HANDOFF_CORNERS),draytonite_$(corner).lib draytonite_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),draytonite_$(mode).sdc) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),timing_$(mode)_$(corner).rpt))

# SOURCES
# The production database is written beside the ECO's DEF by the same rule, so the production
# views follow the DEF and GDS targets of the ECO.
HANDOFF_base_ODB = $(FLOW_RESULTS)/6_final.odb
HANDOFF_base_DEPS = $(FLOW_RESULTS)/6_final.odb
HANDOFF_base_GDS = $(FLOW_RESULTS)/6_final.gds
HANDOFF_base_SDC = $(FLOW_SDC)
HANDOFF_production_ODB = $(ECO_RESULTS)/draytonite.odb
HANDOFF_production_DEPS = $(ECO_RESULTS)/draytonite.def
HANDOFF_production_GDS = $(ECO_RESULTS)/draytonite.gds
HANDOFF_production_SDC = $(ECO_SDC)
HANDOFF_metal_ODB = $(METAL_RESULTS)/draytonite.odb
HANDOFF_metal_DEPS = $(METAL_RESULTS)/draytonite.def
HANDOFF_metal_GDS = $(METAL_RESULTS)/draytonite.gds
HANDOFF_metal_SDC = $(ECO_SDC)
# The 8-lane derivative, built by the same flow in its own results folder
DERIVATIVE_RESULTS ?= $(FLOW_WORK)/results/ihp-sg13g2/draytonite/lanes8
HANDOFF_draytonite8_ODB = $(DERIVATIVE_RESULTS)/6_final.odb
HANDOFF_draytonite8_DEPS = $(DERIVATIVE_RESULTS)/6_final.odb
HANDOFF_draytonite8_GDS = $(DERIVATIVE_RESULTS)/6_final.gds
HANDOFF_draytonite8_SDC = $(PROJECT_DIR)/eco/production.sdc
HANDOFF_draytonite8_VARS = $(FLOW_WORK)/objects/ihp-sg13g2/draytonite/lanes8/vars.tcl
# The 147.456 MHz grade, in a flow variant of its own
FAST_GRADE_RESULTS ?= $(FLOW_WORK)/results/ihp-sg13g2/draytonite/lanes8_fast
HANDOFF_draytonite8_fast_ODB = $(FAST_GRADE_RESULTS)/6_final.odb
HANDOFF_draytonite8_fast_DEPS = $(FAST_GRADE_RESULTS)/6_final.odb
HANDOFF_draytonite8_fast_GDS = $(FAST_GRADE_RESULTS)/6_final.gds
HANDOFF_draytonite8_fast_SDC = $(PROJECT_DIR)/constraints/draytonite8_fast.sdc
HANDOFF_draytonite8_fast_VARS = $(FLOW_WORK)/objects/ihp-sg13g2/draytonite/lanes8_fast/vars.tcl
HANDOFF_draytonite8_fast_PERIOD = 6.781
handoff_vars = $(or $(HANDOFF_$(1)_VARS),$(FLOW_OBJECTS)/vars.tcl)

.PHONY: handoff handoff-check

# The derivative's layout and the grade's come from makes of their own (derivative/).
handoff: derivative-layout fast-layout $(foreach revision,$(HANDOFF_REVISIONS),$(addprefix $(HANDOFF_ROOT)/$(revision)/,$(HANDOFF_VIEWS)))
	$(check_handoff)

handoff-check:
	$(check_handoff)

# REVISION RULES
# handoff_rules: revision
define handoff_rules
$(HANDOFF_ROOT)/$(1)/draytonite.gds: $(HANDOFF_$(1)_GDS)
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_ROOT)/$(1)/draytonite.odb: $(HANDOFF_$(1)_DEPS)
	mkdir -p $$(@D)
	cp $(HANDOFF_$(1)_ODB) $$@

$(HANDOFF_ROOT)/$(1)/draytonite.lef $(HANDOFF_ROOT)/$(1)/draytonite.v &: $(HANDOFF_$(1)_DEPS) \
  $(FLOW_DIR)/handoff_abstract.tcl | flow-tool
	mkdir -p $$(@D)
	HANDOFF_ODB=$(HANDOFF_$(1)_ODB) HANDOFF_LEF=$$(@D)/draytonite.lef HANDOFF_NETLIST=$$(@D)/draytonite.v \
	  $(PNR_EXE) -exit -no_init $(FLOW_DIR)/handoff_abstract.tcl > $$(@D)/abstract.log 2>&1 \
	  || { tail $$(@D)/abstract.log; exit 1; }

$(HANDOFF_ROOT)/$(1)/draytonite_%.lib $(HANDOFF_ROOT)/$(1)/draytonite_%.spef: $(HANDOFF_$(1)_DEPS) $(HANDOFF_$(1)_SDC) \
  $(call handoff_vars,$(1)) $(FLOW_DIR)/handoff_model.tcl | flow-tool
	mkdir -p $$(@D)
	HANDOFF_CORNER=$$* HANDOFF_VARS=$(call handoff_vars,$(1)) HANDOFF_ODB=$(HANDOFF_$(1)_ODB) HANDOFF_SDC=$(HANDOFF_$(1)_SDC) \
	  HANDOFF_SPEF=$$(@D)/draytonite_$$*.spef HANDOFF_LIB=$$(@D)/draytonite_$$*.lib \
	  $(PNR_EXE) -exit -no_init $(FLOW_DIR)/handoff_model.tcl > $$(@D)/model_$$*.log 2>&1 \
	  || { tail $$(@D)/model_$$*.log; exit 1; }
endef

# Each mode and corner has a session of its own on the hand-off SPEF. The session at slow also
# writes the mode's SDC as the timer resolved it, so that it reads without the environment.
# handoff_timing_rules: revision, mode, corner, SDC to write or empty
define handoff_timing_rules
$(HANDOFF_ROOT)/$(1)/timing_$(2)_$(3).rpt $(4) &: $(HANDOFF_ROOT)/$(1)/draytonite_$(3).spef $(HANDOFF_$(1)_SDC) \
  $(call handoff_vars,$(1)) $(FLOW_DIR)/handoff_timing.tcl | flow-tool
	HANDOFF_CORNER=$(3) HANDOFF_MODE=$(2) HANDOFF_VARS=$(call handoff_vars,$(1)) HANDOFF_ODB=$(HANDOFF_$(1)_ODB) \
	  HANDOFF_SDC=$(HANDOFF_$(1)_SDC) HANDOFF_SPEF=$$< HANDOFF_REPORT=$(HANDOFF_ROOT)/$(1)/timing_$(2)_$(3).rpt \
	  HANDOFF_SDC_OUT=$(4) \
	  $(PNR_EXE) -exit -no_init $(FLOW_DIR)/handoff_timing.tcl > $(HANDOFF_ROOT)/$(1)/timing_$(2)_$(3).log 2>&1 \
	  || { tail $(HANDOFF_ROOT)/$(1)/timing_$(2)_$(3).log; exit 1; }
	grep '^handoff:' $(HANDOFF_ROOT)/$(1)/timing_$(2)_$(3).log
endef

handoff_sdc = $(if $(filter slow,$(3)),$(HANDOFF_ROOT)/$(1)/draytonite_$(2).sdc)

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_rules,$(revision))))
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_timing_rules,$(revision),$(mode),$(corner),$(call handoff_sdc,$(revision),$(mode),$(corner)))))))

# READ-BACK
# Every view of each folder is read back, the GDS by KLayout, the database by the layout tool and
# the rest by the open timer, which must find the block, its pins, the annotated nets and each
# mode's clocks. A missing or empty view fails first.
HANDOFF_CHECK_EXE ?= openroad

define check_handoff_revision
	directory=$(HANDOFF_ROOT)/$(1); \
	echo "=== handoff $(1)"; \
	for view in $(HANDOFF_VIEWS); do \
	  test -s $$directory/$$view || { echo "FAIL  $$directory/$$view is missing or empty"; exit 1; }; \
	done; \
	python3 $(PROJECT_DIR)/scripts/check_gds.py $$directory/draytonite.gds draytonite || exit 1; \
	HANDOFF_ODB=$$directory/draytonite.odb HANDOFF_NETLIST=$$directory/draytonite.v \
	  $(PNR_EXE) -exit -no_init $(PROJECT_DIR)/scripts/check_handoff_db.tcl || exit 1; \
	for mode in $(HANDOFF_MODES); do \
	  HANDOFF_DIR=$$directory HANDOFF_VARS=$(call handoff_vars,$(1)) HANDOFF_MODE=$$mode \
	    HANDOFF_CORE_PERIOD=$(or $(HANDOFF_$(1)_PERIOD),8.138) \
	    $(HANDOFF_CHECK_EXE) -exit -no_init $(PROJECT_DIR)/scripts/check_handoff_sdc.tcl || exit 1; \
	done; \
	HANDOFF_DIR=$$directory HANDOFF_VARS=$(call handoff_vars,$(1)) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  $(HANDOFF_CHECK_EXE) -exit -no_init $(PROJECT_DIR)/scripts/check_handoff.tcl || exit 1;
endef

check_handoff = $(foreach revision,$(HANDOFF_REVISIONS),$(call check_handoff_revision,$(revision)))

# READ-BACK FAULTS
# A copy of the base folder without its LEF, and one whose slow SPEF ends after half its nets,
# must both fail the read-back. The SPEF is cut between two nets, so that it still parses and
# the annotation check has to find the loss. Run after make handoff.
HANDOFF_FAULTS ?= $(PROJECT_DIR)/build/handoff_faults
HANDOFF_FAULT_CASES = missing_lef short_spef

.PHONY: handoff-check-faults

handoff-check-faults:
	rm -rf $(HANDOFF_FAULTS)
	for case in $(HANDOFF_FAULT_CASES); do \
	  mkdir -p $(HANDOFF_FAULTS)/$$case/base; \
	  cp -l $(addprefix $(HANDOFF_ROOT)/base/,$(HANDOFF_VIEWS)) $(HANDOFF_FAULTS)/$$case/base/ || exit 1; \
	done
	rm $(HANDOFF_FAULTS)/missing_lef/base/draytonite.lef
	rm $(HANDOFF_FAULTS)/short_spef/base/draytonite_slow.spef
	spef=$(HANDOFF_ROOT)/base/draytonite_slow.spef; \
	  half=$$(($$(wc -l < $$spef) / 2)); \
	  cut=$$(grep -n '^\*D_NET' $$spef | awk -F: -v half=$$half '$$1 > half {print $$1 - 1; exit}'); \
	  head -n $$cut $$spef > $(HANDOFF_FAULTS)/short_spef/base/draytonite_slow.spef
	for case in $(HANDOFF_FAULT_CASES); do \
	  if $(MAKE) --no-print-directory handoff-check HANDOFF_ROOT=$(HANDOFF_FAULTS)/$$case HANDOFF_REVISIONS=base \
	    > $(HANDOFF_FAULTS)/$$case.log 2>&1; then \
	    echo "faults: the case $$case passed the read-back"; exit 1; fi; \
	  echo "$$case: $$(grep -m1 -E '^FAIL|Error' $(HANDOFF_FAULTS)/$$case.log)"; \
	done
	@echo "faults: every case failed the read-back as expected"

# PIN TABLE
# doc/pins.rst is generated from the final DEF of both revisions, which must agree pin for pin.
PIN_TABLE = $(PROJECT_DIR)/doc/pins.rst

.PHONY: pin-table

pin-table: $(FLOW_RESULTS)/6_final.def $(ECO_RESULTS)/draytonite.def $(PROJECT_DIR)/scripts/pin_table.py
	cd $(PROJECT_DIR) && python3 scripts/pin_table.py --base $(FLOW_RESULTS)/6_final.def \
	  --production $(ECO_RESULTS)/draytonite.def -o $(PIN_TABLE)
