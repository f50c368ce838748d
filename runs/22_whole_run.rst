Run 22: the whole sign-off run from a clean checkout
=====================================================

Run 22 is one ``make signoff SIGNOFF_RECORD=--record`` from a clean
checkout of the commit that carries this record's first section, into an
empty build folder, with the default ``THREADS`` = 12 and
``SIGNOFF_JOBS`` = 12. Nothing in it was started by hand.

1. Clock gate fanout 20
-----------------------

Run 21's sign-off failed the TT clock slew limit (60 ps) at 13 pins, all
on two ICGx5 gates:

=========================================  ==========  ============  ==========
gate net (run 21, ECO database)            registers   span (um)     TT slew
=========================================  ==========  ============  ==========
input writer quarter 22                    24          20.0 x 15.4   61.562 ps
lane 2 select gate, clone 2                32          10.6 x 14.8   60.869 ps
=========================================  ==========  ============  ==========

The figures were read with OpenSTA on run 21's ECO database with the
sign-off command's TT SPEF and the TT libraries; the worst pin
(61.5618 ps at ``u_transpose_store/u_input_writer/g_quarter[22].value[6]``)
equals the command's figure. On the tree stage's placement estimate the
same pins read 26.2 ps, so the estimate can't judge this limit, and the
gates were judged by their load instead.

A least-squares fit of the extracted TT slew of run 21's 2,227 ICGx5 gates
against their register count and half-perimeter span gives
5.64 + 0.882 n + 0.301 (w + h) ps, which misses the measured slew by at
most 24.1 ps. With that miss added, the fit bounds run 21's worst gate at
65.6 ps (measured 60.9 to 61.6 ps at the top gates). Two trials of the tree
stage on run 19's placement, with the same bound:

==================  ==========  =====================  ==================
gate fanout limit   gates       worst bound (ICGx5)    worst gate
==================  ==========  =====================  ==================
32 (run 21)         4,598       65.6 ps                32 over 25.4 um
20                  4,962       55.7 ps                19 over 30.7 um
16                  5,044       54.5 ps                16 over 35.4 um
==================  ==========  =====================  ==================

The limit is set to 20: it splits both of run 21's gates in two and keeps
the bound under 60 ps for 364 more gates (16 gains 1.2 ps for 82 more).
The gates' area counts against utilization, which run 21 already missed
by 1,922.5 um2; the whole run below measures both.

2. Utilization: the placement's buffers
---------------------------------------

Run 21's record counts 1,476.5 um2 of repair buffers at the repaired tree.
An odb count by name on run 21's repaired tree database puts 1,351.9 um2
of them (14,431 buffers named ``place*``) in global placement: the
timing-driven placer runs a repair of slew and capacitance at each
timing step and keeps its buffers (10,392 buffers in 3,015 nets, then
2,822 in 1,625, in run 19's placement log). The repair after placement
then adds only 213 buffers in 116 nets, and the repair after the tree
1,412 in 443 nets (239 of them, 76.6 um2, on ``scan_en``).

One trial asked whether the placer's buffers are needed at the final
placement: global placement on run 19's scan database with
``-keep_resize_below_overflow 0`` (the placer's repair then only weights
nets and is undone), followed by the flow's repair (margins 20%), on 3
threads:

.. table:: Placement with and without the placer's buffers (run 19's inputs)

   ====================================  =============  ==============
   Figure                                flow (run 19)  trial
   ====================================  =============  ==============
   buffers from global placement         13,214         0
   buffers from the repair that follows  213            22,895
   slew violations before that repair    118            5,363
   area after the repair                 70,022 um2     72,431 um2
   utilization                           59%            61%
   worst setup slack (placement RC)      -37.0 ps       -1,358.4 ps
   ====================================  =============  ==============

Without the placer's buffers the nets that it buffered still break the
slew limit at the final placement, and the repair needs 2,409 um2 more
and leaves the timing far off, since the placer had weighted the nets
without their buffers. The placer's buffers are therefore kept; the
utilization item stays open (section 5).

3. Output port buffers at their pins (after run 22)
---------------------------------------------------

The view check failed on run 20's fast timing model by 6.018 ps at
``pix_data[41]``: the model puts the port load at the driver, and the
port wire beyond the output buffer holds 1.57 to 1.60 kohm. An odb query
of run 21's ECO database gives the cause: the placer pulls each output
buffer toward the logic that drives it, 49.4 um from its pin on average
(``pix_data[41]``: 47.9 um). From the commit after run 22's,
``flow/port_buffers.tcl`` moves each output port's buffer onto the core
row nearest its pin ahead of the detailed placement, which legalizes it.

.. table:: Output buffers on run 19's placement (placement RC, SS)

   ==========================================  ===========  ==========
   Figure                                      flow         with move
   ==========================================  ===========  ==========
   buffers moved                               --           78
   mean distance, output pin to its driver     17.4 um      3.1 um
   worst distance                              51.6 um      4.0 um
   ``pix_data[41]`` to its buffer              47.9 um      3.3 um
   worst setup slack, all paths                -34.15 ps    -34.15 ps
   worst setup slack to an output              +270.2 ps    +264.0 ps
   worst hold slack to a ``core_clk`` output   +111.4 ps    +130.1 ps
   design area                                 70,022 um2   70,022 um2
   ==========================================  ===========  ==========

(The 17.4 um mean counts the 24 outputs without a buffer at this stage:
seven constant ``apb_prdata`` bits and the 17 ``scan_out`` pins, which the
scan stitch connects after the tree.) The move is not in run 22, which ran
the commit before it; the view check there judges the old placement.
