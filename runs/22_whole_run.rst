Run 22: the whole sign-off run from a clean checkout
=====================================================

Run 22 is one ``make signoff SIGNOFF_RECORD=--record`` from a clean
checkout of the commit that carries this record's first section, into an
empty build folder, with the default ``THREADS`` = 12 and
``SIGNOFF_JOBS`` = 12. Nothing in it was started by hand.

1. Clock gate fanout 20
-----------------------

Run 21's sign-off failed the TT clock slew limit (60 ps) at 13 pins, all
on two ICGx5 gates:

=========================================  ==========  ============  ==========
gate net (run 21, ECO database)            registers   span (um)     TT slew
=========================================  ==========  ============  ==========
input writer quarter 22                    24          20.0 x 15.4   61.562 ps
lane 2 select gate, clone 2                32          10.6 x 14.8   60.869 ps
=========================================  ==========  ============  ==========

The figures were read with OpenSTA on run 21's ECO database with the
sign-off command's TT SPEF and the TT libraries; the worst pin
(61.5618 ps at ``u_transpose_store/u_input_writer/g_quarter[22].value[6]``)
equals the command's figure. On the tree stage's placement estimate the
same pins read 26.2 ps, so the estimate can't judge this limit, and the
gates were judged by their load instead.

A least-squares fit of the extracted TT slew of run 21's 2,227 ICGx5 gates
against their register count and half-perimeter span gives
5.64 + 0.882 n + 0.301 (w + h) ps, which misses the measured slew by at
most 24.1 ps. With that miss added, the fit bounds run 21's worst gate at
65.6 ps (measured 60.9 to 61.6 ps at the top gates). Two trials of the tree
stage on run 19's placement, with the same bound:

==================  ==========  =====================  ==================
gate fanout limit   gates       worst bound (ICGx5)    worst gate
==================  ==========  =====================  ==================
32 (run 21)         4,598       65.6 ps                32 over 25.4 um
20                  4,962       55.7 ps                19 over 30.7 um
16                  5,044       54.5 ps                16 over 35.4 um
==================  ==========  =====================  ==================

The limit is set to 20: it splits both of run 21's gates in two and keeps
the bound under 60 ps for 364 more gates (16 gains 1.2 ps for 82 more).
The gates' area counts against utilization, which run 21 already missed
by 1,922.5 um2; the whole run below measures both.

2. Utilization: the placement's buffers
---------------------------------------

Run 21's record counts 1,476.5 um2 of repair buffers at the repaired tree.
An odb count by name on run 21's repaired tree database puts 1,351.9 um2
of them (14,431 buffers named ``place*``) in global placement: the
timing-driven placer runs a repair of slew and capacitance at each
timing step and keeps its buffers (10,392 buffers in 3,015 nets, then
2,822 in 1,625, in run 19's placement log). The repair after placement
then adds only 213 buffers in 116 nets, and the repair after the tree
1,412 in 443 nets (239 of them, 76.6 um2, on ``scan_en``).

One trial asked whether the placer's buffers are needed at the final
placement: global placement on run 19's scan database with
``-keep_resize_below_overflow 0`` (the placer's repair then only weights
nets and is undone), followed by the flow's repair (margins 20%), on 3
threads:

.. table:: Placement with and without the placer's buffers (run 19's inputs)

   ====================================  =============  ==============
   Figure                                flow (run 19)  trial
   ====================================  =============  ==============
   buffers from global placement         13,214         0
   buffers from the repair that follows  213            22,895
   slew violations before that repair    118            5,363
   area after the repair                 70,022 um2     72,431 um2
   utilization                           59%            61%
   worst setup slack (placement RC)      -37.0 ps       -1,358.4 ps
   ====================================  =============  ==============

Without the placer's buffers the nets that it buffered still break the
slew limit at the final placement, and the repair needs 2,409 um2 more
and leaves the timing far off, since the placer had weighted the nets
without their buffers. The placer's buffers are therefore kept; the
utilization item stays open (section 5).

3. Output port buffers at their pins (after run 22)
---------------------------------------------------

The view check failed on run 20's fast timing model by 6.018 ps at
``pix_data[41]``: the model puts the port load at the driver, and the
port wire beyond the output buffer holds 1.57 to 1.60 kohm. An odb query
of run 21's ECO database gives the cause: the placer pulls each output
buffer toward the logic that drives it, 49.4 um from its pin on average
(``pix_data[41]``: 47.9 um). From the commit after run 22's,
``flow/port_buffers.tcl`` moves each output port's buffer onto the core
row nearest its pin ahead of the detailed placement, which legalizes it.

.. table:: Output buffers on run 19's placement (placement RC, SS)

   ==========================================  ===========  ==========
   Figure                                      flow         with move
   ==========================================  ===========  ==========
   buffers moved                               --           78
   mean distance, output pin to its driver     17.4 um      3.1 um
   worst distance                              51.6 um      4.0 um
   ``pix_data[41]`` to its buffer              47.9 um      3.3 um
   worst setup slack, all paths                -34.15 ps    -34.15 ps
   worst setup slack to an output              +270.2 ps    +264.0 ps
   worst hold slack to a ``core_clk`` output   +111.4 ps    +130.1 ps
   design area                                 70,022 um2   70,022 um2
   ==========================================  ===========  ==========

(The 17.4 um mean counts the 24 outputs without a buffer at this stage:
seven constant ``apb_prdata`` bits and the 17 ``scan_out`` pins, which the
scan stitch connects after the tree.) The move is not in run 22, which ran
the commit before it; the view check there judges the old placement.

4. The flow of run 22
---------------------

Run 22 is ``make signoff SIGNOFF_RECORD=--record`` on a clean clone of
commit fc69e4f (section 1's fanout limit and nothing else changed since
run 21's flow), with an empty build folder, ``THREADS`` = 12 and
``SIGNOFF_JOBS`` = 12, on this machine's 15 cores and 47 GB. The placement
equals run 19's (its log is the same line for line), so the run differs
from run 21 by the tree stage onward.

.. table:: Stage times and peak memory of run 22 (build/flow/logs/times.txt)

   ====================  ========  ==========
   Stage                 Time (s)  Peak (MB)
   ====================  ========  ==========
   synth                 383       543
   1_floorplan           12        905
   2_tapcell             6         580
   3_pdn                 10        738
   4_scan                14        826
   5_1_global_place      473       1,943
   5_2_repair_design     67        1,447
   5_3_placed            234       3,224
   6_1_cts               460       2,629
   6_2_cts_repaired      589       4,081
   7_1_global_route      2,613     7,474
   7_2_detail_route      5,025     47,235
   8_filled              21        1,597
   9_final               438       6,215
   eco                   283       6,037
   gds                   42        1,548
   all stages            10,670
   ====================  ========  ==========

The flow took 2 h 58 min. Global routing itself took 9 min 30 s of its
stage; the rest is the repair on the global routes and the incremental
routes after it. The detailed router took 77 min on 12 threads to no
violation and peaked at 47.2 GB, the machine's memory (section 4 of
runs/21_clock_gates.rst: the peak follows the share routed).

Tree stage: 4,331 clones, 4,962 gates (ICGx2 189, ICGx3 421, ICGx4 2,390,
ICGx5 1,962; 1,536.2 um2 against run 21's 1,428.7 um2). The repair after
the tree inserted 1,427 buffers in 444 nets and 6,676 hold buffers; global
routing had no overflow (M2 54.2%, M3 51.4% of their resources). Slack in
the flow's own reports, slow corner setup and fast corner hold:

.. table:: Flow slack of run 22 (ps)

   ===========================  ===========  ===========
   Stage                        Setup WNS    Hold WNS
   ===========================  ===========  ===========
   global route, repaired       -16.5        +3.5
   routed (9_final)             -37.9        -8.1
   ECO: after the Vt swap       -33.2        +0.1
   ===========================  ===========  ===========

The ECO moved 404 cells to a faster Vt in its first round and none in its
second (33 endpoints left, every cell on their paths already SLVT), and 58
cells to a slower Vt for hold. Section 6 gives the cause.

5. Project checks of run 22
---------------------------

``make signoff`` ran the project checks one after another beside the
sign-off command; they took 2,499 s together.

.. table:: Project checks of run 22

   ====================  ========  ==========  =========================================
   Check                 Time (s)  Peak (MB)   Result
   ====================  ========  ==========  =========================================
   checks                36        376         pass: placed floorplan 44 of 44
                                               (utilization 59.3% at placement)
   final_check           66        882         fail: utilization 61.7% of the core
                                               (limit 60%), 43 of 44 items pass; SLVT
                                               3.7%, 0 stacked ICGx8DC pairs
   clock_check           86        1,854       fail at the tree stage: insertion 338.6
                                               to 398.2 ps (mean 368.3), branch means
                                               338.6 to 398.1 ps, L1 -19.5 ps; skew
                                               59.6 ps passes. make stopped there and
                                               the routed report did not run
   scan-shift            167       1,160       pass
   scan-shift-final      178       1,160       pass
   four-state            50        2,060       pass
   scan-selftest         408       2,060       pass (the damaged chain is found)
   selftest              360       2,028       pass (each damaged input is found)
   view_check            1,131     3,421       fail: fast model clock to output
                                               -6.305 ps at pix_data[11] (limit 5 ps)
   view-selftest         17        439         pass
   ====================  ========  ==========  =========================================

The routed clock check was then run by hand on run 22's database
(``make -k build/flow/reports/clock_tree_final.txt`` in the run's clone,
after the project checks had ended): insertion 319.4 to 395.5 ps (mean
352.0), register skew 76.1 ps, branch means 319.4 to 395.2 ps, and L1 at
+1.2 ps against -60 to -20 ps; the other 18 macros are within. Run 21:
314.3 to 424.3 ps, skew 110.0 ps. ``make signoff`` now runs each project
check with ``make -k`` (commit b9533c5).

6. Setup: enables of the weight port gates' clones
--------------------------------------------------

Every one of the 33 setup endpoints under zero after the ECO (OpenSTA on
run 22's ECO database with its final SPEF, slow corner) is the enable pin
of a clone of a weight store's port gate: ``g_weight[2]`` 15,
``g_weight[1]`` 7, ``g_weight[0]`` 6, ``g_weight[5]`` 5. The worst:

::

  Startpoint: u_dequantizer/weight_request_q$_SDFF_PP0_ (core_clk, 338.2 ps)
  Endpoint:   u_dequantizer/g_weight[2].u_port_gate/u_cell_clone11 (clock gating check,
              clock at 277.1 ps)
  ... u_dequantizer/_14410_/Y (OR3x4_ASAP7_75t_SL)   958.6
      load_slew40284/Y (BUFx16f_ASAP7_75t_SL)         988.5
      wire40283/Y (BUFx16f_ASAP7_75t_SL)             1038.7
      wire40282/Y (BUFx16f_ASAP7_75t_SL)             1099.6
      wire40281/Y (BUFx16f_ASAP7_75t_SL)             1139.6
      wire40279/Y (BUFx16f_ASAP7_75t_SL)             1186.6
      .../u_cell_clone11/ENA                          1201.9
  slack -33.2 (VIOLATED)

The cause is the clone rule. The port registers of a weight store stand
along its macro's 166.6 um pin edge, so the 20 um span splits its port
gate into many small clones: 26 clones for 89 registers at ``g_weight[2]``
(3.4 registers a clone), 199 clones for the seven weight ports, the same
in runs 21 and 22. One enable net then reaches clones spread over the
macro's height, through a chain of long-wire buffers (about 250 ps from
the last logic gate), and each clone's clock comes 61 ps before the
launching register's, as a gate stands one level above its registers.
Run 21's ECO closed the same paths to +0.2 ps by Vt; in run 22 they stood
7 ps worse at routing and every cell on them was already SLVT.

The span limit came from run 20's slew (section 1 of this record and
runs/21_clock_gates.rst). Section 1's fit gives a better rule: clone a
gate only as far as the bound 5.64 + 0.882 n + 0.301 (w + h) + 24.1 ps of
each cluster stays under 60 ps. For ``g_weight[2]``'s 89 registers that
is five clones of about 18 registers over about 35 um (bound 56 ps)
instead of 26, with a shorter enable net and about 6.5 um2 less gate
area a port; over the whole die it also returns gate area to the
utilization item. Not yet run.

7. Trial: clones split by the slew bound (after run 22)
-------------------------------------------------------

The tree stage and the repair after it, on run 22's placement (run 19's),
with ``CTS_GATE_SPAN_UM`` = 0 and ``CTS_GATE_BOUND_PS`` = 58 (a cluster is
split while section 1's bound exceeds 58 ps or its half-perimeter 40 um),
on 3 threads beside run 22's sign-off:

.. table:: Tree stage by clone rule (run 19's placement)

   ===================================  ============  ============
   Figure                               run 22        trial
                                        (20 um span)  (bound 58 ps)
   ===================================  ============  ============
   clones                               4,331         3,123
   gates                                4,962         3,754
   gate area                            1,536.2 um2   1,164.8 um2
   worst bound of TT clock slew         55.7 ps       57.8 ps
   buffers of the repair after the tree 1,427        1,223
   hold buffers                         6,676         6,249
   design area at the repaired tree     72,696 um2    72,180 um2
   setup WNS at the repaired tree       -63.2 ps      -36.1 ps
   setup TNS at the repaired tree       -939.2 ps     -367.9 ps
   hold WNS at the repaired tree (FF)   +9.4 ps       +3.5 ps
   ===================================  ============  ============

The halving at the median still leaves single-register clones where a
port gate's registers have outliers (``g_weight[2]``: 22 clones, eight of
one register), so the weight port enables are not yet short; the fewer
gates do shorten the enable nets' pin lists and take 516 um2 off the
repaired tree. The rule is the flow's default from the commit after run
22; it has not been routed, and the setup miss of section 6 and the
utilization item are open until a routed run shows them closed.

8. Sign-off of run 22 and the whole target
------------------------------------------

The sign-off command (``signoff run ... -D flow=build/flow -j 12 --record``)
started at the end of the GDS stage and took 7,705 s at a peak of 17.2 GB
of its own; the project checks ran beside it (section 5). Its last line:

::

  SIGNOFF FAIL yatton_idct (not signed off): 23 passed; failed: ir, slack, clocks;
  open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. table:: Sign-off checks of run 22 that did not pass

   ==========  ==============================================================
   Check       Finding
   ==========  ==============================================================
   slack       setup/func/SS -20.873 ps, 27 of 69,870 endpoints, 327.6 ps in
               all, each the enable of a weight port gate clone (section 6);
               hold +5.463 ps at FF, shift setup +546.9 ps
   ir          drop/VDD 3.2207% (22.5 mV) at clock_tap_12 (345.276, 114.21):
               two large clock drivers side by side at a row's west end
               against macro P1, 5 instances over 3%; VSS 2.205%
   clocks      all 16 items pass (TT clock slew 37.4 ps); the check fails on
               the pending row left from run 21, now removed
   electrical  slew/func/FF and slew/shift/FF: 0.3233 ns against 0.32 at 5
               test enable pins of lane 1's gate clones; port buffers pass
   ==========  ==============================================================

Passing: size, structure, design, bench, coverage, equiv, mutants, rtl,
lvs, grid, gatesim, parasitics, corners, macros, drc, placement,
crossings, exceptions, constrained, sdc, power, routing and goals. Check
times: mutants 1,041 s, rtl 1,306 s, lvs 2,250 s, gatesim 2,920 s, slack
3,223 s, clocks 5,513 s, power 6,530 s, ir 7,083 s and routing 7,686 s
(each from the command's start, with 12 jobs).

The whole target (build/flow/logs/times.txt, last line)::

  whole 18392 s, machine memory in use at most 48024 MB (7966 s in)

5 h 07 min against the aim of 5 h, and 48.0 GB of memory in use at the
detailed router against 40 GB. The flow takes 2 h 58 min and the sign-off
command 2 h 08 min, bounded by its routing check (7,686 s from its start)
and its drop analysis; the project checks (2,499 s) run inside the
command's time. runs/signoff.csv is the command's record of this run.

The trial then went through global routing and its repair (4 threads):
setup -19.1 ps, TNS -116.8 ps at the slow corner, hold +9.6 ps at the fast
corner, design area 72,352 um2 (run 22 at the same stage: -16.5 ps,
-178.3 ps, +3.5 ps, 72,843 um2). The worst endpoints are still the weight
port gates' enables (``g_weight[1]`` clone 15, ``g_weight[2]`` clones 10
and 9, all from ``u_dequantizer/weight_request_q``): the new rule takes
491 um2 and a third of the setup TNS off at global routing, but it does
not shorten those enables, whose registers stand along the weight
macros' edges far from the dequantizer's logic. That miss needs its own
fix (the enable's logic or the gates' place), not yet tried.
