..  ----------------------------------------------------------------------------
..  21_clock_gates.rst : run 21, clock gate clones by span, no ICGx8DC
..  ----------------------------------------------------------------------------

==========================================================
Run 21: clock gate clones by a 20 um span, gates to ICGx5
==========================================================

1. What ran
===========

Run 21 restarts from run 19's placed database (``5_3_placed.odb``: the RTL
of commit ``05d504c``, the synthesis of commit ``f198a84``, run 19's
floorplan, grid and placement) and builds a new clock tree, scan stitch and
back end into a build folder of its own, with the flow of commit
``9ec5fcf``: ``make BACK=FOLDER cts_repaired`` on 3 and 4 threads, then
``make BACK=FOLDER THREADS=12 gds``.

Two settings of the tree stage changed (flow/backend.mk):

- ``CTS_GATE_SPAN_UM`` from 40 to 20: a clock gate whose registers spread
  wider than 20 um in x or y is cloned, one clone for each half, found by
  halving the longer side at the median, and each clone stands at the
  centroid of its registers.
- ``CTS_LAST_STAGE_GATES = 2 3 4 5``: the last-stage sizing offers the
  gates ICGx2 to ICGx5 only, where it offered ICGx2 to ICGx5 and ICGx8DC
  before (the leaf buffers keep BUFx4 to BUFx16f).

A first start of the repair after the tree read the build folder's scan
database, that is run 19's tree, since the scan stitch wrote there whatever
the back end's folder: it was stopped, and the stitch now reads
``$(BACK)/6_1_cts.odb`` and writes under ``$(BACK)/scan``.

2. The class: clock gate clones
===============================

2.1 What the tools said
-----------------------

Sign-off on run 20 (``signoff run --only clocks``):

.. code-block:: text

   clock slew at TT 133.06 ps against 60 ps at
   u_butterfly_unit/g_lane[3].u_lane/g_buffer[22].value[18]$_DFF_P_/CLK
   (74 of 31,631 clock pins over)

and (``--only drc``) three V1.S.2 markers at (154.28, 204.49),
(158.17, 203.41) and (236.09, 208.61) um on 250 of the die's 1,248 windows.

2.2 Cause
---------

The worst pin's clock path, timed on run 20's TT extraction: the clone
``g_lane[3].g_buffer[22].u_clock_gate/u_cell_clone1``, an ICGx8DC, drives 12
registers spread over 39.0 x 28.9 um from their centroid. Its own output
slew is 25.0 ps; the far register reads 133.1 ps and 44.4 ps of wire delay.
The slew is the wire's, not the gate's, so a stronger gate cannot mend it.

Every clock gate of run 20, with the worst TT slew at its registers, by the
wider side of its registers' box:

.. table:: Run 20's clock gates by span (TT extraction)

   ==========  =====  =======  =========  ==========  ==========  ==========
   Span (um)   Gates  ICGx8DC  Registers  Median      Worst       Gates over
                               (mean)     slew (ps)   slew (ps)   60 ps
   ==========  =====  =======  =========  ==========  ==========  ==========
   0 to 10     447    185      12.0       15.2        40.5        0
   10 to 20    587    404      13.7       18.2        48.0        0
   20 to 30    741    634      10.1       17.8        61.9        2
   30 to 40    737    728      10.3       21.2        133.1       11
   ==========  =====  =======  =========  ==========  ==========  ==========

The last-stage sizing sizes each gate for a delay nearest 24 ps, and on
these loads that was ICGx8DC for 1,951 of 2,512 gates. ICGx8DC's CLK pin
takes 5.9 fF against 2.2 fF for ICGx1 to ICGx5 (SS Liberty), and its cell
is 0.700 um2 against 0.321 um2 for ICGx5.

At each V1.S.2 marker of run 20, the database holds ICGx8DC clones in
adjacent rows with overlapping x spans (three at the first two markers,
four at the third, all clones of the butterfly lanes' store gates). The
detailed router has no such rule and reported no violation there. A new
item of the project's floorplan check counts those pairs over the whole
die: on run 20's ECO database it fails with 937 pairs among 1,951 ICGx8DC
cells.

2.3 Fix
-------

Gates are cloned by a 20 um span (no gate of 20 um span or less had a pin
over 48 ps on run 20), and the last stage offers ICGx2 to ICGx5, so no
ICGx8DC stands in the tree at all.

3. Utilization: where the area goes
===================================

The project's floorplan check counts every instance but fill and decap
against the core (118,085.2 um2), with a bar of 60%. Its 61.6% on run 20
is 72,694.0 um2, 1,842.9 um2 over the bar (the earlier estimate of about
830 um2 counted the standard cells alone). By kind, on run 20's ECO
database and on the repaired tree databases of runs 19 and 21 (an
odb script, cells named by the stage that made them):

.. table:: Area by kind (um2)

   =====================================  ==========  ==========  ==========
   Kind                                   Run 19,     Run 21,     Run 20,
                                          repaired    repaired    ECO
                                          tree        tree        database
   =====================================  ==========  ==========  ==========
   Macros (19)                            40,562.6    40,562.6    40,562.6
   Logic and flops                        27,738.2    27,799.6    27,738.6
   Clock gates                            1,539.3     1,428.7     1,539.3
   Repair buffers                         1,442.4     1,476.5     1,513.0
   Clock tree buffers                     371.1       468.8       388.7
   Hold buffers                           319.8       299.3       380.9
   Other buffers and ties                 198.7       220.8       273.7
   Tap cells                              297.2       297.2       297.2
   Total                                  72,469.4    72,553.5    72,694.0
   Utilization                            61.37%      61.44%      61.56%
   =====================================  ==========  ==========  ==========

The synthesized netlist holds 25,258.8 um2 of logic and flops (145,942 cells
and 31,631 flops, buffers and ties aside). The scan flops (SDFHx1, 0.3645
um2, for DFFHQNx1, 0.2916 um2) add 2,305 um2 to it, so the logic and flops
alone fill 27,564 um2, and with the macros and taps the core stands at 58.0%
before any clock tree, repair or hold cell. At 60% the tree, its gates and
every repair have 2,427 um2 between them; run 21 gives them 3,894.1 um2 at
the repaired tree, and the repair sizes up another 235.6 um2 of logic. The
outline is fixed at RTL freeze (the specification, section 10.1: synthesized
area over 0.56, without the scan flops). Run 21's smaller gates took 110.6
um2 off the clock gates and added 97.7 um2 of tree buffers, which drive
4,598 gates instead of 2,512, so the utilization did not move. The item
stays open: the bar needs about 1,700 um2 less, which no change to the tree
alone gives.

4. Memory of the detailed router
================================

Run 20's router peaked at 47.4 GB of the machine's 47.2 GB (swap took the
rest), against the 40 GB that a whole sign-off run may take. Its first pass
grows steadily with the share of workers done, and later passes stay near
the peak. Three probes ran that first pass again on run 20's global routes
(flow/detail_route.tcl, the same settings) and were stopped by 40% of the
workers. The probes shared the machine with the tree and repair stages of
this run (3 and 4 threads), so their times are long; the memory readings
are the router's own (DRT-0267 and its progress lines).

.. table:: First pass of the detailed router on run 20's global routes

   ================================  ===========  =========  =========  =========
   Setting                           Pin access   10%        20%        30%
   ================================  ===========  =========  =========  =========
   Run 20: 12 threads, glibc         6:26         15.4 GB    24.5 GB    33.6 GB
   12 threads, jemalloc              10:49        13.8 GB    --         --
   12 threads, 4 malloc arenas       stopped      --         --         --
   8 threads, glibc                  16:02        14.6 GB    23.6 GB    33.0 GB
   ================================  ===========  =========  =========  =========

With 4 malloc arenas pin access kept only about 4 cores busy, and the probe
was stopped there.

The memory follows the share of the die already routed, not the thread
count: eight threads took 0.6 GB less at 30% and ran slower. jemalloc, which
returns freed pages, took 1.6 GB less at 10% and made pin access 1.7 times
slower, so the growth is not freed memory held by the allocator. No setting
tried brings the peak under 40 GB; the router keeps 12 threads, and the
whole run's peak is recorded by ``make signoff``.

5. The tree, routing and ECO
============================

The tree stage made 3,967 clones (4,598 gates in all, against 2,512 in run
19) and sized them ICGx2 190, ICGx3 413, ICGx4 1,768 and ICGx5 2,227. The
project's clock check on its placement estimates, against run 19's tree
(trial E) at the same point:

.. table:: Clock check at the tree stage (slow corner, estimates)

   ========================  ================  ================
   Figure                    Trial E (run 19)  Run 21
   ========================  ================  ================
   Register insertion (ps)   340.0 to 398.8    334.5 to 402.2
   Register skew (ps)        58.7              67.7
   Gated branch means (ps)   --                335.4 to 401.5
   Macros in their window    --                19 of 19
   ========================  ================  ================

The clones' enables now fan out to more gates, and the slowest paths at
global routing ended at gate enables and at one lane's work store. The
stages' own figures:

.. table:: Run 21 against run 20, flow's own reports

   ====================================  ============  ============
   Figure                                Run 20        Run 21
   ====================================  ============  ============
   Setup at global routing, repaired     +0.4 ps       -33.0 ps
   Hold at global routing, repaired      +7.9 ps       +11.7 ps
   Router passes to no violation         9             9
   Router first pass violations          64,701        65,958
   Router time, peak memory              78 min,       83 min,
                                         47.4 GB       46.9 GB
   Setup after routing, slow             -33.2 ps      -30.7 ps
   Hold after routing, fast              -7.0 ps       +2.9 ps
   Cells moved by the ECO (Vt)           830 + 81      443 + 0
   Setup after the ECO, slow             +0.2 ps       +0.2 ps
   Cells after the ECO                   206,526       209,544
   SLVT share                            2.5%          3.5%
   Utilization (floorplan check)         61.6%         61.6%
   ICGx8DC pairs in adjacent rows        937           0
   ====================================  ============  ============

.. table:: Stage times of run 21

   ==================  ========  ==========
   Stage               Time s    Peak MB
   ==================  ========  ==========
   6_1_cts             420       --
   6_2_cts_repaired    666       --
   7_1_global_route    3,392     7,507
   7_2_detail_route    5,000     46,936
   8_filled            23        1,598
   9_final             398       6,254
   eco                 264       6,055
   gds                 36        1,548
   ==================  ========  ==========

The tree and repair stages ran on 3 and 4 threads, before the stages
recorded their peak memory.

6. Sign-off
===========

``signoff run`` read run 21's ECO database with the checks listed below
(``--only``, 12 cores, one run), on the flow of commit ``9ec5fcf``.

.. table:: Sign-off on run 21

   ===========  =======  ==========================================================
   Check        Verdict  Finding
   ===========  =======  ==========================================================
   size         PASS     178,204 cells against 360,000
   rtl          PASS     7 of 7 items
   drc          FAIL     3 of 4: on 250 of 1,248 windows no judged marker; only the
                         stale pending row of the V1.S.2 markers failed, now removed
   electrical   OPEN     12 of 13: ``scan_in[5]`` meets a flop with no port buffer
   parasitics   PASS     3 of 3 items
   slack        PASS     36 of 36: setup +0.635 ps at SS, hold +1.061 ps at FF
   corners      PASS     11 of 11 items
   lvs          PASS     7 of 7 items
   clocks       OPEN     14 of 16: clock slew at TT 61.562 ps against 60 ps, 13 pins
   ir           PASS     VDD 2.617%, VSS 2.187% (estimates: typical macro views)
   routing      PASS     7 of 7 items
   ===========  =======  ==========================================================

The run took 7,442 s on 12 cores (routing 7,425 s and ir 7,223 s the
longest), with at most 30.5 GB of the machine's memory in use.

The project's floorplan check on the same database finds no pair of
ICGx8DC cells in adjacent rows anywhere on the die (there is no ICGx8DC
left), against 937 pairs on run 20; the deck's sample found no V1.S.2
marker. The 13 pins over the clock slew limit hang on two ICGx5 gates at
the full load of the clone limits (32 registers over 10.6 x 14.9 um, and
24 over 20.0 x 15.4 um), so a lower fanout limit or span is the next step.
The register skew did not improve on the routed wires (110.0 ps), and W5's
clock now lands 8.8 ps after its registers. The scan stitch had left
``scan_in[5]`` without a buffer; it now adds one at each scan input.
