POWER_DIR := $(BUILD)/power

.PHONY: power-breakdown power-breakdown-faults power-estimate

# BREAKDOWN
# By unit and by class, from a per-instance table and the netlist of the same
# layout. By default the table is sign-off's, on the base's routed netlist.
POWER_TABLE ?= $(BUILD)/signoff/draytonite/power/instances.tsv
POWER_NETLIST ?= $(FLOW_RESULTS)/6_final.v
POWER_JSON ?= $(POWER_DIR)/breakdown.json

power-breakdown: | $(POWER_DIR)/
	python3 scripts/power_breakdown.py $(POWER_TABLE) --netlist $(POWER_NETLIST) --json $(POWER_JSON)

# A cut copy of the table, an unknown header, a header without rows and a
# missing file must each fail with their own message and print no table.
POWER_FAULTS := $(POWER_DIR)/faults
POWER_FAULT_CASES := "cut:is cut" "header:unknown header" "empty:no rows" "absent:no table"

power-breakdown-faults: $(abspath $(POWER_TABLE) $(POWER_NETLIST)) | $(POWER_FAULTS)/
	head -c $$(( $$(wc -c < $(POWER_TABLE)) / 2 )) $(POWER_TABLE) > $(POWER_FAULTS)/cut.tsv
	sed '1s/total_w/total_mw/' $(POWER_TABLE) > $(POWER_FAULTS)/header.tsv
	head -n 1 $(POWER_TABLE) > $(POWER_FAULTS)/empty.tsv
	rm -f $(POWER_FAULTS)/absent.tsv
	for case in $(POWER_FAULT_CASES); do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  if python3 scripts/power_breakdown.py $(POWER_FAULTS)/$$name.tsv --netlist $(POWER_NETLIST) \
	    > $(POWER_FAULTS)/$$name.out 2> $(POWER_FAULTS)/$$name.log; then \
	    echo "faults: the $$name table passed"; exit 1; fi; \
	  if test -s $(POWER_FAULTS)/$$name.out || ! grep -q "$$message" $(POWER_FAULTS)/$$name.log; then \
	    cat $(POWER_FAULTS)/$$name.log; echo "faults: the $$name table did not fail on its own fault"; exit 1; fi; \
	  cat $(POWER_FAULTS)/$$name.log; \
	done
	@echo "faults: the cut, header, empty and absent tables failed as expected"

# OWN ESTIMATE
# The sign-off workload on the netlist of a layout stage, with that stage's
# parasitics, at the typical corner. POWER_RESULTS may name the results folder
# of another flow variant. A stage uses its own SPEF where it has one, else the
# global route's estimate after global routing, else the placement's.
POWER_STAGE ?= 4_cts
POWER_RESULTS ?= $(FLOW_RESULTS)
POWER_WIRE_ESTIMATE := $(if $(filter 5_%,$(POWER_STAGE)),global_routing,placement)
POWER_PARASITICS ?= $(or $(wildcard $(POWER_RESULTS)/$(POWER_STAGE).spef),$(POWER_WIRE_ESTIMATE))
POWER_THREADS ?= 4
POWER_MIN_SHARE ?= 95

# The stage's report_power runs in OpenROAD on a DEF copy, since the layout
# tool's own counts less internal power in the flip-flops than sign-off does.
POWER_REPORTER ?= open
POWER_OPEN_EXE ?= openroad

# Folders are named after the results folder below the build, for example
# flow-lanes6 for build/flow/results/ihp-sg13g2/draytonite/lanes6.
POWER_NAME ?= $(subst /,-,$(subst /results/ihp-sg13g2/draytonite/,/,$(patsubst $(BUILD)/%,%,$(abspath $(POWER_RESULTS)))))
POWER_STAGE_DIR := $(POWER_DIR)/$(POWER_NAME)/$(POWER_STAGE)
POWER_ESTIMATE_DIR := $(POWER_STAGE_DIR)/$(POWER_REPORTER)-$(if $(filter placement global_routing,$(POWER_PARASITICS)),$(POWER_PARASITICS),spef)
POWER_SPEF := $(if $(filter placement global_routing,$(POWER_PARASITICS)),$(POWER_ESTIMATE_DIR)/parasitics.spef,$(POWER_PARASITICS))

# Typical views, as the flow's settings list them
POWER_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
POWER_LIBS := $(POWER_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
POWER_LEFS := $(POWER_PLATFORM)/lef/sg13g2_tech.lef $(POWER_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)

# Run, mode and window of the [power] table of the sign-off configuration
POWER_SIGNOFF ?= signoff/draytonite.toml
POWER_SIGNOFF_FILES = $(POWER_SIGNOFF) $(wildcard $(basename $(POWER_SIGNOFF)).power.toml)
power_setting = $(shell python3 -c 'import sys, tomllib; path, key, default = sys.argv[1:]; \
	config = tomllib.load(open(path, "rb")); table = dict(config.get("power", {})); \
	[table.update(tomllib.load(open(name, "rb")).get("power", {})) for name in config.get("include", [])]; \
	print(table.get(key, default))' $(POWER_SIGNOFF) $(1) '$(2)')
POWER_WORKLOAD = $(call power_setting,workload,test=workload)
POWER_PLUSARGS = $(foreach word,$(POWER_WORKLOAD),+$(patsubst +%,%,$(word)))
POWER_MODE = $(call power_setting,mode,func)
POWER_FROM_NS = $(call power_setting,from_ns,0)
POWER_TO_NS = $(call power_setting,to_ns,)
POWER_SAIF_AFTER = $(if $(POWER_TO_NS),$(POWER_STAGE_DIR)/activity_after.saif)

POWER_ENV = POWER_LIBS="$(POWER_LIBS)" POWER_LEFS="$(POWER_LEFS)" POWER_MODE=$(POWER_MODE) POWER_SDC=$(SDC_FILE) \
	POWER_SETRC=$(POWER_PLATFORM)/setRC.tcl POWER_SCOPE=draytonite_tb/dut POWER_MIN_SHARE=$(POWER_MIN_SHARE)

include tools/power_sim.mk

ifeq ($(POWER_REPORTER),open)
POWER_REPORT_INPUTS = $(POWER_ESTIMATE_DIR)/layout.def
POWER_REPORT_COMMAND = POWER_DEF=$(POWER_ESTIMATE_DIR)/layout.def POWER_PARASITICS=$(POWER_SPEF) \
	$(POWER_OPEN_EXE) -no_splash -no_init -exit -threads $(POWER_THREADS)
else
POWER_REPORT_INPUTS = $(POWER_RESULTS)/$(POWER_STAGE).odb
POWER_REPORT_COMMAND = POWER_ODB=$(POWER_RESULTS)/$(POWER_STAGE).odb POWER_PARASITICS=$(POWER_PARASITICS) \
	$(POWER_LAYOUT_REPORT)
endif

$(POWER_ESTIMATE_DIR)/instances.tsv: $(POWER_REPORT_INPUTS) $(POWER_STAGE_DIR)/activity.saif $(SDC_FILE) \
  $(filter-out $(POWER_ESTIMATE_DIR)/%,$(POWER_SPEF)) scripts/power_estimate.tcl | $(POWER_ESTIMATE_DIR)/
	rm -f $(POWER_ESTIMATE_DIR)/power.rpt $(POWER_ESTIMATE_DIR)/breakdown.*
	$(POWER_ENV) POWER_SAIF=$(POWER_STAGE_DIR)/activity.saif POWER_SAIF_AFTER="$(POWER_SAIF_AFTER)" \
	  POWER_TABLE=$@ POWER_REPORT=$(POWER_ESTIMATE_DIR)/power.rpt \
	  $(POWER_REPORT_COMMAND) scripts/power_estimate.tcl > $(POWER_ESTIMATE_DIR)/estimate.log 2>&1; status=$$?; \
	  grep -E '^power:|Error' $(POWER_ESTIMATE_DIR)/estimate.log; \
	  if test $$status -ne 0 || grep -q '^power: FAIL' $(POWER_ESTIMATE_DIR)/estimate.log; then rm -f $@; exit 1; fi

$(POWER_ESTIMATE_DIR)/breakdown.txt: $(POWER_ESTIMATE_DIR)/instances.tsv $(POWER_STAGE_DIR)/netlist.v \
  scripts/power_breakdown.py
	python3 scripts/power_breakdown.py $< --netlist $(POWER_STAGE_DIR)/netlist.v \
	  --json $(POWER_ESTIMATE_DIR)/breakdown.json > $@.part
	mv $@.part $@

power-estimate: $(POWER_ESTIMATE_DIR)/breakdown.txt
	@sed -n '/^Group/,/^Total/p' $(POWER_ESTIMATE_DIR)/power.rpt
	@echo
	@cat $<
