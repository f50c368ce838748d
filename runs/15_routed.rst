..  ----------------------------------------------------------------------------
..  15_routed.rst : run 15, first routed database and final views
..  ----------------------------------------------------------------------------

==============================================
Run 15: first pass of the router, final views
==============================================

1. What ran
===========

Run 15 takes run 14's global routes (RTL of commit ``05d504c``) through the
flow of commit ``e12590b``, whose detailed routing stage gives the Pad layer
M7's track pattern (commit ``f3e3c47``). The clock tree stage was run again
first, because its script had changed since run 14 (commit ``3a4ba9f``,
gate splitting by span, off by default), and wrote a database identical
byte for byte to run 14's, so repair and global routing were not repeated.
The router ran its first pass alone (``DRT_END_ITERATION = 0``) on 12
threads of a 15-core machine, beside function runs of up to three threads.

2. Detailed routing
===================

The first pass took 3 h 58 min and ended with 71,178 violations (peak
memory 45.5 GB). Its pace, in workers done, against the earlier runs:

.. table:: First pass of the detailed router, runs 13 to 15

   ============  ==========  ==========  ==========  ==========
   Workers done  Run 13      Run 14      Run 15      violations
   ============  ==========  ==========  ==========  ==========
   10%           --          2:18        2:24        0
   20%           --          12:41       11:19       4,475
   30%           9:42        17:12       15:19       18,924
   40%           14:09       29:44       27:14       23,133
   50%           --          62:48       65:40       23,133
   60%           48:43       --          74:04       35,343
   70%           92:45       --          127:49      38,725
   80%           99:22       --          136:30      45,846
   90%           120:28      --          162:01      48,497
   100%          174:53      --          238:02      54,065
   ============  ==========  ==========  ==========  ==========

Run 13 ran on another machine. The violations after the pass are these
(router's own table, by layer):

.. table:: Violations after the first pass, run 15

   ===================  ======  ======  ======  ======  ======  ======  ======
   Type                 M2      M3      M4      M5      M6      M7      Cuts
   ===================  ======  ======  ======  ======  ======  ======  ======
   End-of-line keepout  15,732  1,350   2,423   360     123     101     --
   Recheck              8,535   5,526   1,959   457     565     52      --
   Corner spacing       767     6,566   5,338   310     58      14      --
   Metal spacing        1,126   2,206   3,510   660     220     221     --
   Short                2,232   632     2,586   711     373     68      371
   End of line          2,041   340     433     77      31      27      --
   Cut spacing table    --      --      --      --      --      --      2,638
   Other                --      --      --      --      79      126     --
   ===================  ======  ======  ======  ======  ======  ======  ======

M1 adds 234 and the cut column holds V2 to V6. Binned by 25 um squares,
the densest violations lie in the crossbar channel (x 225 to 275 um over
the whole height, about 1,000 to 1,400 a square) and under the luma store
row (x 75 to 150 um, y 175 to 225 um), where the lanes and the input writer
sit. A 30 s profile of the running router put 19% of its samples in
``frLayer::getMinSpacingValue`` and most of the rest in the cost updates
after each net is routed (``mazeNetEnd``), so the time goes into ripping up
and rerouting nets in crowded workers rather than into any one rule.

3. Final views
==============

Fill took 35 s. The final stage (522 s) wrote the DEF and netlist, and
extracted 211,033 nets from the routed wires. Its own timing report on
those parasitics (5% OCV, uncertainties in) reads:

.. table:: Timing of run 15 after routing, flow's own report

   ======  ==============  ==============  ==============  ==============
   Corner  Setup WNS ps    Setup TNS ns    Hold WNS ps     Hold TNS ns
   ======  ==============  ==============  ==============  ==============
   slow    -46.2           -2.14           +1.4            0.00
   fast    +86.4           0.00            -15.7           -0.20
   ======  ==============  ==============  ==============  ==============

The worst setup path runs from ``u_chroma_from_luma/cols_log2[1]`` to the
enable of a luma port clock gate clone. The antenna check found no
violation. The electrical report lists 102 pins over the 320 ps slew
limit, the worst on the lanes' scan enable (398.3 ps at lane 3's select
gate). 1,841 drivers have no extracted parasitics.

4. Sign-off runs
================

``make signoff THREADS=6 SIGNOFF_JOBS=8 ECO_REPAIR=0 SIGNOFF_RECORD=--record``
ran twice on the routed database. The first run was stopped after an hour.
It showed 18 unread inputs and 7 constant outputs (``apb_paddr[1:0]``,
``apb_pprot``, ``apb_pstrb[3]`` and ``apb_pwdata[31:20]``, which the
configuration port ignores because no writable field lies above bit 19,
and the zero bits of ``ID`` above bit 19) and 373 unlisted crossings. They
are now listed under ``[[allow]]`` and ``[[crossing]]`` (the two raw
resets, the handshake's request, acknowledge and core reset state through
their synchronizers, and the held address, data and read data qualified
by them).

The second run, with that configuration, ended after 3 h 35 min with
``SIGNOFF FAIL`` and wrote runs/signoff.csv. Its verdicts are listed
below. Placement, macros, the grid, power, the corners, parasitics and
the record failed only on pending rows under which nothing failed any
more, and those rows are removed.

.. table:: Whole sign-off run on run 15

   ===========  =======  =====================================================
   Check        Verdict  Finding
   ===========  =======  =====================================================
   lock         PASS     2 of 2 items
   design       PASS     14 of 14 items
   structure    PASS     7 of 7 items, with the listed inputs and outputs
   bench        PASS     6 of 6 items, 45 s for both runs beside other checks
   coverage     PASS     8 of 8 items
   equiv        PASS     6 of 6 items (scan_en = 0)
   gatesim      PASS     4 of 4 items
   mutants      PASS     2 of 2 items
   crossings    PASS     6 of 6 items
   exceptions   PASS     3 of 3 items
   constrained  PASS     19 of 19 items
   goals        PASS     3.874 cycles per pixel
   size         OPEN     178,020 cells against 150,000
   rtl          OPEN     4 outputs and 13,734 of 31,355 register next states
                         differ from the RTL
   routing      OPEN     60,387 rule markers, 5,002 shorts, no open net
   drc          OPEN     25 of 28 rules fail on 250 of 1,248 windows
   lvs          OPEN     2,306 shorts traced, VDD to VSS among them
   ir           OPEN     VDD 3.036%, VSS 3.992% against 3%
   slack        OPEN     setup -45.9 ps (SS), hold -16.7 ps (FF)
   clocks       OPEN     clock slew 146.7 ps against 60 ps at TT
   electrical   OPEN     77 pins over the 320 ps slew limit at SS
   sdc          FAIL     no port budget for the scan ports in func mode
   ===========  =======  =====================================================

Power on the workload's sustained traffic is 143.0 mW at SS with the
macros' typical views, so it is an estimate. The static drop misses on
both nets. The worst VSS point lies at (345.1, 18.9), south of the lowest
row of VSS feeds (y = 52.16), and the grid uses 14.0% of M6 and 12.4% of
M7 tracks, so straps can be added within the 30% bar.

The ``rtl`` check compares the final netlist with the RTL register by
register. Run on the synthesized netlist alone (``--only rtl -D
stage=1_floorplan``), it gives the same four outputs and 14,544 register
differences, so the difference lies between the RTL and synthesis, not in
the back end. Synthesis names a flop after the wire that it drives, and
where an RTL wire is assigned from a register (``beat_type`` from
``head_data[63:60]``) the name that sorts first is kept. A trial synthesis
that kept the registers' own wires until the flops were named gave
15,631 of 31,272 differences, so naming is not the cause, and the trial
was not kept. Both bench runs pass on both netlists, and ``equiv`` proves
the final netlist equal to the synthesized one. The cause is still open.

The ``sdc`` check asks for a port budget for every port that func.sdc
constrains. The specification gives the scan ports none in functional
mode. The configuration now gives them func.sdc's bounds, 40% of the
period as in shift mode, and with those entries ``signoff run --early`` on
the placed database passes the sdc check (21 of 21 items).

The project's own checks ran beside the command. The floorplan check of
the final database crashed on an OpenDB wire iterator that the installed
version lacks, counted fill and decap cells into utilization, and missed
the chains behind the buffers that repair put on the scan inputs. With
those fixed it gives one miss, 60.7% utilization against 60% (58.6% at
placement). The clock check fails as in run 13, and on the routed
parasitics it reads 471.4 to 617.5 ps of insertion and 146.1 ps of skew,
and the pixel store macro P0 74.9 ps ahead of its registers.

5. Repair passes on the first pass's wires
==========================================

The router's repair passes were tried as a stage of their own on run 15's
routed database, with ``detailed_route -droute_end_iter 24`` on 12
threads and a database written after each pass. The router took the
existing wires as initial routing and reran pin access (8 min 27 s). Its
pass 0 stopped after 10% of its workers and about 10 minutes with:

.. code-block:: text

   [ERROR DRT-1231] Pin u_chroma_from_luma/cfl_pair\[20\]$_SDFF_PN1_/SI does not have access point
   [ERROR DRT-1231] Pin u_dequantizer/stage_position\[6\]\[7\]$_DFF_P_/D does not have access point
   Error: detail_repair.tcl, 23 DRT-1231

Wires of the first pass block the new access points of those two pins.
A second attempt removed those two nets' wires before routing. It got past
20% of pass 0 (7,856 violations) and stopped about 7 minutes into the pass
on a third pin, ``u_butterfly_unit/g_lane[1].u_lane/g_buffer[15].value[1]``
(D), with the same error, and was ended there. The error recurs pin by
pin, so the stage was not added to the flow, and the repair passes have to
run within the detailed route that makes the first pass.

6. Not run
==========

Any repair on the routed database (the ECO stage ran with ``ECO_REPAIR =
0``). The routed picture was first started with ``make picture-routed``
without ``ECO_REPAIR=0``, which began an ECO round on the routed database;
it was stopped before saving, the ECO stage was rebuilt with the run's
setting (to a byte-identical database, so the GDS stood), and the picture
was drawn by calling flow/gds_image.py directly.
