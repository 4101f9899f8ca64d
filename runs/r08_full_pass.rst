=====================================================
Run 08: the whole flow from a clean checkout
=====================================================

Run 08 rebuilt everything from committed files on a new machine (the work
folders of runs 06 and 07 were lost with the old one): RTL of commit
f758e96, flow of commit ba33848 (the detailed route stops after 20
iterations, one antenna round after it). Global routing read
``flow/route.tcl`` as of commit 8e42129, whose only change is a guard that
lets the ECO stage read it again; the strips and settings are the same. It ran ``make -C flow grt
NUM_CORES=8``, then the route with 12 threads (below).

Stage times (8 threads)
=======================

=========================== ========== ==========================================
Step                        Minutes    Notes
=========================== ========== ==========================================
Synthesis                   5.3        140,460 cells, as in run 04
Floorplan to power grid     3.4        337 tie-fed gates replaced (5 rounds)
Global placement            9.5
Resize and setup repair     29.1       stock slew repair 21.3 min (1,674 nets,
                                       3,167 buffers), then ``flow/place_opt.tcl``
                                       4.8 min (71 cells resized)
Detailed placement          4.3
Clock tree and its repair   10.4       setup met after 142 resizes; 11,151 hold
                                       buffers for 6,957 endpoints
Global route                10.3       no overflow, 41.6% of capacity
Repair at global route      see below  slew 18.6 min (1,177 nets, 2,014 buffers),
                                       setup met after 1,070 resizes, hold
=========================== ========== ==========================================

Placement
=========

``3_detailed_place.rpt``: worst setup slack -3.14 ps, TNS -6.71 ps, the same
figures as run 07 on the copied synthesis, so the synthesis repeats.

Clock tree
==========

``scripts/report_clock_arrivals.tcl`` on ``4_cts.odb`` (SS, placement
parasitics; ``runs/excerpts/run08_cts_arrivals.txt``): the 16,096 ungated
``core_clk`` registers arrive between 468.9 and 573.0 ps (mean 494.9); the
groups behind the 23 clock gates lie between -24.1 and +11.7 ps of that mean;
the 853 ``ring_clk`` registers at 145.5 to 154.2 ps. The latest leaves
(``clkbuf_leaf_526`` to ``_537``, +33 to +48 ps) sit at the tip of the west
arm, fed by hops of up to 75 um from the last H-tree buffer: the stock H-tree
is laid over the notched outline's bounding square and ends coarsely in the
arms. The log shows the 23 clock gates on a separate macro tree, clustered
four at a time over up to 168 um.

Experiment 08C, judged at the clock tree: the same placement with
``-sink_clustering_max_diameter 25 -distance_between_buffers 50
-macro_clustering_max_diameter 50`` (4 threads). Hold buffers fell from
11,151 to 9,851 and the mean arrival from 494.9 to 457.6 ps, but the ungated
spread grew to 394.9 to 526.7 ps (single registers on H-tree buffers) and the
gated groups to -43.1 to +59.7 ps (``runs/excerpts/run08C_cts_arrivals.txt``).
Not taken: a designed tree is still the open item.

Hold at global route
====================

The hard hold endpoints are scan-in pins where a chain passes from an
ungated register to one behind a clock gate. At the fast corner on
``4_cts.odb``, ``xfer_side[137]`` launches at 276.8 ps and
``plane/g_slot[3].entry[169]`` captures at 347.1 ps: 70 ps of skew between
chain neighbours, where the same two groups differ by a few ps at SS. The
hold repair at global route worked through such endpoints for more than an
hour (worst -50.3 ps, TNS -3.4 ns after 1,970 of its iterations). It
ended with 904 hold buffers and every endpoint at +15 ps on its own
estimate; the whole global-route stage took 122.5 minutes (7,352 s).

Global route
============

No overflow (41.6% of capacity; M3 60.8%, M5 56.8%). The stage's report
(``5_global_route.rpt``, after the repair's incremental re-route):

::

   worst slack max -33.99          setup violation count 28, TNS -0.29 ns
                                   (worst: plane/lane2 FMA exponent, from plane/dx1_lane[27])
   hold violation count 7          worst -15.0 ps at the slow corner,
                                   edge_stage/s1_dx2[6] -> edge_stage/out_plane[105]
   max slew violation count 167    scan-in pins on long hops (divide/position[0][11]/SI
                                   966 ps against 320) and 21 pins of one NAND2x1 net in
                                   plane/lane0's FMA (438 ps)
   max cap 0, max fanout 1

172,744 instances with the 5,922 taps. These are the figures the detailed
route starts from; the ECO stage is to take the rest.

Detailed route
==============

``make -C flow route NUM_CORES=8 ROUTE_CORES=12`` with the 40 GB swap file
made by hand on the new machine. The first iteration took 25 minutes with
12 threads (33 with 8 in run 06) and left 68,893 violations; the router
held 45 to 47 GB with up to 13 GB in swap.

Experiment 08S: chains kept inside clock groups
-----------------------------------------------

``flow/scan_stitch.tcl`` now orders each clock gate's flops as one run
(serpentine inside, gated runs by centroid, the free registers last), so a
chain crosses between clock groups only where a run ends. Run 08S took run
08's floorplan through placement and the clock tree with it (4 threads):

::

   scan_stitch: 23 gated runs of 32 to 424 flops, then the free registers
   check_floorplan: 16 chains of 1353 (x15) and 853, no chain ends on a
                    first stage, all checks passed; utilization 56.0%
   placed: worst setup -1.84 ps, TNS -7.67 ps (run 08: -3.14, -6.71)
   clock tree: hold endpoints before repair 6,075 (run 08: 6,957),
               hold buffers 8,387 (run 08: 11,151)

A quarter fewer hold buffers at the tree, so the flow took the grouped
order from that commit on. Run 08 itself was routed with the old order.
(Since run 09 the grouped order is chosen by ``SCAN_ORDER = grouped`` and the
default is the placement order again, so that the base flow rebuilds run
08's layout, on which run 09's ECO and the sign-off stand; the grouped order
waits for a routed run of its own.)

The counts after each iteration, as the router printed them, with each
iteration's time:

::

   iteration   0      1      2      3     4     5    6    7    8    9   10
   violations  68893  12550  10824  683   144   104  98   94   94   13   11
   minutes     25.1   37.1   27.8   15.9  3.5   1.7  1.8  4.9  5.5  3.3  1.0

(pin access and the guide check before them: about 6 minutes.) Iterations
11 to 19 went 11, 3, 3, 3, 3, 3, 2, 2, 2 in a few minutes each, and the
router stopped after its 20th with 2 violations, 2 hours 22 minutes in
(2 hours 30 minutes for the step, peak 47.7 GB). Both are one spot on M5
at the south edge, where ``ring_in_data[8]``'s wire meets the VSS ring
(``runs/excerpts/run08_route_drc.txt``):

::

   violation type: Metal Spacing       srcs: net:ring_in_data[8] net:VSS
     bbox = (34.8960, 2.0990) - (34.9200, 2.1370) on Layer M5
   violation type: Lef58EolKeepOut     srcs: net:ring_in_data[8] net:VSS

The antenna check after the route found no net and no pin violation, so
no repair round ran.


Scan shift on the routed netlist
================================

``ODB=.../5_2_route.odb scripts/scan_shift.sh`` (229 s): every one of the 16
chains (15 of 1,353 flops and the ring chain of 853) returned its 64-bit
pattern, inverted as the chain's length says (``runs/excerpts/run08_scan_shift.txt``).
The simulation is zero-delay, so it shows the stitching, not shift timing.

Finish
======

The stock final report stopped at its deletion of routing obstructions
before writing the DEF:

::

   [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).

The database keeps 30 system-reserved obstructions over the notch of the
die polygon, one a layer. ``flow/eco.tcl`` (the final report's hook) now
clears their mark, so the stock step deletes them from the DEF's copy and
``6_final.odb``, written before that, keeps them.

The finish then ran through (extraction with the platform's rules, the
stock report, GDS merge; 20.7 minutes in all) and wrote ``6_final.odb``,
``6_final.gds`` (256 MB) and the routing picture
``runs/images/run08_final_routing.png`` (the final report's own
``final_routing.webp.png``). Its report, ``6_finish.rpt``, on one set of
extracted parasitics:

::

   worst slack max -68.05          setup violation count 620, TNS -11.33 ns
   hold violation count 3
   max slew violation count 5419   worst: scan-in pins on long hops,
                                   divide/position[0][11]/SI 1002 ps against 320
   max cap 0, max fanout 1

Setup and slew read much worse on extracted parasitics than the flow's
global-route estimate (-34.0 ps, 167 slew pins): the estimate understates the
routed wires, so the repair at global route stopped short. That is what the
ECO stage is for; it was not run on this design in this session.

Sign-off on the layout
======================

``signoff run signoff/gyula_scu.toml --only GROUP --out build/signoff-r08-GROUP``
for the groups timing, layout, decks, logic, gatesim and project, side by
side on ``6_final.odb`` and ``6_final.gds`` (signoff 1.6d). The function
group's other checks (lock, design, bench, coverage, mutants) and size ran
earlier in the session on the same RTL and passed.

::

   timing   FAIL  slack        31 of 36 items
                    setup/func/SS  -68.0 ps, 620 of 43,246 endpoints, TNS -11.33 ns
                                   (divide/cfg_q[235] -> divide/u_fma_x/rows_2[3][25])
                    hold/func/FF   -0.8 ps, 3 endpoints (edge_stage/s4_area[35] -> plane/g_slot[3].entry[78]/SI)
                    hold/shift/SS  -60.2 ps, 8 endpoints (scan_in[3] -> xfer_plane[94]/SI); TT -48.2, FF -38.3
            FAIL  electrical   6 of 19 items: slew over 320 ps on 5,419 pins at SS, 35 at TT,
                                   4 at FF (worst divide/position[0][11]/SI, 1.002 ns);
                                   fanout 25 (limit 24) on clkbuf_7_39__f_core_clk_regs
            PASS  parasitics, corners, exceptions, clocks (16 of 16), sdc, constrained
   layout   FAIL  routing      5 of 7 items: the router's 2 violations on M5 (below)
            PASS  placement, grid, macros, power, ir; antenna N/A (the kit has no antenna rules)
   decks    PASS  drc (3 of 3, 892 s), lvs (7 of 7; asap7 has no LVS deck, so the GDS's
                  metal and vias were traced to the cells' pins)
   logic    FAIL  structure (30 constant outputs, 49 unread inputs), rtl (134 registers)
            -> PASS with the configuration of the next commit, all five judged checks
   gatesim  FAIL  23 of 24: the ring test on the final netlist, from every start
   project  lock PASS; goals and record fail alone (no bench figures in a project-only
                  run, and runs/signoff.csv does not exist yet)

The logic failures were the configuration's: the interface fixes rasterizer
bits 159:130 at zero and ignores index-beat bits 61:13, and synthesis
replaced 57 registers that have no reset and a constant next state (bit 0 of
the assembler's ``slot_records``, which only ever loads 1 or 3, and constant
partial-product bits of the clip FMA and of lane 0's FMA) by their constant.
With those listed under ``[[allow]]`` and ``[[retimed]]`` the second logic run
(``build/signoff-r08-logic2``) passed size, structure, equiv, crossings and
rtl (7 of 7 items; what the 57 registers feed rests on the random runs).

The gate-level ring test fails only on the final netlist, from all four
starts, with 29 errors from core cycle 1351 on: a ring packet leaves as a
3-flit run where the bench expects it performed. The synthesized netlist
passes the same test, and the final netlist is proved equal to it (equiv)
and to the RTL (rtl) in functional mode. The cause was not found in this
session; listed in ``signoff/pending``. Read from the check's folder: the
simulation is Verilator with ``--timing`` on the flattened final netlist,
zero-delay cell models and a latch model of the clock gate, so the clock
tree and the hold buffers add no delay; an ordering race on the buffered
clocks is one possible cause, not checked.

The layout group's routing check (1,845 s) failed 2 of 7 items, the
router's 2 violations: Lef58EolKeepOut and Metal_Spacing on M5, VSS and
``ring_in_data[8]`` at (34.92, 2.12) um. The other items passed.

The worst setup path (``runs/excerpts/run08_signoff_worst_paths.txt``) is a
configuration register's fan-out into the divide's FMA: ``divide/cfg_q[235]``,
still an SDFHx1, drives 32 fF at 415 ps of slew (218 ps clock to output),
then two INVx1 drive 12 and 19 loads (147 and 128 ps) before the FMA's own
logic starts 0.49 ns into the cycle. Those are weak drivers that a repair
would size up if it saw the routed loads; the next worst path (lane 0's
FMA output ``y[16]`` into lane 1's multiplier rows) is of the same kind. The
worst shift-mode hold path runs from the port ``scan_in[3]`` straight into
the chain's first flop, ``xfer_plane[94]/SI``, with no delay cell between.
