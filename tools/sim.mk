# Four-state simulation of the testbench with Poppy

SIM_DIR := $(BUILD)/sim
SIM_SEED ?= 1
SIM_RUNS ?= $(BENCH_RUNS)

$(SIM_DIR)/files.f: $(RTL) $(BENCH_FILES) design.json
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(RTL) $(BENCH_FILES) > $@

sim: $(SIM_DIR)/files.f
	@failed=0; \
	for run in $(SIM_RUNS); do \
	    log=$(SIM_DIR)/$${run//[+=,]/_}.log; \
	    poppy sim -f $(SIM_DIR)/files.f --top $(BENCH_TOP) --timescale 1ns/1ps --threads $(THREADS) \
	        --seed $(SIM_SEED) $${run//,/ } +period_ns=$(CORE_PERIOD) > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL\|%Error" $$log; then echo "PASS $$run"; \
	    else echo "FAIL $$run (exit $$status, $$log)"; failed=1; fi; \
	done; exit $$failed
