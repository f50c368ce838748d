..  ----------------------------------------------------------------------------
..  07_preadd_select.rst : registered pre-add and load selects, placement trials
..  ----------------------------------------------------------------------------

===================================================
Run 07: registered pre-add and load selects
===================================================

1. Change
=========

Run 06b missed setup by 185.7 ps after placement, on paths that were all
in the butterfly unit. The RTL changes below follow the plan of run 06,
section 3. Latency and pipeline are unchanged.

.. table:: RTL commits

   ===========  =================================================================
   Commit       Change
   ===========  =================================================================
   ``cc26397``  Each lane holds the pre-add indices decoded, 64 select flops for
                the target and 64 for the source, behind a clock gate that the
                advance enables, loaded from the next indices. The reads into
                ``preadd_a`` and ``preadd_b`` are an AND-OR of the entries with
                these selects. Before, one index flop drove the parity XOR of
                six bits and the 64-word read multiplexers of all four lanes.
   ``2a6d088``  A lane's load sample is an AND-OR of the four words it can come
                from, under eight one-hot select flops (row or column word, low
                or high bank, for each half of the lanes or positions), loaded
                from the scheduler's group with the load group's enable.
   ``5d250ef``  A working store entry takes its data by its own write hit rather
                than by the copy. A copy never meets a write-back (the unit
                asserts this), so the copy drives only the entries' clock gates.
   ``d6cf4bd``  The pre-add index mask is a flop loaded from the group as it is
                taken, so that the issue check, which now also enables the
                lanes' select gates, starts from flops.
   ===========  =================================================================

Yosys keeps the per-lane select flops apart: the lanes are kept as separate
modules, and the netlist of both trials has 128 select flops and one select
gate in each lane, and the eight route flops in the unit.

2. Function
===========

.. table:: Function runs on commit ``d6cf4bd``

   ==================================================  ======================================================
   Run                                                 Result
   ==================================================  ======================================================
   ``signoff run --only bench``                        PASS, 9 of 9 items; 3.874 cycles per pixel, as before
                                                       (also PASS on each of the three commits before)
   ``signoff run --only coverage``                     PASS, 8 of 8 items; lines 99.85%, branches 99.74%
   ``make tolerance``                                  PASS: RGB 1.31e-3 max, 1.33e-4 RMS (model only)
   ==================================================  ======================================================

``signoff run --only mutants`` on ``d6cf4bd`` passed (2 of 2 items,
2,072 s at ``-j 4``) with the same three survivors as on the frozen RTL
(3, 101 and 102, argued in tb/README.rst). ``make ci`` (synthesis to global
placement with its checks, 1,465 s) and ``make test-early`` passed on the
same commit. Gate-level simulation was not run. The engine's own unit bench
(tests/engine) did not build, on the frozen RTL either: it left the
unit's ``slot_hold`` output unconnected by name. Commit ``bf11dd3``
declares it in both benches, and both then passed on the RTL of
``d6cf4bd`` (48 of 48 unit cases; the engine bench at 4.708 cycles per
pixel with no errors).

3. Placement trials
===================

Two trials went through synthesis, floorplan, scan swap, timing-driven
global placement, design repair and detailed placement on the frozen
outline, with the flow settings and constraints of run 06b: 07a on commits
``cc26397`` and ``2a6d088``, 07b on ``d6cf4bd``. Neither went through the
clock tree, repair after the tree or routing.

.. table:: Synthesis and placed timing (slow corner, ideal clocks, estimated wires)

   ======  ===========  =========  ========  ==========  =========  ========  ==========
   Run     Synth cells  Synth um2  WNS ps    TNS ns      Hold ps    Cells     Cell um2
   ======  ===========  =========  ========  ==========  =========  ========  ==========
   06b     206,423      25,773     -185.7    -27.1       +30.5      217,668   29,059
   07a     202,678      25,772     -257.0    -14.6       +30.5      210,669   28,726
   07b     198,869      25,892     -160.0    -7.1        +30.6      211,314   29,211
   ======  ===========  =========  ========  ==========  =========  ========  ==========

Synthesis cells count the 19 macros and area leaves them out, as in the
specification's figure for run 06. The worst slack of each family of
paths, read from the three placed databases with the same report
settings, is below.

.. table:: Worst slack by endpoint family (ps)

   =========================================================  ========  ========  ========
   Endpoints                                                  06b       07a       07b
   =========================================================  ========  ========  ========
   lane ``preadd_b``                                          -185.5    +260.6    +289.6
   lane ``preadd_a``                                          -116.9    +282.0    +276.0
   lane load buffer entries                                   -100.0    +5.9      +105.5
   lane working store entries                                 -45.8     -97.0     -43.2
   lane ``h_read``                                            -45.5     -98.6     -93.0
   lane ``g_read``                                            -56.0     -58.1     -53.2
   lane select gate enable                                    --        +68.4     +88.0
   dequantizer ``parity_tag``                                 +18.4     -257.0    -145.9
   configuration ``core_read_data``                           -62.6     +7.9      -160.0
   pixel store address gate enable                            +25.6     -80.4     -93.4
   =========================================================  ========  ========  ========

The pre-add and load paths are out of the critical list in both trials.
The worst paths of 07b are in units that these commits do not touch, and
their slack moved by 150 to 270 ps between the three placements of the same
logic:

- ``u_apb_registers/access_index[5]`` to ``core_read_data[10]``, -160.0 ps,
  19 cells, of which about 600 ps are a chain of wire buffers across the die.
- ``u_dequantizer/source_d`` to ``parity_tag[4]``, -145.9 ps, 21 cells: the
  weight word is selected by ``source_d`` and then reduced by a 39-input
  XOR before it enables ``parity_tag``.
- ``u_xyb_converter/read_entry`` to the pixel store's address gate enable,
  -93.4 ps, 20 cells.
- ``u_butterfly_unit/step[70]`` to ``g_lane[2].u_lane/h_read[15]``, -93.0
  ps, 16 cells: the step register's bank address drives the 32-word read
  multiplexer of each bank, through a buffer tree of about 340 ps.

4. Open
=======

The aim of -47 ps is not met. The next steps in RTL would be the working
store read in the form used here for the pre-add (word selects decoded
into flops as the step register loads), and in the dequantizer the parity
of each weight word formed before the select. The selects' clock gate
enable had +88.0 ps with ideal clocks and a setup of 72 ps at the gate; it
is to be read again after the clock tree.
