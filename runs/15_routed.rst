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

4. Sign-off run
===============

``make signoff THREADS=6 SIGNOFF_JOBS=8 ECO_REPAIR=0 SIGNOFF_RECORD=--record``
was started on the routed database. The checks below had reported when
this record was written:

.. table:: Checks reported by the sign-off run on run 15

   ==========  =======  ==================================================
   Check       Verdict  Finding
   ==========  =======  ==================================================
   lock        PASS     2 of 2 items
   design      PASS     14 of 14 items
   bench       PASS     6 of 6 items, 40 s for both runs
   coverage    PASS     8 of 8 items
   size        OPEN     178,020 cells against 150,000
   equiv       FAIL     final netlist equivalent to the synthesized one
                        (scan_en = 0); fails only on its stale pending row
   antenna     FAIL     no violation; fails only on its stale pending row
   structure   OPEN     18 unread inputs and 7 constant outputs not listed
   crossings   OPEN     373 crossings with no entry
   lvs         OPEN     2,306 shorts traced, VDD to VSS among them
   gatesim     FAIL     every run passes on both netlists; fails only on
                        its stale pending row
   mutants     PASS     2 of 2 items
   ==========  =======  ==================================================

The unread inputs are ``apb_paddr[1:0]``, ``apb_pprot``, ``apb_pstrb[3]``
and ``apb_pwdata[31:20]``, which the configuration port ignores because no
writable field lies above bit 19. The constant outputs are the zero bits of
``ID`` above bit 19 in ``apb_prdata``. Both are now listed under
``[[allow]]``, and the crossings under ``[[crossing]]``: the two raw
resets, the handshake's request, acknowledge and core reset state through
their synchronizers, and the held address, data and read data qualified
by them. A run of ``--only structure,crossings`` on a copy of the
configuration with those entries passed every item but the stale pending
rows, which are now removed, and ``signoff run --early`` on the placed
database still passes with them.

The command has no LVS deck for ASAP7 and traces the GDS's metal and vias
to the cells' pins. The 2,306 shorts it found are the router's unrepaired
shorts (6,602 in the router's own count). Placement, macros, the grid,
routing, power, IR drop, DRC, the corners, parasitics, slack, clocks and
the electrical checks had not reported when the run was stopped, an hour
after it started, so runs/signoff.csv was not written.

5. Not run
==========

The router's repair passes, any repair on the routed database (the ECO
stage ran with ``ECO_REPAIR = 0``) and the end of the sign-off run. The
routed picture was first started with ``make picture-routed`` without
``ECO_REPAIR=0``, which began an ECO round on the routed database; it was
stopped before saving, the ECO stage was rebuilt with the run's setting
(to a byte-identical database, so the GDS stood), and the picture was drawn by calling flow/gds_image.py
directly.

