# Yatton-IDCT

Yatton-IDCT is a JPEG XL VarDCT reconstruction tile. It takes the quantized
coefficients of one varblock at a time from the entropy decoder, dequantizes
them, applies chroma-from-luma, runs the inverse DCT of every strategy from
2x2 to 64x64 on four recursive radix-2 butterfly lanes through a banked
transpose store, and delivers 16-bit linear RGB pixels (or XYB samples when a
frame enables restoration filters). It is one flat block, `yatton_idct`, with
19 SRAM macros, built on the ASAP7 kit with the top two metal layers removed
(M1 to M7), for 1.06 GHz at the slow corner.

![Floorplan](runs/layout_floorplan.png)

Run 21's routed database (RTL of commit 05d504c, flow of commit 9ec5fcf),
drawn by `make picture-floorplan`: the 19 memory macros by their names in
the specification (thick edge: pins), standard cells by unit, M7 straps as
hairlines. Data flows from the coefficient input at the west edge through
the dequantizer and the lanes to the pixel store and converter in the east.
The routed layers of run 20 are drawn in runs/layout_routed.png.

The design is **not signed off**. The RTL passes its testbench, its coverage
bars and the mutant check. Run 21 builds a new clock tree on run 19's
placement, with clock gates cloned by a 20 um span and no ICGx8DC, and
routes to no violation. Sign-off checks on run 21 pass slack in every mode
at SS, TT and FF (setup +0.635 ps at SS, hold +1.061 ps at FF), LVS,
routing, the static drop (VDD 2.617%, VSS 2.187%, estimates), the RTL
comparison, corners, parasitics and size; DRC has no judged finding on
its windows, and its stale pending row is removed. Open at run 21: the clock
slew at TT (61.56 ps at 13 pins against 60 ps, from 133.06 ps at 74 pins on
run 20), one scan input without a port buffer (electrical, mended in the
scan stitch for the next run), utilization (61.6% against 60%), the clock
tree limits of the project, and the fast timing model's clock-to-output
(6.0 ps short at one pixel output). Each stands in signoff/pending with its
figure; runs/21_clock_gates.rst holds the details.

## Targets and results

The table lists each target of the specification against the figure measured
so far, with the run and commit that gave it. Run numbers refer to
runs/README.rst. Figures before routing use estimated wire parasitics and are
estimates; the macros have a typical view only, so every timing figure that
crosses a macro is an estimate as well.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, OCV 5% | 0.943 ns, setup slack >= 0 | sign-off on run 21's ECO database: the slack check passes 36 of 36 items, setup +0.635 ps at SS in func (+534.9 ps in shift); flow's own report -30.7 ps before and +0.2 ps after the Vt swap ECO (443 cells). Run 20: +10.709 ps | `signoff run --only ...,slack,...` on run 21, runs/21_clock_gates.rst |
| Hold at FF | slack >= 0 | sign-off on run 21's ECO database: every hold item passes in func and shift, worst +1.061 ps at FF; the ECO's hold step moved no cell (flow's report +2.9 ps). Run 20: +0.798 ps | run 21, as above |
| Throughput, sustained workload | <= 4.0 cycles per pixel | 3.874 | bench run `test=workload`, commit 15ffda5 |
| Conformance of the fixed-point arithmetic | RGB max error 0.004, RMS 0.001 | 1.31e-3 max, 1.33e-4 RMS | `make tolerance` |
| Cells | 180,000 (plan, corrected after the first synthesis at `LANES` = 4), 360,000 (sign-off bar) | PASS: 178,204 by the sign-off count (buffers and ties aside; the synthesis of commit f198a84, runs 18 to 20), 195,219 with buffers and ties; 206,526 placed cells in run 20 after the ECO; per unit in doc/specification.rst section 1 | `signoff run --only size` on run 20 (2 of 2 items) |
| SLVT share | <= 25% of cells | 3.5% after the Vt swap ECO of run 21 (7,339 of 209,544 cells) | run 21, project floorplan check |
| Layers | M1 to M7, grid <= 30% of M6 and M7 tracks | M1 to M7 by construction; signals and clock on M2 to M6 and no signal wire on M7 (runs 19 and 20); grid 23.5% of M6 and 27.5% of M7 tracks, M7 straps 0.608 um (commits b83b175, ad86875) | flow/derive_platform.py, project floorplan check on run 20's ECO database |
| Global routing | no overflow | 0 (runs 19 to 21) | runs 19 to 21 |
| Detailed routing | no violation | 0 in the router's own count after nine passes (83 min on 12 threads, peak 46.9 GB), no wire on M7; sign-off LVS passes (run 21); the routing check on run 20 passed every item | run 21, runs/21_clock_gates.rst |
| Clock tree, core_clk | insertion <= 350 ps, skew <= 60 ps, gated branch spread <= 30 ps, macros 20 to 60 ps ahead (project limits) | on run 21's extracted wires (gate clones by a 20 um span, no ICGx8DC): insertion 314.3 to 424.3 ps, skew 110.0 ps, branch means 315.5 to 424.2 ps; 16 of 19 macros in their window, W5 +8.8 ps, P0 -16.3 ps, T3 -19.4 ps. Run 20: 325.0 to 431.5 ps, 106.5 ps | run 21, flow/checks/check_clock_tree.py; runs/21_clock_gates.rst |
| Testbench | every run passes, under 40 s together | 6 of 6 bench items pass; the two runs took 30.1 s and 29.9 s together in two bench checks alone, as `make test` runs them, beside three sign-off runs and a routing run (commit b304aab, tb/README.rst section 2); earlier, 73 s in a CI run of commit 9844789 that ran the bench beside seven other check jobs; CI keeps no output of a passing run, so its own figure is not known | `signoff run --only lock,design,bench` |
| Gate-level simulation | every bench run on both netlists, four starts each | every run passes on the synthesized netlist and on run 15's final netlist; not run on run 18 | whole sign-off run on run 15, commit a8104ec |
| Coverage | 90% of lines and branches | PASS, 8 of 8 items (99.86% lines, 99.87% branches) | `signoff run --only coverage`, commit 836e67a |
| Mutants | bars of the sign-off command | PASS, 2 of 2 items (30 of 30 caught, 19 of 20 in control logic); the one survivor is argued unobservable in Yatton-IDCT testbench, section 4 | `signoff run --only mutants`, commit 836e67a |
| Static IR drop | <= 3% per net, sources on a 50 um lattice of M7 | sign-off on run 21's ECO database: VDD 2.617% (18.3 mV at clkbuf_6_47__f_core_clk, (345.22, 107.19) um), VSS 2.187% (15.3 mV), both pass (run 20: 2.758% and 2.301%); estimates, the macros have typical views only | `signoff run --only ...,ir,...` on run 21, runs/21_clock_gates.rst, runs/grid_ir.rst |
| Sign-off | SIGNOFF PASS | not signed off. Run 21, one `signoff run --only` over eleven checks on 12 cores: size, rtl, slack, corners, parasitics and LVS pass; drc has no judged marker on its windows (it failed only its stale pending row, now removed); clocks open on the clock slew at TT (61.562 ps at 13 pins against 60 ps), its other 14 items pass; electrical open on scan_in[5] without a port buffer; ir passes (VDD 2.617%, VSS 2.187%) and routing passes 7 of 7; the run took 7,442 s at 30.5 GB peak. The function checks passed in the CI run of commit 098983c (867 s). The last whole run (run 15) ended SIGNOFF FAIL | runs/21_clock_gates.rst, runs/README.rst |

## Open items

- Every item that sign-off or a project check still misses stands in
  signoff/pending with its figure and cause.
- The RTL elaborates at `LANES` = 4 only, because the lanes run in lock step
  as one group of four on whole store words; the lane count is therefore not
  yet a working parameter, and the RTL run at `LANES` = 2 that the design
  review asks for (finding 1) does not exist. The cycle model covers 2 to 8.
- Signals and the clock route on M2 to M6, and M7 carries only the grid: in
  the derived stack no cut layer lies above M7, and the detailed router's
  track assignment stops on the first M7 guide with a segmentation fault in
  `FlexTAWorker::assignIroute_availTracks` (run 05).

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
| `make handoff` | the hand-off views of the ECO stage's database under `build/flow/handoff/`: GDS, LEF abstract, netlist, SPEF, SDC of both modes and a timing model at SS and at FF (doc/integration.rst), beside the stack script, the run records and a manifest of SHA-256 sums with the commit |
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
