# -----------------------------------------------------------------------------
# backend.mk : clock tree, routing, fill, final views and GDS
# -----------------------------------------------------------------------------
# Included by the Makefile after its placement stages. PLACED and BACK let
# the stages run from a copy of the placed database into another folder.

PLACED ?= $(BUILD)/5_3_placed.odb
BACK   ?= $(BUILD)
KLAYOUT ?= klayout
STA     ?= sta

BACK_STAMPS  := $(BACK)/stamps
BACK_LOGS    := $(BACK)/logs
BACK_REPORTS := $(BACK)/reports

# =============================================================================
# Settings by stage
# =============================================================================

# clock tree: the macros' clock leads their registers by this much
export MACRO_LEAD_PS           ?= 40
export CTS_MACRO_END_BUFFER    ?= 12f
export CTS_BALANCE_ROUNDS      ?= 5
export CTS_BALANCE_GATES       ?= 0
# Run 21's two worst clock pins (61.56 ps at TT against 60) hung on ICGx5
# gates with 24 registers over 20.0 x 15.4 um and 32 over 10.6 x 14.8 um.
# A linear fit of run 21's extracted TT slew per ICGx5 gate (registers and
# span, plus its largest miss of 24 ps) bounds run 21's worst gate at
# 65.6 ps and, on the tree stage of this limit (364 more gates), the worst
# at 55.7 ps (runs/22_whole_run.rst, section 1).
export CTS_GATE_FANOUT         ?= 20
# Run 20's worst clock pins (133.06 ps at TT against 60) were registers of
# gate clones that drove 12 to 24 registers over 35 to 40 um; on run 20's
# extracted wires no gate of 20 um span or less had a pin over 48 ps, and
# 11 of the 13 gates with pins over 60 ps spanned 30 to 40 um.
# Runs 21 and 22 split by a 20 um span; from run 23 a cluster is split by
# the bound of its TT clock slew (flow/cts.tcl, split_sinks): on run 22's
# placement 3,754 gates instead of 4,962 (371 um2 less), worst bound
# 57.8 ps, and setup at the repaired tree -36.1 ps instead of -63.2 ps
# (runs/22_whole_run.rst, section 7).
export CTS_GATE_SPAN_UM        ?= 0
export CTS_GATE_BOUND_PS       ?= 58
export CTS_GATE_PERIMETER_UM   ?= 40
# Every gate is a sink of the register tree and drives its registers
# itself, the ungated registers of each tree net get a leaf buffer, and
# gates and leaf buffers are sized for one delay (run 16, trial F). Run
# 14's tree had CTS_GATED_SUBTREES = 1, CTS_GATE_CELL and CTS_LEAF_BUFFER
# empty, CTS_LAST_STAGE_PS = 0, CTS_GATE_SPAN_UM = 0, CTS_BUFFER_VT = L and
# CTS_BUFFER_SIZES = 4 6f 8 12f.
export CTS_GATE_CELL           ?= ICGx4_ASAP7_75t_SL
export CTS_GATED_SUBTREES      ?= 0
export CTS_LEAF_BUFFER         ?= BUFx6f_ASAP7_75t_SL
export CTS_LAST_STAGE_PS       ?= 24
# Sizes that the last stage offers, gates (ICGxN) and leaf buffers (BUFxN).
# Run 20's stage made 1,951 of 2,512 gates ICGx8DC, whose CLK pin (5.9 fF
# against 2.2) loaded the cluster buffers and whose area (0.70 um2 against
# 0.32 for ICGx5) cost utilization; its three V1.S.2 markers stood where
# ICGx8DC clones met in adjacent rows. The gates now stop at ICGx5.
export CTS_LAST_STAGE_GATES    ?= 2 3 4 5
export CTS_LAST_STAGE_BUFFERS  ?= 4 6f 8 12f 16f
export CTS_LAST_STAGE_ALIGN    ?= 0
# The port trunk, the macro end buffers, buffers 80 um apart, the sized
# cluster stage and cluster buffers for direct sinks are run 18's trial E.
# Run 16's tree had CTS_PORT_TRUNK = 0, CTS_MACRO_END_BUFFER and
# CTS_CLUSTER_BUFFER empty, CTS_BUFFER_DISTANCE_UM = 0, CTS_CLUSTER_ALIGN =
# 0, CTS_CLUSTER_DIRECT = 0 and CTS_BALANCE_ROUNDS = 3.
export CTS_CLUSTER_ALIGN       ?= 1
export CTS_CLUSTER_DIRECT      ?= 1
export CTS_PORT_TRUNK          ?= 1
# clock buffers, the largest of them at the root
export CTS_BUFFER_VT           ?= SL
export CTS_BUFFER_SIZES        ?= 4 6f 8 12f 16f
export CTS_BUFFER_DISTANCE_UM  ?= 80
export CTS_CLUSTER_SIZE        ?= 0
export CTS_CLUSTER_DIAMETER_UM ?= 50
export CTS_CLUSTER_BUFFER      ?= 16f
CLOCK_LIMITS := flow/checks/clock_tree.toml

# repair after the tree, both corners
export SETUP_MARGIN_PS ?= 0
export HOLD_MARGIN_PS  ?= 15
# Setup repair after the tree covers the worst endpoints only, because a
# pass over all 15,000 failing endpoints of the first full run took hours.
export REPAIR_TNS_PCT  ?= 5
export REPAIR_MAX_PASSES ?= 8
export SETUP_REPAIR ?= 1

# routing
# With 0.3 on M2 and 0.2 above, M2 and M3 carried 45% of their global
# capacity and the detailed router's first pass took over two hours with
# 36,000 violations at 60%. Derating M2 and M3 harder moves the global
# routes up to M4 to M6, which had 75% or more to spare.
export GRT_ADJUST_M2     ?= 0.65
export GRT_ADJUST_M3     ?= 0.50
export GRT_ADJUST        ?= 0.15
# Setup and hold repair on the global routes (flow/global_route.tcl)
export GRT_REPAIR        ?= 1
# After repair_design, each data net with a standard-cell load over the
# library's 320 ps less this margin gets a buffer at those loads
# (flow/load_slew.tcl); "off" skips it. Run 19 left one such net (443 ps at
# its far loads on the global routes, 343 ps in sign-off after routing).
export LOAD_SLEW_MARGIN_PCT ?= 20
export LOAD_SLEW_LIMIT_PS   ?= 320
export LOAD_SLEW_BUFFER     ?= BUFx4f_ASAP7_75t_L
# Detailed routing stops after the pass of this number, or sooner when no
# violation is left; the router counts its passes from 0. On run 17's global
# routes (12 threads) the first pass took 39 min and left 57,469
# violations, and the repair passes took them to 9,303, 6,902, 267 and 17
# in 46, 28, 18 and 2 min, then to 4 that later passes did not clear.
export DRT_END_ITERATION ?= 20
# ECO_REPAIR = 1 moves the cells of failing setup paths to a faster Vt of
# the same footprint and leaves every wire in place. ECO_REPAIR = 2 buffers
# and resizes, then routes the touched nets again in a few passes; on run 18
# its router took up the whole design and stopped on DRT-1231. ECO_REPAIR = 0
# passes the final database through unchanged.
export ECO_REPAIR ?= 1
# ECO_REPAIR = 1 also moves one cell of each path that misses hold at the
# fast corner, a data path cell or the launching flop, to a slower Vt, where
# the setup slack through it (and at a flop's D pin) is at least
# ECO_HOLD_SETUP_GUARD_PS; "off" skips it. On run 19 it moved 77 cells in
# two rounds and took hold at the fast corner from -6.8 to 0.0 ps in the
# flow's report, with setup unchanged.
export ECO_HOLD_SETUP_GUARD_PS ?= 40
export ECO_DRT_END_ITERATION ?= 3

# fill and stream
# Decaps fill the wide gaps: with fillers alone, run 12 took 1.25 million
# of them, which the GDS and its decks carry as instances. The placer fills
# next to each cell with its own Vt, so every Vt has the whole list.
export FILL_CELLS := $(foreach vt,L R SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(vt)))
export CELL_GDS   := $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

BACK_COMMON := flow/common.tcl flow/corners.tcl $(PLATFORM)/checked

# =============================================================================
# Stages
# =============================================================================

.PHONY: cts cts_repaired global_route detail_route fill final gds eco clock_check clock_check_global final_check congestion backend handoff view_check

# stage name, script, input, other inputs, settings
define backend_stage
$(BACK_STAMPS)/$(1): $(3) $(PLATFORM)/checked FORCE
	$$(STAMP) $$@ $(2) $(3) $(BACK_COMMON) $(4) -- $(5)

$(BACK)/$(1).odb: $(BACK_STAMPS)/$(1)
	@mkdir -p $(BACK_LOGS) $(BACK_REPORTS)
	@INPUT=$(3) OUTPUT=$$@ $(MEASURE) $(BACK_LOGS)/times.txt $(1) -- \
	    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(2) 2>&1 | tee $(BACK_LOGS)/$(1).log > /dev/null; \
	tail -n 1 $(BACK_LOGS)/times.txt
	@test -f $$@
endef

$(eval $(call backend_stage,6_1_cts,flow/cts.tcl,$(PLACED),$(SDC_FUNC) flow/clock_taps.tcl,$(MACRO_LEAD_PS) $(CTS_MACRO_END_BUFFER) $(CTS_BALANCE_ROUNDS) $(CTS_BALANCE_GATES) $(CTS_GATE_FANOUT) $(CTS_GATE_SPAN_UM) $(CTS_GATE_BOUND_PS) $(CTS_GATE_PERIMETER_UM) $(CTS_GATE_CELL) $(CTS_GATED_SUBTREES) $(CTS_BUFFER_VT) $(CTS_BUFFER_SIZES) $(CTS_BUFFER_DISTANCE_UM) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER_UM) $(CTS_CLUSTER_BUFFER) $(CTS_PORT_TRUNK) $(CTS_LEAF_BUFFER) $(CTS_LAST_STAGE_PS) $(CTS_LAST_STAGE_GATES) $(CTS_LAST_STAGE_BUFFERS) $(CTS_LAST_STAGE_ALIGN) $(CTS_CLUSTER_ALIGN) $(CTS_CLUSTER_DIRECT)))
$(eval $(call backend_stage,6_2_cts_repaired,flow/repair_timing.tcl,$(SCAN_DB),$(SDC_FUNC),$(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS) $(REPAIR_TNS_PCT) $(REPAIR_MAX_PASSES) $(SETUP_REPAIR)))
$(eval $(call backend_stage,7_1_global_route,flow/global_route.tcl,$(BACK)/6_2_cts_repaired.odb,$(SDC_FUNC) flow/load_slew.tcl,$(GRT_ADJUST_M2) $(GRT_ADJUST_M3) $(GRT_ADJUST) $(MAX_ROUTING_LAYER) $(GRT_REPAIR) $(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS) $(REPAIR_TNS_PCT) $(REPAIR_MAX_PASSES) $(LOAD_SLEW_MARGIN_PCT) $(LOAD_SLEW_LIMIT_PS) $(LOAD_SLEW_BUFFER)))
$(eval $(call backend_stage,7_2_detail_route,flow/detail_route.tcl,$(BACK)/7_1_global_route.odb,,$(DRT_END_ITERATION) $(MAX_ROUTING_LAYER)))
$(eval $(call backend_stage,8_filled,flow/fill.tcl,$(BACK)/7_2_detail_route.odb,,$(FILL_CELLS)))
$(eval $(call backend_stage,9_final,flow/final.tcl,$(BACK)/8_filled.odb,$(SDC_FUNC) $(RCX_RULES),))
$(eval $(call backend_stage,eco,flow/eco.tcl,$(BACK)/9_final.odb,$(SDC_FUNC) $(RCX_RULES) $(BACK)/9_final.spef,$(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS) $(REPAIR_MAX_PASSES) $(REPAIR_TNS_PCT) $(ECO_REPAIR) $(ECO_DRT_END_ITERATION) $(ECO_HOLD_SETUP_GUARD_PS)))

cts:          $(BACK)/6_1_cts.odb
cts_repaired: $(BACK)/6_2_cts_repaired.odb
global_route: $(BACK)/7_1_global_route.odb
detail_route: $(BACK)/7_2_detail_route.odb
fill:         $(BACK)/8_filled.odb
final:        $(BACK)/9_final.odb
gds:          $(BACK)/eco.gds
eco:          $(BACK)/eco.odb
backend:      gds clock_check

# -----------------------------------------------------------------------------
# Stream
# -----------------------------------------------------------------------------

$(BACK_STAMPS)/gds: $(BACK)/eco.odb FORCE
	$(STAMP) $@ flow/write_gds.py $(BACK)/eco.def $(TECH_LEF) -- $(CELL_GDS)

$(BACK)/eco.gds: $(BACK_STAMPS)/gds
	@$(MEASURE) $(BACK_LOGS)/times.txt gds -- \
	    $(KLAYOUT) -zz -r flow/write_gds.py -rd def_file=$(BACK)/eco.def -rd gds_file=$@ -rd top=$(TOP) \
		2>&1 | tee $(BACK_LOGS)/gds.log; \
	tail -n 1 $(BACK_LOGS)/times.txt
	@test -f $@

# -----------------------------------------------------------------------------
# Clock tree check
# -----------------------------------------------------------------------------

# after repair on placement estimates, and on the routed parasitics
clock_check: $(BACK_REPORTS)/clock_tree.txt $(BACK_REPORTS)/clock_tree_final.txt

$(BACK_REPORTS)/clock_tree.txt: $(BACK)/6_2_cts_repaired.odb flow/checks/check_clock_tree.py $(CLOCK_LIMITS)
	@mkdir -p $(BACK_REPORTS)
	$(OPENROAD) -no_init -no_splash -exit -python flow/checks/check_clock_tree.py $< --limits $(CLOCK_LIMITS) \
		--report $(BACK_REPORTS)/clock_tree_table.txt | tee $@.log
	mv $@.log $@

$(BACK_REPORTS)/clock_tree_final.txt: $(BACK)/9_final.odb flow/checks/check_clock_tree.py $(CLOCK_LIMITS)
	$(OPENROAD) -no_init -no_splash -exit -python flow/checks/check_clock_tree.py $< --limits $(CLOCK_LIMITS) \
		--spef $(BACK)/9_final.spef --report $(BACK_REPORTS)/clock_tree_final_table.txt | tee $@.log
	mv $@.log $@

# on the global routes' parasitics
clock_check_global: $(BACK_REPORTS)/clock_tree_global.txt

$(BACK_REPORTS)/clock_tree_global.txt: $(BACK)/7_1_global_route.odb flow/checks/check_clock_tree.py $(CLOCK_LIMITS)
	$(OPENROAD) -no_init -no_splash -exit -python flow/checks/check_clock_tree.py $< --limits $(CLOCK_LIMITS) \
		--spef $(BACK_REPORTS)/global_route_slow.spef --report $(BACK_REPORTS)/clock_tree_global_table.txt | tee $@.log
	mv $@.log $@

# -----------------------------------------------------------------------------
# Floorplan, grid, Vt and scan targets on the sign-off database
# -----------------------------------------------------------------------------

final_check: $(BACK_REPORTS)/final_floorplan_check.txt

$(BACK_REPORTS)/final_floorplan_check.txt: $(BACK)/eco.odb flow/checks/check_floorplan.py signoff/yatton_idct.toml
	@mkdir -p $(BACK_REPORTS)
	$(OPENROAD) -no_init -no_splash -exit -python flow/checks/check_floorplan.py $< --netlist $(NETLIST) | tee $@.log
	mv $@.log $@

# -----------------------------------------------------------------------------
# Congestion map, when global routing left overflow
# -----------------------------------------------------------------------------

congestion:
	$(OPENROAD) -no_init -no_splash -exit -python flow/checks/congestion_map.py \
		$(BACK)/7_1_global_route_congested.odb $(BACK_REPORTS)/congestion.rpt

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# GDS, LEF abstract, netlist, parasitics, the two modes' SDC and a timing
# model at each corner, all of the database that sign-off reads.

HANDOFF := $(BACK)/handoff
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(TOP),.gds .lef .v .spef _slow.lib _fast.lib) \
	$(HANDOFF)/func.sdc $(HANDOFF)/shift.sdc
# beside the views: the script that derives the seven-layer stack, the run
# records, and a manifest of every file with its SHA-256 and the commit
HANDOFF_RECORDS := $(HANDOFF)/derive_platform.py $(HANDOFF)/runs.rst $(HANDOFF)/signoff.csv

handoff: $(HANDOFF)/MANIFEST.txt

$(HANDOFF)/derive_platform.py: flow/derive_platform.py
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/runs.rst: runs/README.rst
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/signoff.csv: runs/signoff.csv
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/MANIFEST.txt: $(HANDOFF_VIEWS) $(HANDOFF_RECORDS) FORCE
	{ echo "# Generated by flow/backend.mk (make handoff): the hand-off files, their SHA-256,"; \
	  echo "# and the commit of the repository that built them."; \
	  echo "commit $$(git rev-parse HEAD 2>/dev/null || echo unknown)$$(git diff --quiet HEAD 2>/dev/null || echo ' (modified)')"; \
	  cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_VIEWS) $(HANDOFF_RECORDS)); } > $@.tmp
	mv $@.tmp $@

$(BACK_STAMPS)/handoff_views: $(BACK)/eco.odb $(PLATFORM)/checked FORCE
	$(STAMP) $@ flow/handoff_views.tcl $(BACK)/eco.odb $(BACK_COMMON) $(RCX_RULES)

$(HANDOFF)/$(TOP).lef: $(BACK_STAMPS)/handoff_views
	@mkdir -p $(HANDOFF) $(BACK_LOGS)
	INPUT=$(BACK)/eco.odb OUTPUT=$@ $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit \
		flow/handoff_views.tcl 2>&1 | tee $(BACK_LOGS)/handoff_views.log > /dev/null
	@test -f $@ && test -f $(HANDOFF)/$(TOP).spef

$(HANDOFF)/$(TOP).spef: $(HANDOFF)/$(TOP).lef
	@test -f $@

# write_timing_model counts the input ports' driving cell into every arc,
# so the models are written from a copy of func.sdc without it.
$(HANDOFF)/model.sdc: $(SDC_FUNC)
	@mkdir -p $(HANDOFF)
	{ echo "# Generated by flow/backend.mk from $(SDC_FUNC) without set_driving_cell, for the timing models."; \
	  grep -v '^set_driving_cell' $<; } > $@

$(HANDOFF)/$(TOP)_%.lib: $(HANDOFF)/$(TOP).spef $(HANDOFF)/model.sdc flow/handoff_lib.tcl flow/common.tcl
	HANDOFF_CORNER=$* HANDOFF_SPEF=$(HANDOFF)/$(TOP).spef HANDOFF_SDC=$(HANDOFF)/model.sdc \
	INPUT=$(BACK)/eco.odb OUTPUT=$@ $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit \
		flow/handoff_lib.tcl 2>&1 | tee $(BACK_LOGS)/handoff_$*.log > /dev/null
	@test -f $@

$(HANDOFF)/$(TOP).gds: $(BACK)/eco.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(TOP).v: $(BACK)/eco.odb
	@mkdir -p $(HANDOFF)
	cp $(BACK)/eco.v $@

$(HANDOFF)/%.sdc: constraints/%.sdc
	@mkdir -p $(HANDOFF)
	cp $< $@

# -----------------------------------------------------------------------------
# Hand-off view check
# -----------------------------------------------------------------------------
# The LEF abstract against the netlist's ports, the pin plan and the layer
# stack, and each timing model against the block's own port timing on the
# hand-off netlist and parasitics (flow/checks/check_views.py).

# The check runs beside the sign-off command in make signoff.
VIEW_THREADS ?= 2
VIEW_SPEF    ?= $(HANDOFF)/$(TOP).spef
VIEW_REPORTS := $(BACK_REPORTS)/views
VIEW_BLOCK   := $(VIEW_REPORTS)/block_slow.txt $(VIEW_REPORTS)/block_fast.txt

# check_view FOLDER WORK: the check on one hand-off folder
check_view = $(OPENROAD) -no_init -no_splash -exit -python flow/checks/check_views.py $(1) --tech-lef $(TECH_LEF) \
	--block slow=$(VIEW_REPORTS)/block_slow.txt --block fast=$(VIEW_REPORTS)/block_fast.txt \
	--sta $(STA) --threads $(VIEW_THREADS) --work $(2)

view_check: $(BACK_REPORTS)/view_check.txt

$(VIEW_REPORTS)/block_%.txt: $(HANDOFF)/$(TOP).v $(VIEW_SPEF) $(HANDOFF)/model.sdc flow/checks/view_timing.tcl
	@mkdir -p $(@D)
	VIEW_LIBS="$(if $(filter slow,$*),$(SLOW_LIBS),$(FAST_LIBS)) $(MACRO_LIBS)" VIEW_NETLIST=$(HANDOFF)/$(TOP).v \
	VIEW_TOP=$(TOP) VIEW_SDC=$(HANDOFF)/model.sdc VIEW_SPEF=$(VIEW_SPEF) OUTPUT=$@.part \
		$(STA) -threads $(VIEW_THREADS) -no_init -no_splash -exit flow/checks/view_timing.tcl > $(@D)/block_$*.log 2>&1
	mv $@.part $@

$(BACK_REPORTS)/view_check.txt: $(HANDOFF_VIEWS) $(HANDOFF)/model.sdc $(VIEW_BLOCK) $(PLATFORM)/checked \
		flow/checks/check_views.py flow/checks/view_timing.tcl flow/checks/check_floorplan.py
	$(call check_view,$(HANDOFF),$(VIEW_REPORTS)/model) | tee $@.log
	mv $@.log $@
