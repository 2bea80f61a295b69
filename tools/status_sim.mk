ifndef STATUS_SIM_MK
STATUS_SIM_MK := 1

include tools/tools.mk
include tb/bench.mk

# STATUS PATH BENCHES
# The engine state bench runs the whole top, and the crossing order bench runs both
# handshake crossings alone, each with the parameters that register_ring gives it.
STATUS_DIR := $(BENCH_DIR)/status
STATUS_THREADS ?= 2
STATUS_TIMEOUT_S ?= 600
STATUS_SIM = $(SIM_RUN) --timescale 1ns/1ps +define+FUNCTIONAL --threads $(STATUS_THREADS)
STATUS_BENCHES := engine_state crossing_order
CROSSING_RTL := rtl/bit_synchronizer.v rtl/reset_synchronizer.v rtl/clock_gate.v rtl/handshake_crossing.v

engine_state_files = $(SRAM_MODELS) tb/cell_models.v $(patsubst rtl/%,$(1)/%,$(BENCH_RTL)) \
	model/draytonite_model.sv tb/draytonite_stimulus.sv tb/engine_state_tb.sv
crossing_order_files = tb/cell_models.v $(patsubst rtl/%,$(1)/%,$(CROSSING_RTL)) tb/crossing_order_tb.sv

# status_run: bench, RTL folder and output folder, given as shell words. It leaves the
# bench's last line in verdict, the simulator's exit status in status and the time in ms.
define status_run
	start=$$(date +%s%N); \
	mkdir -p $(3) && \
	$(PYTHON) scripts/crossing_parameters.py $(2)/register_ring.v -o $(3)/crossing_parameters.svh && \
	if [ $(1) = engine_state ]; then files="$(call engine_state_files,$(2))"; \
	else files="$(call crossing_order_files,$(2))"; fi && \
	timeout $(STATUS_TIMEOUT_S) $(STATUS_SIM) --top $(1)_tb --cache $(3)/cache_$(1) +incdir+$(3) \
		$$files +period_ns=$(BENCH_PERIOD) > $(3)/$(1).log 2>&1; \
	status=$$?; \
	verdict=$$(tail -n 1 $(3)/$(1).log 2>/dev/null); \
	ms=$$(( ($$(date +%s%N) - start) / 1000000 ))
endef

.PHONY: status-checks status-checks-faults

status-checks:
	@failed=0; \
	for bench in $(STATUS_BENCHES); do \
		$(call status_run,$${bench},rtl,$(STATUS_DIR)/rtl); \
		if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then \
			echo "pass  $$bench  ($$ms ms)"; \
		else \
			echo "FAIL  $$bench  ($(STATUS_DIR)/rtl/$$bench.log)"; failed=1; \
		fi; \
		grep '^- ' $(STATUS_DIR)/rtl/$$bench.log | sed 's/^- /    /'; \
		echo "    $$verdict"; \
	done; \
	exit $$failed

# Each patch in tests/cases/status_path puts one fault back into a copy of the RTL:
# the release 1.8 engine state and crossing, and the crossing without the wait after a
# destination reset. The bench named beside it must then reach its verdict and fail,
# with a reason that starts with the word given last.
STATUS_FAULT_DIR := $(STATUS_DIR)/faults
STATUS_FAULTS ?= engine_state_gap=engine_state=ENGINE crossing_reload=crossing_order=status \
	crossing_recapture=crossing_order=settings

status-checks-faults:
	@failed=0; \
	for fault in $(STATUS_FAULTS); do \
		name=$${fault%%=*}; word=$${fault##*=}; bench=$${fault#*=}; bench=$${bench%=*}; \
		copy=$(STATUS_FAULT_DIR)/$$name; \
		rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/ && \
			patch -s -p1 -d $$copy < tests/cases/status_path/$$name.patch || \
			{ echo "FAIL  $$name did not apply"; failed=1; continue; }; \
		$(call status_run,$${bench},$${copy}/rtl,$${copy}); \
		case "$$verdict" in \
			"BENCH FAIL: "*" errors, $$word "*) echo "fails as expected  $$name  ($$bench, $$ms ms)";; \
			*) echo "FAIL  $$name was not caught by $$bench ($$copy/$$bench.log)"; failed=1;; \
		esac; \
		grep '^- ' $$copy/$$bench.log | sed 's/^- /    /'; \
		echo "    $$verdict"; \
	done; \
	exit $$failed

endif
