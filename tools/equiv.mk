# Equivalence of the last netlist with the RTL, by eqcheck
# eqcheck refuses paths through the build link and inputs in its own folder,
# so it runs in the real folder with its inputs one level below.

EQUIV_NETLIST ?= $(lastword $(SYNTH_NETLIST) $(wildcard $(BUILD)/layout/final.v))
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
	    -e "s|@GOLDEN_X@|$$(grep -q '^x ' $(EQUIV_DIR)/in/ref.findings && echo dont_care || echo free)|" \
	    -e 's|@THREADS@|$(THREADS)|' tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -n 3 $(EQUIV_DIR)/run.log; exit $$status

# In make signoff the layout exists, so this proves the routed netlist
SIGNOFF_CHECKS += equiv
