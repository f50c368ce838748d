..  ----------------------------------------------------------------------------
..  06_registered_engine.rst : placement of the frozen RTL
..  ----------------------------------------------------------------------------

======================================
Run 06: placement of the frozen RTL
======================================

1. Cause and fix after run 04
=============================

Run 04 missed setup by 479.7 ps on two kinds of path that crossed units:
the scheduler's group descriptor reached the pre-add index registers
through the group-load multiplexer, and the transpose store's grant
decided the front end's credit count through four units in one cycle.
Commit ``92702c5`` changes the RTL as follows.

- The running pre-add sequence has its own successor logic behind two
  register stages, apart from the group-load multiplexer.
- The input writer returns credits from a flop and acts on a registered
  grant. ``CREDITS`` went from 16 to 20 to cover the longer credit loop.
- The butterfly sequence runs two steps ahead, with a ready flop per step
  in place of the 64-entry pending scoreboard. Lane load selects, load
  request totals and the scheduler's counts are registered.

The bench passes every run on this RTL, and the workload figure went from
3.937 to 3.874 cycles per pixel. Synthesis of the whole top, timed with
ideal clocks and no wires, went from -439.8 ps to +176.9 ps.

2. Result
=========

Run 06 was placed twice, first on the outline of run 04 and then on the
outline fixed at RTL freeze, which is 2.4% smaller.

.. table:: Placed timing (slow corner, ideal clocks, estimated wires)

   ===========================  ========  ==========  ============  ========  ===========
   Run                          WNS ps    TNS ns      Core um2      Cells     Cell um2
   ===========================  ========  ==========  ============  ========  ===========
   04, RTL ``2f8910c``          -479.7    -2,733.7    120,983       224,297   29,619
   06a, outline of run 04       -146.2    -14.4       120,983       217,687   29,045
   06b, frozen outline          -185.7    -27.1       118,085       217,668   29,059
   ===========================  ========  ==========  ============  ========  ===========

The worst paths of run 06b are listed below. They are all inside the
butterfly unit: the registered pre-add indices select one of 64 load
buffer words in each lane, and the 24-bit read multiplexer with its
select fanout takes 16 to 20 cells.

.. code-block:: text

   -185.7  17  u_butterfly_unit/preadd_source[0] -> g_lane[0].u_lane/preadd_b[0]
   -117.2  20  u_butterfly_unit/preadd_target[1] -> g_lane[2].u_lane/...
   -100.1  19  u_butterfly_unit/load_group[24]   -> g_lane[1].u_lane/...

In run 06a the lane recursion loop was the worst path at -146.2 ps: the
add-subtract result drives the write data of the 64-word working store,
and its buffer tree takes about 300 ps of the 1,024 ps. The plan keeps that
loop in one cycle.

3. Open
=======

The aim of -47 ps is not met. The next RTL step is to decode the pre-add
indices into registered word selects for each slice of the load buffer,
as was done for the working store's read address in run 03. Timing repair
after the tree, which run 06 gets and run 05 did not, works on these paths
as well.
