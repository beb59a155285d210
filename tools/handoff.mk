# Hand-off views for chip integration: laypnr writes the abstract, the reference arrivals
# of the port budgets and the timing models from the final database, and times the block
# flat and through its models for the check. Included by the top Makefile.

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_STAGES = $(HANDOFF_DIR)/stages
HANDOFF_CHECK = $(HANDOFF_DIR)/check
HANDOFF_THREADS ?= 4
LAYOUT_DIR ?= $(BUILD)/layout
PNR ?= laypnr

HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
HANDOFF_FILES := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_LIBS) \
	$(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_pg.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).sdc))

# Corners: extraction of the final layout, grade views
handoff_extraction_ss_100C_1v60 := slow
handoff_extraction_tt_025C_1v80 := typical
handoff_extraction_ff_n40C_1v95 := fast
handoff_spef = $(LAYOUT_DIR)/final_$(handoff_extraction_$(1)).spef
handoff_libs = $(VIEWS)/grade/sky130_fd_sc_hd__$(1).lib $(VIEWS)/grade/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

handoff_env = LAYOUT_DB=$(LAYOUT_DIR)/final.odb LAYOUT_THREADS=$(HANDOFF_THREADS)
handoff_corner_env = $(handoff_env) CORNER_NAME=$(1) CORNER_LIBS="$(call handoff_libs,$(1))" SPEF=$(call handoff_spef,$(1))
handoff_corner_inputs = $(addsuffix :$(VIEWS_STAMP),$(call handoff_libs,$(1))) \
	$(LAYOUT_DIR)/final.odb:$(LAYOUT_DIR)/final.inputs \
	$(call handoff_spef,$(1)):$(LAYOUT_DIR)/spef_final_$(handoff_extraction_$(1)).inputs

# A laypnr session, its log kept beside the stamps
# Arguments: settings, script, log
handoff_session = $(1) $(PNR) -exit $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }

# Reference registers of a mode's port budgets at a corner, with their arrivals
# Arguments: mode, corner
define handoff_arrivals
$(call stage_stamp,$(HANDOFF_STAGES)/arrivals_$(1)_$(2).inputs,$(HANDOFF_STAGES)/arrivals_$(1)_$(2).txt,\
	$(call handoff_corner_env,$(2)) SDC_FILE=constraints/$(1).sdc $(PNR),\
	scripts/write_handoff.tcl constraints/$(1).sdc constraints/common.sdc /opt/signoff/sdc.tcl \
	$(call handoff_corner_inputs,$(2)))

$(HANDOFF_STAGES)/arrivals_$(1)_$(2).txt: $(HANDOFF_STAGES)/arrivals_$(1)_$(2).inputs
	rm -f $$@
	$(call handoff_session,$(call handoff_corner_env,$(2)) SDC_FILE=constraints/$(1).sdc ARRIVALS=$$@,\
		scripts/write_handoff.tcl,$(HANDOFF_STAGES)/arrivals_$(1)_$(2).log)
	@echo "$(1) $(2):" $$$$(cat $$@)
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_arrivals,$(mode),$(corner)))))

# SDC of a mode at a corner with the port budgets as numbers, and the one that the models
# are written from, which leaves out the driving cells
# Arguments: mode, corner, file, options
define handoff_sdc
$(call stage_stamp,$(HANDOFF_STAGES)/$(notdir $(3)).inputs,$(3),$(4),\
	scripts/handoff_sdc.py constraints/$(1).sdc constraints/common.sdc \
	$(HANDOFF_STAGES)/arrivals_$(1)_$(2).txt:$(HANDOFF_STAGES)/arrivals_$(1)_$(2).inputs)

$(3): $(HANDOFF_STAGES)/$(notdir $(3)).inputs
	python3 scripts/handoff_sdc.py constraints/$(1).sdc --arrivals $(HANDOFF_STAGES)/arrivals_$(1)_$(2).txt \
		--corner $(2) $(4) -o $$@
endef

model_sdc = $(HANDOFF_STAGES)/model_func_$(1).sdc
model_sdc_input = $(call model_sdc,$(1)):$(call model_sdc,$(1)).inputs
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_sdc,$(mode),$(corner),$(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).sdc,))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,func,$(corner),$(call model_sdc,$(corner)),--drop-driving-cells)))

# Timing model of a corner, in a session with that corner alone: with several loaded,
# every model takes the slow corner's clock-to-output
define handoff_model
$(call stage_stamp,$(HANDOFF_STAGES)/model_$(1).inputs,$(HANDOFF_DIR)/$(TOP)_$(1).lib,\
	$(call handoff_corner_env,$(1)) SDC_FILE=$(call model_sdc,$(1)) $(PNR),\
	scripts/write_handoff.tcl $(call model_sdc_input,$(1)) $(call handoff_corner_inputs,$(1)))

$(HANDOFF_DIR)/$(TOP)_$(1).lib: $(HANDOFF_STAGES)/model_$(1).inputs
	rm -f $$@
	$(call handoff_session,$(call handoff_corner_env,$(1)) SDC_FILE=$(call model_sdc,$(1)) MODEL=$$@,\
		scripts/write_handoff.tcl,$(HANDOFF_STAGES)/model_$(1).log)
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(corner))))

# Abstract
$(eval $(call stage_stamp,$(HANDOFF_STAGES)/abstract.inputs,$(HANDOFF_DIR)/$(TOP).lef,$(handoff_env) $(PNR),\
	scripts/write_handoff.tcl $(LAYOUT_DIR)/final.odb:$(LAYOUT_DIR)/final.inputs))

$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_STAGES)/abstract.inputs
	rm -f $@
	$(call handoff_session,$(handoff_env) ABSTRACT=$@,scripts/write_handoff.tcl,$(HANDOFF_STAGES)/abstract.log)

# GDS, netlists and parasitics as the layout wrote them
# Arguments: file, layout file, stamp of the stage that writes it
define handoff_copy
$(call stage_stamp,$(HANDOFF_STAGES)/$(1).inputs,$(HANDOFF_DIR)/$(1),cp,$(2):$(3))

$(HANDOFF_DIR)/$(1): $(HANDOFF_STAGES)/$(1).inputs
	cp $(2) $$@
endef

$(LAYOUT_DIR)/final_pg.v: $(LAYOUT_DIR)/final.odb ;

$(eval $(call handoff_copy,$(TOP).gds,$(LAYOUT_DIR)/final.gds,$(LAYOUT_DIR)/gds.inputs))
$(eval $(call handoff_copy,$(TOP).v,$(LAYOUT_DIR)/final.v,$(LAYOUT_DIR)/final.inputs))
$(eval $(call handoff_copy,$(TOP)_pg.v,$(LAYOUT_DIR)/final_pg.v,$(LAYOUT_DIR)/final.inputs))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(TOP)_$(corner).spef,$(call handoff_spef,$(corner)),\
	$(LAYOUT_DIR)/spef_final_$(handoff_extraction_$(corner)).inputs)))

.PHONY: handoff check-handoff check-handoff-bad
handoff: $(HANDOFF_FILES)

# make signoff writes the views before the sign-off command, whose rebuilt check compares
# them with the committed copies
signoff: handoff

# Check: port arcs of each model against flat timing, and the abstract against the final DEF
# Arguments: corner
define handoff_arcs
$(call stage_stamp,$(HANDOFF_CHECK)/flat_$(1).inputs,$(HANDOFF_CHECK)/flat_$(1).txt,\
	$(call handoff_corner_env,$(1)) SDC_FILE=$(call model_sdc,$(1)) $(PNR),\
	scripts/check_handoff.tcl $(call model_sdc_input,$(1)) $(call handoff_corner_inputs,$(1)))

$(HANDOFF_CHECK)/flat_$(1).txt: $(HANDOFF_CHECK)/flat_$(1).inputs
	$(call handoff_session,$(call handoff_corner_env,$(1)) SDC_FILE=$(call model_sdc,$(1)) ARCS=$$@,\
		scripts/check_handoff.tcl,$(HANDOFF_CHECK)/flat_$(1).log)

$(call stage_stamp,$(HANDOFF_CHECK)/model_$(1).inputs,$(HANDOFF_CHECK)/model_$(1).txt,\
	CORNER_LIBS="$(call handoff_libs,$(1))" SDC_FILE=$(call model_sdc,$(1)) $(PNR),\
	scripts/check_handoff.tcl $(call model_sdc_input,$(1)) \
	$(HANDOFF_DIR)/$(TOP)_$(1).lib:$(HANDOFF_STAGES)/model_$(1).inputs $(addsuffix :$(VIEWS_STAMP),$(call handoff_libs,$(1))))

$(HANDOFF_CHECK)/model_$(1).txt: $(HANDOFF_CHECK)/model_$(1).inputs
	$(call handoff_session,LAYOUT_THREADS=$(HANDOFF_THREADS) CORNER_LIBS="$(call handoff_libs,$(1))" SDC_FILE=$(call model_sdc,$(1)) \
		MODEL_LIB=$(HANDOFF_DIR)/$(TOP)_$(1).lib ARCS=$$@,scripts/check_handoff.tcl,$(HANDOFF_CHECK)/model_$(1).log)
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_arcs,$(corner))))

HANDOFF_ARCS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/flat_$(corner).txt $(HANDOFF_CHECK)/model_$(corner).txt)
handoff_check_args = $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(HANDOFF_CHECK)/flat_$(corner).txt \
	$(if $(filter $(corner),$(1)),$(2),$(HANDOFF_CHECK)/model_$(corner).txt)) --def $(LAYOUT_DIR)/final.def

check-handoff: $(HANDOFF_ARCS) $(HANDOFF_DIR)/$(TOP).lef $(LAYOUT_DIR)/final.def
	python3 scripts/check_handoff.py $(call handoff_check_args) --lef $(HANDOFF_DIR)/$(TOP).lef \
		> $(HANDOFF_CHECK)/check_handoff.log; \
		status=$$?; grep -v "^  " $(HANDOFF_CHECK)/check_handoff.log; exit $$status

SIGNOFF_CHECKS += check-handoff check-handoff-bad

# The check must fail on a model whose late clock-to-output arc of rect_valid is 0.3 ns
# slower and on an abstract with isp_valid moved to the east edge
HANDOFF_BAD = $(HANDOFF_CHECK)/bad
HANDOFF_BAD_CORNER = ss_100C_1v60

check-handoff-bad: $(HANDOFF_ARCS) $(HANDOFF_DIR)/$(TOP).lef $(LAYOUT_DIR)/final.def
	@mkdir -p $(HANDOFF_BAD)
	python3 scripts/handoff_faults.py --lib $(HANDOFF_DIR)/$(TOP)_$(HANDOFF_BAD_CORNER).lib --arc rect_valid --delay 0.3 \
		--lef $(HANDOFF_DIR)/$(TOP).lef --pin isp_valid --side east --out $(HANDOFF_BAD)
	$(call handoff_session,LAYOUT_THREADS=$(HANDOFF_THREADS) CORNER_LIBS="$(call handoff_libs,$(HANDOFF_BAD_CORNER))" \
		SDC_FILE=$(call model_sdc,$(HANDOFF_BAD_CORNER)) MODEL_LIB=$(HANDOFF_BAD)/$(TOP)_$(HANDOFF_BAD_CORNER).lib ARCS=$(HANDOFF_BAD)/model.txt,\
		scripts/check_handoff.tcl,$(HANDOFF_BAD)/model.log)
	! python3 scripts/check_handoff.py $(call handoff_check_args,$(HANDOFF_BAD_CORNER),$(HANDOFF_BAD)/model.txt) \
		--lef $(HANDOFF_BAD)/$(TOP).lef > $(HANDOFF_CHECK)/check_handoff_bad.log
	@grep -v "^  " $(HANDOFF_CHECK)/check_handoff_bad.log
	grep -q "^  $(HANDOFF_BAD_CORNER) clock-to-output max rect_valid rise .* FAIL$$" $(HANDOFF_CHECK)/check_handoff_bad.log
	grep -q "^  pin isp_valid: .* FAIL$$" $(HANDOFF_CHECK)/check_handoff_bad.log
