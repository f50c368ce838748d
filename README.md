# Yatton-IDCT

Yatton-IDCT is a JPEG XL VarDCT reconstruction tile. It takes the quantized
coefficients of one varblock at a time from the entropy decoder, dequantizes
them, applies chroma-from-luma, runs the inverse DCT of every strategy from
2x2 to 64x64 on four recursive radix-2 butterfly lanes through a banked
transpose store, and delivers 16-bit linear RGB pixels (or XYB samples when a
frame enables restoration filters). It is one flat block, `yatton_idct`, with
19 SRAM macros, built on the ASAP7 kit with the top two metal layers removed
(M1 to M7), for 1.06 GHz at the slow corner.

![Layout](runs/layout_placed.png)

The design is **not signed off**. The RTL passes its testbench, its coverage
bars and the mutant check. The frozen RTL has been taken through placement,
clock tree, scan stitching, timing repair and global routing; detailed
routing does not yet finish in the time of a run, so the GDS and the
complete sign-off run are still open (see Status and signoff/pending).

## Targets and results

The table lists each target of the specification against the figure measured
so far, with the run and commit that gave it. Run numbers refer to
runs/README.rst. Figures before routing use estimated wire parasitics and are
estimates; the macros have a typical view only, so every timing figure that
crosses a macro is an estimate as well.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, OCV 5% | 0.943 ns, setup slack >= 0 | WNS -129.5 ps, TNS -38.4 ns at global routing; -202.1 ps, -45.9 ns with run 06c's derating (estimates) | runs 06b and 06c, RTL 92702c5 |
| Hold at FF | slack >= 0 | WNS -41.6 ps, TNS -2.0 ns at global routing; -30.1 ps, -1.2 ns in run 06c (estimates) | runs 06b and 06c |
| Throughput, sustained workload | <= 4.0 cycles per pixel | 3.874 | bench run `test=workload`, commit 15ffda5 |
| Conformance of the fixed-point arithmetic | RGB max error 0.004, RMS 0.001 | 1.31e-3 max, 1.33e-4 RMS | `make tolerance` |
| Cells | about 50,000 (plan), 150,000 (sign-off size bar) | 206,423 after synthesis (187,790 by the sign-off count, buffers and ties aside), 224,784 after repair | run 06b; `signoff run --only size`, commit 0ccdd0c |
| SLVT share | <= 25% of cells | 1.8% after repair | run 06b |
| Layers | M1 to M7, grid <= 30% of M6 and M7 tracks | M1 to M7 by construction; M7 carries 0.9% of the global routes | flow/derive_platform.py, flow/checks, run 06b |
| Global routing | no overflow | 0, with M2 and M3 derated by 0.65 and 0.5 | run 06c, commit 0ccdd0c |
| Clock tree, core_clk | insertion <= 350 ps, skew <= 60 ps (project limits) | insertion 506.1 to 651.7 ps, skew 145.6 ps at the registers; 8 of 19 macros lead their registers by 20 to 60 ps | run 06b after repair, flow/checks/check_clock_tree.py |
| Testbench | every run passes, under 40 s together | 5 of 5 pass; 148 s together (177 s on a loaded machine) | `signoff run --only bench`, commits 15ffda5 and 0ccdd0c |
| Coverage | 90% of lines and branches | 99.85% lines, 99.74% branches | `signoff run --only coverage`, commit 0ccdd0c |
| Mutants | bars of the sign-off command | PASS, 3 survivors, each argued unobservable in tb/README.rst | `signoff run --only mutants`, commit 0ccdd0c |
| Gate-level simulation | every bench run on both netlists, four starts each | synthesized netlist: 20 of 20 runs pass; final netlist: not yet run | `signoff run --only gatesim`, commit 9142d3c |
| Sign-off | SIGNOFF PASS | not reached | runs/README.rst |

## Using the repository

The tools that the project needs are the machine's: `signoff` (the project's
sign-off command), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout and Python 3 with NumPy. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`; the seven-layer technology is derived from it
at build time under `build/`.

| Command | What it does |
|---|---|
| `make test` | the test command: lock, design, bench, coverage and mutants through `signoff`, the model tests, synthesis through global placement with its checks, and `signoff run --early` |
| `make model` | weight map, vectors, cycle model and model tests |
| `make place` | synthesis, floorplan, power grid, scan flop swap and placement |
| `make gds` | clock tree, scan stitch, repair, routing, fill, final views, ECO and GDS |
| `make signoff` | everything to GDS, then the project's own checks beside `signoff run` |
| `make picture-routed` | runs/layout_routed.png, M2 to M7 of the GDS |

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
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and the layout picture |

## Status

The block is one flat level with no partition, so every timing figure is
taken on the whole netlist at once. Timing across a hierarchy of separately
hardened blocks, with their abstract views checked against flat timing, does
not apply here: there is no block view to disagree with.

The RTL was frozen at commit 92702c5. The outline follows from its
synthesized area (doc/specification.rst, section 10.1): core 377.028 x
313.2 um, die 381.348 x 317.52 um. Runs 06b and 06c are of that RTL. Run
06b's placed timing report led to one change after the freeze, the
registered pre-add and load selects of commits cc26397 to d6cf4bd, which
passes the bench, coverage and mutants and was placed in runs 07a and 07b
(runs/07_preadd_select.rst): WNS -160.0 ps and TNS -7.1 ns against run 06b's
-185.7 ps and -27.1 ns, and 198,869 cells after synthesis. Run 07b's worst
paths led to the registered read selects of commits 7910522 to e155125,
which pass the bench, coverage and mutants and were placed in run 08 on the
floorplan of commit b5186a4: WNS -22.2 ps and TNS -0.1 ns against -398.1 ps
and -8.5 ns for run 07b's RTL on the same floorplan, and 194,839 cells after
synthesis.

Run 06b (the frozen RTL on the frozen outline) misses setup by 129.5 ps at
global routing, on the pre-add word selects of the lanes, and its core_clk
tree has 145.6 ps of skew at its registers. Run 06c takes run 06b's
repaired database through global routing again, with M2 and M3 derated
harder, and through detailed routing. Detailed routing is the open step.
Its first pass over 224,784 cells runs for hours, because single workers on
the pin edges of the weight store macros, where two macros face each other
across a 10 to 12 um channel, hold the other threads idle for 20 to 60
minutes at a time (runs/06c_routing.rst). Run 06c's first pass had reached
70% of its workers, with 33,287 violations, after 179 minutes when this
page was written, so no routed database, GDS or whole sign-off run exists
yet. The runs and their records are in runs/README.rst.

The detailed router needs one workaround. With M8 and M9 removed, the Pad
layer sits right above M7 with no cut layer between, and the router's track
assignment stops with a segmentation fault on any M7 guide, because it
looks up the via to the layer above. M7's rect-only and right-way rules are
lifted in the database while the router runs and set back before the
database is saved (flow/common.tcl).

Every open item stands in signoff/pending with its figure. The bench's run
time (148 s against 40 s) is a row of its own there, because the sign-off
command's bench check does not judge it.
