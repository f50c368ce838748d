..  ----------------------------------------------------------------------------
..  scan_chains.rst : scan stitching, shift test and reset test runs
..  ----------------------------------------------------------------------------

======================================
Scan chains, shift test and reset test
======================================

1. Runs
=======

The chains were stitched on two databases of the full RTL, both outside the
flow's own stages (the stitched database is written under build/scan). The
first is the globally placed database of the first synthesis (08:38, 220,155
cells in the written netlist), and the second the detail-placed database of
the synthesis of 10:34 (202,852 cells). ``flow/scan_stitch.py`` took 10 to
16 s on either.

On the second database the script found 30,156 ``core_clk`` and 65
``apb_pclk`` scan flops and left out the 10 flops of the five synchronizers
(``u_core_reset_sync``, ``u_apb_reset_sync``, and ``u_request_sync``,
``u_acknowledge_sync`` and ``u_core_reset_state_sync`` in the APB
registers). All 623 clock gates take their test enable from ``scan_en``, and
no SE pin had to be reconnected. One tie cell drove all 17 ``scan_out``
buffers and was removed.

.. code-block:: text

   scan_stitch: 30156 core_clk and 65 apb_pclk scan flops, 10 synchronizer flops left out
   scan_stitch: 0 SE pins connected to scan_en, 623 of 623 clock gates enabled by scan_en
   scan_stitch: 1 tie cells removed from scan_out
   scan_stitch: PASS

2. Chains
=========

The chains of both runs are listed below. Wire is the sum of the Manhattan
distances from ``scan_in`` through the flops to ``scan_out``. An SDFH cell
has only a QN output, so a chain of odd length delivers the complement of
its input.

.. table:: Chains

   =================  ==========  ==========  ========  ===========  ==============
   Database           Chains      Domain      Length    Inversion    Wire (um)
   =================  ==========  ==========  ========  ===========  ==============
   global, 08:38      0 to 6      core_clk    1895      odd          3784 to 6891
   global, 08:38      7 to 15     core_clk    1894      even         3772 to 5460
   global, 08:38      16          apb_pclk    65        odd          1070
   detailed, 10:34    0 to 11     core_clk    1885      odd          3579 to 7928
   detailed, 10:34    12 to 15    core_clk    1884      even         4045 to 4915
   detailed, 10:34    16          apb_pclk    65        odd          837
   =================  ==========  ==========  ========  ===========  ==============

On the first database, ordering by placement cut the flop-to-flop wire by a
factor of ten against an order by instance name, as shown below.

.. table:: Flop-to-flop wire of all chains, first database

   ==========================================  ==========
   Order                                       Wire (mm)
   ==========================================  ==========
   instance name, cut into 16 equal chains     699
   4 x 4 regions, serpentine in each           68
   ==========================================  ==========

3. Shift test
=============

``scripts/scan_shift_sim.py`` ran the netlist written from the stitched
database under Verilator with ``scan_en`` high and both clocks at 10 ns. It
shifted 9,531 cycles: the 0011, 0101 and walking-one head, four loads in
which every flop receives one bit of its chain position, and a flush. Every
``scan_out`` bit matched from the cycle its chain filled, and every flop held
its expected value at each of the four load checks. By default the test
drops the cells whose outputs reach only D pins and macro pins, since with
SE high a scan flop ignores D.

.. table:: Shift test runs

   =======================================  ========  ========  ======  ======
   Netlist                                  Cells     Build     Run     Result
   =======================================  ========  ========  ======  ======
   08:38, unplaced, full (``--full``)       220,155   2,414 s   779 s   PASS
   08:38, global placement, reduced         35,034    236 s     5 s     PASS
   10:34, detailed placement, reduced       35,101    202 s     4 s     PASS
   =======================================  ========  ========  ======  ======

The full run used the kit's UDP flops with a 50 ps output delay, and spent
16 min in Verilator's front end against 2 min for a reduced netlist. Without
the delay, a two-flop test showed a flop behind a clock gate taking its
neighbour's new value, because the gated clock rises some delta cycles after
``core_clk``. Verilator now takes behavioural flops with non-blocking
updates (``tb/scan/flop_models.v``), and Icarus the delayed kit flops.

4. Reset test
=============

``scripts/four_state_sim.py`` ran the synthesized netlist under Icarus with
every flop and macro word unknown at the start, both resets low for six APB
cycles, and idle inputs for 600 core cycles, followed by reads of ``ID`` and
``STATUS``. No control output was unknown in any of the 760 core cycles
checked after the release, and the reads returned 0x5949_4354 and
0x0000_0001. The test passed on the netlists of 08:38, 09:47 and 10:34, and
on the stitched netlist of 08:38 (scan flops, ``scan_en`` low). A run takes
1.5 to 2.5 min. Icarus cannot read the RTL itself (unpacked array parameters
in the packages).

5. Checks seen to fail
======================

Each check was run once on a broken copy, with the results below.

.. table:: Broken inputs

   ======================================================  ==============================================
   Input                                                   Result
   ======================================================  ==============================================
   stitch on a database before the scan swap               FAIL, 30,222 flops not scan flops
   stitch with one clock gate's SE disconnected            FAIL, that gate named
   chain trace (``--check``) with one SI disconnected      FAIL, chain 2 breaks off
   shift with chain 3 cut at position 40                   FAIL, 4,754 scan_out errors from cycle 1896,
                                                           4,637 load mismatches
   shift with positions 20 and 21 of chain 16 swapped      FAIL, 2 load mismatches (scan_out matched)
   reset test, ``pix_valid`` flop holding its state        FAIL, pix_valid unknown in 760 samples
   reset test, ``apb_request`` flop holding its state      FAIL, coef_ready, apb_pready, apb_pslverr and
                                                           apb_prdata unknown
   ======================================================  ==============================================

``make scan-selftest`` repeats the cut, swap and ``pix_valid`` cases and
passes only when each fails for its own reason. It passed on the first
database.

6. Run 06b
==========

In the flow, chains are stitched on the clock tree's database, with the
flops of each leaf clock net kept together (run 05 explains why). On run
06b the script found 30,721 ``core_clk`` and 65 ``apb_pclk`` scan flops. The
16 core chains hold 1,920 or 1,921 flops and the ``apb_pclk`` chain 65, with
172 mm of estimated chain wire in all. The shift test passed on the stitched
netlist (4 loads, 9,661 shift cycles, no error), and the reset test passed
on the synthesized netlist of the frozen RTL. The reset test had failed on
the netlist of run 04, where ``pix_last`` came from a flop with no reset;
``pix_last`` is now reset and held low while ``pix_valid`` is low.

.. code-block:: text

   scan_shift_sim: 30786 flops, longest chain 1921, 9661 shift cycles, 4 loads
   scan_shift_sim: PASS
   four_state_sim: PASS

7. Not checked
==============

The chain trace (``make scan-check``) now follows the buffers that repair
puts on scan paths, and all 17 chains of run 06b traced whole on the
repaired database, through its hold buffers. The shift test has not run on
a final netlist, since no run has finished detailed routing, and no
shift-mode timing has been run after the tree. The shift test under Verilator is two-state and cannot see an
unknown, and with four loads a swap of two flops whose positions differ by
a multiple of 16 goes unseen. The reset test covers idle inputs and two
reads only.
