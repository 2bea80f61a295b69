# METAL FIX REVISION
# The RTL and bench changes of the metal fix stepping are patches that make
# applies to copies under build/eco/metal, so the base RTL and the locked
# bench stay as they are.
METAL_RTL_PATCH := eco/metal_rtl.patch
METAL_BENCH_PATCH := eco/metal_bench.patch

.PHONY: metal-source metal-synth metal metal-gds

metal-source: $(METAL_SOURCE)/patched

# The copy holds rtl/, tb/, model/ and design.json, patched. Its files.f
# names the patched sources by full path, and its design.json names them
# from the project's root, as sign-off reads it, with the bench patch's run
# that writes CTRL.GATE while words score.
$(METAL_SOURCE)/patched: $(METAL_RTL_PATCH) $(wildcard $(METAL_BENCH_PATCH)) $(RTL_LIST) $(RTL_SOURCES) \
  $(wildcard tb/*) $(wildcard model/*) design.json eco/metal.mk
	rm -rf $(METAL_SOURCE)
	mkdir -p $(METAL_SOURCE)
	cp -r rtl tb model design.json $(METAL_SOURCE)/
	patch -s -p1 -d $(METAL_SOURCE) < $(METAL_RTL_PATCH)
	if [ -f $(METAL_BENCH_PATCH) ]; then patch -s -p1 -d $(METAL_SOURCE) < $(METAL_BENCH_PATCH); fi
	sed -e 's|^rtl/|$(METAL_SOURCE)/rtl/|' $(METAL_SOURCE)/rtl/files.f > $(METAL_SOURCE)/files.f
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); prefix = sys.argv[2]; \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  design["model"] = prefix + design["model"]; \
	  design["bench"]["plusargs"].append("+test=gate_writes"); \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	  design.json $(patsubst $(CURDIR)/%,%,$(METAL_SOURCE))/ $(METAL_DIR)/design.json
	touch $@

metal-synth: $(METAL_SYNTH_NETLIST)

# LAYOUT
# The metal ECO starts from the routed production database and writes a
# database, DEF and netlist of its own.
METAL_START_ODB ?= $(ECO_RESULTS)/draytonite.odb
METAL_SDC := eco/production.sdc

metal: $(METAL_RESULTS)/draytonite.def

metal-gds: $(METAL_RESULTS)/draytonite.gds

$(METAL_RESULTS)/draytonite.def: $(METAL_START_ODB) $(ECO_VARS) eco/metal.tcl $(METAL_SDC) $(SDC_FILE) \
  $(FLOW_DIR)/fastroute.tcl $(FLOW_DIR)/global_route.tcl $(SYNTH_DIR)/registers.tsv | flow-tool
	mkdir -p $(METAL_RESULTS)
	METAL_START_ODB=$(METAL_START_ODB) METAL_VARS=$(ECO_VARS) METAL_SDC=$(METAL_SDC) METAL_RESULTS=$(METAL_RESULTS) \
	  METAL_REGISTERS=$(SYNTH_DIR)/registers.tsv METAL_ROUTE_ARGS="$(METAL_ROUTE_ARGS)" \
	  $(PNR_EXE) -exit -no_init eco/metal.tcl > $(METAL_RESULTS)/metal.log 2>&1 \
	  || { tail -20 $(METAL_RESULTS)/metal.log; exit 1; }
	grep '^metal:' $(METAL_RESULTS)/metal.log

$(METAL_RESULTS)/klayout.lyt: $(ECO_PLATFORM)/sg13g2.lyt
	mkdir -p $(METAL_RESULTS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(ECO_LEFS) --reference-dir $(METAL_RESULTS) --map-files $(wildcard $(ECO_PLATFORM)/*map)

$(METAL_RESULTS)/draytonite.gds: $(METAL_RESULTS)/draytonite.def $(METAL_RESULTS)/klayout.lyt
	GDS_ALLOW_EMPTY='$(ECO_GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=draytonite -rd in_def=$< \
	  -rd in_files="$(ECO_GDS_CELLS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(METAL_RESULTS)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(METAL_RESULTS)/stream.log 2>&1 \
	  || { tail -20 $(METAL_RESULTS)/stream.log; exit 1; }
	grep -E 'ERROR|orphan' $(METAL_RESULTS)/stream.log || true

# CHECKS
# Equivalence to the patched RTL, the four-state reset and scan shift on the
# routed netlist, the spare cells used and left, the nets changed against
# the production layout (no cell added, moved or removed) and the GDS layers
# that differ from the production GDS (metal and vias only).
.PHONY: metal-equiv metal-checks

metal-equiv: $(METAL_EQUIV_DIR)/layout/passed

METAL_CHECK_STEPS = metal-equiv metal-xcheck metal-scan metal-spares metal-nets metal-layers

metal-checks:
	@passed=0; failed=0; \
	for step in $(METAL_CHECK_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "metal checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: $(METAL_CHECK_STEPS)

metal-xcheck: $(METAL_NETLIST)
	$(MAKE) --no-print-directory xcheck-routed ROUTED_NETLIST=$(METAL_NETLIST) \
	  XCHECK_ROUTED_LOG=$(CHECKS_DIR)/xcheck/metal.log

metal-scan: $(METAL_NETLIST)
	$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(METAL_NETLIST) \
	  SCAN_LOG=$(CHECKS_DIR)/scan/metal.log

metal-spares: $(METAL_RESULTS)/draytonite.def
	$(MAKE) --no-print-directory spare-report SPARE_DEF=$(METAL_RESULTS)/draytonite.def \
	  SPARE_START_DEF=$(ECO_RESULTS)/draytonite.def

metal-nets: $(METAL_RESULTS)/draytonite.def
	$(MAKE) --no-print-directory net-changes START_DEF=$(ECO_RESULTS)/draytonite.def \
	  END_DEF=$(METAL_RESULTS)/draytonite.def

metal-layers: $(METAL_RESULTS)/draytonite.gds
	$(MAKE) --no-print-directory gds-layers START_GDS=$(ECO_RESULTS)/draytonite.gds \
	  END_GDS=$(METAL_RESULTS)/draytonite.gds

# PICTURE
# Spare clusters, clock gates and the nets of the fix, for the run records.
PYTHON_EXE ?= python3

metal-picture: $(METAL_RESULTS)/draytonite.def scripts/spare_picture.py
	$(PYTHON_EXE) scripts/spare_picture.py $< $(SPARE_LEFS) -o runs/spares.png

.PHONY: metal-picture
