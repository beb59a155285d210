# Synthesis with gatesyn

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL) $(SDC) tools/synth.tcl $(GRADE_VIEWS)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { grep -v '^Note' $(SYNTH_DIR)/synth.log | tail -30; exit 1; }
	grep -h 'FLOW-040\|clock gates:' $(SYNTH_DIR)/synth.log
	awk '/^=== /{unit=$$2} / cells$$/{printf "%-16s %8d cells %14.1f um2\n", unit, $$1, $$2}' \
	    $(SYNTH_DIR)/cells_by_unit.txt | tee $(SYNTH_DIR)/units.txt
