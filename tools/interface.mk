# Interface timing of the final layout: the router times the block's ports at each
# corner in a session of its own, in function mode, on the corner's extracted parasitics.
# Included by the top Makefile before pnr.mk, so the layout's names get their defaults here.

LAYOUT_DIR ?= $(BUILD)/layout
LAYOUT_VIEWS ?= $(BUILD)/views
PNR ?= laypnr

INTERFACE_DIR := $(BUILD)/reports
INTERFACE_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
INTERFACE_REPORTS := $(INTERFACE_CORNERS:%=$(INTERFACE_DIR)/interface_%.txt)

# Extraction of each corner, as the layout names it
extraction_ss_100C_1v60 = slow
extraction_tt_025C_1v80 = typical
extraction_ff_n40C_1v95 = fast

# Sign-off times the SRAM with its grade view, so the ports are timed with it too
interface_libs = $(LAYOUT_VIEWS)/grade/sky130_fd_sc_hd__$(1).lib \
	$(LAYOUT_VIEWS)/grade/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
interface_env = LAYOUT_DB=$(LAYOUT_DIR)/final.odb SDC_FILE=constraints/func.sdc CORNER_NAME=$(1) \
	SPEF=$(LAYOUT_DIR)/final_$(extraction_$(1)).spef CORNER_LIBS="$(interface_libs)"

define interface_stamp
$(call stage_stamp,$(INTERFACE_DIR)/interface_$(1).inputs,$(INTERFACE_DIR)/interface_$(1).txt,\
	$(call interface_env,$(1)) $(PNR),\
	scripts/interface_timing.tcl constraints/func.sdc constraints/common.sdc \
	$(addsuffix :$(VIEWS_STAMP),$(call interface_libs,$(1))) \
	$(LAYOUT_DIR)/final.odb:$(LAYOUT_DIR)/final.inputs \
	$(LAYOUT_DIR)/final_$(extraction_$(1)).spef:$(LAYOUT_DIR)/spef_final_$(extraction_$(1)).inputs)
endef

$(foreach corner,$(INTERFACE_CORNERS),$(eval $(call interface_stamp,$(corner))))

$(INTERFACE_DIR)/interface_%.txt: $(INTERFACE_DIR)/interface_%.inputs
	@mkdir -p $(INTERFACE_DIR)
	REPORT=$@ $(call interface_env,$*) $(PNR) -exit scripts/interface_timing.tcl > $@.log 2>&1 || \
		{ tail -20 $@.log; rm -f $@; exit 1; }
	@head -2 $@

.PHONY: interface-timing
interface-timing: $(INTERFACE_REPORTS)

# make signoff times the ports of the layout that it judges
SIGNOFF_CHECKS += interface-timing
