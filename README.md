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
bars and the mutant check, and is frozen. The frozen RTL has been taken
through placement, clock tree, scan stitching, timing repair and global
routing; detailed routing, the GDS and the complete sign-off run are still
open (see Status and signoff/pending).

## Targets and results

The table lists each target of the specification against the figure measured
so far, with the run and commit that gave it. Run numbers refer to
runs/README.rst. Figures before routing use estimated wire parasitics and are
estimates; the macros have a typical view only, so every timing figure that
crosses a macro is an estimate as well.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, OCV 5% | 0.943 ns, setup slack >= 0 | WNS -129.5 ps, TNS -38.4 ns at global routing (estimate) | run 06b, RTL 92702c5 |
| Hold at FF | slack >= 0 | WNS -41.6 ps, TNS -2.0 ns at global routing (estimate) | run 06b |
| Throughput, sustained workload | <= 4.0 cycles per pixel | 3.874 | bench run `test=workload`, commit 15ffda5 |
| Conformance of the fixed-point arithmetic | RGB max error 0.004, RMS 0.001 | 1.31e-3 max, 1.33e-4 RMS | `make tolerance` |
| Cells | about 50,000 (plan), 150,000 (sign-off size bar) | 206,423 after synthesis, 224,784 after repair | run 06b |
| SLVT share | <= 25% of cells | 1.8% after repair | run 06b |
| Layers | M1 to M7, grid <= 30% of M6 and M7 tracks | M1 to M7 by construction; M7 carries 0.9% of the global routes | flow/derive_platform.py, flow/checks, run 06b |
| Global routing | no overflow | 0 | run 06b |
| Clock tree, core_clk | insertion <= 350 ps, skew <= 60 ps (project limits) | insertion 532 to 698 ps, skew 166 ps | run 05, flow/checks/check_clock_tree.py |
| Testbench | every run passes, under 40 s together | 5 of 5 pass; 148 s together | `signoff run --only bench`, commit 15ffda5 |
| Coverage | 90% of lines and branches | 99.85% lines, 99.74% branches | `signoff run --only coverage`, commit 15ffda5 |
| Mutants | bars of the sign-off command | PASS, 3 survivors, each argued unobservable in tb/README.rst | `signoff run --only mutants`, commit 15ffda5 |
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
| `make signoff` | everything to GDS, the project's own checks, then `signoff run` |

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

The RTL is frozen as of commit 92702c5. The outline follows from its
synthesized area (doc/specification.rst, section 10.1): core 377.028 x
313.2 um, die 381.348 x 317.52 um.

Run 06b (the frozen RTL on the frozen outline) misses setup by 129.5 ps at
global routing, on the pre-add word selects of the lanes, and the core_clk
tree has 166 ps of skew at its registers. Detailed routing of run 06b was
still running when this page was written, so no routed database, GDS or
whole sign-off run exists yet. The runs and their records are in
runs/README.rst.

The detailed router needs one workaround. With M8 and M9 removed, the Pad
layer sits right above M7 with no cut layer between, and the router's track
assignment stops with a segmentation fault on any M7 guide, because it
looks up the via to the layer above. M7's rect-only and right-way rules are
lifted in the database while the router runs and set back before the
database is saved (flow/common.tcl).

Every open item stands in signoff/pending with its figure. The bench's run
time (148 s against 40 s) is a row of its own there, because the sign-off
command's bench check does not judge it.
