# Scan shift through every chain of the routed netlist, in Poppy with the kit's cell models

LAYOUT_DIR ?= $(BUILD)/layout
SCAN_NETLIST ?= $(LAYOUT_DIR)/final.v
SCAN_DIR ?= $(BUILD)/scan
SCAN_SEED ?= 1
SCAN_BENCH := tb/scan_shift_tb.sv
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SCAN_MODELS := $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv

# The cell models have no delay but the flops' own, and UNIT_DELAY sets that to 1 ns: with
# none, a flop late on the clock tree could take its neighbour's new value in the same step.
SCAN_DEFINES := +define+FUNCTIONAL '+define+UNIT_DELAY=\#1'

# Arguments: netlist, folder holding scan_chains.svh, log
define scan_sim
printf '%s\n' $(SCAN_MODELS) $(1) $(SCAN_BENCH) > $(2)/files.f
poppy sim -f $(2)/files.f --top scan_shift_tb --timescale 1ns/1ps $(SCAN_DEFINES) -nospecify \
	+incdir+$(2) --threads $(THREADS) --build-threads $(THREADS) --seed $(SCAN_SEED) > $(3) 2>&1; \
	echo "exit $$?" >> $(3)
endef

$(LAYOUT_DIR)/final.v: $(LAYOUT_DIR)/final.odb ;

$(SCAN_DIR)/scan_chains.svh: $(SCAN_NETLIST) scripts/scan_chains.py
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --include $@ > $(SCAN_DIR)/chains.log; \
	    status=$$?; cat $(SCAN_DIR)/chains.log; exit $$status

.PHONY: scan-shift scan-shift-bad

scan-shift: $(SCAN_DIR)/scan_chains.svh $(SCAN_NETLIST) $(SCAN_BENCH)
	$(call scan_sim,$(SCAN_NETLIST),$(SCAN_DIR),$(SCAN_DIR)/sim.log)
	@grep -E "^(chain |SCAN SHIFT)" $(SCAN_DIR)/sim.log || tail -20 $(SCAN_DIR)/sim.log
	@grep -q "^exit 0" $(SCAN_DIR)/sim.log && grep -q "^SCAN SHIFT PASS" $(SCAN_DIR)/sim.log

SIGNOFF_CHECKS += scan-shift

# Both halves must fail on a netlist whose first SCD pin is moved to scan_en: the tracer on
# the netlist itself, and the shift on it with the table of the good netlist
SCAN_BAD_DIR = $(SCAN_DIR)/bad

scan-shift-bad: $(SCAN_DIR)/scan_chains.svh $(SCAN_NETLIST) $(SCAN_BENCH)
	@mkdir -p $(SCAN_BAD_DIR)
	sed '0,/\.SCD([^)]*)/s//.SCD(scan_en)/' $(SCAN_NETLIST) > $(SCAN_BAD_DIR)/final.v
	! cmp -s $(SCAN_NETLIST) $(SCAN_BAD_DIR)/final.v
	! python3 scripts/scan_chains.py $(SCAN_BAD_DIR)/final.v > $(SCAN_BAD_DIR)/chains.log
	grep FAIL $(SCAN_BAD_DIR)/chains.log
	cp $(SCAN_DIR)/scan_chains.svh $(SCAN_BAD_DIR)/scan_chains.svh
	$(call scan_sim,$(SCAN_BAD_DIR)/final.v,$(SCAN_BAD_DIR),$(SCAN_BAD_DIR)/sim.log)
	@grep -E "^(chain |SCAN SHIFT)" $(SCAN_BAD_DIR)/sim.log || tail -20 $(SCAN_BAD_DIR)/sim.log
	! grep -q "^exit 0" $(SCAN_BAD_DIR)/sim.log
	grep "^SCAN SHIFT FAIL" $(SCAN_BAD_DIR)/sim.log
