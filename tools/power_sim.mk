ifndef POWER_SIM_MK
POWER_SIM_MK := 1

# Commands of the power estimate in scripts/power.mk, which sets the folders.

# STAGE NETLIST
$(POWER_STAGE_DIR)/netlist.v: $(POWER_RESULTS)/$(POWER_STAGE).odb | $(POWER_STAGE_DIR)/
	CHECK_ODB=$< CHECK_NETLIST=$@ $(PNR_EXE) -exit -no_init scripts/write_netlist.tcl > $@.log 2>&1 \
	  || { tail $@.log; exit 1; }

# WORKLOAD ACTIVITY
# The simulator's --activity writes T0, T1, TX and TC of every net in the
# scope, in SAIF, from --activity-from (in ticks of 1 ps) to the end of the
# run. It does not descend into the kit's cells, so the estimate gives each
# net's figures to the pins on it.
POWER_SIM = $(SIM_RUN) --timescale 1ns/1ps -nospecify -DFUNCTIONAL --threads $(POWER_THREADS) \
	--cache $(POWER_STAGE_DIR)/cache --top draytonite_tb --activity-scope draytonite_tb.dut

# power_simulate: netlist, start of the window in ns, SAIF, log
define power_simulate
	$(POWER_SIM) --activity $(3) --activity-from $$(awk 'BEGIN { printf "%d", $(2) * 1000 }') \
	  $(1) $(CHECK_MODELS) $(BENCH_SOURCES) $(POWER_PLUSARGS) +period_ns=$(BENCH_PERIOD) > $(4) 2>&1; \
	  status=$$?; tail -n 2 $(4); \
	  if test $$status -ne 0 || ! grep -v '^- ' $(4) | tail -n 1 | grep -qx 'BENCH PASS'; then \
	    rm -f $(3); echo "power: the workload run did not pass ($(4))"; exit 1; fi
endef

$(POWER_STAGE_DIR)/activity.saif: $(POWER_STAGE_DIR)/netlist.v $(BENCH_SOURCES) $(POWER_SIGNOFF_FILES) design.json
	@case "$(POWER_FROM_NS) $(POWER_TO_NS)" in *[!0-9.\ ]*) \
	  echo "power: the [power] window ($(POWER_FROM_NS) to $(POWER_TO_NS)) is not in ns"; exit 1;; esac
	$(call power_simulate,$<,$(POWER_FROM_NS),$@,$(POWER_STAGE_DIR)/simulation.log)
	$(if $(POWER_TO_NS),$(call power_simulate,$<,$(POWER_TO_NS),$(POWER_SAIF_AFTER),$(POWER_STAGE_DIR)/simulation_after.log))

# LAYOUT AND PARASITICS
# A DEF copy of the stage, and the layout tool's own estimate of its wires
$(POWER_ESTIMATE_DIR)/layout.def: $(POWER_RESULTS)/$(POWER_STAGE).odb $(SDC_FILE) scripts/power_parasitics.tcl \
  | $(POWER_ESTIMATE_DIR)/
	$(POWER_ENV) POWER_ODB=$< POWER_PARASITICS=$(POWER_PARASITICS) POWER_SPEF=$(POWER_SPEF) POWER_DEF=$@ \
	  $(PNR_EXE) -exit -no_init -threads $(POWER_THREADS) scripts/power_parasitics.tcl \
	  > $(POWER_ESTIMATE_DIR)/layout.log 2>&1 || { tail $(POWER_ESTIMATE_DIR)/layout.log; rm -f $@; exit 1; }

# The whole estimate in the layout tool, with POWER_REPORTER=layout
POWER_LAYOUT_REPORT = $(PNR_EXE) -exit -no_init -threads $(POWER_THREADS)

endif
