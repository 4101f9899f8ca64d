==========================================================
Run 07: the flow of commit dfd7674 through placement
==========================================================

Run 07 checks the flow as it stands after run 06's findings (repeated tie
step, setup repair at placement, the 7 ns functional bound on ``scan_out``)
from the floorplan to detailed placement, on run 04's synthesis (RTL of
commit f758e96, copied), with 4 threads (``make -C flow place``), while run
06's detailed route ran beside it.

::

   ties: 337 gates fed by tie cells replaced by tie cells in 5 rounds

   scripts/report_placed_timing.tcl on 3_place.odb (SS, ideal clocks):
   worst slack max -3.14
   worst slack min 12.67
   tns max -6.71
   divide/u_recip/y[24]$_SDFF_PP1_/D                          -3.14
   plane/lane0/g_fused.fma/exponent_base_2[5]$_DFF_P_/D        -1.25

   scripts/check_floorplan.tcl:
   PASS  utilization 56.3% (cells 20399 um2, macros 8730 um2, notched core 51721 um2)
   check_floorplan: all checks passed

   signoff run --early on 3_place.odb: lock, placement, exceptions, sdc and
   constrained pass (SIGNOFF PARTIAL); max_delays_ns=21.909 where run 06 had
   14.909, the 7 ns of the scan_out bound in place of 0.909 ns.

So the placed setup figure of run 06P holds with the repeated tie step, and
the early sign-off that failed in CI on commit bdda04c passes. Nothing was
routed in this run.
