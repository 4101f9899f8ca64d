===================================================
Run 02: reduced units on the 268.38 um outline
===================================================

Run 02 placed the RTL of the area pass (guard band on the projected
coordinates, sequential clip reciprocal, clock-gated plane sideband, edge-stage
adder inside the stage) on an outline sized from its own synthesis. The flow
ran with 8 threads and took about 45 minutes from synthesis to detailed
placement, most of it in ``repair_design``.

Figures
=======

The figures before and after are given in the table below. Timing is from the
project's own report (``scripts/report_placed_timing.tcl``: SS libraries of
every flavour, the functional SDC, placement parasitics, ideal clocks).

================================= ==================== ====================
Figure                            Run 01               Run 02
================================= ==================== ====================
synthesized cells                 158,640              137,914
flops                             23,669               20,649
bounding box                      284.04 um            268.38 um
utilization of notched core       55.5%                56.1%
setup WNS at SS                   -144.4 ps            -89.3 ps
setup TNS at SS                   -53.6 ns             -10.8 ns
hold WNS (ideal clocks)           +14.0 ps             +13.0 ps
largest register fanout           21                   22
SLVT share                        0%                   0%
scan chains                       15 x 1518/1519, 853  15 x 1317/1318, 853
================================= ==================== ====================

The floorplan check passed all 16 of its checks, and the fanout and Vt-mix
checks passed.

Worst paths
===========

The report lines below are from the SS setup check.

::

   vertex_store/g_bank[3].bank/macro/ce_in (fakeram_256x128)  832.00  921.29  -89.29
   plane/lane2/g_fused.fma/rows_2[236]$_DFF_P_/D               853.94  910.74  -56.80
   assembler/idx_ready$_DFF_P_/D                               853.34  909.70  -56.36
   divide/u_fma_x/rows_2[161]$_DFF_P_/D                        845.41  891.99  -46.59
   divide/out_prim[121]$_DFFE_PP_/D                            858.80  897.41  -38.62
   edge_stage/s3_dx1[18]$_DFF_P_/D                             858.99  893.79  -34.79

Diagnosis
=========

Three causes account for the misses.

* The clip stage's ``busy`` was combinational from its input register, so the
  near-plane test (about 370 ps) sat between the assembler's primitive register
  and the launch decision, which drives the bank enables and the assembler's
  state. That path set the worst slack and about twenty assembler endpoints.
* The first FMA stage (Booth rows and three carry-save levels) is full, and
  placement adds 150 to 230 ps of buffers where the Booth encoder fans each
  operand bit out.
* The plane lanes select their operands with the schedule's valid bits, which
  reach the multiplexers through a buffer tree.

Fix
===

``busy`` comes from registers only, and the assembler's own block after it
builds a split primitive covers the cycles before that. One carry-save level
moves from the first FMA stage into the second, which had the most slack. The
lane operand selects are decoded a cycle early into replicated registers.
