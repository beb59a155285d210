# sydney_sre build and checks
# The tool-specific rules are in tools/*.mk; tools/README.rst says which tool runs each step.

SHELL := /bin/bash
.DELETE_ON_ERROR:

BUILD := build
TOP := sydney_sre
SIGNOFF_CONFIG := signoff/$(TOP).toml
THREADS ?= 4

design_list = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
RTL := $(call design_list,d["files"])
BENCH_TOP := $(call design_list,[d["bench"]["top"]])
BENCH_FILES := $(call design_list,d["bench"]["files"])
BENCH_RUNS := $(call design_list,[p.replace(" ", ",") for p in d["bench"]["plusargs"]])
CORE_PERIOD := $(call design_list,[str(d["clocks"][0]["period_ns"])])

VIEWS := $(BUILD)/views
GRADE_VIEWS := $(VIEWS)/grade/sky130_fd_sc_hd__ss_100C_1v60.lib
VIEW_FILES := $(addprefix $(VIEWS)/grade/,sky130_fd_sc_hd__tt_025C_1v80.lib sky130_fd_sc_hd__ff_n40C_1v95.lib \
	sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib) \
	$(addprefix $(VIEWS)/runtime/,sky130_sram_2kbyte_1rw1r_32x512_8.lef sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib)
VIEWS_STAMP := $(VIEWS)/views.inputs

# Checks that the layout adds to make signoff (tools/pnr.mk may append targets)
SIGNOFF_CHECKS ?=

# Options for the sign-off command in make signoff, such as --record for a whole run
SIGNOFF_FLAGS ?=

.PHONY: all views synth bench sim equiv early signoff ci check-tools FORCE
all: synth

# Stage stamps
# A stage depends on a stamp of its inputs in place of the inputs, so that it is redone
# when their content or its settings change and not when only their dates do. The stamp
# is checked on every run and rewritten only when it differs. Its recipe runs under -n
# and -q as well, so that these show what make would redo.
STAMP := scripts/stamp.sh
stamp_dry_run = $(if $(findstring n,$(firstword -$(MAKEFLAGS)))$(findstring q,$(firstword -$(MAKEFLAGS))),--dry-run)

# Arguments: stamp, output of the stage, settings, inputs (FILE, or FILE:STAMP for a
# file that another stage writes)
define stage_stamp
$(1): $(foreach input,$(4),$(firstword $(subst :, ,$(input)))) FORCE
	+@$(STAMP) $$(stamp_dry_run) --output $(2) $$@ '$(subst ','\'',$(strip $(3)))' $(4)
endef

include $(sort $(wildcard tools/*.mk))

# Grade views
views: $(GRADE_VIEWS)

$(eval $(call stage_stamp,$(VIEWS_STAMP),$(GRADE_VIEWS),VIEWS=$(VIEWS) PDK_ROOT=$(PDK_ROOT),scripts/grade_views.tcl))

$(GRADE_VIEWS): $(VIEWS_STAMP)
	tclsh scripts/grade_views.tcl $(VIEWS) views/grade_diff.txt

# The script writes every view in one run
$(VIEW_FILES): $(GRADE_VIEWS) ;

# Testbench in Verilator, as sign-off runs it. BENCH_DEFINES (such as SRE_LANES=16) builds
# in a folder of its own, so that the default bench stays as it is.
BENCH_DEFINES ?=
empty :=
space := $(empty) $(empty)
BENCH_DIR := $(BUILD)/bench$(subst $(space),,$(subst =,_,$(foreach define,$(BENCH_DEFINES),_$(define))))
BENCH_BIN := $(BENCH_DIR)/obj/V$(BENCH_TOP)

$(BENCH_BIN): $(RTL) $(BENCH_FILES) design.json
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(THREADS) $(addprefix +define+,$(BENCH_DEFINES)) \
	    --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj $(RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	    || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

bench: $(BENCH_BIN)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	    log=$(BENCH_DIR)/$${run//[+=,]/_}.log; \
	    $(BENCH_BIN) $${run//,/ } +period_ns=$(CORE_PERIOD) > $$log 2>&1; \
	    if grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL\|%Error" $$log; then echo "PASS $$run"; \
	    else echo "FAIL $$run ($$log)"; failed=1; fi; \
	done; exit $$failed

# The frame-end cases at 16 lanes, the smallest legal lane count, where the tail is
# longest. The sign-off command's mutant check reads the RTL at its default of 48 lanes,
# so this build stands outside it.
BENCH_16_RUNS := +test=frame_end

bench-16:
	$(MAKE) bench BENCH_DEFINES=SRE_LANES=16 BENCH_RUNS=$(BENCH_16_RUNS)

SIGNOFF_CHECKS += bench-16

.PHONY: bench-16

# Whole sign-off from a clean checkout: layout, the command, then the project's own checks,
# which run whatever the command's verdict
# Feed points of the supplies for the static drop: both ends of the met5 straps, where the
# chip joins the block. Sign-off holds the committed copy equal to this one.
POWER_SOURCES := $(BUILD)/layout/power_sources.toml

$(POWER_SOURCES): $(BUILD)/layout/final.def scripts/power_sources.py
	python3 scripts/power_sources.py $< --out $@

signoff: views synth layout $(POWER_SOURCES)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k $(SIGNOFF_CHECKS) || status=1; \
	exit $$status

# Constraints and taps before routing, on the placed design once there is one
EARLY_INPUT = $(firstword $(wildcard $(BUILD)/layout/placed.def) $(BUILD)/synth/$(TOP).v)

early:
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT)

# Run figures of the integration notes and excerpts of the layout's reports, from the build
# of a whole run (RUN="sign-off run 7, commit e509b97" and RUN=7)
.PHONY: integration-doc report-excerpts report-excerpts-bad
integration-doc: $(INTERFACE_REPORTS) $(CLOCK_REPORTS) $(LAYOUT_DIR)/final.def
	python3 scripts/integration_timing.py --run "$(RUN)" --build $(BUILD) --out doc/interface_timing.rst

report-excerpts: $(CLOCK_REPORTS) $(TIMING_REPORTS)
	python3 scripts/report_excerpts.py --run "$(RUN)" --build $(BUILD)

# The excerpts must fail on a build that lacks the trunk report
EXCERPTS_BAD := $(BUILD)/excerpts_bad

report-excerpts-bad: $(CLOCK_REPORTS) $(TIMING_REPORTS)
	rm -rf $(EXCERPTS_BAD)
	mkdir -p $(EXCERPTS_BAD)/layout/reports $(EXCERPTS_BAD)/signoff/sydney_sre
	ln -s $(abspath $(filter-out %/trunks.rpt,$(wildcard $(LAYOUT_DIR)/reports/*.rpt))) $(EXCERPTS_BAD)/layout/reports/
	ln -s $(abspath $(BUILD)/signoff/sydney_sre/ir) $(EXCERPTS_BAD)/signoff/sydney_sre/
	! python3 scripts/report_excerpts.py --run "$(RUN)" --build $(EXCERPTS_BAD) --out $(EXCERPTS_BAD)/reports.rst \
		2> $(EXCERPTS_BAD)/excerpts.log
	grep "trunks.rpt is missing" $(EXCERPTS_BAD)/excerpts.log

# Route check: the router's DRC report and the slack of each corner, against signoff/pending
route_check = python3 scripts/check_route.py --drc $(1)/route_drc.rpt --slack $(1)/route_slack.rpt

check-route: $(LAYOUT_DIR)/routed.odb
	$(call route_check,$(LAYOUT_DIR))

# The check must fail on a copy of the reports with one short added and slow setup made
# negative. The copy's pending list has no route rows, so that nothing there excuses them.
ROUTE_BAD := $(BUILD)/route_check_bad

check-route-bad:
	rm -rf $(ROUTE_BAD)
	mkdir -p $(ROUTE_BAD)
	cp $(LAYOUT_DIR)/route_drc.rpt $(ROUTE_BAD)/
	printf 'violation type: Short\n\tsrcs: net:bad_a net:bad_b\n\tbbox = (100.0000, 100.0000) - (100.5000, 100.1400) on Layer met2\n' \
		>> $(ROUTE_BAD)/route_drc.rpt
	sed 's/^slow setup worst .*/slow setup worst -0.0500 ns, total -0.0500 ns/' $(LAYOUT_DIR)/route_slack.rpt > $(ROUTE_BAD)/route_slack.rpt
	grep -v "^route_" signoff/pending > $(ROUTE_BAD)/pending
	! $(call route_check,$(ROUTE_BAD)) --pending $(ROUTE_BAD)/pending > $(ROUTE_BAD)/check.log
	cat $(ROUTE_BAD)/check.log
	grep "^FAIL router DRC: .*Short on met2" $(ROUTE_BAD)/check.log
	grep "^FAIL setup slack at slow: worst -0.0500 ns" $(ROUTE_BAD)/check.log

.PHONY: check-route check-route-bad

# CI: every step runs, and the last line counts them
FLOORPLAN_CHECK = $(firstword $(wildcard scripts/check_floorplan.*))
CI_STEP := scripts/ci_step.sh

ci:
	@$(CI_STEP) --start $(if $(CI_KEEP),--keep)
	@$(CI_STEP) views $(MAKE) views
	@$(CI_STEP) views_report git diff --exit-code views/grade_diff.txt
	@$(CI_STEP) signoff_function signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants
	@$(CI_STEP) bench_16_lanes $(MAKE) bench-16
	@$(CI_STEP) synth $(MAKE) synth
	@$(if $(wildcard tools/pnr.mk),$(CI_STEP) layout $(MAKE) $(CI_LAYOUT_TARGET),true)
	@$(if $(FLOORPLAN_CHECK),$(CI_STEP) floorplan_check $(MAKE) check-floorplan,true)
	@$(CI_STEP) signoff_early $(MAKE) early
	@$(CI_STEP) equiv $(MAKE) equiv
	@$(CI_STEP) --summary

CI_LAYOUT_TARGET ?= route
