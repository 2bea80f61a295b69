# HAND-OFF VIEWS
# Each revision gets a folder of its own under HANDOFF_ROOT, for the chip's integration.
HANDOFF_ROOT ?= $(PROJECT_DIR)/build/handoff
HANDOFF_REVISIONS ?= base production metal draytonite8 draytonite8_fast compact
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
# The compact outline of the 6-lane block, in a flow variant of its own
COMPACT_LAYOUT_RESULTS ?= $(FLOW_WORK)/results/ihp-sg13g2/draytonite/compact
HANDOFF_compact_ODB = $(COMPACT_LAYOUT_RESULTS)/6_final.odb
HANDOFF_compact_DEPS = $(COMPACT_LAYOUT_RESULTS)/6_final.odb
HANDOFF_compact_GDS = $(COMPACT_LAYOUT_RESULTS)/6_final.gds
HANDOFF_compact_SDC = $(PROJECT_DIR)/eco/production.sdc
HANDOFF_compact_VARS = $(FLOW_WORK)/objects/ihp-sg13g2/draytonite/compact/vars.tcl
HANDOFF_compact_KEEPOUT_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5
handoff_vars = $(or $(HANDOFF_$(1)_VARS),$(FLOW_OBJECTS)/vars.tcl)

.PHONY: handoff handoff-check

# The derivative's layout, the grade's and the compact part's come from makes of their own
# (derivative/, compact/).
handoff: derivative-layout fast-layout compact-layout $(foreach revision,$(HANDOFF_REVISIONS),$(addprefix $(HANDOFF_ROOT)/$(revision)/,$(HANDOFF_VIEWS)))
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

$(HANDOFF_ROOT)/$(1)/draytonite.lef $(HANDOFF_ROOT)/$(1)/draytonite.v $(HANDOFF_ROOT)/$(1)/abstract_whole.lef &: \
  $(HANDOFF_$(1)_DEPS) $(FLOW_DIR)/handoff_abstract.tcl | flow-tool
	mkdir -p $$(@D)
	HANDOFF_ODB=$(HANDOFF_$(1)_ODB) HANDOFF_LEF=$$(@D)/draytonite.lef HANDOFF_NETLIST=$$(@D)/draytonite.v \
	  HANDOFF_WHOLE_LEF=$$(@D)/abstract_whole.lef \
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
	python3 $(PROJECT_DIR)/scripts/check_abstract.py $$directory/draytonite.lef \
	  --reference $$directory/abstract_whole.lef --gds $$directory/draytonite.gds || exit 1; \
	HANDOFF_ODB=$$directory/draytonite.odb HANDOFF_NETLIST=$$directory/draytonite.v \
	  HANDOFF_KEEPOUT_LAYERS="$(or $(HANDOFF_$(1)_KEEPOUT_LAYERS),Metal1 Metal2 Metal3 Metal4)" \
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
# A copy of the base folder without its LEF, one whose slow SPEF ends after half its nets, and
# one whose database has lost the keep-out's routing blockages must each fail the read-back. The
# SPEF is cut between two nets, so that it still parses and the annotation check has to find
# the loss. Run after make handoff.
HANDOFF_FAULTS ?= $(PROJECT_DIR)/build/handoff_faults
HANDOFF_FAULT_CASES = missing_lef short_spef open_keepout

.PHONY: handoff-check-faults

handoff-check-faults:
	rm -rf $(HANDOFF_FAULTS)
	for case in $(HANDOFF_FAULT_CASES); do \
	  mkdir -p $(HANDOFF_FAULTS)/$$case/base; \
	  cp -l $(addprefix $(HANDOFF_ROOT)/base/,$(HANDOFF_VIEWS) abstract_whole.lef) $(HANDOFF_FAULTS)/$$case/base/ || exit 1; \
	done
	rm $(HANDOFF_FAULTS)/missing_lef/base/draytonite.lef
	rm $(HANDOFF_FAULTS)/short_spef/base/draytonite_slow.spef
	spef=$(HANDOFF_ROOT)/base/draytonite_slow.spef; \
	  half=$$(($$(wc -l < $$spef) / 2)); \
	  cut=$$(grep -n '^\*D_NET' $$spef | awk -F: -v half=$$half '$$1 > half {print $$1 - 1; exit}'); \
	  head -n $$cut $$spef > $(HANDOFF_FAULTS)/short_spef/base/draytonite_slow.spef
	rm $(HANDOFF_FAULTS)/open_keepout/base/draytonite.odb
	FAULT_ODB_IN=$(HANDOFF_ROOT)/base/draytonite.odb FAULT_ODB_OUT=$(HANDOFF_FAULTS)/open_keepout/base/draytonite.odb \
	  $(PNR_EXE) -exit -no_init $(PROJECT_DIR)/tests/remove_keepout_blockages.tcl > $(HANDOFF_FAULTS)/open_keepout.fault.log 2>&1 \
	  || { tail $(HANDOFF_FAULTS)/open_keepout.fault.log; exit 1; }
	for case in $(HANDOFF_FAULT_CASES); do \
	  if $(MAKE) --no-print-directory handoff-check HANDOFF_ROOT=$(HANDOFF_FAULTS)/$$case HANDOFF_REVISIONS=base \
	    > $(HANDOFF_FAULTS)/$$case.log 2>&1; then \
	    echo "faults: the case $$case passed the read-back"; exit 1; fi; \
	  echo "$$case: $$(grep -m1 -E '^FAIL|Error' $(HANDOFF_FAULTS)/$$case.log)"; \
	done
	@echo "faults: every case failed the read-back as expected"

# ABSTRACT FAULTS
# The base's abstract as released up to 1.4 (obstructions over the whole
# outline), one whose Metal2 obstruction leaves a routed wire open, and one
# with a moved pin must each fail the abstract check. Run after make handoff.
ABSTRACT_FAULTS ?= $(PROJECT_DIR)/build/abstract_faults

.PHONY: abstract-faults

abstract-faults:
	rm -rf $(ABSTRACT_FAULTS)
	python3 $(PROJECT_DIR)/tests/abstract_faults.py $(HANDOFF_ROOT)/base/draytonite.lef \
	  --reference $(HANDOFF_ROOT)/base/abstract_whole.lef --gds $(HANDOFF_ROOT)/base/draytonite.gds \
	  --out $(ABSTRACT_FAULTS)

# CHIP TRIAL
# Each part's abstract in a chip top with a monitor cell fixed in the
# keep-out must place legally and route clean. The base's abstract over the
# whole outline must fail. The detailed placer takes the block as its
# bounding box and moves a cell that it may legalize out of the keep-out,
# which the last case holds to.
ABSTRACT_TRIAL ?= $(PROJECT_DIR)/build/abstract_trial

# abstract_trial: case, LEF, vars, placement
define abstract_trial
	TRIAL_LEF=$(2) TRIAL_VARS=$(3) TRIAL_PLACEMENT=$(4) TRIAL_DIR=$(ABSTRACT_TRIAL)/$(1) \
	  $(PNR_EXE) -exit -no_init -threads 4 $(PROJECT_DIR)/scripts/abstract_trial.tcl > $(ABSTRACT_TRIAL)/$(1).log 2>&1
endef

.PHONY: abstract-trial

abstract-trial: | flow-tool
	rm -rf $(ABSTRACT_TRIAL)
	mkdir -p $(ABSTRACT_TRIAL)
	@for revision in $(HANDOFF_REVISIONS); do \
	  vars=$(FLOW_OBJECTS)/vars.tcl; \
	  case $$revision in \
	    draytonite8) vars=$(HANDOFF_draytonite8_VARS) ;; \
	    draytonite8_fast) vars=$(HANDOFF_draytonite8_fast_VARS) ;; \
	    compact) vars=$(HANDOFF_compact_VARS) ;; \
	  esac; \
	  if $(call abstract_trial,$$revision,$(HANDOFF_ROOT)/$$revision/draytonite.lef,$$vars,fixed); then \
	    echo "$$revision: $$(grep -c '^trial: net' $(ABSTRACT_TRIAL)/$$revision.log) nets routed, $$(grep '^trial: [0-9]* routing' $(ABSTRACT_TRIAL)/$$revision.log)"; \
	  else echo "FAIL  $$revision: the trial failed"; grep '^FAIL' $(ABSTRACT_TRIAL)/$$revision.log; exit 1; fi; \
	done
	@if $(call abstract_trial,whole_outline,$(HANDOFF_ROOT)/base/abstract_whole.lef,$(FLOW_OBJECTS)/vars.tcl,fixed); then \
	  echo "FAIL  whole_outline: the abstract over the whole outline passed the trial"; exit 1; fi; \
	  grep -q 'overlaps u_block' $(ABSTRACT_TRIAL)/whole_outline.log || { echo "FAIL  whole_outline: no overlap reported"; exit 1; }; \
	  echo "whole_outline: failed as expected, $$(grep -m1 '^FAIL' $(ABSTRACT_TRIAL)/whole_outline.log)"
	@if $(call abstract_trial,legalized,$(HANDOFF_ROOT)/base/draytonite.lef,$(FLOW_OBJECTS)/vars.tcl,legalize); then \
	  echo "legalized: the detailed placer kept the cell in the keep-out"; \
	elif grep -q 'monitor cell left the keep-out' $(ABSTRACT_TRIAL)/legalized.log; then \
	  echo "legalized: $$(grep -m1 '^FAIL' $(ABSTRACT_TRIAL)/legalized.log), as recorded for the detailed placer"; \
	else echo "FAIL  legalized: $$(grep -m1 '^FAIL\|ERROR' $(ABSTRACT_TRIAL)/legalized.log)"; exit 1; fi

# The base's chip top, for the run record
.PHONY: abstract-trial-picture

abstract-trial-picture:
	test -s $(ABSTRACT_TRIAL)/base/chip_top.def || { echo "picture: run make abstract-trial first"; exit 1; }
	QT_QPA_PLATFORM=offscreen PICTURE_VARS=$(FLOW_OBJECTS)/vars.tcl PICTURE_DEF=$(ABSTRACT_TRIAL)/base/chip_top.def \
	  PICTURE_LEF=$(HANDOFF_ROOT)/base/draytonite.lef PICTURE_VIEW=routed PICTURE_RESOLUTION=1.8 \
	  PICTURE_PNG=$(PROJECT_DIR)/runs/abstract_trial.png $(PICTURE_EXE) -exit -no_init $(FLOW_DIR)/picture.tcl

# PIN TABLE
# doc/pins.rst is generated from the final DEF of both revisions, which must agree pin for pin.
PIN_TABLE = $(PROJECT_DIR)/doc/pins.rst

.PHONY: pin-table

pin-table: $(FLOW_RESULTS)/6_final.def $(ECO_RESULTS)/draytonite.def $(PROJECT_DIR)/scripts/pin_table.py
	cd $(PROJECT_DIR) && python3 scripts/pin_table.py --base $(FLOW_RESULTS)/6_final.def \
	  --production $(ECO_RESULTS)/draytonite.def -o $(PIN_TABLE)
