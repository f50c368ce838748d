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

Run 23's routed database, drawn by `make picture-floorplan`: the 19 memory
macros by their names in the specification (thick edge: pins), standard
cells by unit, M7 straps as hairlines. Data flows from the coefficient input
at the west edge through the dequantizer and the lanes to the pixel store
and converter in the east.

The design is **not signed off** as a whole. Release 1.1 is commit
1139280, whose whole `make signoff` (run 23, from a clean clone with an
empty build folder) made the layout that the figures below describe. The
RTL of commit b7fac73, whose assertions check `func` mode only,
synthesizes to the same flat connections (`make compare-netlist`), so run
23's layout is its layout too. The sign-off command run on that layout
with the netlist and sources of b7fac73 gives **SIGNOFF PASS** (27 checks,
runs/23_whole_run.rst section 8). That run was not one whole `make
signoff`, and the project's own checks still miss utilization (60.3%
against 60%) and the clock tree limits; the arithmetic misses the
conformance limit in the four largest transform sizes on smooth content,
and the whole run misses its time and memory aims. Each miss stands in
signoff/pending with its figure and cause.

## Release 1.1

| | |
|---|---|
| Commit | 1139280 (layout), tagged `v1.1`; the tests of its port repairs are in f44cef3 and the crossings entry in f6461f0, with the RTL unchanged; b7fac73 (the RTL's assertions in `func` only, the same flat netlist) is the commit that the sign-off command passes on this layout |
| Run | 23: `make signoff SIGNOFF_RECORD=--record` on a clean clone, `THREADS` = 12, `SIGNOFF_JOBS` = 12 |
| Verdict | SIGNOFF PASS, 27 checks, on run 23's database with commit b7fac73 (8,339 s); run 23's own whole run gave SIGNOFF FAIL on stale pending rows and a misnamed crossings entry, both mended since; of the project checks, utilization and the clock tree limits fail |
| Open | utilization 60.3%, clock tree limits, conformance of DCT32X32 and the 64-point strategies, the whole run's memory (below), the whole run's time, and SIGNOFF PASS inside one whole `make signoff` with every project check passing |
| Port repairs | a core reset of any width that the tile takes fails the APB transfer waiting across it; a frame header takes only a commit written before it crossed the port; `coef_ready` is low at every edge at which the input logic is in reset (doc/specification.rst sections 7.2, 7.3 and 8.3). They were laid out by run 23, not by a metal ECO, so no ECO script or patch belongs to them |

Release 1.0 (commit fc69e4f, tag `v1.0`, run 22) stays as it was recorded
in runs/22_whole_run.rst. `signoff run --release` was not run, since the
block is not signed off as a whole.

## Targets and results

Figures are from run 23 (commit 1139280), whose layout the sign-off
command judged again with commit b7fac73 and the same figures, unless
another run or commit is named. The macros have a typical view only, so every timing and power
figure that crosses a macro is an estimate.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, OCV 5% | 0.943 ns, setup slack >= 0 | PASS on every setup item: +6.5 ps at SS in func, +542.7 ps in shift (run 22: -20.873 ps at the weight port gate enables, mended by load flops at each port); the flow's ECO moved 204 cells to a faster Vt (flow figure -31.7 ps to +0.9 ps) | `slack` check, runs/23_whole_run.rst section 2 |
| Hold at FF | slack >= 0 | PASS on every hold item: +3.3 ps at FF in func and shift | `slack` check |
| Throughput, sustained workload | <= 4.0 cycles per pixel | 3.874 | bench `test=workload` |
| Conformance of the fixed-point arithmetic | max error 0.004 and RMS 0.001 per strategy and output, linear RGB (peak limit of the level 10 test cases of the libjxl JPEG XL conformance set) | FAIL: DCT64X64 1.691e-2, DCT64X32 7.344e-3, DCT32X64 6.760e-3, DCT32X32 5.336e-3 on smooth blocks, each listed in signoff/pending; other strategies at most 3.354e-3; RMS at most 4.54e-4; bypass at most 4.73e-4 (commit f44cef3) | `make tolerance`, doc/specification.rst section 3.6 |
| Cells | 180,000 planned; sign-off bar 1.5 times that, 270,000 | PASS: 194,944 by the sign-off count (buffers and ties aside); 204,642 cells placed after the ECO; per unit in doc/specification.rst section 1 | `size` check |
| SLVT share | <= 25% of cells | 2.9% (5,906 of 204,642) | project floorplan check |
| Utilization | <= 60% of the core (project limit) | FAIL: 60.3% (58.6% at placement; run 22: 61.7%) | project floorplan check |
| Layers | M1 to M7, grid <= 30% of M6 and M7 tracks | M1 to M7; signals and clock on M2 to M6, none on M7; grid 23.5% of M6 and 27.5% of M7 tracks | project floorplan check |
| Global routing | no overflow | 0 | flow |
| Detailed routing | no violation | 0 (4,393 s on 12 threads, 47.2 GB resident at its peak); the routing check passes 7 of 7 items; LVS passes 7 of 7 | flow, `routing` and `lvs` checks |
| DRC | no violation | PASS (3 of 3 items on the deck's windows); 0 stacked ICGx8DC pairs on the whole die | `drc` check, project floorplan check |
| Clocks | sign-off clock items | PASS on all 16 items | `clocks` check |
| Electrical | sign-off items | PASS on every item; slew at FF passes at the clock gates' test enable pins (run 22: 0.3233 ns against 0.32); 13 of 13 items on run 23's database with commit b7fac73 | `electrical` check |
| Crossings | every crossing listed and synchronized | PASS, 6 of 6 items, on run 23's database with commit b7fac73 (the entry of commit f6461f0); run 23 itself failed 2 items on the misnamed entry | `crossings` check |
| Clock tree, core_clk | insertion <= 350 ps, skew <= 60 ps, gated branch spread <= 30 ps (project limits) | FAIL on extracted wires: insertion 318.3 to 405.8 ps (mean 353.4), skew 87.5 ps, branch means 319.1 to 405.1 ps; macros 296.7 to 343.8 ps | project clock check, runs/23_whole_run.rst section 4 |
| Hand-off views | LEF matches, models within 5 ps | PASS, 16 of 16 items; fast model clock-to-output within 1.004 ps (run 22: 6.305 ps short) | `make view_check` |
| Testbench | every run passes, under 40 s together | PASS, 7 of 7 items (commit b7fac73); the three runs took 31.0 s together when run alone (registers 1.1 s, shift_entry 2.3 s, workload 27.6 s; commit 4c85a51) | `bench` check |
| Gate-level simulation | every bench run on both netlists | PASS, 6 of 6 items (commit b7fac73 on run 23's database) | `gatesim` check |
| Coverage | 90% of lines and branches | PASS, 8 of 8 items (commit b7fac73) | `coverage` check |
| Mutants | bars of the sign-off command | PASS, 2 of 2 items: 29 of 30 caught, 19 of 20 in control logic (commit b7fac73); survivor 19 (`apb_reset` stuck at 0) is not yet answered by a test (tb/README.rst section 4) | `mutants` check |
| Static IR drop | <= 3% per net, sources on a 50 um lattice of M7 | PASS: VDD 2.654% (18.6 mV at clock_tap_11), VSS 2.072% (14.5 mV) (run 22: 3.221% and 2.205%) (estimates) | `ir` check |
| Power, TT, sustained workload | reported | 149.3 mW by the check, of which 41.5 mW is the limits' fixed estimate per macro (12 x 2.0 and 7 x 2.5 mW) and 107.8 mW the activity-based sum: macros 56.8, clock tree 25.6, registers 12.3, logic 13.1 (estimates; run 22: 158.1 mW) | `power` check, doc/integration.rst |
| Whole run | under 5 h, peak memory under 40 GB | FAIL: 19,343 s (5 h 22 min: flow 9,461 s, then sign-off 9,863 s beside the project checks), machine memory in use at most 46,905 MB (the detailed router, 47.2 GB resident); the sign-off shared the machine with other runs (run 22: 18,392 s, 48.0 GB) | build/flow/logs/times.txt, runs/23_whole_run.rst section 6 |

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
| `make compare-netlist REFERENCE=netlist` | the synthesized netlist's flat connections, as the floorplan stage links them, against another netlist's; fails on any difference |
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
