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

# Short four-state run for make signoff: the testbench fails on any unknown control output
# (rect_valid, rect_fsync, rect_lsync, ahb_hreadyout, ahb_hresp, irq) from two cycles into
# the first reset on
SIM_RESET_RUN ?= +test=identity

sim-reset: $(SIM_DIR)/files.f
	$(MAKE) sim SIM_RUNS=$(SIM_RESET_RUN)

SIGNOFF_CHECKS += sim-reset

.PHONY: sim-reset sim-reset-bad

# The run must fail on a copy of the RTL whose rect_valid has no reset value
SIM_BAD_DIR := $(BUILD)/sim_bad

sim-reset-bad: $(RTL) $(BENCH_FILES)
	rm -rf $(SIM_BAD_DIR)
	mkdir -p $(SIM_BAD_DIR)/rtl
	cp $(RTL) $(SIM_BAD_DIR)/rtl/
	sed -i '/if (!rst_n)/,/end else/{/rect_valid <= /d}' $(SIM_BAD_DIR)/rtl/sre_rect_out.sv
	! cmp -s rtl/sre_rect_out.sv $(SIM_BAD_DIR)/rtl/sre_rect_out.sv
	printf '%s\n' $(addprefix $(SIM_BAD_DIR)/,$(RTL)) $(BENCH_FILES) > $(SIM_BAD_DIR)/files.f
	! poppy sim -f $(SIM_BAD_DIR)/files.f --top $(BENCH_TOP) --timescale 1ns/1ps --threads $(THREADS) \
	    --seed $(SIM_SEED) $(SIM_RESET_RUN) +period_ns=$(CORE_PERIOD) > $(SIM_BAD_DIR)/run.log 2>&1
	grep -m1 "unknown rect control outputs" $(SIM_BAD_DIR)/run.log
