===================================================
Run 04: shorter FMA stage and the first clock tree
===================================================

Run 04 placed the RTL of commit f758e96 (the FMA's zero-operand mask moved to
the stage 1 registers, a registered copy of the viewport beside the divide,
the snap's incrementer ahead of the round decision, and only the lane select
copies that a lane reads) on the 268.38 um outline, then built the clock trees
and repaired timing against them. The flow ran with 7 threads: synthesis
about 5 minutes, placement 25, the clock tree with its repair 10.

Figures
=======

The placed figures come from ``scripts/report_placed_timing.tcl`` (SS
libraries of every flavour, the flow's SDC, placement parasitics, ideal
clocks), and the clock-tree figures from the same script with
``CLOCK_TREE_BUILT=1`` on ``4_cts.odb`` (propagated clocks).

================================= ==================== ====================
Figure                            Run 03               Run 04
================================= ==================== ====================
synthesized cells                 139,919              140,466
utilization of notched core       56.5%                56.0%
placed setup WNS at SS            -82.4 ps             -66.8 ps
placed setup TNS at SS            -12.3 ns             -6.6 ns
placed hold WNS (ideal clocks)    +13.1 ps             +12.5 ps
largest register fanout           24                   23
scan chains                       15 x 1335/1336, 853  15 x 1353, 853
setup WNS after tree, core_clk    not run              -21.1 ps
setup TNS after tree              not run              -0.72 ns
hold WNS after tree               not run              +15.7 ps
cells after tree and repair       not run              157,941
hold buffers                      not run              12,912
SLVT share after repair           not run              0.3%
================================= ==================== ====================

Run 04's utilization is from the corrected floorplan check of commit ebd6cca;
run 03's 56.5% came from the earlier formula, which overstated utilization by
about 0.6 points. The floorplan check passed all 16 of its checks on
``3_place.odb``, and the
fanout and Vt-mix checks passed. The scan shift simulation passed all 16
chains on ``3_place.odb`` and on ``4_cts.odb`` (``runs/excerpts``).

Worst paths
===========

The FMA rows are gone from the worst placed paths. The worst placed path now
runs from the divide's FMA output through the snap into ``out_prim``:

::

   divide/out_prim[236]$_DFFE_PP_/D      858.81  925.61  -66.80
   divide/out_prim[124]$_DFFE_PP_/D      858.83  925.53  -66.71
   divide/u_mul_z/rows_2[90]$_DFF_P_/D   857.72  907.27  -49.54

The repair after the tree reached +0.1 ps in its own estimate with 177 cells
resized (145 by Vt swap), then inserted 12,912 hold buffers, most of them on
scan-in pins (the flow's SDC leaves ``scan_en`` free) and on the vertex banks'
write data. The re-timed database shows the edge stage's ``s2_sum`` at
-21 ps and ``scan_out[6]`` at -42 ps against its one-period bound: the chain's
last flop lies in the northwest arm, and its wire to the south edge has a
963 ps slew at placement.

Global routing
==============

A global route with two congestion iterations on ``4_cts.odb`` left 1,758
overflowed tracks, 45% of the capacity in use. Vertical layers carry most of
the demand (M3 66%, M5 58%) and the horizontal ones little (M4 31%, M6 15%).
The overflow lies at the inner corner of the notch, where the traffic between
the two arms turns, and in a band below the upper record buffer. About a third
of it is on grid cells inside the notch, which have no capacity at all. The
flow's own global route, with 30 iterations and the stock adjustment of 0.25
on every layer, still had 2,130 overflowed tracks at its fifth iteration.

Next
====

Run 05 repeats the global route from the same ``4_cts.odb`` with layer
adjustments that leave the upper layers more of their capacity (M4 0.15, M5
to M7 0.10), because the long nets between the arms belong on those layers,
and M2 a little less (0.30) for pin access under the followpin rails.
