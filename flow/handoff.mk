# HAND-OFF VIEWS
# Written from the final database into HANDOFF_DIR, for the chip's integration.
HANDOFF_DIR ?= $(FLOW_WORK)/handoff/$(FLOW_VARIANT)
HANDOFF_CORNERS = slow fast
HANDOFF_VIEWS = draytonite.gds draytonite.lef draytonite.v draytonite.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),draytonite_$(corner).lib draytonite_$(corner).spef)

.PHONY: handoff handoff-check

handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) $(FLOW_OBJECTS)/vars.tcl
	$(check_handoff)

handoff-check: $(FLOW_OBJECTS)/vars.tcl
	$(check_handoff)

$(HANDOFF_DIR)/draytonite.gds: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/draytonite.v: $(FLOW_RESULTS)/6_final.v
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/draytonite.sdc: $(FLOW_RESULTS)/6_final.sdc
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/draytonite.lef: $(FLOW_RESULTS)/6_final.odb $(FLOW_DIR)/handoff_abstract.tcl | flow-tool
	mkdir -p $(HANDOFF_DIR)
	HANDOFF_ODB=$< HANDOFF_LEF=$@ $(PNR_EXE) -exit -no_init $(FLOW_DIR)/handoff_abstract.tcl > $(HANDOFF_DIR)/abstract.log 2>&1 \
	  || { tail $(HANDOFF_DIR)/abstract.log; exit 1; }

# The timing views come from the constraints without the driving cell, which would otherwise be
# counted into every arc, and each corner has a session of its own, since a second corner
# loaded beside it would give its clock-to-output times to both views.
$(HANDOFF_DIR)/timing_model.sdc: $(FLOW_SDC)
	mkdir -p $(HANDOFF_DIR)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_DIR)/draytonite_%.lib $(HANDOFF_DIR)/draytonite_%.spef: $(FLOW_RESULTS)/6_final.odb $(HANDOFF_DIR)/timing_model.sdc \
  $(FLOW_OBJECTS)/vars.tcl $(FLOW_DIR)/handoff_timing.tcl | flow-tool
	HANDOFF_CORNER=$* HANDOFF_VARS=$(FLOW_OBJECTS)/vars.tcl HANDOFF_ODB=$< HANDOFF_SDC=$(HANDOFF_DIR)/timing_model.sdc \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/draytonite_$*.spef HANDOFF_LIB=$(HANDOFF_DIR)/draytonite_$*.lib \
	  $(PNR_EXE) -exit -no_init $(FLOW_DIR)/handoff_timing.tcl > $(HANDOFF_DIR)/timing_$*.log 2>&1 \
	  || { tail $(HANDOFF_DIR)/timing_$*.log; exit 1; }
	grep '^handoff:' $(HANDOFF_DIR)/timing_$*.log

# Every view is read back by the open tools, which must find the block, its pins and the
# annotated nets.
HANDOFF_CHECK_EXE ?= openroad

define check_handoff
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VARS=$(FLOW_OBJECTS)/vars.tcl HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  $(HANDOFF_CHECK_EXE) -exit -no_init $(PROJECT_DIR)/scripts/check_handoff.tcl
	ls -l $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
endef
