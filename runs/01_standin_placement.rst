..  ----------------------------------------------------------------------------
..  01_standin_placement.rst : first placement, on a stand-in top
..  ----------------------------------------------------------------------------

=====================================
Run 01: placement of a stand-in top
=====================================

1. Purpose
==========

The flow was brought up before the RTL existed, on a throw-away top with the
tile's exact ports, the 19 macros under their RTL instance paths and about
23,000 cells of register logic. The top was kept under ``build/`` and never
committed. The run shows that every stage from the seven-layer technology to
the placed timing report works, and that the floorplan meets the plan.

2. Results
==========

The figures of the last stand-in run are listed below. The core was the
plan's trial outline of 326 x 272 um.

.. table:: Stand-in figures

   ===========================  ==============
   Figure                       Value
   ===========================  ==============
   Synthesized cells            23,053
   Synthesized cell area        3,185 um2
   Utilization (with macros)    50.6%
   Placed WNS (SS, func)        -273.7 ps
   Placed TNS                   -36,465 ps
   Worst hold (ideal clocks)    +20.6 ps
   Floorplan check              39 of 39 items
   signoff --early              PARTIAL, 5 of 5 checks passed
   ===========================  ==============

The setup misses are the stand-in's own single-cycle 24 x 24 multiplier
(depth 25 cells, all in ``u_dequantizer``). The real RTL pipelines its
multipliers, so these paths say nothing about it.

3. Changes that the run caused
==============================

The first power grid put the lowest rail on the core edge, which was also
the die edge. Its M2 to M5 vias fell outside the die and were removed
(PDN-0195, 25 warnings), leaving the bottom VSS rail isolated. The die was
given a margin of 2.16 um on every side, which keeps the macros' pins on M4
tracks.

The first weight store packing put the transpose store at x = 186.3 um,
outside the plan's south-centre region (x 192 to 262). The 5.7 um left over
is now shared between the three back-to-back joints of the weight store, each
narrower than two halos, so no row sliver is left there.

The M7 straps first came out with VSS ahead of VDD, so the supply feed
lattice missed them. Each net now has its own strap pattern (VDD at 5 + 10k,
VSS at 10 + 10k um from the core origin).

4. Not checked
==============

No clock tree, routing or parasitic extraction was run. Hold figures are
with ideal clocks.
