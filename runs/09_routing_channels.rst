..  ----------------------------------------------------------------------------
..  09_routing_channels.rst : weight pin channels, tree and routing
..  ----------------------------------------------------------------------------

=============================================
Run 09: weight pin channels kept for routing
=============================================

1. Cause and fix
================

Run 06c's detailed router sat for 20 to 60 minutes a worker on the pin
edges of facing weight store macros, where the global placer had packed
logic into the 12 um pin channels. Run 09 keeps the four weight pin
channels for routing (commits ``17fee2d`` and ``b5186a4``). Below their
mouths they have no rows, so no cells, rails or rail vias, and a hard
blockage keeps the global placer out. A hard blockage alone was not
enough: tapcell still filled the channel rows with 4,640 taps and end caps,
which detailed placement then failed (DPL-0033). Run 09 uses the RTL of
commit ``96e95c7`` (run 07b) and the flow settings of run 06c.

2. Placement and clock tree
===========================

With the channels empty, the dequantizer's select and parity logic moved
to the seven channel mouths and the north-west region, and the weight
parity path became the worst (-398.1 ps, 28 cells, 39-input XOR after the
weight word select). Runs 08 and 11 take the parity path out in the RTL.

The clock tree builder gave each clock gate's registers a subtree of its
own. Gates drive from 1 to 2,734 registers, so the subtrees differ in
depth by several levels, and the builder put 14 delay buffers (280 ps)
ahead of the ungated registers to match. The project's clock check on the
tree stage's database read the figures below.

.. table:: Clock tree of run 09 (tree stage, estimated wires)

   ==============================  ==================  ============
   Item                            Measured            Limit
   ==============================  ==================  ============
   Insertion delay, registers      589.2 to 843.6 ps   350 ps
   Skew, registers                 254.5 ps            60 ps
   Gated branch means              618.1 to 795.3 ps   30 ps apart
   Macro lead                      29 to 52 ps         20 to 60 ps
   ==============================  ==================  ============

After the tree, setup read -1,123.5 ps at the slow corner, mostly on clock
gate enables, whose gates sit 250 ps earlier in the tree than the registers
that drive them. Repair of the worst 5% of endpoints left -367.1 ps (TNS
-10.2 ns), and hold repair added 7,105 buffers, leaving -105.1 ps at the
fast corner. The database then held 219,355 cells.

3. Global routing
=================

Global routing needed 18 extra passes (1,295 s) to reach no overflow. A
trial of three passes on the same database showed where: 5,080 of the 5,546
overflowing gcells lie over the east transpose stack (T2 and T3, x 241 to
258 um), on the lanes' nets to the crossbar and the dequantizer's nets.
Over the 168 um stacks only M6 runs east to west, since the macros block M1
to M4 and M8 is removed. The passes that cleared the overflow did so with
detours, and timing on the global routes fell apart: setup -1,769.9 ps
(TNS -1,894 ns) at the slow corner and hold -608.8 ps at the fast corner.
The worst path has a 51.5 fF net of fanout one and slews up to 960 ps in
lane 2, east of the stack.

.. table:: Global routing of run 09

   =====  ==========  ==========  ==========  ==========  ==========  ==========  ==========
   Run    M2 use      M3 use      M4 use      M5 use      M6 use      M7 use      Overflow
   =====  ==========  ==========  ==========  ==========  ==========  ==========  ==========
   09     54.7%       53.1%       40.4%       27.7%       23.0%       9.3%        0
   =====  ==========  ==========  ==========  ==========  ==========  ==========  ==========

4. Detailed routing
===================

The first pass of the detailed router no longer stalled on single workers.
A debugger on the running router found eleven of its twelve threads in
workers at a time, but the pass was slow over the whole die and its
violations grew to 61,670 at 80% of the workers, after 129 minutes. It was
stopped there, because the detoured global routes and the timing they gave
were not worth routing in detail.

.. table:: First pass of the detailed router, runs 06c and 09

   ============================  ==========  ==========  ==========  ==========
   Workers done                  06c         violations  09          violations
   ============================  ==========  ==========  ==========  ==========
   10%                           2:55        --          1:09        0
   20%                           12:38       6,228       6:53        4,972
   40%                           55:16       21,167      12:49       24,949
   60%                           112:28      29,564      51:46       37,176
   70%                           179:12      33,287      106:42      40,547
   80%                           --          --          129:12      61,670
   ============================  ==========  ==========  ==========  ==========

5. Not run or open
==================

No routed database, GDS or sign-off run came of run 09. Runs 10 to 12
follow from it: clock gates cloned to clusters of 32 registers, the RTL of
run 08, and the transpose stacks placed so that no lanes sit east of them.
