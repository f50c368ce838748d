# Yatton-IDCT

Yatton-IDCT is a JPEG XL VarDCT reconstruction tile. It takes the quantized
coefficients of one varblock at a time from the entropy decoder, dequantizes
them, applies chroma-from-luma, runs the inverse DCT of every strategy from
2x2 to 64x64 on four recursive radix-2 butterfly lanes through a banked
transpose store, and delivers 16-bit linear RGB pixels (or XYB samples when a
frame enables restoration filters). It is one flat block, `yatton_idct`, with
19 SRAM macros, built on the ASAP7 kit with the top two metal layers removed
(M1 to M7), for 1.06 GHz at the slow corner.

![Layout](runs/layout_routed.png)

Routed layout of run 20 (RTL of commit 05d504c, flow of commit 65867fc),
drawn from its GDS by flow/gds_image.py at 0.38 um per pixel: M2 blue, M3
green, M4 yellow, M5 orange, M6 magenta (dotted), M7 grey (coarsely dotted,
grid straps only). M6 is the only layer that runs east to west over the
macros, which fill the south and middle of the core. The memory macros have no layout in
the kit and stand as black boxes. The placed layout of run 14 is
runs/layout_placed.png.

The design is **not signed off**. The RTL passes its testbench, its coverage
bars and the mutant check. Run 20 (run 19's placement and clock tree, with
far-load slew buffers added at global routing) routes signals and the
clock on M2 to M6, with M7 left to the grid, and ends with no violation in
the router's own count after nine passes. Sign-off checks on run 20 pass
slack in every mode at SS, TT and FF (setup +10.709 ps at SS, hold
+0.798 ps at FF), electrical (no slew or capacitance miss), LVS, routing
(no rule violation, open or short), the RTL comparison, corners and
parasitics, and the static drop (VDD 2.758%, VSS 2.301% against 3%, an estimate on
typical-only macro views). DRC finds only three V1 corner spacings. The clock slew at TT
(74 pins over 60 ps), the clock tree limits and utilization stay
open (signoff/pending, runs/20_routed.rst and runs/19_routed.rst).

## Targets and results

The table lists each target of the specification against the figure measured
so far, with the run and commit that gave it. Run numbers refer to
runs/README.rst. Figures before routing use estimated wire parasitics and are
estimates; the macros have a typical view only, so every timing figure that
crosses a macro is an estimate as well.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, OCV 5% | 0.943 ns, setup slack >= 0 | sign-off on run 20's ECO database: the slack check passes every item, setup +10.709 ps at SS (func and shift); flow's own report -33.2 ps before and +0.2 ps after the Vt swap ECO (830 cells). Run 19: +8.688 ps at SS, +134.0 ps at TT, +142.0 ps at FF after its ECO | `signoff run --only slack,electrical` on run 20, runs/20_routed.rst, runs/19_routed.rst |
| Hold at FF | slack >= 0 | sign-off on run 20's ECO database: every hold item passes in func and shift, worst +0.798 ps at FF, after the ECO's hold step (81 cells to a slower Vt; flow's report -7.0 ps before it). Run 19: +1.394 ps after its hold step, -0.684 ps before it | run 20, as above |
| Throughput, sustained workload | <= 4.0 cycles per pixel | 3.874 | bench run `test=workload`, commit 15ffda5 |
| Conformance of the fixed-point arithmetic | RGB max error 0.004, RMS 0.001 | 1.31e-3 max, 1.33e-4 RMS | `make tolerance` |
| Cells | 180,000 (plan, corrected after the first synthesis at `LANES` = 4), 360,000 (sign-off bar) | PASS: 178,204 by the sign-off count (buffers and ties aside; the synthesis of commit f198a84, runs 18 to 20), 195,219 with buffers and ties; 206,526 placed cells in run 20 after the ECO; per unit in doc/specification.rst section 1 | `signoff run --only size` on run 20 (2 of 2 items) |
| SLVT share | <= 25% of cells | 2.5% after the Vt swap ECO of run 20 (5,208 of 206,526 cells) | run 20, project floorplan check |
| Layers | M1 to M7, grid <= 30% of M6 and M7 tracks | M1 to M7 by construction; signals and clock on M2 to M6 and no signal wire on M7 (runs 19 and 20); grid 23.5% of M6 and 27.5% of M7 tracks, M7 straps 0.608 um (commits b83b175, ad86875) | flow/derive_platform.py, project floorplan check on run 20's ECO database |
| Global routing | no overflow | 0 (runs 19 and 20; M5 24.8%, M6 24.5% used) | runs 19 and 20 |
| Detailed routing | no violation | 0 in the router's own count after nine passes (78 min on 12 threads, peak 47.4 GB), no wire on M7; sign-off routing passes every item (no rule violation, open or short), LVS passes | run 20, `signoff run --only lvs,routing,drc` |
| Clock tree, core_clk | insertion <= 350 ps, skew <= 60 ps, gated branch spread <= 30 ps, macros 20 to 60 ps ahead (project limits) | on run 20's extracted wires (tree trial E, as run 19): insertion 325.0 to 431.5 ps, skew 106.5 ps, branch means 329.6 to 426.2 ps; 16 of 19 macros in their window, W2, W3 and W6 only 14.7, 18.1 and 10.5 ps ahead; sign-off clocks check: 14 of 16 items pass, clock slew at TT 133.06 ps against 60 ps (74 of 31,631 pins) | run 20, flow/checks/check_clock_tree.py and `signoff run --only clocks`; runs/20_routed.rst |
| Testbench | every run passes, under 40 s together | 6 of 6 bench items pass; the two runs took 30.1 s and 29.9 s together in two bench checks alone, as `make test` runs them, beside three sign-off runs and a routing run (commit b304aab, tb/README.rst section 2); earlier, 73 s in a CI run of commit 9844789 that ran the bench beside seven other check jobs; CI keeps no output of a passing run, so its own figure is not known | `signoff run --only lock,design,bench` |
| Gate-level simulation | every bench run on both netlists, four starts each | every run passes on the synthesized netlist and on run 15's final netlist; not run on run 18 | whole sign-off run on run 15, commit a8104ec |
| Coverage | 90% of lines and branches | PASS, 8 of 8 items (99.86% lines, 99.87% branches) | `signoff run --only coverage`, commit 836e67a |
| Mutants | bars of the sign-off command | PASS, 2 of 2 items (30 of 30 caught, 19 of 20 in control logic); the one survivor is argued unobservable in Yatton-IDCT testbench, section 4 | `signoff run --only mutants`, commit 836e67a |
| Static IR drop | <= 3% per net, sources on a 50 um lattice of M7 | sign-off on run 20's ECO database: VDD 2.758% (19.3 mV at clock_tap_11, (304.29, 47.79) um), VSS 2.301% (16.1 mV), both pass (run 19: 2.762% and 2.303%); estimates, the macros have typical views only | `signoff run --only size,ir` on run 20, runs/20_routed.rst, runs/grid_ir.rst |
| Sign-off | SIGNOFF PASS | not signed off. Run 20, checks run by groups: slack, electrical, lvs, routing, rtl, corners and parasitics pass (electrical failed only its pending row, which nothing failed under any more and which was removed); drc open on 3 V1.S.2 markers; size passes on the corrected bar of 360,000 (its pending row removed); clocks open on the clock slew at TT (133.06 ps at 74 pins against 60 ps), its other 14 items pass; ir passes (VDD 2.758%, VSS 2.301%); the function checks passed in the CI run of commit fc7c4db (995 s). The last whole run (run 15) ended SIGNOFF FAIL | runs/20_routed.rst, runs/19_routed.rst, runs/15_routed.rst |

## Using the repository

The tools that the project needs are the machine's: `signoff` (the project's
sign-off command), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout and Python 3 with NumPy. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`; the seven-layer technology is derived from it
at build time under `build/`.

| Command | What it does |
|---|---|
| `make test` | the test command: lock, the model tests, then the bench alone through `signoff` (so that its run time is measured on an idle machine), then coverage and mutants through `signoff` beside synthesis through global placement with its checks, and `signoff run --early` |
| `make model` | weight map, vectors, cycle model and model tests |
| `make place` | synthesis, floorplan, power grid, scan flop swap and placement |
| `make gds` | clock tree, scan stitch, repair, routing, fill, final views, ECO and GDS |
| `make handoff` | the hand-off views of the ECO stage's database under `build/flow/handoff/`: GDS, LEF abstract, netlist, SPEF, SDC of both modes and a timing model at SS and at FF (doc/integration.rst) |
| `make view_check` | the hand-off views against the design: the LEF abstract's pins, edges, layers and size, and each timing model against the block's own port timing at its corner (doc/integration.rst); `make view-selftest` runs the check on damaged views |
| `make signoff` | everything to GDS, then the project's own checks one after the other beside `signoff run` on 12 cores; every stage, each check and the command append their time and peak memory to build/flow/logs/times.txt, and the whole target its time and the machine's peak memory in use; `SIGNOFF_RECORD=--record` writes runs/signoff.csv |
| `make picture-routed` | runs/layout_routed.png, M2 to M7 of the GDS; give it the settings of the GDS run (such as `ECO_REPAIR=0`), or it rebuilds the ECO stage first |

CI runs `.ci/run`, which calls `make test`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking testbench, scan shift and four-state benches |
| `model/` | bit-exact model, double-precision reference, cycle model, weight map and vector generator |
| `tests/` | generated test vectors (`tests/cases/`) |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | OpenROAD and Yosys stages, OpenDB scripts and checks |
| `scripts/` | scan shift and four-state simulation drivers |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and the layout picture |

## Status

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
40 um (`CTS_GATE_SPAN_UM`) brought the skew at the tree stage from 193.1 to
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

A whole sign-off run (`make signoff ... ECO_REPAIR=0 SIGNOFF_RECORD=--record`)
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
once, with `core_clk` on the APB edges, and every test that needs weights
follows the sustained mix in that run.
