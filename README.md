# Yatton-IDCT

Yatton-IDCT is a JPEG XL VarDCT reconstruction tile. It takes the quantized
coefficients of one varblock at a time from the entropy decoder, dequantizes
them, applies chroma-from-luma, runs the inverse DCT of every strategy from
2x2 to 64x64 on four recursive radix-2 butterfly lanes through a banked
transpose store, and delivers 16-bit linear RGB pixels (or XYB samples when a
frame enables restoration filters). It is one flat block, `yatton_idct`, with
19 SRAM macros, built on the ASAP7 kit with the top two metal layers removed
(M1 to M7), for 1.06 GHz at the slow corner.

![Placed layout](runs/layout_placed.png)

The design is **not signed off**. The RTL passes its testbench and the
mutant check, and the block has been taken through placement; clock tree,
routing and the full sign-off run are still open (see Status).

## Targets and results

The table lists each target of the specification against the figure measured
so far, with the run that gave it. Figures of the layout come from placement
with estimated wire parasitics and ideal clocks, so they are estimates.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, OCV 5% | 0.943 ns, setup slack >= 0 | WNS -479.7 ps, TNS -2,734 ns at placement (estimate) | run 04, runs/README.rst |
| Hold at FF | slack >= 0 | not yet measured (no clock tree) | open |
| Throughput, sustained workload | <= 4.0 cycles per pixel | 3.937 | bench run `test=workload`, commit 2f8910c |
| Conformance of the fixed-point arithmetic | RGB max error 0.004, RMS 0.001 | 1.31e-3 max, 1.33e-4 RMS | `python3 model/yatton_model.py` |
| Cells | about 50,000 (plan), 150,000 (sign-off size bar) | about 214,000 after synthesis, 224,297 placed | run 04 |
| SLVT share | <= 25% of cells | 0% after synthesis | run 04 |
| Layers | M1 to M7, grid <= 30% of M6 and M7 tracks | M1 to M7 by construction | flow/derive_platform.py, flow/checks |
| Static IR drop | <= 3% per rail | not yet run | open |
| Testbench | every run passes | 10 of 10 | ten runs on commit 2f8910c; `signoff run --only bench` PASS on 870b0bf |
| Mutants | bars of `signoff help function` | PASS, 6 survivors (tb/README.rst) | `signoff run --only mutants`, commit 05d6a90 |
| Sign-off | SIGNOFF PASS | not run in full | open |

## Using the repository

The tools that the project needs are the machine's: `signoff` (the project's
sign-off command), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout and Python 3 with NumPy. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`; the seven-layer technology is derived from it
at build time under `build/`.

| Command | What it does |
|---|---|
| `make test` | the test command: lock, design, bench and mutants through `signoff`, the model tests, synthesis through global placement with its checks, and `signoff run --early` |
| `make model` | weight map, vectors, cycle model and model tests |
| `make place` | synthesis, floorplan, power grid, scan swap and placement |

CI runs `.ci/run`, which calls `make test`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking testbench |
| `model/` | bit-exact model, double-precision reference, cycle model, weight map and vector generator |
| `tests/` | generated test vectors (`tests/cases/`) and unit benches |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | OpenROAD and Yosys stages, OpenDB scripts and checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and the layout picture |

## Status

See runs/README.rst for the run table and signoff/pending and tb/pending for
every open item with its figure.
