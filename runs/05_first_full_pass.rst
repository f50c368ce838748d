..  ----------------------------------------------------------------------------
..  05_first_full_pass.rst : clock tree, scan and routing of run 04
..  ----------------------------------------------------------------------------

===========================================
Run 05: clock tree, scan and routing
===========================================

1. Design
=========

Run 05 takes the placed database of run 04 (RTL of commit ``2f8910c``,
224,297 cells, core 381.024 x 317.52 um) through the back-end stages. It
was started before the RTL fixes of commit ``92702c5`` and kept going as
the first pass through the clock tree, scan, repair and routing, so its
timing is that of the old RTL. Setup repair after the tree was switched
off (``SETUP_REPAIR=0``) because the first attempt, over 15,504 failing
endpoints, had not finished its first pass after 40 minutes.

2. Clock tree
=============

The first tree moved the 623 clock gates between tree nets to bring each
gated branch to the ungated mean (``balance_clock``, four passes of six
rounds). It took 56 minutes and did not converge: each round still moved
about 200 gates. Its result was worse than the builder's own balance. Two
neighbouring lane groups were clocked 198 ps apart at the fast corner, as
below, and 25,357 scan inputs missed hold.

.. code-block:: text

   u_butterfly_unit/g_lane[2].u_lane/g_work[5].value[2]/CLK    268.1 ps (gate at 167.8 ps)
   u_butterfly_unit/g_lane[2].u_lane/g_work[50].value[6]/CLK   466.1 ps (gate at 364.6 ps)
   hold slack at g_work[50].value[6]/SI                       -159.7 ps

The gates now stay where the builder puts them (``CTS_BALANCE_GATES=0``),
and only the 19 macro clock pins are tapped onto the register tree, which
takes six minutes. The macros then lead the registers around them by 34 to
52 ps against the 40 ps aimed at. The project's clock check on the repaired
tree gives the figures below.

.. table:: core_clk tree after repair (slow corner, placement parasitics)

   ==============================  ==============  ============
   Item                            Measured        Limit
   ==============================  ==============  ============
   Insertion delay, registers      532 to 698 ps   350 ps
   Skew, registers                 166 ps          60 ps
   Macro lead                      34 to 52 ps     20 to 60 ps
   ==============================  ==============  ============

The insertion comes from the two-level structure: the root tree reaches the
623 gates at about 300 ps, and each gated branch adds its own tree of up to
2,696 sinks. The skew is the spread of the builder's latency balance across
those branches. Both stay open.

3. Scan chains and hold
=======================

Chains stitched by placement alone, before the tree, crossed gated
branches at almost every hop, so 23,247 of the 30,335 scan inputs missed
hold after the tree. Stitching now runs on the tree's database and keeps
the flops of each leaf clock net together, which brought the count to
6,694 (hold TNS -191 ns to -27 ns before repair). The chains grew from
77 mm to 280 mm of estimated wire in this run; the committed ordering,
which also walks each leaf by nearest neighbour, gives 200 mm on the same
database. Hold repair then took 19 minutes and left -20.0 ps at the fast
corner, on a few endpoints.

.. table:: After the tree and repair (setup not repaired)

   ================  ===========  ============  ===========  ===========
   Corner            Setup WNS    Setup TNS     Hold WNS     Hold TNS
   ================  ===========  ============  ===========  ===========
   slow, after tree  -598.4 ps    -4,166 ns     -164.6 ps    -30.6 ns
   fast, after tree  -226.6 ps    -0.6 ns       -99.3 ps     -71.2 ns
   slow, repaired    -542.8 ps    -3,347 ns     +9.7 ps      0
   fast, repaired    +117.6 ps    0             -20.0 ps     -0.03 ns
   ================  ===========  ============  ===========  ===========

4. Routing
==========

Global routing on M2 to M7 finished without overflow in 8 minutes. The
detailed router then stopped in track assignment with a segmentation
fault in ``FlexTAWorker::assignIroute_availTracks``. The derived stack has
the kit's Pad layer directly above M7, with no cut layer between, and for
every guide on a unidirectional layer the track assigner takes the default
via of the layer above. Above M7 that is Pad, which has none.

Routing on M2 to M6 alone avoids the crash but does not fit: global routing
without M7 was still removing overflow after 22 extra iterations and 20
minutes, and was stopped. M7 stays a routing layer. Its two rules that make
the track assigner look upwards (``RECTONLY`` and ``RIGHTWAYONGRIDONLY``)
are lifted in the database while the detailed router runs and set back
before the database is saved, so that the sign-off routing check judges
the M7 shapes against the full rules.
