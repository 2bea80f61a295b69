ifndef BENCH_SIM_MK
BENCH_SIM_MK := 1

include tools/tools.mk
include tb/bench.mk

# Every run of design.json in four states, on the same sources as the two-state runs of tb/bench.mk.
SIM_BENCH_DIR := $(BENCH_DIR)/sim

.PHONY: bench-sim

bench-sim:
	@mkdir -p $(SIM_BENCH_DIR)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		log=$(SIM_BENCH_DIR)/$$(echo $$run | tr -d +).log; \
		$(SIM_RUN) --timescale 1ns/1ps +define+FUNCTIONAL --top draytonite_tb --cache $(SIM_BENCH_DIR)/cache \
			$(SRAM_MODELS) tb/cell_models.v $(BENCH_RTL) $(BENCH_SOURCES) \
			$$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
		status=$$?; \
		if [ $$status -eq 0 ] && tail -n 1 $$log | grep -qx 'BENCH PASS'; then \
			echo "pass  $$run"; \
		else \
			echo "FAIL  $$run  ($$log)"; failed=1; \
		fi; \
	done; \
	exit $$failed

endif
