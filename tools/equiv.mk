# Equivalence of the last netlist with the RTL, by eqcheck
# eqcheck refuses paths through the build link and inputs in its own folder,
# so it runs in the real folder with its inputs one level below.

EQUIV_NETLIST ?= $(lastword $(SYNTH_NETLIST) $(wildcard $(BUILD)/layout/routed.v $(BUILD)/layout/final.v))
EQUIV_DIR = $(realpath $(BUILD))/equiv
EQUIV_LIBS = $(realpath $(GRADE_VIEWS)) $(realpath $(VIEWS)/grade/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib)

equiv: $(EQUIV_NETLIST) $(GRADE_VIEWS)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.findings $(RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
	    || { cat $(EQUIV_DIR)/ref.log; exit 1; }
	tclsh tools/drop_output.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed -e 's|@LIBS@|$(foreach lib,$(EQUIV_LIBS),'\''$(lib)'\'', )|; s|, \]|]|' \
	    -e 's|@THREADS@|$(THREADS)|' tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -n 3 $(EQUIV_DIR)/run.log; exit $$status

# The same job must fail on a copy of the netlist whose first ten nand2_1 cells are
# nor2_1, and name compare points that differ: where a failing cone holds a copy of a
# clock gate, the checker ends with exit 2 (registers that do not pair) in place of 1,
# and lists the points that it found to differ in its report
EQUIV_BAD_DIR = $(realpath $(BUILD))/equiv_bad

equiv-bad: equiv
	rm -rf $(EQUIV_BAD_DIR)
	mkdir -p $(EQUIV_BAD_DIR)
	cp -r $(EQUIV_DIR)/in $(EQUIV_DIR)/job.yaml $(EQUIV_BAD_DIR)/
	awk '/^ *sky130_fd_sc_hd__nand2_1 / && n < 10 {sub(/sky130_fd_sc_hd__nand2_1/, "sky130_fd_sc_hd__nor2_1"); n++} {print}' \
	    $(EQUIV_DIR)/in/net.v > $(EQUIV_BAD_DIR)/in/net.v
	test $$(diff $(EQUIV_DIR)/in/net.v $(EQUIV_BAD_DIR)/in/net.v | grep -c '^>') -eq 10
	cd $(EQUIV_BAD_DIR) && eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -n 2 $(EQUIV_BAD_DIR)/run.log | cut -c1-300; \
	    python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); \
	        found = max(r.get("comparison", {}).get("differences_found", 0), r.get("diagnosis", {}).get("failing_found", 0)); \
	        print("equiv-bad: exit %s, %d points found to differ" % (sys.argv[2], found)); \
	        sys.exit(0 if sys.argv[2] in ("1", "2") and found > 0 else 1)' $(EQUIV_BAD_DIR)/report.json $$status

# In make signoff the layout exists, so this proves the routed netlist
SIGNOFF_CHECKS += equiv equiv-bad
