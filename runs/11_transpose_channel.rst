..  ----------------------------------------------------------------------------
..  11_transpose_channel.rst : run 08's RTL with the run 10 flow
..  ----------------------------------------------------------------------------

=================================================
Run 11: registered read selects, gate clones
=================================================

1. Design and flow
==================

Run 11 joins the RTL of run 08 (commit ``e155125``) with the clock gate
clones of run 10, and widens the routing channel through each transpose
stack from 10 um to 30 um (commit ``e59bd71``). It went through the tree
and repair, and its global routing was stopped for run 12.

.. table:: Run 11 against runs 09 and 10, slow corner setup, fast corner hold

   ===========================  ==========  ==========  ==========
   Figure                       Run 09      Run 10      Run 11
   ===========================  ==========  ==========  ==========
   Setup after tree (ps)        -1,123.5    -2,619.4    -2,270.0
   Setup after repair (ps)      -367.1      -235.2      -178.2
   Setup TNS after repair (ns)  -10.2       -12.2       -3.3
   Hold after repair (ps)       -105.1      +2.9        +9.2
   Cells after repair           219,355     215,681     210,750
   Register skew (ps)           254.5       133.9       140.4
   Register insertion (ps)      589 to 844  514 to 648  479 to 619
   ===========================  ==========  ==========  ==========

The skew of runs 09 and 10 is at the tree stage; that of run 11 is after
repair. The setup figures after the tree are dominated by the clones'
enables, which repair buffers first.

2. Global routing
=================

A trial of three extra global routing passes still overflowed, in 2,321
gcells, and no longer in the transpose channels:

.. code-block:: text

   over a macro   overflow 2688 in 2091 gcells; worst (256.8, 85.8) +4, (243.1, 10.0) +4
   core edge      overflow  267 in  116 gcells; worst (243.1, 1.4) +4, (256.8, 1.4) +3
   pin channel    overflow  163 in  101 gcells; worst (240.8, 85.8) +5, (240.8, 85.8) +3
   open logic     overflow   15 in   13 gcells; worst (256.8, 86.4) +2, (240.8, 86.4) +2

The overflow sits on the lower bank of the east stack (T2, y 2 to 86 um),
on the lanes' nets. Lanes placed between the east stack and the pixel
store, in the 68 um column that the plan's outline left there, reach the
crossbar straight across the bank rather than through the channel 80 um
further north. The full global routing was at its 21st extra pass when it
was stopped. Run 12 moves the east stack against the pixel store, so that
no logic is placed east of it.
