===================================================
Run 03: registered busy and rebalanced FMA
===================================================

Run 03 placed the RTL of commit 6ef68b7 (the clip's ``busy`` from a flop, one
carry-save level moved from the first FMA stage into the second, lane operand
selects decoded a cycle early into replicated flops) on the 268.38 um outline,
with 8 threads, in about 45 minutes from synthesis to detailed placement.

Figures
=======

The figures before and after are given in the table below, from the same
timing report as run 02.

================================= ==================== ====================
Figure                            Run 02               Run 03
================================= ==================== ====================
synthesized cells                 137,914              139,919
placed standard cells             138,574              140,360
utilization of notched core       56.1%                56.5%
setup WNS at SS                   -89.3 ps             -82.4 ps
setup TNS at SS                   -10.8 ns             -12.3 ns
hold WNS (ideal clocks)           +13.0 ps             +13.1 ps
largest register fanout           22                   24
SLVT share                        0%                   0%
placement overflow estimate       23.6% of tiles       23.7% of tiles
scan chains                       15 x 1317/1318, 853  15 x 1335/1336, 853
================================= ==================== ====================

The floorplan check passed all 16 of its checks, and the fanout and Vt-mix
checks passed.

Worst paths
===========

The assembler, bank-enable and lane-select paths of run 02 no longer appear
among the worst. The worst endpoints are now in the divide's FMAs:

::

   divide/u_fma_y/rows_2[399]$_DFF_P_/D                        852.28  934.66  -82.38
   divide/u_fma_y/rows_2[390]$_DFF_P_/D                        853.95  923.59  -69.64
   plane/lane2/g_fused.fma/rows_2[396]$_DFF_P_/D               853.45  910.18  -56.73
   divide/out_prim[138]$_DFFE_PP_/D                            853.28  905.02  -51.74

The worst path starts at a register of the active configuration
(``config_regs/active[220]``, a viewport scale), runs through the FMA's
special-operand detection (OR4, OR5, AND2, 240 ps), then through a placement
buffer into the Booth rows, and ends 82 ps late.

Diagnosis and next fix
======================

The active configuration sits in the southwest corner beside the ring pins,
and the divide's FMAs read it straight into their first stage, where operand
classification and Booth encoding already fill the period. The configuration
changes only while the pipeline is drained, so the divide can keep registered
copies of the viewport and depth operands beside its FMAs, with their
zero, infinity and NaN classes decoded in that copy. The same holds for the
lane operands of the plane. This is the next RTL change; the run was not
repeated in this session. Timing repair after placement (SLVT by slack), the
clock tree and routing were not run, and the overflow estimate of about 24%
needs attention before global routing.

.. image:: images/run03_placed.png
   :width: 400
