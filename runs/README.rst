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
uncertainties. Before the clock tree, clocks are ideal and wires are
estimated from placement, so these figures are estimates. Overflow and DRC
count need global and detailed routing, which no run has reached yet.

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
   ===  ============================  ==============  =======  ============  ========  ========  =====  ==========  ===========

Run 04 is the last complete run. Its RTL is that of commit ``2f8910c`` and
its flow that of commit ``b710a60`` with synthesis restricted to LVT and
RVT. Cell area excludes the 19 macros (40,563 um2). The records of runs 01
and 02 and of the scan chains are in this folder. Run 03 and 04 are described
in 03_mapping_and_vt.rst.

2. Other runs
=============

.. table:: Function and sign-off runs

   ==================================================  ======================================================
   Run                                                 Result
   ==================================================  ======================================================
   ``signoff run --only lock,design``                  PASS, 2 of 2 checks
   ``signoff run --only bench``                        PASS, 14 of 14 items; workload 4.034 cycles per pixel
                                                       (commit ``870b0bf``)
   ``signoff run --only mutants``                      PASS, 2 of 2 items, 6 survivors (commit ``05d6a90``)
   ten bench runs on commit ``2f8910c``                all BENCH PASS; workload 3.937 cycles per pixel
   ``python3 model/yatton_model.py``                   tolerance PASS: RGB 1.31e-3 max, 1.33e-4 RMS
   ``python3 model/cycle_model.py``                    3.720 cycles per pixel at ``LANES`` = 4, no deadlock
                                                       at 2 to 8
   ==================================================  ======================================================
