# -----------------------------------------------------------------------------
# Makefile : yatton_idct build, physical flow and checks
# -----------------------------------------------------------------------------

SHELL      := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

export TMPDIR := /tmp

PYTHON     ?= python3
YOSYS      ?= yosys
OPENROAD   ?= openroad
# Thread count of every OpenROAD stage, pinned so that a run repeats; runs
# 19 to 21 ran on 12 of the machine's 15 cores.
THREADS    ?= 12

export TOP        := yatton_idct
export KIT        := $(FLOW_HOME)/platforms/asap7
export BUILD      := build/flow
export PLATFORM   := build/platform
export THREADS

STAMPS := $(BUILD)/stamps
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
STAMP = @$(PYTHON) flow/stamp.py
# Each stage appends its time and its peak resident memory to times.txt
MEASURE = $(PYTHON) flow/measure.py

.PHONY: all platform synth floorplan tapcell pdn scan place report congestion checks ci ci-checks picture picture-routed picture-floorplan compare-netlist selftest view-selftest env clean-flow FORCE
all: report checks

# =============================================================================
# Technology
# =============================================================================

export TECH_LEF  := $(PLATFORM)/asap7_tech_7m.lef
export SET_RC    := $(PLATFORM)/setRC_7m.tcl
export RCX_RULES := $(PLATFORM)/rcx_patterns_7m.rules

VT_LIST  := LVT RVT SLVT
VT_TAG   = $(patsubst %VT,%,$(1))
LIB_DIR  := $(KIT)/lib/NLDM

# libraries of one corner (SS, TT or FF), every Vt
corner_libs = $(foreach vt,$(VT_LIST), \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

MACROS        := fakeram7_2048x39 fakeram_256x128
export MACRO_LEFS := $(foreach m,$(MACROS),$(KIT)/lef/$(m).lef)
export MACRO_LIBS := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
export CELL_LEFS  := $(foreach vt,$(VT_LIST),$(KIT)/lef/asap7sc7p5t_28_$(call VT_TAG,$(vt))_1x_220121a.lef)
export SLOW_LIBS  := $(call corner_libs,SS)
export FAST_LIBS  := $(call corner_libs,FF)

# Yosys and ABC read plain Liberty, so the SS views are unpacked under build/.
# Synthesis maps to LVT and RVT only: with SLVT offered, ABC's upsizing put
# 27.6% of the cells on SLVT, over the 25% that the specification allows.
# Timing repair in placement may still use SLVT.
SYNTH_LIBS := $(addprefix $(PLATFORM)/lib/,$(notdir $(patsubst %.gz,%,$(foreach lib,$(SLOW_LIBS),$(if $(findstring _SLVT_,$(lib)),,$(lib))))))

platform: $(PLATFORM)/checked

$(STAMPS)/platform: FORCE
	$(STAMP) $@ flow/derive_platform.py $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/setRC.tcl $(KIT)/rcx_patterns.rules

$(PLATFORM)/derived.json: $(STAMPS)/platform
	$(PYTHON) flow/derive_platform.py --kit $(KIT) --out $(PLATFORM)

$(PLATFORM)/checked: $(PLATFORM)/derived.json flow/checks/check_platform.py
	$(PYTHON) flow/checks/check_platform.py --kit $(KIT) --derived $(PLATFORM) | tee $@.log
	mv $@.log $@

$(PLATFORM)/lib/%.lib: $(LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(PLATFORM)/lib/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# =============================================================================
# Synthesis
# =============================================================================

# RTL_LIST names a file that lists the sources (the stand-in top, for one).
ifdef RTL_LIST
export RTL_FILES := $(shell cat $(RTL_LIST))
else
export RTL_FILES := $(shell $(PYTHON) flow/rtl_files.py)
endif

export CLOCK_PERIOD_PS := 943
export SYNTH_DIR       := $(BUILD)/synth
export SYNTH_LIBS
export SYNTH_DFF_LIB   := $(PLATFORM)/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
# DFFHQx4 has no scan twin; the kit's own list bars the weak x1p and xp cells.
export DONT_USE_CELLS  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export ABC_DRIVER      := BUFx2_ASAP7_75t_L
export ABC_LOAD_FF     := 3.898
export TIEHI_CELL      := TIEHIx1_ASAP7_75t_L H
export TIELO_CELL      := TIELOx1_ASAP7_75t_L L
export BUFFER_CELL     := BUFx2_ASAP7_75t_L A Y

export NETLIST := $(SYNTH_DIR)/$(TOP).v

synth: $(NETLIST) $(REPORTS)/synth_units.txt

$(STAMPS)/synth: $(PLATFORM)/checked FORCE
	$(STAMP) $@ flow/synth.tcl $(RTL_FILES) -- $(DONT_USE_CELLS) $(CLOCK_PERIOD_PS) $(notdir $(SYNTH_LIBS)) $(ABC_DRIVER) $(ABC_LOAD_FF)

$(NETLIST): $(STAMPS)/synth $(SYNTH_LIBS)
	@mkdir -p $(SYNTH_DIR) $(LOGS)
	@$(MEASURE) $(LOGS)/times.txt synth -- $(YOSYS) -c flow/synth.tcl -l $(LOGS)/synth.log > /dev/null; \
	tail -n 1 $(LOGS)/times.txt

$(REPORTS)/synth_units.txt: $(NETLIST) flow/report_synth.py
	@mkdir -p $(REPORTS)
	$(PYTHON) flow/report_synth.py $(SYNTH_DIR)/stat.json $(TOP) > $@
	cat $@

# The synthesized netlist's flat connections against another netlist's
# (REFERENCE=netlist), as the floorplan stage links them: the same list means
# the same database. Fails on any difference.
COMPARE := $(BUILD)/compare
compare-netlist: $(NETLIST) $(PLATFORM)/checked flow/netlist_connections.tcl
	@test -f "$(REFERENCE)" || { echo "compare-netlist: REFERENCE=netlist names no file"; exit 1; }
	@mkdir -p $(COMPARE)
	NETLIST=$(REFERENCE) OUTPUT=$(COMPARE)/reference.txt $(OPENROAD) -no_init -no_splash -exit flow/netlist_connections.tcl
	NETLIST=$(NETLIST) OUTPUT=$(COMPARE)/netlist.txt $(OPENROAD) -no_init -no_splash -exit flow/netlist_connections.tcl
	@if ! diff $(COMPARE)/reference.txt $(COMPARE)/netlist.txt > $(COMPARE)/difference.txt; then \
	  head -n 20 $(COMPARE)/difference.txt; echo "compare-netlist: the flat connections differ"; exit 1; fi
	@echo "compare-netlist: the same flat connections, $$(wc -l < $(COMPARE)/netlist.txt) lines" \
	  "(sha256 $$(sha256sum < $(COMPARE)/netlist.txt | cut -c1-16))"

# =============================================================================
# Physical flow through placement
# =============================================================================

# The outline is fixed at RTL freeze, so that the supply feed lattice of the
# sign-off configuration stays on it. It follows the rule: macros (40,562.6
# um2) plus the synthesized cells of the frozen RTL (25,773.3 um2), over
# 0.56, at an aspect of 1.2, snapped to sites and to 2.16 um in height. With
# CORE_WIDTH and CORE_HEIGHT set empty the floorplan applies the rule afresh.
export CORE_WIDTH       ?= 377.028
export CORE_HEIGHT      ?= 313.2
export CORE_UTILIZATION ?= 0.56
export CORE_ASPECT      ?= 1.2
export PLACE_DENSITY ?= 0.45
export GPL_TIMING_DRIVEN ?= 1
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M6
export SDC_FUNC  := constraints/func.sdc
export SDC_SHIFT := constraints/shift.sdc

COMMON := flow/common.tcl $(PLATFORM)/checked

# stage name, script, input, output
define stage
$(STAMPS)/$(1): $(3) $(PLATFORM)/checked FORCE
	$$(STAMP) $$@ $(2) $(3) $(COMMON) $(4) -- $(5)

$(BUILD)/$(1).odb: $(STAMPS)/$(1)
	@mkdir -p $(LOGS) $(REPORTS)
	@INPUT=$(3) OUTPUT=$$@ $(MEASURE) $(LOGS)/times.txt $(1) -- \
	    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(2) 2>&1 | tee $(LOGS)/$(1).log > /dev/null; \
	tail -n 1 $(LOGS)/times.txt
	@test -f $$@
endef

$(eval $(call stage,1_floorplan,flow/floorplan.tcl,$(NETLIST),$(SDC_FUNC) flow/place_macros.tcl,$(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_UTILIZATION) $(CORE_ASPECT)))
$(eval $(call stage,2_tapcell,flow/tapcell.tcl,$(BUILD)/1_floorplan.odb,,))
$(eval $(call stage,3_pdn,flow/pdn.tcl,$(BUILD)/2_tapcell.odb,,))
$(eval $(call stage,4_scan,flow/scan_swap.tcl,$(BUILD)/3_pdn.odb,$(NETLIST),))
$(eval $(call stage,5_1_global_place,flow/global_place.tcl,$(BUILD)/4_scan.odb,$(SDC_FUNC),$(PLACE_DENSITY) $(GPL_TIMING_DRIVEN)))
$(eval $(call stage,5_2_repair_design,flow/repair_design.tcl,$(BUILD)/5_1_global_place.odb,$(SDC_FUNC),))
$(eval $(call stage,5_3_placed,flow/detail_place.tcl,$(BUILD)/5_2_repair_design.odb,flow/port_buffers.tcl,))

floorplan: $(BUILD)/1_floorplan.odb
tapcell:   $(BUILD)/2_tapcell.odb
pdn:       $(BUILD)/3_pdn.odb
scan:      $(BUILD)/4_scan.odb
place:     $(BUILD)/5_3_placed.odb

# -----------------------------------------------------------------------------
# Placed timing
# -----------------------------------------------------------------------------

report: $(REPORTS)/placed_timing.rpt

$(STAMPS)/report: $(BUILD)/5_3_placed.odb FORCE
	$(STAMP) $@ flow/report_timing.tcl $(BUILD)/5_3_placed.odb $(SDC_FUNC) $(COMMON)

$(REPORTS)/placed_timing.rpt: $(STAMPS)/report
	@mkdir -p $(REPORTS) $(LOGS)
	INPUT=$(BUILD)/5_3_placed.odb OUTPUT=$@ $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/report_timing.tcl 2>&1 | tee $(LOGS)/report.log > /dev/null
	@test -f $@
	@grep -E "^(wns|tns|worst)" $@ || true

# -----------------------------------------------------------------------------
# Trial global route: overflow and congestion markers
# -----------------------------------------------------------------------------

congestion: $(REPORTS)/congestion.rpt

$(REPORTS)/congestion.rpt: $(BUILD)/5_3_placed.odb flow/congestion.tcl $(COMMON)
	@mkdir -p $(REPORTS) $(LOGS)
	@start=$$(date +%s); \
	INPUT=$< OUTPUT=$@.timing $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/congestion.tcl 2>&1 | tee $(LOGS)/congestion.log > /dev/null; \
	echo "congestion $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt
	{ cat $@.timing; grep -E "^Total" $(LOGS)/congestion.log | tail -1 | awk '{print "grt_overflow      " $$NF}'; \
	  grep -E "^Total" $(LOGS)/congestion.log | tail -1; } > $@
	cat $@

# =============================================================================
# Checks
# =============================================================================

checks: $(REPORTS)/floorplan_check.txt

$(REPORTS)/floorplan_check.txt: $(BUILD)/5_3_placed.odb flow/checks/check_floorplan.py signoff/yatton_idct.toml
	$(OPENROAD) -no_init -no_splash -exit -python flow/checks/check_floorplan.py $< --netlist $(NETLIST) | tee $@.log
	mv $@.log $@

# -----------------------------------------------------------------------------
# CI: synthesis through global placement, then the checks that must hold there
# -----------------------------------------------------------------------------


# Timing-driven placement takes about 20 minutes at 200,000 cells, so CI
# places for wire length only, in a build folder of its own; its checks do
# not depend on slack.
CI_BUILD ?= build/flow/ci
CI_DB    := $(CI_BUILD)/5_1_global_place.odb

ci:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(CI_DB) BUILD=$(CI_BUILD) GPL_TIMING_DRIVEN=0; \
	$(MAKE) --no-print-directory -j3 ci-checks BUILD=$(CI_BUILD) GPL_TIMING_DRIVEN=0; \
	echo "ci: synthesis to global placement and checks in $$(( $$(date +%s) - start )) s"

ci-checks: $(REPORTS)/ci_func.txt $(REPORTS)/ci_shift.txt $(REPORTS)/ci_floorplan.txt

$(REPORTS)/ci_%.txt: $(CI_DB) flow/checks/ci_checks.tcl $(SDC_FUNC) $(SDC_SHIFT)
	@mkdir -p $(REPORTS)
	MODE=$* INPUT=$< OUTPUT=$@ $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/checks/ci_checks.tcl 2>&1 \
		| tee $(LOGS)/ci_$*.log | grep -E "^(PASS|FAIL)  "
	@test -f $@

$(REPORTS)/ci_floorplan.txt: $(CI_DB) flow/checks/check_floorplan.py signoff/yatton_idct.toml
	$(OPENROAD) -no_init -no_splash -exit -python flow/checks/check_floorplan.py $< \
		--global-placement --netlist $(NETLIST) | tee $@.log
	mv $@.log $@

# =============================================================================
# Layout picture
# =============================================================================

picture: runs/layout_placed.png

runs/layout_placed.png: $(BUILD)/5_3_placed.odb flow/save_image.py
	$(OPENROAD) -no_init -no_splash -exit -python flow/save_image.py $< $@ 0.5

picture-routed: runs/layout_routed.png

runs/layout_routed.png: $(BUILD)/eco.gds flow/gds_image.py
	KIT=$(KIT) $(KLAYOUT) -zz -r flow/gds_image.py -rd gds_file=$< -rd png_file=$@ -rd width=1000

# The ECO database is read as it stands and is no prerequisite, so that the
# picture never starts a routing stage. Name the run and its commits in
# PICTURE_TITLE, which is printed under the legend.
PICTURE_TITLE ?= ECO database of $(BACK)

picture-floorplan: flow/floorplan_boxes.py flow/floorplan_image.py
	test -f $(BACK)/eco.odb
	mkdir -p $(BUILD)
	$(OPENROAD) -no_init -no_splash -exit -threads 1 -python flow/floorplan_boxes.py $(BACK)/eco.odb $(BUILD)/floorplan_boxes.tsv
	$(KLAYOUT) -zz -r flow/floorplan_image.py -rd tsv_file=$(BUILD)/floorplan_boxes.tsv \
	    -rd png_file=runs/layout_floorplan.png -rd width=1200 -rd title="$(PICTURE_TITLE)"

# =============================================================================
# Scan chains, clock tree, routing and GDS
# =============================================================================

# Order of the stages: placement, clock tree, scan stitch, repair, routing.
include flow/scan.mk
include flow/backend.mk

# -----------------------------------------------------------------------------
# Check tests: every check must fail on a damaged input
# -----------------------------------------------------------------------------

FAULTS := $(BUILD)/faults
PLATFORM_FAULTS := extra_via_removed width_changed m8_kept via_rc_kept rc_value_changed rcx_table_changed rcx_level_kept

# fault=item: the check item (a regular expression, dots for spaces) that
# must fail on the fault
FLOORPLAN_FAULTS := macro_overlap=macro.overlap macro_orientation=macro.P0.*orientation.R90 \
	macro_off_grid=macro.L3.*off.the.M4.tracks pin_side=pin.sides halo_intrusion=macro.halos \
	loose_supply=supply.pins.connected
CI_LAYOUT_FAULTS := macro_overlap=macros macro_off_grid=macros loose_supply=supply.pins.connected
CI_SDC_FAULTS    := no_match=func:.SDC.reads unconstrained=func:.(check_setup|unconstrained.endpoints)

fault_name = $(word 1,$(subst =, ,$(1)))
fault_item = $(word 2,$(subst =, ,$(1)))

# expect_fail NAME ITEM COMMAND: the command must fail, and on that item
expect_fail = if $(3) > $(FAULTS)/$(1).log 2>&1; then echo "selftest: $(1) passed a damaged input"; exit 1; fi; \
	if ! grep -E -m1 "^FAIL +$(2)" $(FAULTS)/$(1).log; then echo "selftest: $(1) failed, but not on $(2)"; exit 1; fi

selftest: $(PLATFORM)/checked $(BUILD)/5_3_placed.odb $(BUILD)/5_1_global_place.odb
	@mkdir -p $(FAULTS)
	$(PYTHON) flow/checks/damage_platform.py $(PLATFORM) $(FAULTS)/platform > /dev/null
	@$(foreach f,$(PLATFORM_FAULTS),$(call expect_fail,platform_$(f),,\
		$(PYTHON) flow/checks/check_platform.py --kit $(KIT) --derived $(FAULTS)/platform/$(f));)
	$(OPENROAD) -no_init -no_splash -exit -python flow/checks/make_faults.py $(BUILD)/5_3_placed.odb $(FAULTS)/layout > /dev/null
	@$(foreach f,$(FLOORPLAN_FAULTS),$(call expect_fail,floorplan_$(call fault_name,$(f)),$(call fault_item,$(f)),\
		$(OPENROAD) -no_init -no_splash -exit -python flow/checks/check_floorplan.py $(FAULTS)/layout/$(call fault_name,$(f)).odb \
		--netlist $(NETLIST));)
	@$(foreach f,$(CI_LAYOUT_FAULTS),$(call expect_fail,ci_$(call fault_name,$(f)),$(call fault_item,$(f)),\
		MODE=func INPUT=$(FAULTS)/layout/$(call fault_name,$(f)).odb OUTPUT=$(FAULTS)/ci_$(call fault_name,$(f)).txt \
		$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/checks/ci_checks.tcl);)
	sed -e '$$a set_false_path -hold -from [get_ports coef_data_missing]' $(SDC_FUNC) > $(FAULTS)/func_no_match.sdc
	sed -e '/set_output_delay.*pix_outputs/d' $(SDC_FUNC) > $(FAULTS)/func_unconstrained.sdc
	@$(foreach f,$(CI_SDC_FAULTS),$(call expect_fail,ci_sdc_$(call fault_name,$(f)),$(call fault_item,$(f)),\
		MODE=func SDC_FUNC=$(FAULTS)/func_$(call fault_name,$(f)).sdc INPUT=$(BUILD)/5_1_global_place.odb OUTPUT=$(FAULTS)/ci_sdc_$(call fault_name,$(f)).txt \
		$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/checks/ci_checks.tcl);)
	@echo "selftest: every check failed on its damaged input"

# damaged copies of the hand-off views: a pin on the wrong edge, an M8
# obstruction and a setup arc 20 ps late
VIEW_FAULTS := pin_side=lef.pin.sides m8_shape=lef.no.shape.above.M7 arc_shift=model.slow.setup

view-selftest: $(HANDOFF_VIEWS) $(HANDOFF)/model.sdc $(VIEW_BLOCK) $(PLATFORM)/checked
	@mkdir -p $(FAULTS)
	$(PYTHON) flow/checks/damage_views.py $(HANDOFF) $(FAULTS)/views > /dev/null
	@$(foreach f,$(VIEW_FAULTS),$(call expect_fail,views_$(call fault_name,$(f)),$(call fault_item,$(f)),\
		$(call check_view,$(FAULTS)/views/$(call fault_name,$(f)),$(FAULTS)/views/$(call fault_name,$(f))/work));)
	@echo "view-selftest: the view check failed on every damaged view"

# =============================================================================
# Model
# =============================================================================

MODEL_BUILD := build/model

.PHONY: model weight-map cases cycles tolerance model-test cases-check

model: weight-map cases cycles model-test

weight-map:
	$(PYTHON) model/weight_map.py --package rtl/weight_map_pkg.sv

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

cycles:
	@mkdir -p $(MODEL_BUILD)
	$(PYTHON) model/cycle_model.py --out $(MODEL_BUILD)/cycles.txt

tolerance:
	@mkdir -p $(MODEL_BUILD)
	$(PYTHON) model/yatton_model.py | tee $(MODEL_BUILD)/model_report.txt

model-test:
	for test in model/test_*.py; do $(PYTHON) $$test || exit 1; done

# the committed vectors and weight map equal what the generators write now
cases-check:
	rm -rf $(MODEL_BUILD)/cases
	$(PYTHON) model/gen_cases.py --out $(MODEL_BUILD)/cases > /dev/null
	diff -r $(MODEL_BUILD)/cases tests/cases
	$(PYTHON) model/weight_map.py --package $(MODEL_BUILD)/weight_map_pkg.sv > /dev/null
	diff $(MODEL_BUILD)/weight_map_pkg.sv rtl/weight_map_pkg.sv
	$(PYTHON) model/gen_constants.py $(MODEL_BUILD)/butterfly_constants_pkg.sv
	diff $(MODEL_BUILD)/butterfly_constants_pkg.sv rtl/butterfly_constants_pkg.sv

# =============================================================================
# Test: what CI runs on every landing
# =============================================================================

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 12
CONFIG       := signoff/yatton_idct.toml

.PHONY: test test-bench test-function test-early

# The bench runs first and alone, so that its run time (40 s for all runs
# together, by the specification) is measured on an otherwise idle machine;
# beside the synthesis and the mutant runs it took 73 s (commit 9844789).
test:
	$(SIGNOFF) lock
	$(MAKE) --no-print-directory model-test cases-check tolerance
	$(MAKE) --no-print-directory test-bench
	$(MAKE) --no-print-directory -j2 test-function ci
	$(MAKE) --no-print-directory test-early
	@echo "test: every step passed"

test-bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/ci-bench

test-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci-function

test-early: $(CI_DB)
	$(SIGNOFF) run $(CONFIG) --early $(CI_DB) --out build/signoff/ci-early

# =============================================================================
# Sign-off: the build to GDS, the project's own checks, then the command
# =============================================================================

.PHONY: signoff signoff-run own-checks

OWN_CHECKS := checks final_check clock_check scan-shift scan-shift-final four-state scan-selftest selftest \
	view_check view-selftest
own-checks: $(OWN_CHECKS)

# The whole run. Every flow stage appends its time and peak memory to
# $(LOGS)/times.txt (back end stages to $(BACK_LOGS)/times.txt), and so do
# the command, each project check and the whole target, which also records
# the machine's peak memory in use. The command writes each check's time
# to its report.json.
signoff:
	@mkdir -p $(LOGS)
	@$(MEASURE) --system $(LOGS)/times.txt -- $(MAKE) --no-print-directory signoff-run; \
	status=$$?; tail -n 1 $(LOGS)/times.txt; exit $$status

# Both parts run side by side, the project's checks one after the other into
# their own log; either one failing fails the target. The command reads this
# build folder's views; SIGNOFF_RECORD=--record also writes its figures to
# runs/signoff.csv.
SIGNOFF_RECORD ?=
signoff-run: gds
	@mkdir -p $(REPORTS)
	{ status=0; for check in $(OWN_CHECKS); do \
	    $(MEASURE) $(LOGS)/times.txt own:$$check -- $(MAKE) --no-print-directory -k $$check || status=1; \
	  done; exit $$status; } > $(REPORTS)/own_checks.log 2>&1 & checks=$$!; \
	status=0; \
	$(MEASURE) $(LOGS)/times.txt signoff -- \
	    $(SIGNOFF) run $(CONFIG) -D flow=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff || status=1; \
	wait $$checks || { status=1; echo "signoff: a project check failed, see $(REPORTS)/own_checks.log"; }; \
	grep -E "^(own:|signoff )" $(LOGS)/times.txt | tail -n 20; \
	tail -n 5 $(REPORTS)/own_checks.log; \
	exit $$status

# shell settings for running a stage script by hand: eval "$$(make -s env)"
ENV_VARS := TOP KIT BUILD PLATFORM THREADS TECH_LEF SET_RC RCX_RULES MACRO_LEFS MACRO_LIBS CELL_LEFS SLOW_LIBS \
	FAST_LIBS NETLIST DONT_USE_CELLS CORE_WIDTH CORE_HEIGHT CORE_UTILIZATION CORE_ASPECT PLACE_DENSITY \
	GPL_TIMING_DRIVEN MIN_ROUTING_LAYER MAX_ROUTING_LAYER SDC_FUNC SDC_SHIFT
env:
	@$(foreach v,$(ENV_VARS),echo "export $(v)='$(strip $($(v)))'";)

clean-flow:
	rm -rf $(BUILD)/*.odb $(STAMPS) $(REPORTS) $(LOGS)

FORCE:
