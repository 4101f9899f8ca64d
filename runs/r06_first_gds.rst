=======================================================
Run 06: pins on tracks, tie cells at the floorplan
=======================================================

Run 06 starts from the floorplan, on the synthesis of run 04 (RTL of commit
f758e96, 140,466 cells), with the flow of commit 335f7e9: every pin on a
routing track of its layer (``flow/pins.tcl``) and the tie-cell step at the
floorplan (``flow/ties.tcl`` as ``PRE_FLOORPLAN_TCL``). The synthesis files
were copied from run 04's work folder, since the RTL, the SDC and the
synthesis settings are unchanged. It ran with 12 threads
(``make -C flow route NUM_CORES=12``).

The guide check failure of run 05, explained
============================================

CI on commit bdda04c failed its early sign-off on run 06's inputs:

::

   FAIL  constrained  16 of 19 items passed
         fail endpoints/func: 30 endpoints are unconstrained: rast_data[130], ...
         fail output_delay/shift: 30 outputs have no set_output_delay: rast_data[130], ...

``rast_data[159:130]`` are constant zero (Gyula-SCU Interface), each driven by
a tie cell of its own. The tie step deleted every tie cell whose net held no
other cell pin, and a block port is not a cell pin, so those 30 ports lost
their driver. That is also why run 05's detailed routes after the tie step
stopped with DRT-0222 on exactly these 30 pins: a net with only a port has no
route to guide. ``flow/ties.tcl`` now counts a port as a load and leaves gates
that drive ports alone (commit 335f7e9); at run 06's floorplan the 30 ports
are driven by their tie cells, 136 gates fed by tie cells were replaced, and
the early sign-off on its placed database passes every judged item
(lock, placement, exceptions, sdc, constrained).

Placement
=========

``scripts/report_placed_timing.tcl`` on ``3_place.odb`` (SS, ideal clocks,
placement parasitics) and ``scripts/check_floorplan.tcl``:

::

   worst slack max -60.31
   worst slack min 12.48
   tns max -6987.65
   plane/lane0/g_fused.fma/exponent_base_2[8]$_SDFF_PP0_/D   -60.31
   plane/lane3/g_multiply.multiply/rows_2[107]$_DFF_P_/D      -59.21
   divide/u_fma_y/exponent_base_2[8]$_SDFF_PP0_/D             -52.58
   divide/out_prim[27]$_DFFE_PP_/D                            -49.97

   PASS  utilization 56.3% (cells 20394 um2, macros 8730 um2, notched core 51721 um2)
   PASS  16 chains of 1353 (x15) and 853 flops, ... no chain ends on a first stage
   check_floorplan: all checks passed

The worst placed paths are stage 2 of the FMA (exponent and shift amount), the
Booth rows of the plane multiplier and the divide's output: -60.3 ps against
the trial target of about -45 ps.

Run 06P: setup repair at placement
----------------------------------

The worst placed paths start at registers left at SDFHx1 by placement that
drive 20 fF or more of wire across a unit boundary: ``xfer_plane[183]`` has
a clock-to-output of 164 ps at 287 ps of slew, then an inverter with 8 loads
and 132 ps of slew, before the FMA's own logic starts 284 ps into the cycle.
Setup repair on run 06's ``3_place.odb`` (placement parasitics, ideal clocks)
met setup after resizing 53 cells (45 of them by Vt) in 100 s, so
``flow/place_opt.tcl`` now runs that repair after the stock slew repair
(``POST_RESIZE_TCL``). Run 06P took run 06's global placement
(``3_3_place_gp.odb``) through the new resize step and detailed placement with
3 threads: 52 cells resized in 176 s.

::

   worst slack max -2.96
   worst slack min 12.50
   tns max -7.34
   edge_stage/s2_sum[24]$_DFF_P_/D           -2.96
   edge_stage/s2_alt_area[47]$_DFF_P_/D      -2.20
   divide/u_fma_x/exponent_base_2[8]$_SDFF_PP0_/D   -1.09
   plane/lane0/g_fused.fma/exponent_base_2[8]$_SDFF_PP0_/D   -0.68
   plane/lane3/g_multiply.multiply/rows_2[107]$_DFF_P_/D      -0.41

Utilization stays 56.3%, every floorplan and scan check passes, the largest
register fanout is 21 and SLVT is 0.0% (``runs/excerpts/run06P_placed.txt``).
Run 06's own route continues from its placement without this step.

Clock tree
==========

Setup repair after the tree reached its end with every endpoint met on
placement parasitics; hold repair then inserted 7,147 buffers (run 04:
12,912) for 6,959 endpoints, 158,832 cells. The same script with propagated
clocks on ``4_cts.odb`` then reads -46.6 ps (TNS -4.06 ns) and hold +6.1 ps:
the worst paths launch from the edge stage's first registers, behind its
clock gate, at 502 ps, and are captured by the stage's output registers at
421 ps, 81 ps earlier.

The gated branch is not late as a whole. A probe on the tree's database,
before repair, measured the mean slow-corner clock arrival of the registers
behind each of the 23 clock gates against the 16,943 ungated registers
(443.0 ps): 21 gates lie within -26 to +16 ps of that mean, the vertex
store's far-bank gate at +35 ps, and the edge stage's input gate (424
registers) at -11 ps. The late capture of ``edge_stage/s1_tag[0]`` comes from
one leaf of that branch, ``clkbuf_leaf_3_edge_stage/input_clk``, a BUFx12
with 110 ps of delay into 22 fF and ten sinks, where the branch's other
leaves take about 37 ps: the spread inside a gated subtree, not its mean. The
probe (moving a gate's clock input up its buffer chain by its lateness) moved
nothing, so it is not in the flow.

An experiment (run 06G, from run 06's ``3_place.odb``) added
``-balance_levels`` to the tree builder's arguments; OpenROAD prints
``CTS-0132 -balance_levels is obsolete`` and the database came out bit for
bit the same (same checksum). A designed tree that evens the leaves of the
gated subtrees is open.

Global route
============

No overflow after 15 extra iterations (12.8 minutes); the overflow of the
earlier iterations sat at the notch's inner corner, in grid cells of zero
horizontal capacity between the core's corner and the die's.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1029076        434168           42.19%             0 /  0 /  0
   M3             1547282        958468           61.95%             0 /  0 /  0
   M4             1324565        376622           28.43%             0 /  0 /  0
   M5             1390495        794643           57.15%             0 /  0 /  0
   M6             1124781        194627           17.30%             0 /  0 /  0
   M7             1213272        508115           41.88%             0 /  0 /  0
   Total          7629471       3266643           42.82%             0 /  0 /  0

The repair in the same stage: ``repair_design`` fixed 1,434 slew
violations (2,462 buffers, 29 minutes); setup repair left one endpoint,
``scan_out[8]`` at -56.7 ps against the functional-mode bound of one core
period on scan outputs; hold repair started with 4,430 endpoints, worst
-54.9 ps at ``edge_stage/s1_tag[0]`` (behind the edge stage's clock gate).

The whole repair took 103 minutes on one thread (hold repair alone 6,183
s, with a long flat stretch at a total of about -1.24 ns before it met most
endpoints). It ended with one setup miss (``scan_out[8]``) and hold at
-22.2 ps on ``edge_stage/s1_tag[0]/SI`` (a shift path, timed because the
flow leaves ``scan_en`` free), TNS -52 ps. The stage's own report, after the
incremental global route that follows the repair, reads:

::

   worst slack max -47.79          (edge_stage/s2_alt_area[47], launched from edge_stage/s1_dy1[15])
   tns max -591.65
   setup violation count 39
   hold violation count 8           (worst -22.10 ps, edge_stage/s1_tag[0])
   max slew: 561 pins, worst 969 ps against 320 (scan-in pins on long chain hops,
             and 172 pins in the plane's lane 0 on one constant net)
   max cap violation count 3

The global-route database holds 169,125 instances besides 5,922 taps.

The constant net in lane 0 is an inverter fed by a tie cell with 65 loads:
synthesis left inverter, buffer, buffer behind a tie cell, and the tie step,
which ran before the floorplan's buffer removal and looked only one gate
deep, missed it. ``flow/ties.tcl`` now repeats until no inverter or buffer is
fed by a tie cell (337 gates in 5 rounds on the same synthesis, commit
after run 06), and the ECO stage runs the same step on the routed database.

That functional-mode bound was then changed (commit cc86c83): scan outputs
are read only in shift mode, so they are now bounded by the 7 ns that shift
leaves them. Run 06 itself was built with the old bound, which only makes
its repair work harder.

Detailed route
==============

The first detailed route (12 threads) passed the guide check and met no
DRT-0255 or DRT-0222: pins on tracks and the port fix cured both failures
of run 05. It was killed by the kernel at 70% of the first iteration, with
the router at 47 GB (28,092 violations so far, as usual for that iteration):

::

       Completing 60% with 28092 violations.
       elapsed time = 00:11:59, memory = 41007.26 (MB).
       Completing 70% with 28092 violations.
       elapsed time = 00:14:36, memory = 46983.33 (MB).
   Command terminated by signal 9
   Elapsed time: 21:48.37[h:]min:sec. ... Peak memory: 49009576KB.

The machine has 48 GB and no swap. The router's memory follows its progress
more than its thread count: with 8 threads it held 20.6 GB at 10% and 34 GB
at 20%, against 21.4 and 34.6 GB with 12. Detailed routing was started again
from ``5_1_grt.odb`` with 8 threads, and a 40 GB swap file was added to the
machine by hand (not part of the flow; a machine setting).

With 8 threads and swap, the first iteration took 33 minutes (74,227
violations, mostly end-of-line keep-out, spacing and shorts on M2 and M3) and
the second 46 minutes, with up to 18 GB in swap. The counts after each
iteration, as the router printed them (``Number of violations``):

::

   74227 13775 12164 643 107 76 72 72 18 17 16 16 8 8 5 5 5 5 5 3 3 3 3 3 3 3

At 12:14 UTC, after 26 iterations, three violations were left and the router
went on towards its last iteration. The session ended before the route,
fill, GDS and sign-off finished; none of those has a result.
