ifndef TOOLS_MK
TOOLS_MK := 1

# TOOL COMMANDS
SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck
TCLSH ?= tclsh

SYNTH_THREADS ?= 8
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 3600

# LAYOUT FLOW
# The stock flow scripts run on the layout tool's executable in place of OpenROAD.
OPENROAD_EXE ?= $(PNR_EXE)

# PRODUCTION ECO
# The layout tool pads every hold end that it visits unless told to stop at
# those that miss, which would add ten times the buffers that the ECO needs.
ECO_HOLD_ARGS ?= -hold_missed_only

# METAL FIX ECO
# The layout tool's router mends antenna violations on its own unless told
# not to, and may add cells for it. The metal ECO mends them with metal
# bridges alone, so the router's own repair stays off.
METAL_ROUTE_ARGS ?= -skip_antennas

# SIMULATION
SIM_RUN = $(SIM_EXE) sim
SIM_VERILATE = $(SIM_EXE) verilate

# LINT
# Kit cells are declared by port-only stubs, which the linter takes on trust.
RTL_LINT = $(SYNTH_EXE) lint --top draytonite --rules chip --portable --empty-blackboxes \
	--ours $(LINT_STUBS) -G LANES=$(LANES) -f $(RTL_LIST)

# Rules below need the design's paths from the top Makefile.
ifdef SYNTH_DIR

# SYNTHESIS
# A dropped constraint or a guessed setting stops the run. GUESS-203 stays a warning, since the clock
# transition limit is meant for the layout alone.
$(SYNTH_NETLIST): tools/synth.tcl $(SDC_FILE) $(RTL_LIST) $(RTL_SOURCES) | $(SYNTH_DIR)/
	$(SYNTH_EXE) --no-guess --allow GUESS-203 tools/synth.tcl -lanes $(LANES) -out $(SYNTH_DIR) -threads $(SYNTH_THREADS) \
		-files $(RTL_LIST) -sdc $(SDC_FILE) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04|PROOF-001" $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/cells.rpt

# The metal fix revision's RTL, patched into a copy by eco/metal.mk
$(METAL_SYNTH_NETLIST): tools/synth.tcl $(SDC_FILE) $(METAL_SOURCE)/patched
	mkdir -p $(METAL_SYNTH_DIR)
	$(SYNTH_EXE) --no-guess --allow GUESS-203 tools/synth.tcl -lanes $(LANES) -out $(METAL_SYNTH_DIR) -threads $(SYNTH_THREADS) \
		-files $(METAL_SOURCE)/files.f -sdc $(SDC_FILE) > $(METAL_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(METAL_SYNTH_DIR)/synth.log; exit 1; }
	cat $(METAL_SYNTH_DIR)/cells.rpt

# EQUIVALENCE
# run_equiv: job folder, netlist, reference, stages folder or empty, scan (0 or 1), layout (0 or 1)
define run_equiv
	$(TCLSH) tools/equiv_job.tcl -dir $(1) -netlist $(2) -reference $(3) -stages "$(4)" -scan $(5) -layout $(6) \
		-liberty "$(CELL_LIB) $(MACRO_LIBS)" -threads $(EQUIV_THREADS) -wall $(EQUIV_WALL_S)
	cd "$$(realpath $(1))" && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
		exit $$status
endef

$(EQUIV_DIR)/reference.v: $(RTL_LIST) $(RTL_SOURCES) | $(EQUIV_DIR)/
	$(SYNTH_EXE) ref --top draytonite --lib $(CELL_LIB) $(addprefix --lib ,$(MACRO_LIBS)) -G LANES=$(LANES) \
		--findings $(EQUIV_DIR)/reference.findings -o $@ -f $(RTL_LIST)

$(EQUIV_DIR)/reference_scan.v: $(RTL_LIST) $(RTL_SOURCES) | $(EQUIV_DIR)/
	$(SYNTH_EXE) ref --top draytonite --lib $(CELL_LIB) $(addprefix --lib ,$(MACRO_LIBS)) -G LANES=$(LANES) \
		--remove-port scan_out --findings $(EQUIV_DIR)/reference_scan.findings -o $@ -f $(RTL_LIST)

$(EQUIV_DIR)/synth/passed: $(SYNTH_NETLIST) $(EQUIV_DIR)/reference.v tools/equiv_job.tcl
	rm -f $@
	$(call run_equiv,$(EQUIV_DIR)/synth,$(SYNTH_NETLIST),$(EQUIV_DIR)/reference.v,$(SYNTH_DIR)/stages,0,0)
	touch $@

# The metal fix netlist against its patched RTL, with the base synthesis's
# register records, which its registers keep
$(METAL_EQUIV_DIR)/reference_scan.v: $(METAL_SOURCE)/patched | $(METAL_EQUIV_DIR)/
	$(SYNTH_EXE) ref --top draytonite --lib $(CELL_LIB) $(addprefix --lib ,$(MACRO_LIBS)) -G LANES=$(LANES) \
		--remove-port scan_out --findings $(METAL_EQUIV_DIR)/reference_scan.findings -o $@ -f $(METAL_SOURCE)/files.f

$(METAL_EQUIV_DIR)/layout/passed: $(METAL_NETLIST) $(METAL_EQUIV_DIR)/reference_scan.v tools/equiv_job.tcl
	rm -f $@
	$(call run_equiv,$(METAL_EQUIV_DIR)/layout,$(METAL_NETLIST),$(METAL_EQUIV_DIR)/reference_scan.v,$(SYNTH_DIR)/stages,1,1)
	touch $@

# A netlist of the layout flow, after scan stitching, in a job folder named after its stage
ifneq ($(LAYOUT_NETLIST),)
$(EQUIV_DIR)/$(LAYOUT_STAGE)/passed: $(LAYOUT_NETLIST) $(EQUIV_DIR)/reference_scan.v tools/equiv_job.tcl
	rm -f $@
	$(call run_equiv,$(EQUIV_DIR)/$(LAYOUT_STAGE),$(LAYOUT_NETLIST),$(EQUIV_DIR)/reference_scan.v,$(SYNTH_DIR)/stages,1,1)
	touch $@
endif

endif
endif
