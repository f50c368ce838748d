..  ----------------------------------------------------------------------------
..  integration.rst : hand-off views and notes for chip integration
..  ----------------------------------------------------------------------------

=======================================
Yatton-IDCT integration notes
=======================================

1. Hand-off views
=================

``make handoff`` writes the views below into ``build/flow/handoff/``, from
the ECO stage's database (``build/flow/eco.odb``), which is the one that the
sign-off configuration reads. None of them is kept in the repository; make
rebuilds them from the committed sources.

.. table:: Hand-off views

   ========================  =====================================================================
   File                      Made by
   ========================  =====================================================================
   ``yatton_idct.gds``       the layout stream of the ECO stage (flow/write_gds.py): the kit's
                             cell layouts merged, the memory macros as empty cells
   ``yatton_idct.lef``       ``write_abstract_lef -bloat_occupied_layers`` (flow/handoff_views.tcl):
                             the pins, and one obstruction over each layer that holds a shape
   ``yatton_idct.v``         the ECO stage's netlist, without fill, tap and decap cells
   ``yatton_idct.spef``      extraction of the routed wires with the derived stack's rules
                             (flow/handoff_views.tcl), flat names with the divider ``|``
   ``yatton_idct_slow.lib``  ``write_timing_model`` at SS (flow/handoff_lib.tcl)
   ``yatton_idct_fast.lib``  ``write_timing_model`` at FF (flow/handoff_lib.tcl)
   ``func.sdc``              functional mode constraints, as in ``constraints/``
   ``shift.sdc``             scan shift mode constraints, as in ``constraints/``
   ========================  =====================================================================

Each timing model is written in an OpenROAD session of its own with only
its corner's libraries, because with both corners loaded the fast view takes
the slow corner's clock-to-output. The models are written from a copy of
``func.sdc`` without ``set_driving_cell`` (``model.sdc``), because
``write_timing_model`` counts the input ports' driving cell into every arc.
The memory macros have a typical view only, which both corners read, so
every arc that crosses a macro is an estimate.

2. Outline, pins and layers
===========================

The die is 381.348 x 317.52 um with the core inset by 2.16 um on every side
(doc/specification.rst, section 10.1). Pins are on M4 (west and east edges)
and M5 (north and south edges):

.. table:: Pin edges

   =======  ============================================================
   Edge     Ports
   =======  ============================================================
   West     ``coef_*``, north of the weight store
   East     ``pix_*``, north of the pixel store
   North    ``apb_*``, between the luma store and the pixel store
   South    ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in[16:0]``,
            ``scan_out[16:0]``, inside the transpose stacks' channel
   =======  ============================================================

Shapes stand on M1 to M7 only. Signals and the clock use M2 to M6; M7
carries the power grid's straps alone (section 10.3 of the specification).

3. Supplies
===========

``VDD`` and ``VSS`` are fed at points on the M7 straps, on a 50 um lattice
for each net, with the VSS lattice offset by 25 um in x and y
(doc/specification.rst, section 10.3; the points are listed in
``signoff/yatton_idct.toml``). The package redistribution layer is to land
on those straps. The static drop figures assume exactly these feeds.

4. Clocks, resets and modes
===========================

``core_clk`` (0.943 ns) and ``apb_pclk`` (10 ns) are asynchronous. Both
resets, ``core_rst_n`` and ``apb_presetn``, may be asserted and released
asynchronously at the port; each enters its domain through a two-flop
synchronizer, and every flop takes its reset synchronously
(doc/specification.rst, section 7.2).
The port budgets in ``func.sdc`` count from the mean clock arrival at the
registers, so an integrator who balances ``core_clk`` to the tile's
registers keeps them. ``shift.sdc`` times scan shift with both clocks at
10 ns and ``scan_en`` high. There are 17 chains: 0 to 15 hold the
``core_clk`` flops and chain 16 the ``apb_pclk`` flops (section 7.5); the
stitched chains and their order are written to
``build/flow/scan/chains.txt`` and ``chain_order.txt``.

5. Start-up
===========

The tile starts as follows. Both resets may be released in either order.

1. Hold ``core_rst_n`` and ``apb_presetn`` low with both clocks running for
   at least three cycles of each clock. The core reset takes effect at the
   third rising edge of ``core_clk`` and the APB reset at the second rising
   edge of ``apb_pclk`` (specification, section 7.2).
2. Release both resets. ``coef_ready`` and ``pix_valid`` stay low until the
   first cycle after the core reset ends.
3. Load the weight tables through the APB port while the tile is idle
   (``STATUS.IDLE``). A weight access at any other time completes with
   ``apb_pslverr`` high and has no effect (specification, section 8.4). A
   core reset leaves the weight store contents as they were.
4. Write the converter settings and set ``CONTROL.COMMIT``; they take effect
   at the next frame header (specification, section 8.3).
5. Send the first frame header and its varblocks on the ``coef_`` port.

Every APB transfer has at least one wait state, because ``apb_pready`` and
``apb_pslverr`` are flops; a transfer that reaches the core takes the
handshake's round trip through two synchronizers in each direction
(specification, section 7.3).

6. Scan
=======

Scan is full scan with 17 chains: chains 0 to 15 hold the ``core_clk``
flops, 1,972 each in the latest stitch (run 21), and chain 16 holds the 69
``apb_pclk`` flops. Synchronizer stages are not scanned. ``scan_en`` high
selects shift and drives every clock gate's test enable. The SDFH scan
flop has only an inverted output, so a chain of odd length delivers the
complement of its input; each chain's length and inversion are written with
the stitched database (``build/flow/scan/chains.txt``), and the order of its
flops, first to last, in ``chain_order.txt``. Shift is timed at 10 ns on
both clocks (``shift.sdc``).

7. Two tiles on a chip
======================

The chip carries two tiles. The LEF abstract blocks M1 to M7 over the whole
tile, so no chip-level wire crosses it below the redistribution layer. The
second tile can be placed mirrored about the y axis (orientation ``MY``):
its ``coef_`` pins then face east and its ``pix_`` pins west, while the
``apb_`` pins stay on the north edge and the clock, reset and scan pins on
the south edge, so both tiles can take their coefficients from an entropy
decoder placed between them. Mirrored about the x axis the APB and clock
edges swap, which the chip's clock distribution must then reach from the
north. The supply feed points are given in the tile's own coordinates; in a
mirrored tile they mirror with it and must still land under the
redistribution layer's bumps or straps.

The static drop limit of 3% is the tile's own, from its M7 feed points to
the cells. The chip's drop from the bumps through the redistribution layer
to the M7 straps adds to it.

8. Status
=========

The block is not signed off. The items open at the last run, with their
figures, are listed in ``signoff/pending``; the README's table gives the
targets against the measured results and the run that gave each.
