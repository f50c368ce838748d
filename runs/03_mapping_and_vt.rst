..  ----------------------------------------------------------------------------
..  03_mapping_and_vt.rst : restructuring map and threshold voltages
..  ----------------------------------------------------------------------------

=======================================
Runs 03 and 04: mapping and Vt choice
=======================================

1. Cause and fixes after run 02
===============================

Three causes were read from the paths:

- The working-store path starts at the add-subtract operands and runs
  through a chain of ten AO32 cells, a ripple carry. The mapping script ran a
  single cut-based mapping after structural choices, which rebuilt the
  synthesized parallel-prefix adders as ripple chains. Synthesized alone
  with rounds of AIG rewriting and LUT restructuring between mappings, one
  lane went from -402 ps to -4 ps of slack for 2.4% more area.
- The butterfly read decoded its bank addresses (an index parity, a lane
  pass select and a bank swap) between the step register and the 32-to-1
  read multiplexers of 24 bits in two banks of four lanes.
- The first multiplier stage formed two 24 x 9 products with their carry
  chains, and the pre-add index generator took the scheduler's group
  descriptor combinationally.

The fixes were these.

- ``flow/synth.tcl`` maps with four rounds of ``&st``, ``&syn2``,
  ``&if -g -K 6``, ``&synch2`` and ``&nf``.
- The lane controller decodes each lane's bank addresses into its step
  register, and the write addresses into the butterfly tag.
- The first multiplier stage reduces the product to two carry-save rows
  (``carry_save_multiplier``) with the rounding constant added in; the
  second stage adds the rows.
- A new group's first pre-add indices are formed a cycle after the group is
  taken.
- Synthesis offers LVT and RVT only, because the new mapping put 27.6% of
  the cells on SLVT.

The lane bench (48 cases) and the engine bench stay bit-exact after the
changes. Their effect on the whole block is measured in runs 03 and 04.

2. Runs
=======

Both runs start from the RTL with the lane timing fixes of run 02 and the
mapping script with four rounds of restructuring. Run 03 offered LVT, RVT
and SLVT to synthesis, run 04 LVT and RVT only.

.. table:: Before and after

   ======================  =============  =============  =============
   Figure                  Run 02         Run 03         Run 04
   ======================  =============  =============  =============
   Synthesized cells       217,076        213,701        about 214,000
   SLVT share              6.4%           27.6%          0%
   Placed WNS              -469.9 ps      -709.7 ps      -479.7 ps
   Placed TNS              -2,790.7 ns    -1,458.6 ns    -2,733.7 ns
   Synthesis time          402 s          732 s          660 s
   Global placement time   1,351 s        867 s          823 s
   ======================  =============  =============  =============

Run 03 halved the total negative slack, but put 27.6% of the cells on SLVT,
over the specification's 25%. Run 04 restored the Vt limit and lost most of
the gain: the lanes' add-subtract loops and read multiplexers need the
faster cells.

3. Worst paths
==============

The worst paths of runs 03 and 04 cross units combinationally, which run 02
hid behind the lane paths.

.. code-block:: text

   run 03  -709.7  36  u_xyb_converter/read_entry -> u_coef_input/credits[0]
   run 03  -688.5  35  u_xyb_converter/read_entry -> u_transpose_store/u_input_writer/credits_owed[4]
   run 04  -479.7  35  u_block_scheduler/block[1][59] -> u_butterfly_unit/preadd_target[3]
   run 04  -426.0  28  u_butterfly_unit/load_group[24] -> u_coef_input/credits[4]

- The transpose store grants each bank combinationally in the cycle of the
  request, in the order lane stores, lane loads, converter, input writer. The
  input writer pops its FIFO on its grant and returns a credit in the same
  cycle, so a converter request or a lane load decides the front end's
  credit count through four units.
- The pre-add index generator of a running group still shares its
  successor logic with the multiplexer that loads a new group from the
  scheduler, so the scheduler's descriptor reaches ``preadd_target``
  structurally, although a group is never taken while pre-adds run.

4. Next fixes
=============

- Register the input writer's credit return and act on a registered grant;
  the writer needs a word only every second cycle.
- Give the running pre-add sequence its own successor logic, apart from the
  group-load multiplexer.
- Let timing repair use SLVT up to the 25% share, rather than synthesis.
