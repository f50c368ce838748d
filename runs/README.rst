..  ----------------------------------------------------------------------------
..  README.rst : table of the runs
..  ----------------------------------------------------------------------------

===============
Yatton-IDCT runs
===============

1. Table of runs
================

Each run that decided something is listed below. Timing is at the slow
corner in ``func`` mode with 5% OCV, 10% on the macros and the specification's
uncertainties; hold is at the fast corner. Before the clock tree, clocks are
ideal. Wires are estimated from placement, or from the global routes where
the stage reached is global routing, so every figure here is an estimate.
Cell area excludes the 19 macros (40,563 um2).

.. table:: Runs

   ===  ============================  ==============  =======  ============  ========  ========  =====  ==========  ===========
   Run  Design                        Stage reached   WNS ps   TNS ns        Hold ps   Overflow  DRC    Cells       Area um2
   ===  ============================  ==============  =======  ============  ========  ========  =====  ==========  ===========
   01   stand-in top                  placement       -273.7   -36.5         +20.6     --        --     43,005      4,312
   02   full RTL, first mapping       placement       -469.9   -2,790.7      +30.5     --        --     218,686     28,633
   03   full RTL, restructuring map,  placement       -709.7   -1,458.6      +30.7     --        --     224,499     29,833
        SLVT offered
   04   full RTL, restructuring map,  placement       -479.7   -2,733.7      +30.6     --        --     224,297     29,619
        LVT and RVT only
   05   run 04 through the tree,      global route    -596.4   -3,890.3      -45.8     0         --     231,172     32,170
        hold repair only
   06a  frozen RTL, outline of 04     placement       -146.2   -14.4         +30.5     --        --     217,687     29,045
   06b  frozen RTL, frozen outline    global route    -129.5   -38.4         -41.6     0         --     224,784     31,641
   07a  pre-add and load selects      placement       -257.0   -14.6         +30.5     --        --     210,669     28,726
        registered, frozen outline
   07b  07a with copy by write hit,   placement       -160.0   -7.1          +30.6     --        --     211,314     29,211
        index mask in a flop
   ===  ============================  ==============  =======  ============  ========  ========  =====  ==========  ===========

Runs 07a and 07b are placement trials of RTL changes after the freeze
(commits ``cc26397`` to ``d6cf4bd``, see 07_preadd_select.rst); the
pre-add and load paths left the critical list, and the worst paths moved
to units that the changes do not touch.

Runs 01 to 04 used the RTL of commit ``2f8910c`` or earlier. Run 05 took
run 04's placed database through the clock tree, scan stitching, hold repair
and global routing while the back-end stages were being brought up (commits
``55eb9b8`` to ``fe70206``, see its record); its detailed routing first
stopped on a router fault and was then left for run 06b. Run 06 is the
RTL frozen at commit ``92702c5``: 06a was placed on run 04's outline, 06b on
the outline fixed at freeze, and 06b went on through the tree, scan, setup
and hold repair and global routing with the flow of commits ``92702c5`` to
``15ffda5``.
After repair and before routing, 06b read -81.2 ps (TNS -14.3 ns) of setup
and -33.7 ps of hold. Its detailed routing was running when this table was
written, so it has no DRC count yet. The records of the runs are in this
folder (05_first_full_pass.rst and 06_registered_engine.rst for the last
two).

2. Other runs
=============

.. table:: Function and sign-off runs

   ==================================================  ======================================================
   Run                                                 Result
   ==================================================  ======================================================
   ``signoff run --only lock,design,bench,coverage``   PASS; five bench runs in 148 s, workload 3.874 cycles
                                                       per pixel; lines 99.85%, branches 99.74% (commit
                                                       ``15ffda5``)
   ``signoff run --only mutants``                      PASS, 2 of 2 items, 3 survivors (3, 101 and 102, each
                                                       argued unobservable in tb/README.rst; commit
                                                       ``15ffda5``)
   ``make ci``                                         PASS, 59 items: floorplan, scan flops and both modes'
                                                       constraint checks (commit ``18559e5``)
   scan shift test, run 06b stitched netlist           PASS, 17 chains, 4 loads, no error
   four-state reset test, frozen RTL netlist           PASS, no control output unknown in 760 cycles
   ``signoff run --early`` on CI's database            PASS, 5 checks (commit ``18559e5``)
   ``python3 model/yatton_model.py``                   tolerance PASS: RGB 1.31e-3 max, 1.33e-4 RMS
   ``python3 model/cycle_model.py``                    3.706 cycles per pixel at ``LANES`` = 4, no deadlock
                                                       at 2 to 8
   ==================================================  ======================================================
