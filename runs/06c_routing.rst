..  ----------------------------------------------------------------------------
..  06c_routing.rst : detailed routing, GDS and sign-off of run 06b
..  ----------------------------------------------------------------------------

=============================================
Run 06c: detailed routing, GDS and sign-off
=============================================

1. Cause and fix
================

Run 06c takes the repaired database of run 06b (frozen RTL ``92702c5``,
frozen outline, 224,784 cells) from global routing on. Its first attempt at
detailed routing used the global routes of run 06b, made with the M2
capacity derated by 0.3 and the layers above by 0.2. Global routing then put
45% of the M2 capacity and 44% of the M3 capacity to use, and 12% to 25% on
M4 to M6. The detailed router's first pass took 76 minutes to reach 60% of
its workers, with 36,272 violations, and single workers held all other
threads idle for 20 minutes and more. It was stopped there, since its
sixteen passes would not have ended in the time left.

A trial of global routing alone, with M2 derated by 0.65, M3 by 0.5 and the
layers above by 0.15, left 84 gcells of overflow after three extra passes,
80 of them over one macro, and moved the routes up to M4 to M6. The flow
now uses these values (commit ``0ccdd0c``). With 100 extra passes global
routing ended with no overflow.

.. table:: Global routing of run 06b and run 06c

   =====  ==========  ==========  ==========  ==========  ==========  ==========  ==========
   Run    M2 use      M3 use      M4 use      M5 use      M6 use      M7 use      Overflow
   =====  ==========  ==========  ==========  ==========  ==========  ==========  ==========
   06b    45.0%       43.7%       25.0%       11.7%       13.5%       0.9%        0
   06c    55.9%       52.7%       34.3%       20.1%       16.7%       2.1%        0
   =====  ==========  ==========  ==========  ==========  ==========  ==========  ==========

The use is of the derated capacity, which for M2 in run 06c is about half
of that in run 06b.

The first pass of the detailed router was no faster with the new routes.
It reached 40% of its workers in 55 minutes (42 in the first attempt) and
then ran on two workers alone for over 40 minutes; from 60% to 70% it took
another 67 minutes. Their route boxes, read
from the running router with a debugger, are 3 x 3 um squares next to each
other on the pin edge of a weight store macro: either the east edge of W2
at x = 76.8 um, around y = 30 to 35 um, or the west edge of W1 at x = 32.3
um, around y = 73 to 76 um (the order of the coordinates in memory was not
settled). Either way both workers sit where two weight macros face each
other with their pin edges across a 10 to 12 um channel. Each
``fakeram7_2048x39`` has 94 signal pins on that edge, each a 24 x 24 nm
square on M4, so both macros' pins compete for the same M4 tracks in the
channel, under the M5 straps that feed the macros. The global router sees
this only as capacity. Wider weight channels, pin edges that face logic
rather than another macro, or rows left free along the pin edges are the
floorplan fixes to try next; none was tried in this run.

.. table:: First pass of the detailed router, both attempts

   ============================  ==========  ==========  ==========  ==========
   Workers done                  06b routes  violations  06c routes  violations
   ============================  ==========  ==========  ==========  ==========
   10%                           3 min 50    0           2 min 55    0
   20%                           13 min 26   7,161       12 min 38   6,228
   30%                           20 min 24   18,901      23 min 50   15,954
   40%                           41 min 58   25,346      55 min 16   21,167
   50%                           --          --          98 min 35   21,167
   60%                           75 min 43   36,272      112 min 28  29,564
   70%                           --          --          179 min 12  33,287
   ============================  ==========  ==========  ==========  ==========

The first attempt ran on 12 threads and was stopped at 60%. The second ran
on 14 threads, beside other jobs for part of the time, and its memory grew
to 41 GB.

2. Settings of the run
======================

Run 06c was built by the command below. ``DRT_END_ITERATION=1`` stops the
detailed router after its first pass, and ``ECO_REPAIR=0`` passes the final
database through the ECO stage unchanged. Both were set so that the GDS and
the sign-off run could be made in the time available. Neither is the flow's
default (16 passes, ECO on).

.. code-block:: text

   make BUILD=build/flow2 THREADS=14 DRT_END_ITERATION=1 ECO_REPAIR=0 gds

The stages up to global routing are those of run 06b. The flow file
flow/common.tcl changed after they ran (commit ``fe70206``, the M7 rule
workaround, used only while the detailed router runs), and their stamps
were rewritten by hand rather than the stages run again.

3. Result
=========

The second attempt was still in its first pass, at 70% of the workers
with 33,287 violations after 179 minutes, when this record was written. No routed database, GDS or sign-off run of run 06c exists.
The stage's database, when it is written, lands in the build folder, from
which filling, the final views, the ECO stage and the GDS can follow.

4. Not run or not met
=====================

- Detailed routing to the end, filling, the final views, the GDS, the
  routed layout picture and every sign-off check that reads them.
- The floorplan fix for the weight store pin channels; the diagnosis above
  rests on two route boxes read from memory, not on a violation map.
- Setup at global routing read -202.1 ps (TNS -45.9 ns) with the new
  derating, against -129.5 ps with run 06b's routes, and hold -30.1 ps
  (TNS -1.2 ns) at the fast corner, both with estimated parasitics.
