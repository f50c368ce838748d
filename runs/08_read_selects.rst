..  ----------------------------------------------------------------------------
..  08_read_selects.rst : registered read selects, placement trials
..  ----------------------------------------------------------------------------

======================================
Run 08: registered read selects
======================================

1. Cause and fix
================

Run 07b's worst setup paths were four read selects outside the lanes'
pre-add: the configuration read multiplexer, the dequantizer's weight
parity, the converter's pixel store request and the lanes' working store
read. Each started from a binary index or select flop that was decoded,
fanned out and reduced within the same cycle. The first four commits below
take the decode or the reduction one cycle earlier, into flops. The last
three follow from the placement trials of this run. The ports keep their
cycle timing and the bench keeps 3.874 cycles per pixel. The one change
of internal timing is that a parity error is flagged one core cycle later
(commit ``d6275dd``), which no port shows at cycle level, because
``ERROR`` is read through the crossing.

.. table:: RTL commits

   ===========  =================================================================
   Commit       Change
   ===========  =================================================================
   ``7910522``  The core side of the configuration port copies the held address
                decoded, one select flop per register, when it first sees a
                request. The read data of DECODE is one AND-OR level from flops,
                and the index compares, range checks and the staging index
                subtraction leave the path. The decode lies on the crossing from
                the held address, which is stable while the request is open and
                is bounded to one core period (+455.6 ps of slack in run 08d).
   ``1e3356e``  Each weight macro's read word has its own parity, and the last
                select stage holds the macro one-hot, so the weight and the
                parity are AND-OR selects from flops.
   ``259fd68``  The converter holds the valid flag of the row buffer entry being
                read in a flop of its own, loaded from the next state.
   ``e99355f``  The step register holds each lane's bank addresses as 32 one-hot
                word selects per bank, formed as the step loads, and the lanes
                read the working store as an AND-OR under them.
   ``d6275dd``  The per-macro parity bits and the macro select are registered at
                stage 5, where one bit is selected. The block tag is copied at
                stage 5 to match, and ``ERROR.PARITY`` rises one core cycle
                later than before.
   ``ea04923``  The transpose store gives the converter's bank as free of lane
                stores and loads, which does not depend on the converter's
                request, and the converter's pixel read is its request ANDed
                with that flag rather than with the grant. The converter asserts
                that the two agree.
   ``e155125``  The column collector's X format select is compared on tag 3 into
                a flop, in place of a compare on tag 4 that drove the format
                multiplexers and rounding of all 128 pixel bits.
   ===========  =================================================================

2. Function
===========

.. table:: Function runs

   ==================================================  ======================================================
   Run                                                 Result
   ==================================================  ======================================================
   ``signoff run --only lock,design,bench,coverage``   PASS on ``e99355f``, ``d6275dd``, ``ea04923`` and
                                                       ``e155125``, 9 of 9 bench items each time, 3.874
                                                       cycles per pixel, lines 99.86% and branches 99.74%
   ``signoff run --only mutants``                      PASS on ``e155125`` (1,481 s at ``-j 3``): 29 of 30
                                                       caught over all modules, 18 of 20 in control logic.
                                                       The three survivors, drawn as 3, 102 and 103, are
                                                       the changes argued as 3, 101 and 102 in the
                                                       testbench description, section 4. ``d6275dd`` gave
                                                       the same result.
   ``make model-test cases-check``                     PASS on ``e99355f`` (no model or vector change since)
   ``python3 tests/engine/unit_test.py``               PASS on ``e155125``, 48 of 48 cases
   ``python3 tests/engine/engine_test.py``             PASS on ``e155125``, 4.708 cycles per pixel, 0 errors
   ``tests/backend/run.sh converter``, ``apb``,        PASS on ``e155125``, 0 errors in each
   ``pixel``
   ==================================================  ======================================================

3. Placement trials
===================

Commit ``b5186a4`` takes the weight store pin channels out of the rows
below their mouths, so run 07b's figures are not a like-for-like
reference. Run 08r places the RTL of run 07b (that of ``96e95c7``) with
the flow of ``b5186a4``, and 08a to 08d place this branch with the same
flow, outline and constraints. Each trial went through synthesis,
floorplan, scan swap, timing-driven global placement, design repair and
detailed placement (``make report THREADS=4``), and none went further.

.. table:: Synthesis and placed timing (slow corner, ideal clocks, estimated wires)

   =====  ===========  ===========  =========  ========  ==========  =========  ========  ==========
   Run    RTL          Synth cells  Synth um2  WNS ps    TNS ns      Hold ps    Cells     Cell um2
   =====  ===========  ===========  =========  ========  ==========  =========  ========  ==========
   08r    ``96e95c7``  198,850      26,466     -398.1    -8.5        +30.5      206,567   29,084
   08a    ``e99355f``  196,064      26,175     -140.1    -20.3       +30.8      205,393   28,989
   08b    ``d6275dd``  194,960      25,904     -114.2    -1.3        +30.7      204,588   28,699
   08c    ``ea04923``  194,941      25,908     -20.5     -0.09       +30.6      204,113   28,667
   08d    ``e155125``  194,839      25,888     -22.2     -0.12       +30.6      203,845   28,610
   =====  ===========  ===========  =========  ========  ==========  =========  ========  ==========

Synthesis cells count the 19 macros and area leaves them out. The worst
slack of each family of endpoints, read from each placed database with
the flow's constraints and parasitic estimates, is below. Run 07b's column
is taken from the record of run 07. Run 08a's database was overwritten by
08b before every family was read, so its dashes are families that were not
read, all of them better than -72.4 ps (the 40th path of its report).

.. table:: Worst slack by endpoint family (ps)

   ====================================  ========  ========  ========  ========  ========  ========
   Endpoints                             07b       08r       08a       08b       08c       08d
   ====================================  ========  ========  ========  ========  ========  ========
   configuration ``core_read_data``      -160.0    +9.6      +54.7     +5.3      +54.8     +68.5
   dequantizer ``parity_tag``            -145.9    -398.1    -140.1    +158.3    +82.3     +49.2
   dequantizer ``weight_e``              --        -54.1     +15.4     +87.9     +61.5     +66.2
   dequantizer multiplier stages         --        +53.7     --        -63.5     +6.1      -12.7
   pixel store address gate enable       -93.4     -76.2     +2.6      -114.2    +1.1      +70.4
   pixel store chip enable               --        -64.7     --        -98.1     +11.5     +84.8
   converter row and strip               --        +4.7      --        -23.7     +97.8     +98.5
   unit ``pixel_write_data``             --        -13.8     --        +63.4     -20.5     +59.3
   lane ``h_read``                       -93.0     +16.2     +195.4    +180.6    +162.7    +179.3
   lane ``g_read``                       -53.2     +55.3     +245.8    +224.7    +173.4    +182.2
   lane working store entries            -43.2     +13.6     -75.8     -19.5     +4.6      +5.0
   lane load buffer entries              +105.5    +45.5     +27.0     +51.4     +35.1     +39.2
   lane multiplier rows                  --        +105.2    --        +42.3     +88.2     -22.2
   input writer                          --        -0.6      --        +17.2     +38.8     -16.5
   ====================================  ========  ========  ========  ========  ========  ========

The four families that run 07 named are all positive in 08d: the
configuration read at +68.5 ps, the parity at +49.2 ps, the pixel store
gate at +70.4 ps and the working store reads at +179.3 ps. Per-macro
parity alone (08a) did not suffice on the new floorplan, because the seven
read registers now sit at the channel mouths, up to 190 um apart, and the
39-input reduction, the select and the wires to the tag flops still made
one cycle:

.. code-block:: text

   08a  -140.1  20  u_dequantizer/g_weight[0].read_q[30] -> parity_tag[6]
   08b  -114.2  19  u_xyb_converter/skid_valid -> u_pixel_store/g_bank[3].u_address_gate
   08c   -20.5  16  u_butterfly_unit/tag[0][378] -> pixel_write_data[127]
   08d   -22.2  19  u_butterfly_unit/constant[3] -> g_lane[0].u_lane/row_carry_q[27]
   08d   -16.5  21  u_input_writer/u_head_gate (clock) -> write_pointer[4]
   08d   -12.7  21  u_dequantizer/u_datapath_gate (clock) -> scaled_h[0][73]

In 08b the converter's request went to the crossbar arbitration and back
before the pixel store (commit ``ea04923``), and in 08c the X format
compare on tag 4 drove all 128 pixel bits (commit ``e155125``). Both
families are positive in 08d. 08d has WNS -22.2 ps and TNS -0.12 ns, within
the aim of -47 ps, with nine endpoints below zero. Its worst path is the
butterfly constant register, which drives the multipliers of all four
lanes through about 270 ps of buffers. As in run 07, the slack of logic
that no commit changes moves by up to 100 ps between placements: the
lanes' write-back loop went from +13.6 ps in 08r to -75.8 ps in 08a and
back to +5.0 ps in 08d.

4. Open
=======

The trials stop at detailed placement, with ideal clocks. No clock tree,
repair after the tree or routing was run on this RTL, so the hold figure is
before hold repair and the setup figures hold no skew. Gate-level
simulation and ``make ci`` were not run. The crossing check (``signoff run --only crossings``) needs a final
netlist, so the decoded address copy of commit ``7910522`` has not been
judged by it. The held address passes one level of decode before the
select flops, inside the one-period bound of the crossing.

The first trial of this branch, on the flow of ``17fee2d``, failed in
detailed placement (one repair buffer, ``wire39753``, could not be
legalized) before ``b5186a4`` removed the channel rows, and gave no figure.

The next RTL step would be a constant register for each lane, which Yosys
merges unless the copies differ in source or are kept.
