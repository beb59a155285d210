# Synthesis with gatesyn

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_VIEWS := $(GRADE_VIEWS) $(VIEWS)/grade/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	$(VIEWS)/runtime/sky130_sram_2kbyte_1rw1r_32x512_8.lef

synth: $(SYNTH_NETLIST)

# The stamp stays outside the synthesis folder, which the run clears
$(eval $(call stage_stamp,$(BUILD)/synth.inputs,$(SYNTH_NETLIST),gatesyn SYNTH_DIR=$(SYNTH_DIR) PDK_ROOT=$(PDK_ROOT),\
	tools/synth.tcl $(RTL) constraints/func.sdc constraints/common.sdc $(addsuffix :$(VIEWS_STAMP),$(SYNTH_VIEWS))))

$(SYNTH_NETLIST): $(BUILD)/synth.inputs
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { grep -v '^Note' $(SYNTH_DIR)/synth.log | tail -30; exit 1; }
	grep -h 'FLOW-040\|clock gates:' $(SYNTH_DIR)/synth.log
	awk '/^=== /{unit=$$2} / cells$$/{printf "%-16s %8d cells %14.1f um2\n", unit, $$1, $$2}' \
	    $(SYNTH_DIR)/cells_by_unit.txt | tee $(SYNTH_DIR)/units.txt
