..  ----------------------------------------------------------------------------
..  README.rst : table of the runs
..  ----------------------------------------------------------------------------

================
Yatton-IDCT runs
================

1. Table of runs
================

Each run that decided something is listed below. Timing is at the slow
corner in ``func`` mode with 5% OCV, 10% on the macros and the specification's
uncertainties; hold is at the fast corner. Before the clock tree, clocks are
ideal. Wires are estimated from placement, or from the global routes where
the stage reached is global routing, so every figure here is an estimate.
Cell area excludes the 19 macros (40,563 um2).

.. table:: Runs

   ===  ============================  ==============  ========  ============  ========  ========  ======  ==========  ===========
   Run  Design                        Stage reached   WNS ps    TNS ns        Hold ps   Overflow  DRC     Cells       Area um2
   ===  ============================  ==============  ========  ============  ========  ========  ======  ==========  ===========
   01   stand-in top                  placement       -273.7    -36.5         +20.6     --        --      43,005      4,312
   02   full RTL, first mapping       placement       -469.9    -2,790.7      +30.5     --        --      218,686     28,633
   03   full RTL, restructuring map,  placement       -709.7    -1,458.6      +30.7     --        --      224,499     29,833
        SLVT offered
   04   full RTL, restructuring map,  placement       -479.7    -2,733.7      +30.6     --        --      224,297     29,619
        LVT and RVT only
   05   run 04 through the tree,      global route    -596.4    -3,890.3      -45.8     0         --      231,172     32,170
        hold repair only
   06a  frozen RTL, outline of 04     placement       -146.2    -14.4         +30.5     --        --      217,687     29,045
   06b  frozen RTL, frozen outline    global route    -129.5    -38.4         -41.6     0         --      224,784     31,641
   06c  06b, M2 and M3 derated        global route    -202.1    -45.9         -30.1     0         --      224,784     31,641
        harder in global routing
   07a  pre-add and load selects      placement       -257.0    -14.6         +30.5     --        --      210,669     28,726
        registered, frozen outline
   07b  07a with copy by write hit,   placement       -160.0    -7.1          +30.6     --        --      211,314     29,211
        index mask in a flop
   08   read selects registered,      placement       -22.2     -0.1          +30.6     --        --      203,845     28,610
        channels without rows
   09   07b's RTL, weight pin         global route    -1,769.9  -1,894.0      -608.8    0         --      219,355     31,778
        channels without rows
   10   09 with clock gate clones,    repair after    -235.2    -12.2         +2.9      3,848     --      215,681     31,655
        10 um stack channel           tree
   11   08's RTL, clones, 30 um       repair after    -178.2    -3.3          +9.2      3,133     --      210,750     31,033
        stack channel                 tree
   12   08's RTL, clones, east        global route    -218.3    -12.7         -10.7     0         --      209,739     30,906
        stack by the pixel store
   13   12 with a registered core     global route    -52.3     -8.5          -5.2      0         --      210,566     31,068
        reset in every unit
   14   13, router's first pass       detailed route  -52.3     -8.5          -5.2      0         --      210,566     31,068
        alone                         (stopped at
                                      50%)
   15   14's global routes, Pad       detailed route  -46.2     -2.1          -15.7     0         71,178  210,566     31,068
        tracks on M7's pattern        (first pass),
                                      GDS
   16   14's placement, gates on the  global route    -42.8     -2.7          +3.1      0         --      201,608     --
        register tree (trial F)
   17   16 routed, router's first     detailed route  -27.4     -2.7          -1.5      0         57,469  201,608     30,798
        pass in 39 min, GDS           (first pass),
                                      GDS
   17r  17's global routes, 64        detailed route  -26.9     -2.1          -2.1      0         4       201,608     30,798
        router passes                 (64 passes),
                                      GDS
   18   new synthesis, parted banks,  detailed route  +0.6      0.0           +3.9      0         0       205,535     32,050
        repair at global route, Vt    (9 passes),
        swap ECO                      ECO, GDS
   19   signals on M2 to M6, M7       detailed route  +1.5      0.0           -6.8      0         0       206,524     32,131
        straps 0.608 um, tree trial   (8 passes),
        E, Vt swap ECO                ECO, GDS
   20   run 19 from its tree, far-    detailed route  +0.2      0.0           -0.0      0         0       206,526     32,131
        load slew buffers at global   (9 passes),
        routing                       ECO, GDS
   21   19's placement, gate clones   detailed route  +0.2      0.0           +2.9      0         0       209,544     32,211
        by a 20 um span, no ICGx8DC   (9 passes),
                                      ECO, GDS
   22   whole make signoff, clean     detailed route  -20.9     -0.3          +5.5      0         0       208,947     32,280
        clone, gate fanout 20         and sign-off
   23   port repairs, weight port     detailed route  +6.5      0.0           +3.3      0         0       204,642     30,676
        load flops, slew-bound        and sign-off
        clones, whole make signoff
   ===  ============================  ==============  ========  ============  ========  ========  ======  ==========  ===========

Runs 07a and 07b are placement trials of RTL changes after the freeze
(commits ``cc26397`` to ``d6cf4bd``, see 07_preadd_select.rst); the
pre-add and load paths left the critical list, and the worst paths moved
to units that the changes do not touch.

Run 08 is the placement trial of the registered read selects (commits
``7910522`` to ``e155125``, see Run 08: registered read selects) on the
floorplan of commit ``b5186a4``, whose weight store pin channels have no
rows below their mouths. Its figures are those of commit ``e155125`` (trial
08d). The RTL of run 07b placed on that floorplan gave -398.1 ps and -8.5 ns
(trial 08r), on the weight parity.

Run 09 took run 07b's RTL through the flow with the weight store pin
channels kept for routing (commit ``b5186a4``). Its global routes needed 18
extra passes and closed with detours over the east transpose stack, which
wrecked timing, and its detailed routing was stopped at 80% of the first
pass (09_routing_channels.rst). Runs 10 and 11 stopped after repair; their
overflow is that of a trial with three extra global routing passes on the
repaired database. Run 10 adds clock gate clones and a 10 um channel
through each transpose stack (10_gate_clones.rst), run 11 the RTL of run 08
and a 30 um channel (11_transpose_channel.rst). Run 12 puts the east
transpose stack back to back with the pixel store, so that the lanes sit in
the crossbar channel (commit ``0383527``, 12_crossbar_channel.rst); it
reached global routing with no overflow after six extra passes.

Run 13 takes the RTL of commit ``05d504c``, in which every unit registers
its own copy of the core reset, through run 12's flow (commit ``ed353a6``,
see 13_unit_reset.rst). The reset paths left the critical list: setup is
-21.2 ps after repair and -52.3 ps at global routing. Its cell count and
area after repair were not read before this table was written.

Run 14 repeats run 13 (same RTL, same figures to global routing) with the
detailed router set to its first pass alone (commit ``c8981b8``). On the
machine of that run the router took 2.1 times run 13's time to reach 40%
of its workers, and it was stopped at 50% after 63 minutes with 23,132
violations (14_router_time.rst). The same record lists the stand-in test
of the post-route stages and the clock gate span trial.

Run 15 takes run 14's global routes through the router's first pass with
the Pad tracks on M7's pattern (commit ``e12590b``), then fill, the final
views, the ECO stage (switched off) and the GDS (15_routed.rst). Its WNS,
TNS and hold are the final stage's own report on the extracted routed
wires, before any repair on the routed database, and its DRC column is the
router's count after the first pass.

Run 16 builds the core_clk tree again on run 14's placement, with every
clock gate a sink of the one register tree, leaf buffers ahead of the
ungated registers, a last stage sized for one delay and SLVT tree buffers
(commits ``45259e6`` to ``06e4a7a``, 16_clock_tree.rst). Its trial F,
now the flow's default, passes the register skew limit (56.4 ps) and
reaches global routing with no overflow; insertion (405.8 to 462.3 ps) and
the gated branch spread (50.3 ps) still miss. It has not been routed in
detail.

Run 17 routes run 16's tree with the flow of commit ``ab29d45``, which logs
every router worker's box and time (17_routed.rst). The router's first pass
took 39 minutes, against 3 h 58 min for run 15 on the same placement, and
left 57,469 violations; its WNS, TNS and hold are the final stage's own
report on the extracted wires. Run 17r took the same global routes through
64 router passes: four violations were left after pass 4 and stayed to the
last pass, all M4 spacing where two stacked 256x128 banks abut; its WNS,
TNS and hold are again the final stage's report (17_routed.rst, section 4).

Run 18 is the first run since run 13 from synthesis to GDS in one go
(flow of commit ``4c4d2eb``), with the synthesis of commit ``f198a84``,
the wider grid straps and the stacked banks parted. The global routing
stage now repairs on the global routes, and the router ended with no
violation after nine passes in 78 minutes. Its WNS, TNS and hold are the
ECO stage's report after the Vt swap; before it the final stage read
-29.8 ps (18_routed.rst). Its DRC column is the router's count; the
sign-off figures are in the same record.

Run 19 takes run 18's synthesis through the back end again with signals
and the clock on M2 to M6, M7 left to four 0.608 um straps in every 20 um,
M6 pairs every 4.32 um, feed lattice H and clock tree trial E (flow of
commits ``b83b175`` to ``6aa9b9e``, 19_routed.rst). The router ended with
no violation after eight passes in 79 minutes, with no wire on M7. Its WNS,
TNS and hold are the ECO stage's report after the Vt swap; before it the
final stage read -37.7 ps, and hold at the fast corner misses by 6.8 ps on
the extracted wires. Its area is the final stage's (72,694 um2 with the
macros).

Run 20 restarts run 19 from its repaired tree with one new step at the end
of global routing, which buffers data nets whose far loads exceed 256 ps of
slew (flow of commit ``65867fc``, 20_routed.rst). Its WNS, TNS and hold are
the ECO stage's report after the Vt swap and the hold step; before them the
final stage read -33.2 ps and -7.0 ps. The router ended with no violation
after nine passes in 78 minutes.

Runs 01 to 04 used the RTL of commit ``2f8910c`` or earlier. Run 05 took
run 04's placed database through the clock tree, scan stitching, hold repair
and global routing while the back-end stages were being brought up (commits
``55eb9b8`` to ``fe70206``, see its record); its detailed routing first
stopped on a router fault and was then left for run 06b. Run 06 is the
RTL frozen at commit ``92702c5``: 06a was placed on run 04's outline, 06b on
the outline fixed at freeze, and 06b went on through the tree, scan, setup
and hold repair and global routing with the flow of commits ``92702c5`` to
``15ffda5``.
After repair and before routing, 06b read -81.2 ps (TNS -14.3 ns) of setup
and -33.7 ps of hold. Run 06c took 06b's repaired database through global
routing again with M2 and M3 derated by 0.65 and 0.5 (commit ``0ccdd0c``).
Detailed routing of 06b's and of 06c's global routes both sat in the
router's first pass for hours, on the weight store macros' pin channels,
and neither has finished, so there is no DRC count yet. The records of the
runs are in this folder (05_first_full_pass.rst, 06_registered_engine.rst
and 06c_routing.rst for the last three).

2. Other runs
=============

.. table:: Function and sign-off runs

   ==================================================  ======================================================
   Run                                                 Result
   ==================================================  ======================================================
   ``signoff run --only lock,design,bench,coverage``   PASS; five bench runs in 148 s, workload 3.874 cycles
                                                       per pixel; lines 99.85%, branches 99.74% (commit
                                                       ``15ffda5``)
   ``signoff run --only mutants``                      PASS, 2 of 2 items, 3 survivors (3, 101 and 102, each
                                                       argued unobservable in tb/README.rst; commit
                                                       ``15ffda5``)
   ``make ci``                                         PASS, 59 items: floorplan, scan flops and both modes'
                                                       constraint checks (commit ``18559e5``)
   scan shift test, run 06b stitched netlist           PASS, 17 chains, 4 loads, no error
   four-state reset test, frozen RTL netlist           PASS, no control output unknown in 760 cycles
   ``signoff run --early`` on CI's database            PASS, 5 checks (commit ``18559e5``)
   ``python3 model/yatton_model.py``                   tolerance PASS: RGB 1.31e-3 max, 1.33e-4 RMS
   ``python3 model/cycle_model.py``                    3.706 cycles per pixel at ``LANES`` = 4, no deadlock
                                                       at 2 to 8
   ``signoff run --only lock,design,bench,coverage,``  lock, design, bench (9 of 9, 177 s on a loaded
   ``mutants,size``                                    machine), coverage and mutants (3 survivors, 2,563 s at
                                                       ``-j 3``) PASS; size open at 187,790 cells against
                                                       150,000 (commit ``0ccdd0c``)
   ``signoff run --only gatesim``                      synthesized netlist: 20 of 20 runs pass (five runs,
                                                       three random starts and all ones), 2,276 s at
                                                       ``-j 2``; final netlist not there, so the check is
                                                       open (commit ``9142d3c``)
   project clock check, run 06b after repair           16 passed, 14 failed: core_clk insertion 506.1 to
                                                       651.7 ps (limit 350), skew 145.6 ps (limit 60), gated
                                                       branch means 520.1 to 648.3 ps, 8 of 19 macros 20 to
                                                       60 ps ahead; apb_pclk passes (skew 4.4 ps)
   project floorplan check, run 06b placed             PASS, 42 items
   project check tests (``make selftest``,             every check failed on its damaged input; four-state
   ``scan-selftest``), four-state reset test           reset test PASS, 760 cycles (commit ``0ccdd0c``)
   ``make test`` (the CI command) on a clean clone     every step passed in 22 minutes with an empty HOME:
   of commit ``7b68be5``                               model tests, lock, design, bench (143 s), coverage,
                                                       mutants, the CI flow and ``signoff run --early``
   ``signoff run --only lock,design,bench``            PASS, 9 of 9 items in 126 s; the five runs took 144 s
                                                       in all (run alone: workload 53.1 s, strategies and the
                                                       stall, reset and frame tests 49.6 s, errors 3.5 s,
                                                       core_reset 3.5 s, registers 1.4 s; commit ``c8981b8``)
   ``signoff run --only gatesim``                      synthesized netlist of the RTL of commit ``05d504c``:
                                                       20 of 20 runs pass, 815 s at ``-j 6``; final netlist
                                                       not there, so the check is open (commit ``9b142b1``)
   ``signoff run --only size``                         open: 178,020 cells against 150,000, buffers and ties
                                                       aside (RTL of commit ``05d504c``, commit ``ef51c6b``)
   .ci/run on a clean clone, empty HOME                every step passed in 20 minutes 21 s: bench 114 s,
                                                       coverage 141 s, mutants 961 s at ``-j 8``, the CI flow
                                                       and ``signoff run --early`` (commit ``ef51c6b``)
   ``signoff run --only bench``                        PASS, 9 of 9 items; the five runs took 158 s in all on
                                                       the shared machine (workload 74.3 s, strategies chain
                                                       74.4 s; commit ``e12590b``, before the bench changes)
   ``signoff run --only lock,design,bench``            PASS, 3 checks; the two bench runs took 39.5 s in all
                                                       (workload 37.9 s, registers 1.6 s; commit ``836e67a``)
   ``signoff run --only coverage``                     PASS, 8 of 8 items; lines 99.86%, branches 99.87%
                                                       (commit ``836e67a``)
   ``signoff run --only mutants``                      PASS, 2 of 2 items; 30 of 30 caught, 19 of 20 in
                                                       control logic, survivor 102 (W4's read-pending flag),
                                                       1,224 s at ``-j 3`` (commit ``836e67a``)
   ``signoff run --only bench``                        PASS, 6 of 6 items; the two runs took 44.2 s in all
                                                       (workload 41.5 s, registers 2.7 s; commit ``836e67a``,
                                                       an hour after the run above)
   ``make signoff`` on run 15 (whole run,              SIGNOFF FAIL after 3 h 35 min: 12 checks pass, size,
   ``ECO_REPAIR=0``, commit ``7181082``)               rtl, routing, drc, lvs, ir, slack, clocks and
                                                       electrical open, sdc fails, the rest only on stale
                                                       pending rows; runs/signoff.csv written (15_routed.rst)
   ``signoff run --only rtl -D stage=1_floorplan``     open: 4 outputs, 14,544 registers differ; the
                                                       difference lies in synthesis, not the back end
   ``signoff run --only rtl -D stage=1_floorplan``     85 of 85 outputs and 31,951 of 31,983 next states
   after the synthesis change                          proved, 32 on random cycles with no difference, in
                                                       1,171 s; only the pending row fails (commit
                                                       ``f198a84``; record "Synthesized netlist against
                                                       the RTL")
   ``signoff run ... -j 12 --record`` on run 23's      SIGNOFF PASS, 27 checks, 8,339 s, at most 30,018 MB in
   database with the netlist of commit ``b7fac73``     use; the first pass of the command on this block
   (the RTL's assertions in func only; the same flat   (23_whole_run.rst, section 8); the project checks were
   connections as run 23's netlist)                    not part of it
   ==================================================  ======================================================

3. History of the runs
======================

This section follows the runs above in order: what each one found and what
changed after it. Each record in this folder gives the details.

The block is one flat level with no partition, so every timing figure is
taken on the whole netlist at once. Timing across a hierarchy of separately
hardened blocks, with their abstract views checked against flat timing, does
not apply here: there is no block view to disagree with.

The RTL was frozen at commit 92702c5. The outline follows from its
synthesized area (doc/specification.rst, section 10.1): core 377.028 x
313.2 um, die 381.348 x 317.52 um. Two changes followed from placed timing
reports after the freeze: the registered pre-add and load selects of
commits cc26397 to d6cf4bd (runs 07a and 07b) and the registered read
selects of commits 7910522 to e155125 (run 08). Each passes the bench,
coverage and mutants. With both, the design places at WNS -22.2 ps (run 08)
and -11.0 ps (run 12) against -185.7 ps for the frozen RTL (run 06b).

Runs 09 to 12 changed the floorplan and the clock tree to get through
routing (runs/README.rst). Detailed routing of runs 06c and 09 ran for hours,
first on workers at the pin edges of facing weight store macros, whose
channels the placer had filled with logic, then over the whole die. The
weight store pin channels now carry routing only (run 09). Over the
transpose stacks only M6 runs east to west, and lanes placed east of them
made global routing overflow there and close with detours that cost over a
nanosecond of setup; the east stack now stands back to back with the pixel
store, so the lanes sit in the crossbar channel between the stacks (run
12). Clock gates that drive more than 32 registers are cloned before the
tree is built, which halved the skew at the registers (runs 10 and 11).

Run 12 reached global routing with no overflow at -218.3 ps of setup; its
worst paths ran from the one synchronized core reset flop to the enables of
about 1,800 clock gates. A third RTL change after the freeze follows from
that report: every unit registers its own copy of the core reset (commit
05d504c, run 13), which passes the bench, coverage and mutants. Run 13
reached global routing with no overflow, -52.3 ps of setup at the slow
corner and -5.2 ps of hold at the fast corner. The clock tree has 193.1 ps
of skew and up to 687.4 ps of insertion against the project limits of 60 ps
and 350 ps. Its detailed routing ended its first pass after 175 minutes
with 71,145 violations and was stopped in the next; no routed database, GDS
or whole sign-off run exists yet.

With M8 and M9 removed, the Pad layer sits right above M7 with no cut
layer between, and the detailed router's track assignment stops with a
segmentation fault on any M7 guide, because it looks up the via to the
layer above. Runs 13 to 18 lifted M7's rect-only and right-way rules in the
database while the router ran, and the router then bent wires on M7 that
the sign-off routing and DRC checks fail. From run 19 on, signals and the
clock route on M2 to M6 and M7 carries only the grid's straps
(flow/common.tcl, specification section 10.3); the rules are lifted only if
the top routing layer has no cut layer above it, which M6 has.

Run 14 (commit c8981b8) repeated run 13 with the detailed router set to
its first pass alone (the router counts its passes from 0). Every stage to
global routing gave run 13's figures exactly. On that run's machine the
router took 2.1 times run 13's time to reach 40% of its workers and was
stopped at 50% after 63 minutes with 23,132 violations, since the first pass
alone would have taken about six hours. The fill, view and GDS stages, which
had not run on this design before, were tried on the global routes as a
stand-in and wrote a GDS; the ECO stage and the extraction of routed wires
were not exercised (runs/14_router_time.rst). A probe on the same global
routes showed that the Pad layer's tracks, which the router needs above M7,
had added a fifth of new lines to its grid; they now take M7's pattern,
which made the first pass about 15% faster from 30% to 40% of its workers,
far from the factor the pass needs.

The same record traces the clock skew: its two ends are two weight port
gates of 22 registers tapped at one point, whose gate and subtree delays
differ by 172 ps, and the ungated registers' 459 leaf buffers spread over
about 80 ps. Splitting every gate whose registers spread over more than
40 um (``CTS_GATE_SPAN_UM``) brought the skew at the tree stage from 193.1 to
139.3 ps; run 16's tree takes it by default.

Run 15 took run 14's global routes through the detailed router's first
pass with the Pad tracks on M7's pattern (flow of commit e12590b). The pass
took 3 h 58 min on 12 threads and left 71,178 violations, most of them
end-of-line keepout and spacing on M2 to M4, densest in the crossbar
channel and below the luma store row where the lanes and the input writer
sit. Fill, the final views with extraction of the routed wires, the ECO
stage (switched off) and the GDS then ran for the first time on a routed
database (runs/15_routed.rst). On the extracted wires setup reads -46.2 ps
at the slow corner and hold -15.7 ps at the fast corner, before any repair
on the routed database.

A whole sign-off run (``make signoff ... ECO_REPAIR=0 SIGNOFF_RECORD=--record``)
then read run 15 in both modes at the three corners in 3 h 35 min and
wrote runs/signoff.csv. The function, coverage, mutant, equivalence,
crossing, structure, exception and constraint checks pass. The layout
checks hold the router's unrepaired first pass (60,387 rule markers, 5,002
shorts, 25 of 28 deck rules, M7 bends from the lifted M7 rules among them).
Setup misses by 45.9 ps and hold by 16.7 ps, the clock slew reaches 146.7 ps
at TT against 60 ps, and the static drop is 3.0% on VDD and 4.0% on VSS
against 3%. The RTL comparison finds 13,734 register next states that it
cannot match to the RTL, with the same picture on the synthesized netlist
alone, while both bench runs pass on both netlists; its cause is open. The
project's floorplan check of the final database was fixed (it crashed on
the routed wires) and reads 60.7% utilization against 60%. A repair stage
of the router on run 15's wires stopped on DRT-1231 (a pin without access
point) and was not added to the flow (runs/15_routed.rst).

Run 16 rebuilt the core_clk tree on run 14's placement with every clock
gate a sink of one register tree, and passes the skew limit at 56.4 ps
with 9,000 fewer cells; it is the flow's default now but has not been
routed (runs/16_clock_tree.rst).

Run 17 routed run 16's tree (flow of commit ab29d45, which logs every
router worker's box and time). The router's first pass took 39 minutes on
12 threads, against 3 h 58 min for run 15 on the same placement, and left
57,469 violations. Run 17r took the same global routes through 64 router
passes: 17 violations were left after pass 4 and 4 after pass 5, which no
later pass removed, all M4 spacing where two stacked 256x128 banks abut;
the stacked banks now stand 0.48 um apart (commit b97a45f). On run 17r's
extracted wires the final stage's own report reads -26.9 ps of setup at the
slow corner and -2.1 ps of hold at the fast corner. On run 17's routed wires
the tree passes the skew limit at 60.0 ps, but insertion (379.0 to 439.0
ps) and the gated branch spread (53.8 ps) miss, and the four luma store
macros are clocked 74 to 129 ps ahead of their registers
(runs/17_routed.rst). No sign-off run has read runs 17 or 17r.

The grid's M6 and M7 straps were widened to 0.416 and 1.152 um (commit
183f8b6, 18.7% and 24.4% of the tracks). flow/ir_estimate.tcl, which
reproduces the sign-off run's drop on run 15 from its instance powers,
gives 2.22% on VDD and 3.64% on VSS with them, so VSS still misses 3%; the
worst VSS drop lies in the south-east corner under the transpose and pixel
store macros (runs/grid_ir.rst). VSS now takes the feed lattice with eight
columns and seven rows, pushed east over the pixel and transpose stores,
and VDD the other, with the M7 straps of the two nets swapped (commit
828be94). On run 18's placement, with instance powers estimated from the
timer and scaled to run 15's 143.0 mW, the estimate reads VDD 2.40% and
VSS 1.62%, against 2.13% and 3.27% for the old lattices; no sign-off run
has read it. The synthesis now keeps the RTL's
registers (commit f198a84): the rtl check on the synthesized netlist
proves 85 of 85 outputs and 31,951 of 31,983 next states, and the other 32
differ in none of 64 random runs (runs/rtl_match.rst). Neither change has
been through a routed run yet.

Run 18 is the first run since run 13 from synthesis to GDS in one go, with
the synthesis that keeps the RTL's registers, the wider straps and the
stacked banks parted (runs/18_routed.rst). Its global routes first read
-83.5 ps of setup, where the tree stage had read -27.2 ps on placement
estimates, so the global routing stage now repairs slew, setup and hold on
the global routes (commit 0b5e01c): +0.8 ps and no overflow. The router
then ended with no violation after nine passes in 78 minutes. The ECO stage
that buffers and routes again stopped on DRT-1231, so the stage now moves
the cells of failing setup paths to a faster Vt of the same footprint and
leaves every wire in place (commit 4c4d2eb): 261 cells, -29.8 to +0.6 ps in
the flow's own report. Sign-off on run 18 passes LVS and the RTL
comparison, and its slack check passes on the ECO database (+9.3 ps of
setup at the slow corner, -1.8 ps before the ECO), with hold met
everywhere. Its routing and DRC findings are all on M7 but three
V1 markers: the router's lifted M7 rules let it bend signal and clock wires
on M7, and the 1.152 um M7 straps exceed M7's 0.64 um maximum. The next run
keeps signal routing to M6 and narrows the M7 straps.

Two changes were made on run 18's placement after it and are the flow's
default now, but have not been through a routed run. The supply feed
lattices were moved so that VSS takes the better covered one (commit
828be94), which brings the drop estimate to 2.40% on VDD and 1.62% on VSS
(runs/grid_ir.rst). The core_clk tree starts at the clock pin, taps each
macro through two buffers and sizes its cluster buffers to their
registers' arrival (trial E, runs/18_clock_tree.rst), which brings every
macro into its window on the global routes; insertion, skew and the gated
branch spread still miss there.

Run 19 takes run 18's synthesis through the back end with signals and the
clock on M2 to M6, M7 left to the grid, four 0.608 um M7 straps in every
20 um (M7's widest legal strap), M6 pairs every 4.32 um, the new feed
lattices and clock tree trial E (runs/19_routed.rst). Global routing had no
overflow but read -231.0 ps before its repair (+0.4 ps after). The router
ended with no violation after eight passes and left M7 untouched. The
sign-off routing check now passes, with LVS and the RTL comparison. After
the Vt swap ECO setup passes at every corner (+8.7 ps at the slow corner),
and hold misses by 0.684 ps at one write data pin of weight store macro W3,
one of the three weight store macros that the tree clocks less than 20 ps
ahead of their registers. A hold step for the ECO that moves data path
cells to a slower Vt is in eco.tcl, off by default: on run 19 it found
only 6 cells to move, so that miss needs delay cells and a routing ECO, or a
tree that clocks those macros earlier.

Every open item stands in signoff/pending with its figure. The bench's run
time is a row of its own there, because the sign-off command's bench check
does not judge it: the two runs took 33.9 s together beside a one-thread
job (commit a8104ec), but 39.5 s and 44.2 s beside the detailed router
(commit 836e67a) and 45 s in the whole sign-off run, against 40 s. The workload run loads all 33 weight tables
once, with ``core_clk`` on the APB edges, and every test that needs weights
follows the sustained mix in that run.

Run 21 (runs/21_clock_gates.rst) rebuilds the clock tree on run 19's
placement to remove the cause of three open items: gate clones that drove
registers spread over 30 to 40 um (run 20's clock slew misses) and the
ICGx8DC size that the last stage gave most of them (its V1.S.2 markers and
part of the area). With clones cut at a 20 um span and gates up to ICGx5,
the clock slew at TT fell from 133.06 ps at 74 pins to 61.56 ps at 13, the
V1.S.2 markers are gone, and so are all 937 stacked ICGx8DC pairs of run
20. Utilization stays at 61.6%, and the register skew on the routed wires
at 110.0 ps. Sign-off passes slack (+0.635 ps at SS after the Vt swap ECO,
hold +1.061 ps at FF), LVS and the RTL comparison; its electrical check
found scan_in[5] without a port buffer, which the scan stitch now adds.

Run 22 (runs/22_whole_run.rst) is the whole ``make signoff`` from a clean
clone of commit fc69e4f, release 1.0, with clock gates cloned above 20
registers. Its row gives the sign-off command's figures (setup at SS, its
total in ns, hold at FF) and the ECO database's cell area. The TT clock
slew is cleared (37.4 ps) and the scan input buffers pass, but setup
misses by 20.9 ps at the enables of the weight port gate clones, the
static drop on VDD reads 3.22% at one spot, and five test enable pins are
3.3 ps over the FF slew limit. The whole target took 5 h 07 min with
48.0 GB of memory in use at its peak.

Run 23 (runs/23_whole_run.rst) is the whole ``make signoff`` from a clean
clone of commit 1139280, release 1.1: the three port repairs, load flops
at each weight port, the load slew pass at both corners and the clock gate
clones split by the fitted slew bound. Its row gives the sign-off
command's figures (setup at SS, hold at FF) and the ECO database's cell
area. Setup, hold and every slew and clock item pass, and the view check
passes, and so does the static drop (VDD 2.654%). The command still ends
SIGNOFF FAIL, on run 22's stale pending rows and a misnamed crossings
entry, both mended since; utilization (60.3%) and the clock tree limits
still miss.
