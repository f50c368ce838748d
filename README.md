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

Run 22's routed database, drawn by `make picture-floorplan`: the 19 memory
macros by their names in the specification (thick edge: pins), standard
cells by unit, M7 straps as hairlines. Data flows from the coefficient input
at the west edge through the dequantizer and the lanes to the pixel store
and converter in the east.

The design is **not signed off**. Release 1.0 is commit fc69e4f, whose
whole `make signoff` (run 22, from a clean clone with an empty build
folder) gives every figure below. The sign-off command ends SIGNOFF FAIL
there: setup at SS misses by 20.9 ps at 27 endpoints, all enables of the
weight stores' port gate clones; the static drop on VDD is 3.22% at one
spot against 3%; and the clock gates' test enable pins exceed the FF slew
limit by 3.3 ps at five pins. The project's own checks
miss utilization (61.7% against 60%), the clock tree limits and the fast
timing model's clock-to-output (6.3 ps against 5 ps). Every other sign-off
check passes, the clock slew at TT among them (run 21 missed it). Each miss
stands in signoff/pending with its figure and cause; runs/22_whole_run.rst
holds the run and the changes made after it.

## Release 1.0

| | |
|---|---|
| Commit | fc69e4f, tagged `v1.0` |
| Run | 22: `make signoff SIGNOFF_RECORD=--record` on a clean clone, `THREADS` = 12, `SIGNOFF_JOBS` = 12 |
| Verdict | SIGNOFF FAIL: 23 checks pass; slack, ir and clocks fail (clocks only on its stale pending row), electrical open; of the project checks, utilization, the clock tree limits and the view check fail |
| Open | setup at SS (-20.873 ps), VDD drop 3.221%, FF slew at 5 clock gate SE pins (0.3233 ns against 0.32), utilization 61.7%, clock tree limits, fast model clock-to-output, the whole run's time and memory (below) |
| After it | flow changes not yet routed: output buffers placed at their pins (the view check's cause), clock gate clones split by a slew bound (3,754 gates instead of 4,962; 491 um2 less at global routing, where the weight port enables still miss setup by 19.1 ps) |

`signoff run --release` was not run, since the block is not signed off.

## Targets and results

Figures are from run 22 (commit fc69e4f) unless another run is named. The
macros have a typical view only, so every timing and power figure that
crosses a macro is an estimate.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, OCV 5% | 0.943 ns, setup slack >= 0 | FAIL: -20.873 ps at SS in func, 27 of 69,870 endpoints (327.6 ps in all), each the enable of a weight port gate clone; the flow's ECO reached -33.2 ps with every cell on those paths already SLVT; shift +546.9 ps | `slack` check, runs/22_whole_run.rst section 6 |
| Hold at FF | slack >= 0 | PASS: +5.463 ps at FF in func and shift, every hold item | `slack` check |
| Throughput, sustained workload | <= 4.0 cycles per pixel | 3.874 | bench `test=workload` |
| Conformance of the fixed-point arithmetic | RGB max error 0.004, RMS 0.001 | 1.31e-3 max, 1.33e-4 RMS | `make tolerance` |
| Cells | 180,000 planned, 360,000 (sign-off bar) | PASS: 178,204 by the sign-off count (buffers and ties aside), 208,947 placed after the ECO; per unit in doc/specification.rst section 1 | `size` check |
| SLVT share | <= 25% of cells | 3.7% (7,670 of 208,947) | project floorplan check |
| Utilization | <= 60% of the core (project limit) | FAIL: 61.7% (59.3% at placement) | project floorplan check |
| Layers | M1 to M7, grid <= 30% of M6 and M7 tracks | M1 to M7; signals and clock on M2 to M6, none on M7; grid 23.5% of M6 and 27.5% of M7 tracks | project floorplan check |
| Global routing | no overflow | 0 | flow |
| Detailed routing | no violation | 0 after nine passes (77 min on 12 threads, peak 47.2 GB); the routing check passes 7 of 7 items (0 opens, 0 shorts, 0 rule violations); LVS passes | flow, `routing` and `lvs` checks |
| DRC | no violation | PASS (3 of 3 items on the deck's windows); 0 stacked ICGx8DC pairs on the whole die | `drc` check, project floorplan check |
| Clocks | sign-off clock items | PASS on all 16 items, clock slew at TT among them (run 21: 61.56 ps at 13 pins against 60); the check fails only on its stale pending row, now removed | `clocks` check |
| Electrical | sign-off items | OPEN: slew at FF 0.3233 ns against 0.32 at 5 test enable pins of lane 1's gate clones; port buffers now pass | `electrical` check |
| Clock tree, core_clk | insertion <= 350 ps, skew <= 60 ps, gated branch spread <= 30 ps, macros 20 to 60 ps ahead (project limits) | FAIL on extracted wires: insertion 319.4 to 395.5 ps (mean 352.0), skew 76.1 ps, L1 +1.2 ps (18 macros within); run 21: skew 110.0 ps | project clock check, runs/22_whole_run.rst section 5 |
| Hand-off views | LEF matches, models within 5 ps | FAIL: LEF items and setup and hold pass; fast model clock-to-output 6.305 ps short at pix_data[11] | `make view_check` |
| Testbench | every run passes, under 40 s together | PASS, 6 of 6 items; the two runs took 30.1 s and 29.9 s together when run alone (commit b304aab, tb/README.rst section 2) | `bench` check |
| Gate-level simulation | every bench run on both netlists | PASS, 4 of 4 items | `gatesim` check |
| Coverage | 90% of lines and branches | PASS, 8 of 8 items | `coverage` check |
| Mutants | bars of the sign-off command | PASS, 2 of 2 items | `mutants` check |
| Static IR drop | <= 3% per net, sources on a 50 um lattice of M7 | FAIL: VDD 3.221% (22.5 mV at two clock drivers side by side at (345.2, 114.2) um, 5 instances over 3%), VSS 2.205% (run 21: 2.617% and 2.187%) (estimates) | `ir` check |
| Power, TT, sustained workload | reported | 116.6 mW: macros 56.8, clock tree 32.5, registers 12.3, logic 15.0 (estimate) | `power` check, doc/integration.rst |
| Whole run | under 5 h, peak memory under 40 GB | FAIL: 18,392 s (5 h 07 min: flow 2 h 58 min, then sign-off 7,705 s beside the project checks' 2,499 s), machine memory in use at most 48,024 MB (the detailed router, 47.2 GB) | build/flow/logs/times.txt, runs/22_whole_run.rst section 8 |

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
