# Layout: the router (laypnr) runs the stage scripts in flow/, KLayout merges the GDS
# and OpenROAD draws the picture. Included by the top Makefile.

BUILD ?= build
LAYOUT_DIR ?= $(BUILD)/layout
LAYOUT_NETLIST ?= $(BUILD)/synth/sydney_sre.v
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_THREADS ?= 4
LAYOUT_VIEWS ?= $(BUILD)/views
PNR ?= laypnr
KLAYOUT ?= klayout
OPENROAD ?= openroad

SRAM_NAME := sky130_sram_2kbyte_1rw1r_32x512_8
SKY130HD := $(FLOW_HOME)/platforms/sky130hd
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
LAYOUT_HOOKS := tools/pnr_hooks

SRAM_LEF := $(LAYOUT_VIEWS)/runtime/$(SRAM_NAME).lef
SRAM_LIB := $(LAYOUT_VIEWS)/runtime/$(SRAM_NAME)_TT_1p8V_25C.lib
SLOW_LIB := $(LAYOUT_VIEWS)/grade/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB := $(LAYOUT_VIEWS)/grade/sky130_fd_sc_hd__ff_n40C_1v95.lib

layout_env = LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	ANTENNA_PINS=$(LAYOUT_DIR)/antenna_pins.txt \
	ROUTED_SPEF_SLOW=$(LAYOUT_DIR)/routed_slow.spef ROUTED_SPEF_FAST=$(LAYOUT_DIR)/routed_fast.spef \
	NETLIST=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC) \
	SRAM_LEF=$(SRAM_LEF) SRAM_LIB=$(SRAM_LIB) SLOW_LIB=$(SLOW_LIB) FAST_LIB=$(FAST_LIB)

# Inputs of every stage
# The hooks are those that the stage's flow files call.
layout_flow = $(foreach name,$(1) settings corners $(2),flow/$(name).tcl)
layout_hooks = $(wildcard $(foreach point,$(sort $(shell sed -n 's/^\s*layout_hook \([a-z_]\+\).*/\1/p' $(1))),$(LAYOUT_HOOKS)/$(point).tcl))
layout_inputs = $(call layout_flow,$(1),$(2)) $(call layout_hooks,$(call layout_flow,$(1),$(2))) \
	$(LAYOUT_SDC) constraints/common.sdc $(addsuffix :$(VIEWS_STAMP),$(SRAM_LIB) $(SLOW_LIB) $(FAST_LIB))

# Database of a stage, with the stamp of the stage that writes it
layout_db = $(LAYOUT_DIR)/$(2).odb:$(LAYOUT_DIR)/$(1).inputs

# Each stage reads the last one's database and writes its own, with a log beside it.
# Arguments: stage, database, inputs from other stages, flow files of its own
define layout_stage
$(call stage_stamp,$(LAYOUT_DIR)/$(1).inputs,$(LAYOUT_DIR)/$(2).odb,\
	$(layout_env) $(PNR) -exit flow/$(1).tcl FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT),\
	$(call layout_inputs,$(1),$(4)) $(3))

$(LAYOUT_DIR)/$(2).odb: $(LAYOUT_DIR)/$(1).inputs
	@mkdir -p $(LAYOUT_DIR)
	$(layout_env) $(PNR) -exit flow/$(1).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 || \
		{ tail -30 $(LAYOUT_DIR)/$(1).log; exit 1; }
	@grep -E "^(worst slack|tns|Design area)" $(LAYOUT_DIR)/$(1).log || true
endef

$(eval $(call layout_stage,floorplan,floorplan,$(LAYOUT_NETLIST):$(BUILD)/synth.inputs $(SRAM_LEF):$(VIEWS_STAMP),scan pdn))
$(eval $(call layout_stage,place,placed,$(call layout_db,floorplan,floorplan),scan))
$(eval $(call layout_stage,cts,cts,$(call layout_db,place,placed),clock_ports))
$(eval $(call layout_stage,route,routed,$(call layout_db,cts,cts),))
$(eval $(call layout_stage,eco,eco,$(call layout_db,route,routed) \
	$(LAYOUT_DIR)/routed_slow.spef:$(LAYOUT_DIR)/spef_routed_slow.inputs \
	$(LAYOUT_DIR)/routed_fast.spef:$(LAYOUT_DIR)/spef_routed_fast.inputs,clock_ports trunk_hold))
$(eval $(call layout_stage,antenna,antenna,$(call layout_db,eco,eco) \
	$(LAYOUT_DIR)/antenna_pins.txt:$(LAYOUT_DIR)/antenna_check.inputs scripts/report_trunks.py,trunks))
$(eval $(call layout_stage,hold,hold,$(call layout_db,antenna,antenna) \
	$(LAYOUT_DIR)/antenna_slow.spef:$(LAYOUT_DIR)/spef_antenna_slow.inputs \
	$(LAYOUT_DIR)/antenna_fast.spef:$(LAYOUT_DIR)/spef_antenna_fast.inputs,))
$(eval $(call layout_stage,final,final,$(call layout_db,hold,hold),))

$(LAYOUT_DIR)/eco.def: $(LAYOUT_DIR)/eco.odb ;
$(LAYOUT_DIR)/routed.def: $(LAYOUT_DIR)/routed.odb ;
$(LAYOUT_DIR)/antenna.def: $(LAYOUT_DIR)/antenna.odb ;

# Parasitics as sign-off extracts them: OpenROAD with the kit's calibre rules for the
# corner. laypnr's own extraction read setup 0.24 ns worse than sign-off on the layout
# of sign-off run 6, so the ECO and the layout reports read these.
spef_rules_slow = max
spef_rules_typical = nom
spef_rules_fast = min
spef_stage_routed = route
spef_stage_antenna = antenna
spef_stage_final = final

# Arguments: layout (routed or final), corner
define spef_extraction
$(call stage_stamp,$(LAYOUT_DIR)/spef_$(1)_$(2).inputs,$(LAYOUT_DIR)/$(1)_$(2).spef,\
	OPENROAD=$(OPENROAD) FLOW_HOME=$(FLOW_HOME) RULES=$(spef_rules_$(2)),\
	scripts/extract_spef.tcl $(SRAM_LEF):$(VIEWS_STAMP) $(LAYOUT_DIR)/$(1).def:$(LAYOUT_DIR)/$(spef_stage_$(1)).inputs)

$(LAYOUT_DIR)/$(1)_$(2).spef: $(LAYOUT_DIR)/spef_$(1)_$(2).inputs
	LAYOUT_DEF=$(LAYOUT_DIR)/$(1).def SRAM_LEF=$(SRAM_LEF) SPEF=$$@ \
		RC_RULES=$(RC_RULES_DIR)/rules.openrcx.sky130A.$(spef_rules_$(2)).calibre \
		$(OPENROAD) -no_init -exit scripts/extract_spef.tcl > $$@.log 2>&1 || { tail -20 $$@.log; rm -f $$@; exit 1; }
endef

RC_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
$(foreach corner,slow fast,$(eval $(call spef_extraction,routed,$(corner))))
$(foreach corner,slow fast,$(eval $(call spef_extraction,antenna,$(corner))))
$(foreach corner,slow typical fast,$(eval $(call spef_extraction,final,$(corner))))

# The router's antenna check passed a fault that OpenROAD's finds, so OpenROAD lists the
# failing pins of the ECO's layout for the antenna stage
$(eval $(call stage_stamp,$(LAYOUT_DIR)/antenna_check.inputs,$(LAYOUT_DIR)/antenna_pins.txt,\
	OPENROAD=$(OPENROAD) FLOW_HOME=$(FLOW_HOME),\
	scripts/antenna_pins.tcl $(SRAM_LEF):$(VIEWS_STAMP) $(LAYOUT_DIR)/eco.def:$(LAYOUT_DIR)/eco.inputs))

$(LAYOUT_DIR)/antenna_pins.txt: $(LAYOUT_DIR)/antenna_check.inputs
	LAYOUT_DEF=$(LAYOUT_DIR)/eco.def SRAM_LEF=$(SRAM_LEF) \
		REPORT=$(LAYOUT_DIR)/antenna_check.rpt PINS=$@ \
		$(OPENROAD) -no_init -exit scripts/antenna_pins.tcl > $(LAYOUT_DIR)/antenna_check.log 2>&1 || \
		{ tail -20 $(LAYOUT_DIR)/antenna_check.log; rm -f $@; exit 1; }
	@tail -1 $(LAYOUT_DIR)/antenna_check.log

$(LAYOUT_DIR)/final.def: $(LAYOUT_DIR)/final.odb ;

# GDS merge
$(eval $(call stage_stamp,$(LAYOUT_DIR)/gds.inputs,$(LAYOUT_DIR)/final.gds,\
	KLAYOUT=$(KLAYOUT) SKY130HD=$(SKY130HD) SRAM_KIT=$(SRAM_KIT),\
	scripts/merge_gds.py $(SRAM_LEF):$(VIEWS_STAMP) $(LAYOUT_DIR)/final.def:$(LAYOUT_DIR)/final.inputs))

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/gds.inputs
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd layout_def=$(LAYOUT_DIR)/final.def -rd out=$@ \
		-rd lyt=$(SKY130HD)/sky130hd.lyt \
		-rd lefs="$(SKY130HD)/lef/sky130_fd_sc_hd.tlef $(SKY130HD)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF)" \
		-rd gds="$(SKY130HD)/gds/sky130_fd_sc_hd.gds $(SRAM_KIT)/gds/$(SRAM_NAME).gds" \
		> $(LAYOUT_DIR)/gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/gds.log; exit 1; }

# Pictures of the last stage built, and of the floorplan
PICTURE_DEF = $(lastword $(wildcard $(addprefix $(LAYOUT_DIR)/,floorplan.def placed.def cts.def routed.def final.def)))

.PHONY: floorplan place cts route eco antenna hold final layout picture layout-reports check-floorplan check-floorplan-bad
floorplan: $(LAYOUT_DIR)/floorplan.odb
place: $(LAYOUT_DIR)/placed.odb
cts: $(LAYOUT_DIR)/cts.odb
route: $(LAYOUT_DIR)/routed.odb check-route
eco: $(LAYOUT_DIR)/eco.odb
antenna: $(LAYOUT_DIR)/antenna.odb
hold: $(LAYOUT_DIR)/hold.odb
final: $(LAYOUT_DIR)/final.odb
layout: $(LAYOUT_DIR)/final.gds

picture:
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PICTURE_DEF) PICTURE=$(LAYOUT_DIR)/layout.png \
		SRAM_LEF=$(LAYOUT_VIEWS)/runtime/$(SRAM_NAME).lef \
		$(OPENROAD) -no_init -exit scripts/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_DIR)/floorplan.def PICTURE=$(LAYOUT_DIR)/floorplan.png \
		SRAM_LEF=$(LAYOUT_VIEWS)/runtime/$(SRAM_NAME).lef \
		$(OPENROAD) -no_init -exit scripts/picture.tcl >> $(LAYOUT_DIR)/picture.log 2>&1
	@echo "picture of $(PICTURE_DEF): $(LAYOUT_DIR)/layout.png"

# Checks of the placed design against the floorplan and scan targets
LAYOUT_LEFS = --lef $(SKY130HD)/lef/sky130_fd_sc_hd_merged.lef --lef $(LAYOUT_VIEWS)/runtime/$(SRAM_NAME).lef
SYNTH_AREA = $(shell awk '$$1 == "area" {print $$2}' $(BUILD)/synth/results.txt 2>/dev/null)

check-floorplan: $(LAYOUT_DIR)/placed.odb
	python3 scripts/check_floorplan.py $(LAYOUT_DIR)/placed.def $(LAYOUT_LEFS) \
		$(if $(SYNTH_AREA),--netlist-area $(SYNTH_AREA))

# Reports of the finished layout: clock tree per corner and mode, trunks, outline
# Per corner: Liberty, slew limit on the tree, on register clock pins
clock_corner_slow = sky130_fd_sc_hd__ss_100C_1v60.lib 0.40 -
clock_corner_typical = sky130_fd_sc_hd__tt_025C_1v80.lib - 0.15
clock_corner_fast = sky130_fd_sc_hd__ff_n40C_1v95.lib - -
REPORT_CASES := $(foreach corner,slow typical fast,$(foreach mode,func shift,$(corner)_$(mode)))
CLOCK_REPORTS = $(REPORT_CASES:%=$(LAYOUT_DIR)/reports/clock_%.rpt)

# Settings of a report, by case (corner_mode)
report_env = $(let corner mode,$(subst _, ,$(1)),SDC_FILE=constraints/$(mode).sdc CORNER_NAME=$(corner) MODE_NAME=$(mode) \
	CORNER_LIBS="$(LAYOUT_VIEWS)/grade/$(word 1,$(clock_corner_$(corner))) $(SRAM_LIB)")
clock_report_env = $(call report_env,$(1)) $(let corner mode,$(subst _, ,$(1)),\
	SPEF=$(LAYOUT_DIR)/final_$(corner).spef \
	SLEW_LIMIT=$(filter-out -,$(word 2,$(clock_corner_$(corner)))) \
	SINK_SLEW_LIMIT=$(filter-out -,$(word 3,$(clock_corner_$(corner)))) \
	INSERTION_LIMIT=$(if $(filter slow,$(corner)),4.0))
report_inputs = $(let corner mode,$(subst _, ,$(1)),constraints/$(mode).sdc constraints/common.sdc \
	$(addsuffix :$(VIEWS_STAMP),$(LAYOUT_VIEWS)/grade/$(word 1,$(clock_corner_$(corner))) $(SRAM_LIB)) \
	$(LAYOUT_DIR)/final.odb:$(LAYOUT_DIR)/final.inputs \
	$(LAYOUT_DIR)/final_$(corner).spef:$(LAYOUT_DIR)/spef_final_$(corner).inputs)

# Stamps of the reports
define report_stamps
$(call stage_stamp,$(LAYOUT_DIR)/reports/clock_$(1).inputs,$(LAYOUT_DIR)/reports/clock_$(1).rpt,\
	$(call clock_report_env,$(1)) $(PNR) FLOW_HOME=$(FLOW_HOME),\
	scripts/report_clock_tree.tcl $(call report_inputs,$(1)))

$(call stage_stamp,$(LAYOUT_DIR)/reports/timing_$(1).inputs,$(LAYOUT_DIR)/reports/timing_$(1).rpt,\
	$(call report_env,$(1)) $(PNR),\
	scripts/report_timing.tcl $(call report_inputs,$(1)))
endef

$(foreach case,$(REPORT_CASES),$(eval $(call report_stamps,$(case))))

$(LAYOUT_DIR)/reports/clock_%.rpt: $(LAYOUT_DIR)/reports/clock_%.inputs
	@mkdir -p $(LAYOUT_DIR)/reports
	LAYOUT_DB=$(LAYOUT_DIR)/final.odb REPORT=$@ $(call clock_report_env,$*) \
		$(PNR) -exit scripts/report_clock_tree.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@grep -v "^    " $@

# Timing from the same parasitics
TIMING_REPORTS = $(subst /clock_,/timing_,$(CLOCK_REPORTS))

$(LAYOUT_DIR)/reports/timing_%.rpt: $(LAYOUT_DIR)/reports/timing_%.inputs
	LAYOUT_DB=$(LAYOUT_DIR)/final.odb SPEF=$(LAYOUT_DIR)/final_$(firstword $(subst _, ,$*)).spef REPORT=$@ $(call report_env,$*) \
		$(PNR) -exit scripts/report_timing.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@head -4 $@

# Every report is written before the target fails on any of them
layout-reports: $(CLOCK_REPORTS) $(TIMING_REPORTS) $(LAYOUT_DIR)/final.odb
	@status=0; \
	python3 scripts/report_trunks.py $(LAYOUT_DIR)/final.def --tech-lef $(SKY130HD)/lef/sky130_fd_sc_hd.tlef \
		--out $(LAYOUT_DIR)/reports/trunks.rpt || status=1; \
	python3 scripts/report_layout.py $(LAYOUT_DIR)/final.def $(LAYOUT_LEFS) > $(LAYOUT_DIR)/reports/layout.rpt || status=1; \
	cat $(LAYOUT_DIR)/reports/layout.rpt; \
	! grep -l "^failures [1-9]" $(CLOCK_REPORTS) || status=1; \
	exit $$status

SIGNOFF_CHECKS += layout-reports

# The check must fail on a bad layout: one macro turned out of the R0 family and the
# ISP pins moved to the north edge
check-floorplan-bad: $(LAYOUT_DIR)/placed.odb
	sed -e '0,/\(u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + F[A-Z]* ( [0-9]* [0-9]* )\) N ;/s//\1 E ;/' \
		-e '/^    - isp_/,/PLACED/s/+ PLACED ( [0-9]* [0-9]* )/+ PLACED ( 1000000 2178000 )/' \
		$(LAYOUT_DIR)/placed.def > $(LAYOUT_DIR)/placed_bad.def
	! python3 scripts/check_floorplan.py $(LAYOUT_DIR)/placed_bad.def $(LAYOUT_LEFS) > $(LAYOUT_DIR)/check_floorplan_bad.log
	grep FAIL $(LAYOUT_DIR)/check_floorplan_bad.log

# Clock tree judged at global route, before detailed routing: the flow's own tree, and
# the third plan's, built from the placed database by the flow's clock-tree stage with
# flow/third_plan.patch applied to a copy of flow/. Neither runs in make signoff.
GROUTE_DIR ?= $(BUILD)/groute_check
TRIAL_DIR ?= $(BUILD)/trial_third_plan
groute_check_env = CLOCK_REPORT_SCRIPT=scripts/report_clock_tree.tcl CORNER_NAME=slow MODE_NAME=func \
	SINK_SLEW_LIMIT= CORNER_LIBS="$(SLOW_LIB) $(SRAM_LIB)" FLOW_HOME=$(FLOW_HOME)

groute-check: $(LAYOUT_DIR)/cts.odb
	rm -rf $(GROUTE_DIR)
	mkdir -p $(GROUTE_DIR)
	$(layout_env) $(groute_check_env) CHECK_DIR=$(GROUTE_DIR) $(PNR) -exit flow/groute_check.tcl \
		> $(GROUTE_DIR)/groute.log 2>&1 || { tail -30 $(GROUTE_DIR)/groute.log; exit 1; }
	@head -n 4 $(GROUTE_DIR)/clock_0.40.rpt
	@sed -n 4p $(GROUTE_DIR)/clock_0.35.rpt

trial-third-plan: $(LAYOUT_DIR)/placed.odb
	rm -rf $(TRIAL_DIR)
	mkdir -p $(TRIAL_DIR)/flow
	cp flow/*.tcl flow/third_plan.patch $(TRIAL_DIR)/flow/
	cd $(TRIAL_DIR) && patch -s -p1 < flow/third_plan.patch
	ln -s $(abspath $(LAYOUT_DIR)/placed.odb) $(TRIAL_DIR)/placed.odb
	$(layout_env) LAYOUT_DIR=$(TRIAL_DIR) $(PNR) -exit $(TRIAL_DIR)/flow/cts.tcl > $(TRIAL_DIR)/cts.log 2>&1 || \
		{ tail -30 $(TRIAL_DIR)/cts.log; exit 1; }
	$(layout_env) LAYOUT_DIR=$(TRIAL_DIR) $(groute_check_env) CHECK_DIR=$(TRIAL_DIR) \
		$(PNR) -exit $(TRIAL_DIR)/flow/groute_check.tcl > $(TRIAL_DIR)/groute.log 2>&1 || \
		{ tail -30 $(TRIAL_DIR)/groute.log; exit 1; }
	@head -n 4 $(TRIAL_DIR)/clock_0.40.rpt
	@sed -n 4p $(TRIAL_DIR)/clock_0.35.rpt

# The trunk mend (flow/trunks.tcl) on the ECO's layout in a folder of its own: the antenna
# stage with TRUNK_MEND_ARGS (six rounds, or TRUNK_MEND_TIMED=2 for the flow's timed form), the
# finish, the slow extraction, and the slow clock, timing and trunk reports in function
# mode. Not part of make signoff.
TRUNK_TRIAL_DIR ?= $(BUILD)/trial_trunk_mend
TRUNK_MEND_ARGS ?= TRUNK_MEND_TIMED=0 TRUNK_MEND_ROUNDS=6
trunk_trial_env = $(layout_env) LAYOUT_DIR=$(TRUNK_TRIAL_DIR)
trunk_trial_report = LAYOUT_DB=$(TRUNK_TRIAL_DIR)/final.odb $(call $(1),slow_func) SPEF=$(TRUNK_TRIAL_DIR)/final_slow.spef

trial-trunk-mend: $(LAYOUT_DIR)/eco.odb $(LAYOUT_DIR)/antenna_pins.txt $(SRAM_LEF)
	rm -rf $(TRUNK_TRIAL_DIR)
	mkdir -p $(TRUNK_TRIAL_DIR)
	ln -s $(abspath $(LAYOUT_DIR)/eco.odb) $(TRUNK_TRIAL_DIR)/eco.odb
	$(trunk_trial_env) $(TRUNK_MEND_ARGS) $(PNR) -exit flow/antenna.tcl > $(TRUNK_TRIAL_DIR)/antenna.log 2>&1 || \
		{ tail -30 $(TRUNK_TRIAL_DIR)/antenna.log; exit 1; }
	$(trunk_trial_env) $(PNR) -exit flow/final.tcl > $(TRUNK_TRIAL_DIR)/final.log 2>&1 || \
		{ tail -30 $(TRUNK_TRIAL_DIR)/final.log; exit 1; }
	LAYOUT_DEF=$(TRUNK_TRIAL_DIR)/final.def SRAM_LEF=$(SRAM_LEF) SPEF=$(TRUNK_TRIAL_DIR)/final_slow.spef \
		RC_RULES=$(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre \
		$(OPENROAD) -no_init -exit scripts/extract_spef.tcl > $(TRUNK_TRIAL_DIR)/spef.log 2>&1 || \
		{ tail -20 $(TRUNK_TRIAL_DIR)/spef.log; exit 1; }
	$(call trunk_trial_report,clock_report_env) REPORT=$(TRUNK_TRIAL_DIR)/clock_slow_func.rpt \
		$(PNR) -exit scripts/report_clock_tree.tcl > $(TRUNK_TRIAL_DIR)/clock.log 2>&1 || \
		{ tail -20 $(TRUNK_TRIAL_DIR)/clock.log; exit 1; }
	$(call trunk_trial_report,report_env) REPORT=$(TRUNK_TRIAL_DIR)/timing_slow_func.rpt \
		$(PNR) -exit scripts/report_timing.tcl > $(TRUNK_TRIAL_DIR)/timing.log 2>&1 || \
		{ tail -20 $(TRUNK_TRIAL_DIR)/timing.log; exit 1; }
	python3 scripts/report_trunks.py $(TRUNK_TRIAL_DIR)/final.def --tech-lef $(SKY130HD)/lef/sky130_fd_sc_hd.tlef \
		--out $(TRUNK_TRIAL_DIR)/trunks.rpt || true
	@grep "^trunks: \(try\|before\|round\|[0-9]\)" $(TRUNK_TRIAL_DIR)/antenna.log
	@sed -n 2,4p $(TRUNK_TRIAL_DIR)/clock_slow_func.rpt
	@sed -n 2,3p $(TRUNK_TRIAL_DIR)/timing_slow_func.rpt
	@tail -1 $(TRUNK_TRIAL_DIR)/trunks.rpt

# ECO trials on the routed database: the ECO stage with flow/eco_trial_$(ECO_TRIAL).patch
# applied to a copy of flow/ (bound, first, congestion or keep), bound and first with their hook
# from tools/pnr_trials as before_eco_route, then the trunk report of the ECO's layout.
# Its record ran each at commit 7450aca (layout 45's routed database). Not part of make
# signoff.
ECO_TRIAL ?= bound
ECO_TRIAL_DIR ?= $(BUILD)/trial_eco_$(ECO_TRIAL)
eco_trial_hook_bound = eco_trunk_bound
eco_trial_hook_first = eco_route_first

trial-eco: $(LAYOUT_DIR)/routed.odb $(LAYOUT_DIR)/routed_slow.spef $(LAYOUT_DIR)/routed_fast.spef
	rm -rf $(ECO_TRIAL_DIR)
	mkdir -p $(ECO_TRIAL_DIR)/flow $(ECO_TRIAL_DIR)/hooks
	cp flow/*.tcl flow/eco_trial_$(ECO_TRIAL).patch $(ECO_TRIAL_DIR)/flow/
	cp $(LAYOUT_HOOKS)/*.tcl $(ECO_TRIAL_DIR)/hooks/
	$(if $(eco_trial_hook_$(ECO_TRIAL)),cp tools/pnr_trials/$(eco_trial_hook_$(ECO_TRIAL)).tcl $(ECO_TRIAL_DIR)/hooks/before_eco_route.tcl)
	cd $(ECO_TRIAL_DIR) && patch -s -p1 < flow/eco_trial_$(ECO_TRIAL).patch
	ln -s $(abspath $(LAYOUT_DIR)/routed.odb) $(ECO_TRIAL_DIR)/routed.odb
	$(layout_env) LAYOUT_DIR=$(ECO_TRIAL_DIR) LAYOUT_HOOKS=$(ECO_TRIAL_DIR)/hooks \
		$(PNR) -exit $(ECO_TRIAL_DIR)/flow/eco.tcl > $(ECO_TRIAL_DIR)/eco.log 2>&1 || \
		{ tail -30 $(ECO_TRIAL_DIR)/eco.log; exit 1; }
	python3 scripts/report_trunks.py $(ECO_TRIAL_DIR)/eco.def --tech-lef $(SKY130HD)/lef/sky130_fd_sc_hd.tlef \
		--out $(ECO_TRIAL_DIR)/trunks.rpt || true
	@grep "clock_east_\(4\|8\|9\|10\|11\)_net:" $(ECO_TRIAL_DIR)/trunks.rpt

.PHONY: groute-check trial-third-plan trial-trunk-mend trial-eco
