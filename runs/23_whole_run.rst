Run 23: the port repairs laid out, whole sign-off run
=====================================================

Run 23 is one ``make signoff SIGNOFF_RECORD=--record`` from a clean clone
of commit 1139280, into an empty build folder, with the default
``THREADS`` = 12 and ``SIGNOFF_JOBS`` = 12, on a machine of 15 cores and
47 GB. Nothing in it was started by hand. The testbench checks for the
port repairs (commit f44cef3) came after the clone; the function checks
were run again on that commit (section 5).

1. What changed since run 22
----------------------------

.. table:: Changes from commit fc69e4f (run 22) to commit 1139280

   ==============================  ==================================================================
   Change                          Reason
   ==============================  ==================================================================
   core reset handshake to the     a core reset shorter than about one ``apb_pclk`` period was not
   APB side (apb_registers)        seen by the APB side, so a transfer waiting across it was served
                                   after the reset with cleared registers
   commit mark with each beat      a frame header held by an abort drain took a commit written
   (coef_input)                    after it had crossed the port
   ``coef_ready`` cleared by the   ``coef_ready`` was high as sampled at the fourth edge after
   reset input (coef_input)        ``core_rst_n`` fell, when the input logic was already in reset
   load flops at each weight       run 22's setup miss: the enables of the weight port gate clones
   port (dequantizer)              came from one flop in the dequantizer through long wires
   load slew read at both          run 22's FF slew miss at five test enable pins, on the
   corners, ``scan_en`` included   ``scan_en`` net that the functional case analysis hid
   clone rule by fitted slew       fewer gates and less area (runs/22_whole_run.rst, section 7)
   bound, output buffers at pins   the view check's clock-to-output miss (section 3 there)
   ==============================  ==================================================================

The weight port's read load is the read select taken one stage earlier
(``need`` holds only with ``token_valid``, which clocks ``source_a`` in the
same cycle), so the read timing is unchanged. A weight access through the
configuration port now loads its port one cycle after ``weight_start``,
and ``weight_done`` comes one cycle later; the APB side waits for it.

2. The flow of run 23
---------------------

.. table:: Stage times and peak memory of run 23 (build/flow/logs/times.txt)

   ====================  ========  ==========
   Stage                 Time (s)  Peak (MB)
   ====================  ========  ==========
   synth                 412       554
   1_floorplan           19        902
   2_tapcell             10        578
   3_pdn                 14        737
   4_scan                14        825
   5_1_global_place      640       1,926
   5_2_repair_design     67        1,438
   5_3_placed            288       3,338
   6_1_cts               528       2,538
   6_2_cts_repaired      899       4,005
   7_1_global_route      1,365     7,063
   7_2_detail_route      4,393     46,154
   8_filled              23        1,578
   9_final               469       5,952
   eco                   290       5,727
   gds                   30        1,513
   all stages            9,461
   ====================  ========  ==========

Stages from synthesis to the tree shared the machine with testbench and
model runs of three cores at most, which lengthened global placement
(640 s against run 22's 473 s). The detailed router ran alone and reached
no violation in 4,393 s on 12 threads (run 22: 5,025 s). Its resident
memory rose to 45.9 GB by the end of the first pass and to 47.2 GB in the
second, with under 1 GB of the machine left free; the stage's own measure
gives 46.2 GB.

Tree stage: 2,750 clones, 3,381 gates (ICGx2 41, ICGx3 81, ICGx4 1,940,
ICGx5 1,319; run 22: 4,962 gates). The repair after the tree inserted 828
buffers in 240 nets and 5,783 hold buffers. Global routing had no overflow
(M2 53.8% of its resources). The load slew pass, now at both corners with
``scan_en`` free, found no cell input pin over 256 ps and added no buffer.

.. table:: Flow slack of run 23 (ps)

   ===========================  ===========  ===========
   Stage                        Setup WNS    Hold WNS
   ===========================  ===========  ===========
   repaired tree, legalized     -19.1        +1.9
   global route                 --           -14.7
   global route, repaired       0.0          +14.6
   routed (9_final)             -31.7        +3.5
   ECO: after the Vt swap       +0.9         +3.5
   ===========================  ===========  ===========

At the repaired tree the worst endpoint was ``scan_out[3]`` (-19.1 ps) and
the weight port gates' enables had come to -4.8 ps (run 22: -63.2 ps on
the same stage). On the routed database the worst paths were the enables
of lane 1's work gates, from ``u_butterfly_unit/tag[3][88]`` through an
AND3x1 in RVT at 213 ps of slew (-31.7 ps, 77 endpoints); the ECO moved
204 cells to a faster Vt and closed them in one round. One pin,
``place33164/A``, reads 320.13 ps against the 320 ps slew limit at the
slow corner on the flow's own extraction, before and after the swap.

Design area 71,239 um2 at global routing and after it (run 22: 72,843),
204,642 cells after the ECO (SLVT 2.9%).

3. Tests of the port repairs
----------------------------

The bench checks for the three repairs (commit f44cef3) were run on the
release RTL of commit 9777299 and on the repaired RTL, with the command
line of the ``bench`` check.

.. table:: Port repair tests on the release RTL

   ===============  ==========================================================================
   Test             Failure on the release RTL
   ===============  ==========================================================================
   ``core_reset``   weight write with a 1.043 ns core reset in its setup phase completed with
                    PSLVERR 0 and data 00000000 (22 of the 24 trials fail; only the 15-cycle
                    resets in the access phase gave PSLVERR)
   ``frames``       held_header pixel 1600 of varblock 7: expected data 0e7f0fa80000 last 0,
                    got data 00000dad0fbe last 0 (frame E converted with the later commit)
   every core       coef_ready high at edge 4 after core_rst_n fell (4 edges low), at all
   reset            eight phases of the fall
   ===============  ==========================================================================

Each test fails alone when only its defect is left in the RTL, and all
pass on the repaired RTL. The ``bench`` check passes 6 of 6 items on
commit f44cef3, and ``coverage`` (8 of 8) and ``mutants`` (2 of 2) pass
there too (``signoff run --only lock,design,coverage,mutants -j 3``, 1,291 s).

4. Project checks of run 23
---------------------------

``make signoff`` ran the project checks one after another beside the
sign-off command (build/flow/reports/own_checks.log).

.. table:: Project checks of run 23

   ====================  ========  ==========  =========================================
   Check                 Time (s)  Peak (MB)   Result
   ====================  ========  ==========  =========================================
   checks                23        375         pass: placed floorplan 44 of 44
                                               (utilization 58.6% at placement)
   final_check           68        866         fail: utilization 60.3% of the core
                                               (limit 60%), 43 of 44 items pass; SLVT
                                               2.9%, 0 stacked ICGx8DC pairs
   clock_check           257       2,922       fail: on the routed wires insertion
                                               318.3 to 405.8 ps (mean 353.4), skew
                                               87.5 ps, branch means 319.1 to 405.1 ps;
                                               at the tree stage 337.7 to 412.9 ps,
                                               skew 75.2 ps; apb_pclk passes
   scan-shift            187       1,171       pass
   scan-shift-final      219       1,171       pass
   four-state            62        2,044       pass
   scan-selftest         479       2,044       pass
   selftest              565       2,010       pass
   view_check            1,405     3,284       pass: 16 of 16 items, clock to output
                                               within 1.004 ps at FF
   view-selftest         20        427         pass
   ====================  ========  ==========  =========================================

Utilization came down from 61.7% to 60.3%: the clone rule by the fitted
slew bound made 3,381 gates instead of 4,962, and the repair after the
tree needed 828 buffers instead of 1,427. About 390 um2 are still over the
bar. The clock tree's insertion spread grew (skew 87.5 ps against run 22's
76.1 ps); it was not worked on in this run.

5. Sign-off of run 23
---------------------

The sign-off command (``signoff run ... -D flow=build/flow -j 12 --record``)
started at the end of the GDS stage, 9,461 s after the run began. While
it ran, the function checks of commit f44cef3 (section 3), a clean-clone
run of the CI command and the crossings check below shared the machine on
up to eight cores, the last two at low priority.

.. table:: Sign-off checks of run 23 as they ended, seconds from the command's start

   ===========  ========  =================================================================
   Check        Time (s)  Result
   ===========  ========  =================================================================
   size         75        pass, 2 of 2
   structure    106       pass, 7 of 7
   design       108       pass, 14 of 14
   bench        141       pass, 6 of 6
   coverage     252       pass, 8 of 8
   equiv        302       pass, 6 of 6
   mutants      1,084     pass, 2 of 2
   rtl          1,645     pass, 7 of 7
   crossings    2,038     fail, 4 of 6: the entry for the APB side's copy of the core
                          reset level named ``stage_sync``, where the check names the
                          synchronizer's ``data_out``
   grid         2,620     pass, 7 of 7
   gatesim      3,328     pass, 4 of 4
   electrical   3,908     fail, 13 of 14: only the pending row left from run 22 fails
                          (nothing fails under it); slew at FF passes at every pin
   parasitics   3,919     pass, 3 of 3
   slack        3,929     fail, 36 of 37: only the pending row left from run 22 fails;
                          setup +6.5 ps at SS in func, +542.7 ps in shift, hold +3.3 ps
                          at FF
   corners      3,930     pass, 11 of 11
   drc          4,849     pass, 3 of 3
   macros       5,226     pass, 11 of 11
   lvs          5,359     pass, 7 of 7
   placement    5,371     pass, 4 of 4
   exceptions   6,739     pass, 3 of 3
   constrained  6,740     pass, 19 of 19
   clocks       6,740     pass, 16 of 16
   sdc          6,741     pass, 21 of 21
   routing      8,825     pass, 7 of 7
   power        9,404     pass, 4 of 4: 149.28 mW at TT, of which 41.50 mW is the limits'
                          per-macro estimate
   ir           9,838     fail, 2 of 3: only the pending row left from run 22 fails;
                          VDD 2.654% (18.6 mV at clock_tap_11), VSS 2.072%
   goals        9,838     pass, 2 of 2
   ===========  ========  =================================================================

The command's last line::

  SIGNOFF FAIL yatton_idct (not signed off): 23 passed; failed: crossings, ir, slack,
  electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every item that judges the design passes; slack, electrical and ir fail on
their stale rows, which are now removed, and crossings on the entry's name.

The slack figures are the worst of the command's reports
(timing/func/SS/setup.rpt, timing/shift/SS/setup.rpt,
timing/func/FF/hold.rpt). The crossings check, run alone on run 23's
database with the entry corrected (commit f6461f0;
``signoff run ... -D flow=... --only crossings``), passes 6 of 6 items.

The power and drop analyses waited for the activity of the workload run,
which started 5,040 s into the command and took 70 min. The drop at the
clock taps beside macro P1, run 22's miss (3.221%), came down with the
smaller clock gate count: run 23's worst VDD instance is clock_tap_11 at
2.654%. The synthesized netlist holds 194,944 cells by the size check's
count (bar 270,000).

6. Whole target
---------------

The whole target (build/flow/logs/times.txt, last line)::

  whole 19343 s, machine memory in use at most 46905 MB (6506 s in)

5 h 22 min against the aim of 5 h, and 46.9 GB of memory in use at the
detailed router against 40 GB. The flow took 9,461 s (2 h 38 min), 1,209 s
less than run 22's, mostly in global routing (timing met there with
little repair) and the detailed router. The sign-off command took 9,863 s
(run 22: 7,705 s), bounded by its routing check (8,825 s) and the activity
run; it shared the machine with the runs of section 5, so its time is not
comparable with run 22's.

7. What stays open
------------------

- A whole ``make signoff`` that gives SIGNOFF PASS: the command passes on
  run 23's database (section 8), but not inside one whole run with the
  project checks.
- Utilization 60.3% against the project's 60% and the clock tree limits.
- Conformance of DCT32X32, DCT64X32, DCT32X64 and DCT64X64 on smooth
  content (doc/specification.rst, section 3.6).
- The router's memory and the whole run's time.

8. Commit b7fac73: the RTL's assertions in func only
----------------------------------------------------

The design's assertions were guarded by each unit's reset alone, so an RTL
simulation that entered ``shift`` with varblocks in flight stopped on an
assertion: in ``shift`` every clock gate is open and every register takes
its input, and the invariants that the assertions check need not hold
(specification, section 7.4). Commit b482d6d adds the bench run
``+test=shift_entry`` (tb/README.rst, section 1), which enters ``shift`` at
four points of DCT8 and DCT8X16 traffic, resets both domains and checks the
traffic again. On that commit's RTL (the RTL of 1139280) the ``bench``
check fails::

  FAIL  bench        6 of 7 items passed, 88 s
          fail run/test=shift_entry: %Error: xyb_converter.sv:714: Assertion failed in
          yatton_idct_tb.dut.u_xyb_converter: 'assert' failed.

at the entry 700 core cycles after the first beat (346 of 872 beats taken,
64 of 576 pixels out), 293,485 ns into the run. Commit b7fac73 makes every
assertion of the nine units that have them read ``scan_en || ...`` inside
the unit's reset guard; coef_input and block_scheduler take ``scan_en`` as
an input that only the assertions read. The ``bench`` check then passes 7
of 7 items.

.. table:: Synthesis of commit b7fac73 against run 23's netlist

   ==================================  ==================================================================
   Comparison                          Result
   ==================================  ==================================================================
   text of the two netlists            22 lines of ``diff`` differ, all in the port lists of
                                       block_scheduler and coef_input (``scan_en`` added, declared,
                                       and connected at the two instances); every cell and every
                                       other net is the same
   flat connections                    the same: ``make compare-netlist
   (``make compare-netlist``)          REFERENCE=...`` with run 23's netlist writes 1,048,619 lines
                                       for each (194,963 instances), SHA-256 eb89f81b0344eb07...
   the comparison on a damaged copy    fails: one pin of ``u_block_scheduler/_2041_`` moved from
                                       ``rows_written[10]`` to ``rows_written[11]`` is the one line
                                       of its difference
   ==================================  ==================================================================

The floorplan stage links the netlist flat (``link_design`` without
``-hier``), so the same flat connections give the same database, and run
23's layout is the layout of commit b7fac73. No new layout was made and no
ECO was needed. A first form of the change, which wrapped each assertion
block in ``if (!reset && !scan_en)``, changed the mapping of all nine units
(xyb_converter 39,883 cells to 39,721, butterfly_unit 18,956 to 18,937, and
so on); why Yosys maps differently with ``scan_en`` in the reset guard of
an otherwise empty block was not traced. Written into each assertion, the
guard leaves the synthesized netlist as it was, apart from the two ports.

The project's four-state check (``scripts/four_state_sim.py``) passes on the
mended netlist (760 core cycles checked after reset). The unit benches
that instantiate coef_input and block_scheduler pass: the front-end bench
(seed 1, three paces) and the engine bench (seed 1, 16 blocks).

The sign-off command then judged run 23's database with commit b7fac73:
a clean clone of b7fac73 whose build folder held the synthesized netlist of
b7fac73 and, linked, run 23's ECO database and GDS (``signoff run
signoff/yatton_idct.toml -j 12 --record``), beside short bench and
four-state runs on up to three cores and, in its last 20 minutes, a run of
the CI command. The command's inputs show
run 23's files unchanged (eco.odb SHA-256 4b3d1604..., eco.gds
44b1f1dd...). The whole command took 8,339 s, with at most 30,018 MB of
machine memory in use.

.. table:: Sign-off of run 23's database with commit b7fac73, as the checks ended

   ===========  ========  =================================================================
   Check        Time (s)  Result
   ===========  ========  =================================================================
   size         70        pass, 2 of 2: 194,944 cells
   structure    102       pass, 7 of 7
   design       118       pass, 14 of 14
   bench        151       pass, 7 of 7: registers 2.1 s, shift_entry 3.8 s, workload
                          33.0 s of run time beside the other checks
   coverage     265       pass, 8 of 8
   equiv        274       pass, 6 of 6
   mutants      992       pass, 2 of 2: 29 of 30 caught over all modules, 19 of 20 in
                          control logic; survivors 19 and 103 (tb/README.rst, section 4)
   rtl          1,389     pass, 7 of 7
   crossings    2,008     pass, 6 of 6
   grid         2,443     pass, 7 of 7
   lvs          2,548     pass, 7 of 7
   electrical   3,093     pass, 13 of 13: worst slew 0.3047 ns at SS (limit 0.32)
   parasitics   3,102     pass, 3 of 3
   slack        3,114     pass, 36 of 36: setup +6.529 ps at SS in func, hold +3.318 ps
   corners      3,118     pass, 11 of 11
   placement    3,118     pass, 4 of 4
   gatesim      3,192     pass, 6 of 6: the three bench runs on the synthesized and the
                          final netlists
   drc          3,382     pass, 3 of 3 on the deck's 250 windows
   exceptions   4,926     pass, 3 of 3
   clocks       4,927     pass, 16 of 16
   constrained  4,927     pass, 19 of 19
   sdc          4,928     pass, 21 of 21
   macros       5,434     pass, 11 of 11
   routing      6,584     pass, 7 of 7
   power        7,896     pass, 4 of 4: 149.3 mW at TT (estimate)
   ir           8,318     pass, 2 of 2: VDD 2.654% at clock_tap_11, VSS 2.072% (estimates)
   goals        0         pass, 2 of 2
   ===========  ========  =================================================================

The command's last line::

  SIGNOFF PASS yatton_idct: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
  levels, faults, record

Its 17 recorded figures equal those of run 23 in runs/signoff.csv, so the
file is unchanged. This is the first run of the command to pass on this
block; it judged a database that run 23 made, not a database made in the
same ``make signoff``, and the project's own checks were not part of it. Of
those, the four-state check was run again on the new netlist (above); the
others read only the layout, which is unchanged, and stand as run 23 left
them (section 4): utilization and the clock tree fail.

The bench check alone on an idle machine (``signoff run --only
lock,design,bench``, commit 4c85a51, the bench of b7fac73) took 31.0 s for
the three runs: registers 1.1 s, shift_entry 2.3 s, workload 27.6 s. The CI
command (``.ci/run`` with an empty HOME, ``THREADS`` = 6, ``SIGNOFF_JOBS`` =
6) passed on a clean clone of 4c85a51 in 17 min 21 s.
