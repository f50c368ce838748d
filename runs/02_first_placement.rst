..  ----------------------------------------------------------------------------
..  02_first_placement.rst : first placement of the full RTL
..  ----------------------------------------------------------------------------

=====================================
Run 02: first placement of the full RTL
=====================================

1. Run
======

The full RTL at ``LANES`` = 4 was synthesized with the first mapping script
and placed on a core sized for 56% utilization from the synthesized area. The
placed timing report (slow corner, ``func`` mode, 5% OCV, ideal clocks,
estimated wire parasitics) gave the figures below.

.. code-block:: text

   wns_ps            -469.9
   tns_ps            -2790694.5
   worst_hold_ps     30.5
   cells             218686
   cell_area_um2     28633.2
   core_area_um2     116347.0
   utilization_pct   59.5

2. Diagnosis
============

Violating endpoints were counted by unit and register group on the placed
database. The four lanes held 13,500 of about 15,300, in five groups.

.. table:: Worst violating groups

   ===========================================  =========  ==========
   Endpoints                                    Count      Worst (ps)
   ===========================================  =========  ==========
   lane ``g_read``, ``h_read`` (butterfly read)  192        -470
   ``preadd_target``, ``preadd_source``          12         -402
   lane ``product_high``, ``product_low``        200        -394
   lane working store ``g_work``                 6,400      -370
   lane load buffer ``g_buffer``                 6,365      -313
   ``u_transpose_store/u_input_writer``          810        -289
   ===========================================  =========  ==========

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

3. Fixes
========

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
changes. Their effect on the whole block is measured in run 03.
