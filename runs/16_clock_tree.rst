..  ----------------------------------------------------------------------------
..  16_clock_tree.rst : core_clk tree trials on run 14's placement
..  ----------------------------------------------------------------------------

==================================================
Run 16: the core_clk tree, gates as register sinks
==================================================

1. What ran
===========

Run 16 builds the core_clk tree again on run 14's placed database (RTL of
commit ``05d504c``, ``5_3_placed.odb`` of the run 14 and 15 build), in a
build folder of its own, and takes the trials through the clock tree
stage, the scan stitch, repair after the tree and, for three of them,
global routing. Every stage ran on 4 threads beside a sign-off run of 8
jobs, so its times are not comparable with run 14's (12 to 14 threads).
Detailed routing was not started. Every clock figure is the project's
clock check (``flow/checks/check_clock_tree.py``) on placement estimates,
and every timing figure comes from the stages' own reports. All of them
are estimates, and those that cross a macro rest on its typical-only view.

2. Where the clock time went in run 14
======================================

Run 14's tree was read net by net on its tree stage database. The path to
a gated register of median arrival, a butterfly lane gate clone, is listed
below.

.. table:: Clock path to a median gated register, run 14

   ===============================================  ============  ===========
   Stage                                            Arrival (ps)  Share (ps)
   ===============================================  ============  ===========
   port, driving cell BUFx2 (RVT), 36 um of wire    37.4          37.4
   two BUFx6f (SLVT) of the wire repair, 156 um     120.8         83.4
   gate tree: 9 stages, 6 delay buffers             508.5         387.7
   gate ICGx1 (RVT)                                 542.6         34.1
   two levels of BUFx12f behind the gate            590.6         48.0
   ===============================================  ============  ===========

The causes, in the order of their weight:

- The tree builder treats every clock gate as a macro: the 1,228 gates got
  a tree of their own (``CTS-0011 Clock net "core_clk" for macros has 1228
  sinks``), clustered four to a sink, and the 3,039 ungated registers a
  second tree below a fork buffer. Its latency balancer then added about
  195 delay buffers (BUFx12f): nine in a row ahead of the register tree's
  root (36 to 233 ps) and two to seven on each gate path that was read, so
  the gates' clock arrived at 398.7 to 557.9 ps (median 511.4).
- Every tree stage is a BUFx12f in LVT (BUFx8 at the leaves), 45 to 70 um
  apart, at 25 to 30 ps a stage, and the gate tree is nine stages deep. At
  the slow corner the cell's own delay is most of each stage, and BUFx12f
  in SLVT is 17% faster at the same load.
- The RTL's gate cell, ICGx1 in RVT, took 32 to 39 ps for nine gates in
  ten and 139 ps on the 96 um net of ``u_dequantizer/g_weight[5]``, whose
  gate sits 96 um from its registers. Each gate drove two more levels of
  buffers (44 to 137 ps).
- The clock enters at (213, 0) on the south edge, 170 um from the root at
  (191, 170), and the wire repair put two small buffers on that net. The
  port's driving cell alone takes 37 ps to the first of them.
- Among the ungated registers (514.2 to 618.9 ps), a leaf cluster buffer
  was missing on some H-tree ends (about 40 ps early), and H-tree end nets
  of up to 131 um came late.

3. Changes
==========

Each trial carries every change that the reading above supports. The
trials differ only where a change could go two ways.

- **Gates in the register tree** (``CTS_GATED_SUBTREES = 0``). The
  gates' output nets are given to the builder as nets to skip and the tree
  is built with ``-no_insertion_delay``, so the gates are sinks of the one
  register tree, drive their registers themselves, and no delay buffer is
  added. A gate's clock then arrives with the ungated registers' and its
  registers one gate delay later.
- **Leaf buffers** (``CTS_LEAF_BUFFER = BUFx6f_ASAP7_75t_SL``). The
  ungated registers of each tree net get one buffer, placed by
  ``insert_buffer -load_pins``, so that every register is exactly one cell
  below the tree, a gate or a leaf buffer (327 buffers).
- **Sized last stage** (``CTS_LAST_STAGE_PS = 24``). Each gate takes ICGx2,
  ICGx3, ICGx4, ICGx5 or ICGx8DC and each leaf buffer BUFx4 to BUFx16f
  (SLVT), whichever comes closest to 24 ps with its load. Each size is
  timed on all cells at once. With one gate size the gate delay ran from
  16.7 to 56.9 ps (trial D), and this spread made most of the skew. With
  ``CTS_LAST_STAGE_ALIGN = 1`` a cell instead takes the size that brings
  its registers nearest the median arrival of its clock, which also makes
  up for part of the tree's own spread (trial H).
- **SLVT clock buffers** (``CTS_BUFFER_VT = SL``) from BUFx4 to BUFx16f,
  BUFx16f at the root. The SLVT share after repair stays under 6% against
  the 25% of the specification.
- **Gate split by span** (``CTS_GATE_SPAN_UM = 40``), since a gate without
  a subtree drives the wire to every register itself: 1,544 clones, 2,175
  gates in all.
- **Port chain**: the buffers that the wire repair puts between each clock
  port and its root take the root's cell.
- **Distance between buffers**: 100 um (``CTS_BUFFER_DISTANCE_UM``) was
  tried, because the cell delay dominates each stage.

The project's gate balance (``CTS_BALANCE_GATES = 1``), which moves each
gate to the tree net that brings its registers to the ungated mean, was
tried with the gates in the register tree (trials A and C) and is left off.
Its reads of each gate's arrival came after every move, which retimed the
design each time, so they are now all read before the first move of a
round.

4. Trials
=========

The trials, their flow commits and their settings are listed below. Every
trial has ``CTS_GATE_CELL = ICGx4_ASAP7_75t_SL`` (the cell before sizing),
SLVT buffers from BUFx4 to BUFx16f and a gate span of 40 um.

.. table:: Trials on run 14's placement

   =====  ===========  ==============================================  ==================
   Trial  Commit       Settings beyond the common ones                 Stages run
   =====  ===========  ==============================================  ==================
   A      ``e0adbf8``  gates in the register tree, gate balance        tree, stopped
   B      ``45259e6``  the builder's gate tree and gated subtrees      to global routing
   C      ``e0adbf8``  as A, buffers 100 um apart                      tree, stopped
   D      ``21c822a``  gates in the register tree, leaf buffers        tree
   E      ``21c822a``  as D, buffers 100 um apart                      tree
   F      ``c7f6d9b``  as D, last stage sized for 24 ps                to global routing
   G      ``c7f6d9b``  as F, buffers 100 um apart                      tree
   H      ``a9d915e``  as F, last stage aligned to the median          to global routing
   =====  ===========  ==============================================  ==================

Trial F's settings are the flow's defaults from commit ``a9d915e`` on, and
trial H ran with them and ``CTS_LAST_STAGE_ALIGN = 1``. The tree stage
with the defaults of commit ``6c3b484`` wrote a database identical byte for
byte to trial F's.

5. Results
==========

5.1 Clock tree stage
--------------------

The tree stage figures of the trials that stopped there are listed below,
with run 14's.

.. table:: Clock check at the tree stage

   =====  ==============  ========  ===============  ================  ==========
   Trial  Insertion (ps)  Skew      Branch means     Macro offsets     Stage time
                                    (ps)             (ps)              (s)
   =====  ==============  ========  ===============  ================  ==========
   14     494.3 to 687.4  193.1     502.3 to 674.4   -45.6 to -29.0    269
   D      402.0 to 476.4  74.4      402.2 to 470.6   -47.7 to -24.9    447
   E      339.0 to 443.2  104.2     339.0 to 437.4   1 of 19 fails     447
                                                     (+13.5)
   G      348.4 to 432.4  83.9      348.4 to 428.6   2 of 19 fail      581
                                                     (-7.0, +7.1)
   =====  ==============  ========  ===============  ================  ==========

Trials A and C were stopped in the gate balance. In every round over 1,100
of the 2,175 gates moved to upper tree nets, whose added load slowed the
trunk for every register:

.. code-block:: text

   trial A  core_clk: 3039 ungated registers, 2175 gates, 0 macros, 674 tree nets
              round 1: ungated mean 395.4 ps, 2131 moved
              round 2: ungated mean 424.5 ps, 1698 moved
              round 3: ungated mean 543.0 ps, 1172 moved
   trial C    round 1: ungated mean 344.6 ps, 1991 moved
              round 3: ungated mean 687.7 ps, 1368 moved

Buffers 100 um apart (trials C, E and G) took about 50 ps off the
insertion, but the tree's leaves then spread over 67 ps instead of 34 ps,
and the macro taps found no tree pin early enough for up to two macros.

5.2 Repair and global routing
-----------------------------

Trials B, F and H were taken through the scan stitch, repair after the
tree and global routing. The before-and-after figures are listed below.

.. table:: Run 14 against trials B, F and H

   =====================================  ==============  ==============  ==============  ==============
   Figure                                 Run 14          Trial B         Trial F         Trial H
   =====================================  ==============  ==============  ==============  ==============
   Register insertion (ps)                494.3 to 687.4  406.4 to 513.1  405.8 to 462.3  402.0 to 462.3
   Mean register insertion (ps)           598.1           474.2           431.6           434.1
   Register skew (ps)                     193.1           106.7           56.4            60.2
   Gated branch means (ps)                502.3 to 674.4  423.0 to 512.4  406.3 to 456.6  402.3 to 457.7
   Macros 20 to 60 ps ahead               19 of 19        18 of 19        19 of 19        19 of 19
   Macro offsets (ps)                     -45.6 to -29.0  -45.4 to -12.7  -47.8 to -31.8  -50.3 to -31.2
   Clock buffers                          4,972           7,698           1,029           1,029
   Dummy loads                            1,488           1,643           477             477
   Clock gates                            1,228           2,175           2,175           2,175
   Delay buffers of the builder           about 195       270             0               0
   Cells after repair                     210,566         213,607         201,608         201,695
   SLVT share after repair                0.8%            5.6%            2.0%            2.0%
   Setup after repair, slow (ps)          -21.2           -14.1           -9.2            -20.0
   Setup TNS after repair, slow (ns)      -0.18           -0.04           -0.06           -0.08
   Hold after repair, fast (ps)           +4.1            +6.2            +13.1           +13.1
   Overflow at global routing             0               0               0               0
   Extra passes to no overflow            4               6               3               4
   Wire length at global routing (m)      2.391           2.409           2.358           2.355
   Setup at global routing, slow (ps)     -52.3           -56.0           -42.8           -36.1
   Setup TNS at global routing (ns)       -8.50           -7.38           -2.68           -4.26
   Hold at global routing, fast (ps)      -5.2            -2.9            +3.1            +4.2
   Clock tree stage (s)                   269             482             595             574
   Repair after the tree (s)              1,636           2,001           1,299           1,261
   Global routing (s)                     511             658             496             435
   =====================================  ==============  ==============  ==============  ==============

Clock buffers are the buffers on clock nets that drive a clock net, the
19 macro tap buffers included. Run 14's figures are those of its build and
of Run 14: the detailed router's first pass, and gate splitting, section 1.
The clock check gives the same figures after repair as at the tree stage
in every trial.

In trial F the registers sit one last-stage cell below the tree. The tree
brings the clock to those cells at 384.9 to 422.8 ps, and they add 18.4 to
34.0 ps (gates) and 21.1 to 29.6 ps (leaf buffers):

.. code-block:: text

   cts: 327 leaf buffers
   cts: last stage sizes BUFx16f 59 BUFx4 9 BUFx6f 132 BUFx8 127 ICGx2 8 ICGx3 9 ICGx4 234 ICGx5 103 ICGx8DC 1821
   FAIL  core_clk register insertion  405.8 to 462.3 ps, mean 431.6, limit 350
   PASS  core_clk register skew  56.4 ps over 31540 registers, limit 60
   FAIL  core_clk gated branch balance  branch means 406.3 to 456.6 ps over 2176 branches, limit 30
   legalized              slow  setup_wns     -9.2 setup_tns      -55.1 hold_wns     37.3 hold_tns        0.0
   legalized              fast  setup_wns    160.3 setup_tns        0.0 hold_wns     13.1 hold_tns        0.0
   global route           slow  setup_wns    -42.8 setup_tns    -2680.4 hold_wns     34.9 hold_tns        0.0
   global route           fast  setup_wns    106.2 setup_tns        0.0 hold_wns      3.1 hold_tns        0.0

With the gate's clock one gate delay ahead of its registers instead of
about 90 ps, the enable checks gain time. With the skew down, hold at the
fast corner needed less repair: its TNS after the tree was -10.3 ns against
-40.3 ns in run 14, and trial F ends with 8,958 fewer cells, of which 3,943
are clock buffers, 1,011 dummy loads and about 4,950 repair buffers (947
more gates count against them). The worst setup paths after repair still end
at gate enables, now those of ``u_xyb_converter/u_pipeline_gate`` (-9.2
ps), whose one enable net drives all of its 130 copies.

Trial H aims each last-stage cell at the median register arrival instead
of at 24 ps. Its sizes were timed with every cell at one size, but the
chosen mix loads the leaf nets differently (974 gates took ICGx8DC, whose
CLK pin is 5.9 fF against 2.2 fF, against 1,821 in trial F), so the
measured arrivals did not hold: the skew rose to 60.2 ps and setup after
repair fell to -20.0 ps at a weight port gate enable. At global routing its
worst slack was 6.7 ps better than trial F's and its TNS 1.58 ns worse.
Alignment stays off, and trial F's settings are the defaults.

6. Not run or open
==================

- The insertion limit (350 ps) and the branch balance limit (30 ps) are
  not met. In trial F the path from the port to the root takes 113 ps
  (the driving cell, two BUFx16f over 156 um), and the nine H-tree stages
  to a leaf cluster buffer 255 ps at 28 ps each. Buffers 100 um apart took
  about 50 ps off, but spread the leaves and broke two macro leads. A tree
  of fewer, stronger stages that keeps its leaves together is the next
  step.
- Detailed routing, extraction and the sign-off timing of the new tree
  were not run, and the clock check was not run on routed parasitics.
- The scan shift test passed on trial F's stitched netlist (16 core_clk
  chains of 1,971 flops and the apb_pclk chain, 4 loads, no error). The
  four-state test, the equivalence check and the sign-off command were not
  run on a trial. The gates change only in drive strength and Vt (ICGx2 to
  ICGx8DC in SLVT, where the RTL names ICGx1 in RVT), and the leaf buffers
  only the clock nets.
- The builder warns once for each gate net that it skips (``CTS-0044``,
  2,175 nets, cut at the message limit of 1,000).
- Trial B's tree stage log was overwritten by a later start in the same
  folder, which was stopped before it wrote a database. Its figures above
  were read before that. Trial H's first attempt stopped at its last line,
  because its script was edited while it ran, and H was run again from
  the start.
