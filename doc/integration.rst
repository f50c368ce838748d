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
   ``derive_platform.py``    the script that derives the seven-layer stack (M1 to M7) from the
                             kit at build time, as in ``flow/``
   ``runs.rst``              the table of runs and their summaries, as in ``runs/README.rst``
   ``signoff.csv``           the sign-off command's recorded figures, as in ``runs/``
   ``MANIFEST.txt``          every file above with its SHA-256, and the commit that built them
   ========================  =====================================================================

Each timing model is written in an OpenROAD session of its own with only
its corner's libraries, because with both corners loaded the fast view takes
the slow corner's clock-to-output. The models are written from a copy of
``func.sdc`` without ``set_driving_cell`` (``model.sdc``), because
``write_timing_model`` counts the input ports' driving cell into every arc.
The memory macros have a typical view only, which both corners read, so
every arc that crosses a macro is an estimate.

The arcs of each model count from the clock ports and carry the block's
clock tree inside them. A setup value is the delay from the port to a
register less that register's clock latency, plus its setup time, and a
hold value is the latency less the delay, plus the hold time, each the
largest over the port's registers. A clock-to-output value runs from the
clock port through the tree and the launching register to the port, for the
load on the table's axis. The values are nominal, because
``write_timing_model`` sets the derates, port budgets and port loads of the
SDC aside while it writes them. Read with a propagated clock, the arcs
apply as written. With an ideal clock OpenSTA takes the latency of the
``max_clock_tree_path`` and ``min_clock_tree_path`` arcs back out of them,
as it would for registers on an ideal clock (clock to ``pix_valid`` 85 ps
instead of 481 ps in the SS model of run 20, at 8 fF).

``make view_check`` holds the views to the design. It reads the LEF
abstract against the ports of the hand-off netlist, the pin edges of
section 2 and the derived technology. It times each model in a wrapper and
the block itself (the hand-off netlist and SPEF with the corner's cell
libraries and the macros' view) in OpenSTA, both under ``model.sdc``
without its port budgets and derates and with every port's delay at zero.
``make view-selftest`` shows the check failing on damaged copies of the
views: a pin moved to the wrong edge, an obstruction on M8 and a setup arc
made 20 ps later. Both run among the project's own checks of
``make signoff``. The items are listed below.

.. table:: View check items

   ======================  ===============================================================
   Item                    Requirement
   ======================  ===============================================================
   lef pins                a pin of the same name for every port of the netlist, and no
                           other pin than the supplies ``VDD`` and ``VSS``
   lef pin directions      the direction of the port
   lef pin sides           every shape of a pin on the die edge of its interface
   lef pin layers          M7 or below
   lef size                the die of the specification's outline (section 10.1)
   lef no shape above M7   no pin or obstruction shape on Pad or on a layer that the
                           derived technology lacks
   model arcs              the arcs of the block at the same corner, and no other
   model setup, hold and   within 5 ps of the block for every port of the ``coef_``,
   clock to output         ``pix_`` and ``apb_`` groups, clock edge and data edge
   ======================  ===============================================================

The check on run 20's views (check of commit 9263cd5) gave the largest
differences below, model less block, in ps. Every LEF item passed, and the
model and the block had the same 582 arcs at each corner. The block was
timed on the hand-off SPEF, as ``make view_check`` does, and once more on
the sign-off command's extraction of the same database (``VIEW_SPEF``).

.. table:: Model less block on run 20, ps

   ======  ===========  =========  =========  ================================
   Corner  Parasitics   Setup      Hold       Clock to output
   ======  ===========  =========  =========  ================================
   SS      hand-off     +0.001     +0.001     -4.376 (``pix_data[37]``)
   FF      hand-off     +0.001     -0.001     -6.018 (``pix_data[41]``), 18 of
                                              156 arcs over 5 ps
   SS      sign-off     -11.654    +11.570    +18.026 (``pix_data[21]``)
   FF      sign-off     -9.116     +9.033     +9.882 (``pix_data[21]``)
   ======  ===========  =========  =========  ================================

The check therefore fails on run 20's fast model. Its clock-to-output arcs
fall short on the pixel pins whose port wire is long: 1.57 to 1.60 kohm from
the output buffer to the pin for ``pix_data[1]``, ``pix_data[37]`` and
``pix_data[41]``, against 0.13 kohm for ``pix_data[15]``, whose arcs are
within 0.7 ps at both corners. ``write_timing_model`` puts the load at the driver, so its
tables leave out the port wire's resistance in series with the load. With
the port loads taken out of ``model.sdc`` on both sides, the fast model and
the block agree within 0.001 ps on every arc. The models follow the hand-off
SPEF that they are written from, which the derived stack's rules extract.
The sign-off command extracts with the kit's rules and its own via
resistances. Timed on its SPEF, the block differs from the models by up to
11.7 ps in setup and hold and 18.0 ps in clock to output, and 132 of the
214 setup arcs are over 5 ps at both corners.

On run 23's views, the release run's (``make signoff`` of commit 1139280),
the check passes 16 of 16 items: every LEF item passes, 582 arcs at each
corner, setup and hold within 0.001 ps, and clock to output within
1.014 ps at SS and 1.004 ps at FF (``apb_prdata[9]``). The output buffers
stand next to their pins there (flow/port_buffers.tcl, in the detailed
placement), so the port wire that the models leave out is short. On run
22's views, whose output buffers stood up to 49 um from their pins, the
fast model's clock to output was 6.305 ps short at ``pix_data[11]``.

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

Clock arrival at the registers
------------------------------

The sign-off command's timing of run 23's ECO database (the release run,
commit 1139280; its own extraction, mode func) gives these arrivals at the
register clock pins; the port budgets count from the reference register,
the one nearest the mean. The clock ports are driven by the SDC's driving
cell (BUFx2 on every input); the chip's clock latency up to the port adds
to every figure. The macros' clock pins are not in the table.

.. table:: Clock arrival at the register pins, run 23, ps

   =========  ======  =========  ========  =====  ======  =========
   clock      corner  registers  earliest  mean   latest  reference
   =========  ======  =========  ========  =====  ======  =========
   core_clk   SS      31,578     286.1     315.6  362.9   315.6
   core_clk   TT      31,578     230.0     254.9  301.4   254.9
   core_clk   FF      31,578     201.1     223.8  270.6   223.8
   apb_pclk   SS      76         108.9     110.2  111.6   110.2
   apb_pclk   TT      76         81.4      82.7   84.2    82.7
   apb_pclk   FF      76         67.0      68.3   70.0    68.3
   =========  ======  =========  ========  =====  ======  =========

The table is written by ``flow/clock_arrivals.py`` from the command's
timing folder (``python3 flow/clock_arrivals.py OUT``, where OUT is the
``--out`` folder of ``signoff run``).

Power
-----

The sign-off command's power at TT, averaged over the workload bench run's
sustained traffic (``[power]`` in ``signoff/yatton_idct.toml``), is 149.28 mW
on run 23's ECO database (commit 1139280; runs/signoff.csv, ``power_mw``).
It is the sum of the activity-based power of every instance and a fixed
estimate for each macro that the limits add (``macro_mw``: 2.0 mW for each
of the 12 fakeram_256x128 and 2.5 mW for each of the 7 fakeram7_2048x39,
41.50 mW in all), on which the static drop analysis also rests. Every
figure is an estimate: the macros have typical views only, and their
internal power is the larger part of the activity-based sum. The activity
comes from a simulation without cell delays, so glitch power is left out.
Run 22, with 4,962 clock gates against run 23's 3,381, drew 158.14 mW
(clock tree 32.47 mW).

.. table:: Power by kind of cell, run 23, TT, mW

   ======================  =======  ========  =========  =======  ======  =====
   kind                    cells    internal  switching  leakage  total   share
   ======================  =======  ========  =========  =======  ======  =====
   macros                  19       54.22     0.13       2.449    56.80   38.1%
   clock tree              5,176    13.54     11.81      0.201    25.55   17.1%
   registers               31,654   11.49     0.76       0.090    12.34   8.3%
   logic                   167,812  5.09      7.90       0.099    13.09   8.8%
   macro estimate (limits) 19                                     41.50   27.8%
   check (``power_mw``)                                           149.28
   ======================  =======  ========  =========  =======  ======  =====

The clock tree is every buffer, inverter and clock gate on the trace from
``core_clk`` and ``apb_pclk`` to the first register or macro pin in the
command's netlist; logic holds the repair and hold buffers. Taps and fill
draw no power in the command's list. ``flow/power_split.py`` writes such a
table from a sign-off folder: it takes the estimate as the check's figure
less the activity-based sum, and fails unless that equals the limits'
per-macro values (``python3 flow/power_split.py OUT``).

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
flops, 1,973 or 1,974 each in the stitch of run 23, and chain 16 holds the
70 ``apb_pclk`` flops. Synchronizer stages are not scanned. ``scan_en`` high
selects shift and drives every clock gate's test enable. The SDFH scan
flop has only an inverted output, so a chain of odd length delivers the
complement of its input; each chain's length and inversion are written with
the stitched database (``build/flow/scan/chains.txt``), and the order of its
flops, first to last, in ``chain_order.txt``. Shift is timed at 10 ns on
both clocks (``shift.sdc``). Shift leaves the weight store undefined: after
it, assert both resets and load the weights again (specification, section
7.4).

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
