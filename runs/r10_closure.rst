=====================================================
Run 10: closure work on the frozen outline
=====================================================

Run 08 is the judged layout (SIGNOFF OPEN: setup -68.0 ps at SS on 620
endpoints, shift-mode hold -60.2 ps at chain heads, 5,419 slew pins, one
clock buffer with 25 sinks, 2 route violations). This record holds the
studies made on run 08's databases to find the causes (08L, 08H, 08K, 10T),
the threshold-swap ECO tried on run 08's routed database (08V), and run 10,
the whole flow again with every fix found so far. Figures are at SS unless
a line says otherwise.

1. Layer RC against extraction (run 08L)
========================================

Run 08R had shown the global-route estimate understating long nets.
``scripts/rc_fit.tcl`` global-routes run 08's routed database again with the
flow's settings and reads, for every 10th signal net (16,340 nets), the
estimate's wire length on each layer: with 1 fF/um on one layer and 0 on the
others, the estimate reads that layer's length exactly as the estimator
counts it (the lengths rebuild the platform's estimate to 0.0000 fF).
``scripts/rc_fit.py`` fits non-negative scales per layer to the extracted
wire capacitance of ``6_final.spef`` on the 4,847 nets of 1 fF and more
(residual 1.0 fF rms). ``flow/rc.tcl`` sets the result, and the flow reads it
through ``LAYER_PARASITICS_FILE`` from run 10 on.

The fitted scales on the platform's capacitance are:

======= ======= ================
Layer   Scale   C (fF/um), new
======= ======= ================
M2      0.812   0.14991
M3      1.227   0.18888
M4      1.096   0.20767
M5      1.243   0.21333
M6      0.887   0.15627
M7      1.583   0.23274
======= ======= ================

On run 08's routed database the estimate and the extraction then compare
as follows (every 40th net, as run 08R):

=================================== ============ ============ ============
Figure                              Platform RC  Fitted RC    Extraction
=================================== ============ ============ ============
Worst setup slack                   -33.99 ps    -75.94 ps    -68.05 ps
Setup TNS                           -0.29 ns     -10.88 ns    -11.33 ns
Slew and capacitance violator lines 167          4,910        5,419
Extracted/estimated C, nets > 2 fF  1.184        0.999        1
Extracted/estimated C, 10 to 20 fF  1.275        1.017        1
=================================== ============ ============ ============

The estimate now errs 7.9 ps to the pessimistic side. Resistance was left at
the platform's values: with fitted resistances the estimate read -82.5 ps,
further from extraction, most likely because the extracted network sums
hold vias and pin access that the estimate counts apart. Nets under 1 fF
still read about 0.1 fF high (ratio 0.705), from the M2 stub that the
estimate adds from each M1 pin. Not checked: another routed database, and
the fast corner.

2. Hold margin (run 08H)
========================

``scripts/hold_margin.tcl`` writes every endpoint's hold slack under the
calibrated global-route estimate on run 08's routed database, and
``scripts/hold_margin.py`` compares it with the whole sign-off run's
functional-mode slacks at SS, TT and FF
(``runs/excerpts/run08H_hold_margin.txt``). Over the 20,655 endpoints that
the estimate puts between 0 and 40 ps, sign-off's worst slack lies below the
estimate's by up to 21.7 ps, by 13.9 ps at the 0.1st percentile, 9.6 ps at
the 1st and 6.1 ps at the 5th (median -0.3 ps). The flow's 15 ps hold margin
on top of the SDC's 8 ps uncertainty therefore stands: 10 ps would leave
about 1% of those endpoints short at sign-off.

3. Clock tree (run 10T)
=======================

Three tries on run 08's placement, each judged by
``scripts/report_clock_arrivals.tcl`` (SS, placement parasitics) after the
tree alone (``runs/excerpts/run10T_cts_settings.txt``): the stock settings
(ctsA, identical to run 08), sink clusters of 20 within 50 um (ctsB), and the
same with BUFx12 only (ctsD). Both changes made the tree later and wider:

============= ================ ================ ================
Tree          Ungated mean     Ungated spread   Gated groups
============= ================ ================ ================
Stock (ctsA)  494.9 ps         468.9 to 573.0   -24.1 to +11.7
ctsB          513.6 ps         484.5 to 595.2   -31.0 to +9.5
ctsD          506.8 ps         476.2 to 588.6   -43.3 to -8.4
============= ================ ================ ================

A designed tree followed (``flow/clock_tree.tcl``, not sourced by the flow):
nine region taps at the registers' centroids, a trunk of BUFx24 and BUFx16f
repeaters from the south entry through hubs into both arms, the 23 clock
gates joined to the clock net that leads the registers by their subtree's
delay, and ``clock_tree_synthesis -clk_nets`` building the leaves below the
taps. Its best form (tree7) against the stock tree, with the flow's repair
after the tree (chain heads false-pathed in those sessions only, because run
08's placement has no buffer on the scan_in ports;
``runs/excerpts/run10T_clock_tree_trial.txt``):

======================================= ================ ================
Figure                                  Stock            Designed (tree7)
======================================= ================ ================
Ungated mean (min to max)               494.9 (468.9 to  483.2 (436.9 to
                                        573.0) ps        544.1) ps
Gated groups against the ungated mean   -24.1 to +11.7   -46.6 to -7.1
OCV within one arm                      19.2 to 24.9 ps  26.4 to 27.3 ps
OCV between arms                        27.3 to 32.1 ps  40.7 to 42.3 ps
Setup before repair                     -46.7 ps         -86.7 ps
Hold buffers in the repair              12,201           5,212
After repair, setup and hold            +0.19 / +5.9 ps  +0.01 / +8.1 ps
======================================= ================ ================

It halved the hold buffers but lengthened the unshared clock path between
the arms, since its trunk shares only about 49 ps before it splits, where
the stock tree's root runs far up before its first branch. The west arm
lies about 300 um from the south entry, the latest tap sets the target and
every other tap is padded up to it, so the mean hardly fell. The pads read
about 25 ps in the build session and 41 to 66 ps in the arrival script; the
cause was not found. Not adopted: the flow keeps the stock tree. A next try
should put the hub near the notch corner, so that the shared trunk is long.

4. The detailed router in a new session (run 08K)
=================================================

``scripts/drt_rerun.tcl`` runs the router's first iteration on run 08's
routed database with nothing changed (4 threads). Every one of the 166,169
nets has guides and wires, yet track assignment laid 1.27 million wires, and
the first iteration worked through the whole block: 40% of it in 28 minutes
at 35 to 38 GB before it was stopped to free memory
(``runs/excerpts/run08K_drt_fresh_session.txt``). So an ECO that reroutes
anything in a new session costs about a whole detailed route (run 09: 1 h
39 min at 12 threads); only the router's own repeat within the session of
the main route, as after antenna repair, is incremental.

5. Threshold-swap ECO (run 08V)
===============================

LVT, RVT and SLVT versions of an ASAP7 cell share one layout apart from the
implant, so a swap keeps every pin and wire. ``flow/eco_vt.tcl`` repairs
setup on the input's extraction with ``repair_timing -sequence vt_swap``
alone (``make -C flow eco_vt``, variant ``ecovt``). On run 08's routed
database it took setup from -68.05 to +5.12 ps with 373 swaps (84 of them
scan flops to SLVT), and the stock finish read +5.14 ps on its new
extraction (``runs/excerpts/run08V_eco_vt_first.txt``). But sign-off then
found 115 functional hold misses at FF (3 before), and the cause was not
timing: the resizer's swaps had taken the wires off all 1,107 nets of the
cells that they changed, which the finish extracted as wireless nets.
odb's own ``swapMaster`` keeps them (checked on one cell). The stage now
makes the resizer's swaps again on a fresh copy of the input with
``swapMaster``, fails if any signal net is left without a wire, and puts
back any swap whose cell then lies on a hold path under 3 ps (run 08V2 put
back none). Run 08V3 is that form, kept as the variant ``r08v`` and judged.
Its finish extracted all 166,169 nets (165,062 in the first form) and read
+5.12 ps. Sign-off on it, by mode and corner (worst slack in ps):

========== ======== ======== ======== ======== ======== ========
Check      func SS  func TT  func FF  shift SS shift TT shift FF
========== ======== ======== ======== ======== ======== ========
Setup      +5.1     +207.3   +254.5   +6,440.7 +6,512.9 +6,541.9
Hold       +15.4    +13.6    -0.8     -60.2    -48.5    -38.3
Out setup  +46.8    +159.7   +223.3   +6,494.4 +6,562.3 +6,599.5
Out hold   +80.2    +51.5    +33.8    +75.9    +48.5    +31.1
========== ======== ======== ======== ======== ======== ========

Setup went from -68.0 to +5.1 ps with no wire changed; hold is as on run 08
(3 scan-in endpoints at -0.8 ps at FF, and the chain heads in shift mode),
and the slew pins at SS fell from 5,419 to 5,325. The SLVT share went from
0.7% to 0.9% (1,575 of 166,816 cells, ``scripts/check_vt_mix.tcl``). The
stage costs 20 minutes on 4 threads and the finish 15.

6. Run 10
=========

Run 10 is the whole flow from a clean base variant (``make -C flow grt
NUM_CORES=8``), RTL of commit f758e96 and flow of commit 08d7a7c, with the
layer RC of commit 8c51c0f from the clock tree on. Against run 08 it:

- times the chain heads in the flow SDC (``flow/gyula_scu.sdc``), so that
  ``buffer_ports`` buffers the scan_in ports and the repairs see the paths
  from each port to its chain's first flop;
- moves every pin off the columns of the power stripes on its layer, found
  by query after the grid is built (``flow/pins_clear.tcl``, 39 pins,
  ``ring_in_data[8]`` 0.24 um west);
- keeps the SRAM clock pins off leaf nets that already drive 24 pins
  (``flow/clock_post.tcl``);
- stitches the chains in the grouped order (run 08S);
- repairs slew and capacitance to 80% of the limits (``SLEW_MARGIN`` and
  ``CAP_MARGIN`` 20), for the long nets that run 08's estimate understated.

The stages so far:

=========================== ========== ==============================================
Step                        Minutes    Notes
=========================== ========== ==============================================
Synthesis                   5          as run 08
Floorplan to power grid     4          39 pins moved off stripe columns
Global placement            17         chains of 1,353 flops (0 to 14), 853 (15)
Resize and setup repair     59.5       slew repair 54.3 min (2,873 violations,
                                       4,510 buffers in 2,321 nets, 1,947 resized;
                                       run 08: 21.3 min, 3,167 buffers), then 27
                                       cells resized for setup
Detailed placement          4.3        WNS -1.86 ps, TNS -12.3 ps (run 08: -3.14,
                                       -6.71)
Clock tree and its repair   12.0       setup met after 104 resizes; 4,772 hold
                                       buffers for 6,657 endpoints (run 08:
                                       11,151 for 6,957)
Global route and repair     64.0       no overflow, 34.5% of capacity; slew
                                       25.4 min (1,120 nets, 2,108 buffers),
                                       setup met after 327 resizes (257 by
                                       threshold), hold 23 min (1,637 buffers,
                                       every endpoint at +15 ps); run 08: 122.5
=========================== ========== ==============================================

At global route on the calibrated estimate: worst setup -0.65 ps (TNS
-0.85 ps, 2 endpoints), 65 slew pins over the limit (all on plane lane 0's
constant multiplier operand, up to 409.6 ps, which the RTL change removes),
no capacitance violation, and two clock branch buffers over the fanout limit
(``clkbuf_7_39__f_core_clk_regs`` with 31 loads and ``clkbuf_7_45__f`` with
26): the tree builder left them, and the SRAM pins did not add to them. The
flow now splits such nets after the tree (``scu::split_clock_nets``, commit
cd21390, tried on this database: both split, none left over), too late for
run 10. Its detailed route started at 12:45 with 12 threads and ran beside
run 11's first stages (with 16 to 18 GB of swap in use):

=========================== ========== ==============================================
Step                        Minutes    Notes
=========================== ========== ==============================================
Detailed route              87.4       violations by iteration 57,463, 9,089, 7,186,
                                       354, 30, 8, 8, then 2 to the 20th; peak 47.8 GB
                                       (run 08: 149.5 min)
Antenna repair, fill        0.3        no antenna violation
Finish                      about 10   extraction and final report
=========================== ========== ==============================================

The 2 violations left are new: Metal Spacing on M5 between ``rast_data[36]``
and the notch's obstruction, at y = 134.12 to 134.19 um (x = 166.46 and
170.98), where the router ran the net along the notch edge; that pin was not
moved by ``pins_clear.tcl``, and run 08 had no violation there. The 2 by
``ring_in_data[8]`` are gone.

The finish report on the extraction (``6_finish.rpt``) against the
calibrated estimate at global route:

============================ ================ ================
Figure                       Global route     Extraction
============================ ================ ================
Worst setup slack            -0.65 ps         -17.50 ps
Setup TNS                    -0.85 ps         -347.95 ps
Setup endpoints              2                72
Slew violations              65               87
Fanout violations (clock)    2                2
Hold violations (flow SDC)   0                3 (worst -2.18 ps, scan_in[2])
============================ ================ ================

The estimate now errs 16.9 ps to the optimistic side at the end of the flow
(run 08: 34.1 ps), against 7.9 ps to the pessimistic side when run 08L read
run 08's routed wires with it. The difference is the detailed route's own
detours and the repair at global route, which works each critical path down
to zero on the estimate; the target of about 10 ps is not met. The chain
heads, timed in the flow from this run on, end at -2.18 ps in the flow's own
view, against -86 ps on run 08's layout.

The slew repair at 20% margin took two and a half times as long as run 08's;
on placement parasitics the margin buys most of its buffers on nets that the
calibrated estimate at global route would judge anyway, so the placement
stage may not need it.

6.1 Threshold-swap ECO on run 10 (run 10V)
------------------------------------------

``make -C flow`` for ``ecovt/6_final.gds`` on run 10's routed database: 68
swaps took setup from -17.50 to +5.10 ps on the extraction (no swap put back
by the hold guard; worst hold -3.08 ps in the flow's view), in 14 minutes
with the finish. ``signoff run --only slack,electrical -D layout=ecovt``
(``runs/excerpts/run10v_signoff_timing.txt``):

========== ======== ======== ======== ======== ======== ========
Check      func SS  func TT  func FF  shift SS shift TT shift FF
========== ======== ======== ======== ======== ======== ========
Setup      +5.1     +189.6   +248.7   +6,611.0 +6,700.8 +6,720.1
Hold       +25.4    +13.3    +2.2     +25.4    +13.3    +2.2
========== ======== ======== ======== ======== ======== ========

Every slack item passes (the slack group then fails only because its pending
row has nothing left to cover). Electrical is open on 87 slew pins at SS (1
at TT), all but one on plane lane 0's constant multiplier operand (worst
427.6 ps); the two clock branch buffers with 31 and 26 loads; and four
scan_out ports (1, 3, 8 and 15) that sit on the net of a chain's last flop,
which also drives logic. The stitch placed no port buffer where the port had
been tied, and in the grouped order those chains end on such flops; the
stitch now buffers every scan_out (commit 038f796). A whole sign-off run of
run 10V at the frozen RTL was started from branch ``r10v-signoff`` (commit
77c3a08: its pending rows and views, ``-D flow=`` the main work folder,
``-D layout=ecovt``) ended SIGNOFF FAIL: 26 groups passed (lock, rebuilt,
size, placement, structure, design, crossings, equiv, coverage, LVS, grid,
parasitics, slack 36 of 36, corners, bench, power, macros, gatesim, IR, rtl,
exceptions, constrained, SDC, DRC, mutants, goals); routing (the 2 by
``rast_data[36]``) and electrical open on their pending rows; clocks failed
on one clock pin, ``plane/g_slot[2].entry[81]$_DFF_P_/CLK`` at 127.6 ps of
slew at TT against 60 ps in both modes (1 of 21,148 clock pins), not looked
into; and record failed because hold slack (+2.2 ps) and wire length
(1.53e6 um) differ from run 08V3's recorded figures
(``runs/excerpts/run10v_signoff_whole.txt``).

7. Run 11 started
=================

Run 11 is the whole flow from HEAD's RTL (commit 56eacfe and later: plane
lane 0's adder, the multiply-add's constant row bits in one flop) with the
clock-net split after the tree, in its own work folder (``build/flow11``,
``make -C flow grt NUM_CORES=8 WORK=build/flow11``), started at 13:07 beside
run 10's detailed route. At global placement its largest register fanout is
23 (``scripts/check_fanout.tcl`` on ``3_3_place_gp.odb``); synthesis gave
135,087 cells as the RTL change's own synthesis did. Its stitch ran before
the scan_out buffers were added (commit 038f796), so it has the same four
unbuffered ports as run 10. It reached global route at 14:57:

=========================== ========== ==============================================
Step                        Minutes    Notes
=========================== ========== ==============================================
Synthesis                   4.9        135,087 cells (run 10: 140,460)
Floorplan to power grid     3.2
Global placement            9.4
Resize and setup repair     39.4       run 10: 59.5
Detailed placement          3.4
Clock tree and its repair   9.5        2 clock nets split (27 and 28 loads); 11,092
                                       hold buffers for 6,861 endpoints (run 10:
                                       4,772 for 6,657)
Global route and repair     43.4       575 hold buffers (run 10: 1,637)
=========================== ========== ==============================================

At global route: setup -24.22 ps on 18 endpoints (TNS -0.20 ns), no hold,
fanout or capacitance violation, 13 slew pins. The slew pins on lane 0's
constant operand are gone with the RTL change, and no clock net is over the
fanout limit. The hold buffers at the tree more than doubled against run 10
for the same scan order and settings; the cause was not found. Its stages
to global route took 113 minutes against run 10's 166.


Later reading (2026-12-25, evening): the databases after the tree hold 5,656
cells named ``hold*`` in run 10 and 6,012 in run 11 (all BUFx2 in RVT, 412
and 438 um2; counted by master in ``4_cts.odb`` of each), so run 11 added
about 6% more hold buffers, not twice as many. The repair's own count
(RSZ-0032, 4,772 and 11,092) is not the number of buffers that stay in the
database; the area column of its log (+2.6% and +2.8%) agrees with the
database. Run 11's detailed route, started at 15:14, was cut off with the
session at 15:46 (53,681 violations at 10% of its first iteration); run 11
was not finished. Run 12 replaces it.

8. Study 10R: estimate against extraction, by endpoint
======================================================

On run 10's routed database (``6_final.odb``), the 500 endpoints with the
worst extracted setup slack (SS, all core_clk register to register) were timed
twice through the same pins and edges: under the flow's global-route estimate
(``flow/rc.tcl``, the global routes stored in the database) and under the
extraction (``6_final.spef``). Both worst slacks match the flow's own metrics
exactly: -0.65 ps estimated (global-route stage) and -17.50 ps extracted
(finish). The slack lost between them, split by stage (ps, median / 90th
percentile):

============ =========== ======== ========= ============= ========== ========= ======
Endpoints    Loss        Launch   Capture   Clock, net    Data cell  Data wire Slew
============ =========== ======== ========= ============= ========== ========= ======
Worst 500    4.7 / 15.9  -49.8    +53.4     1.5 / 11.4    -2.2 / 7.4 2.9 / 7.0 1.4 / 4.0
Worst 10     28.1        -43.8    +55.5     11.7          8.5        2.8       5.3
============ =========== ======== ========= ============= ========== ========= ======

The estimate reads every clock arrival about 50 ps late, and most of it sits
on the 63 clock nets that carry the tree's non-default rule (double
spacing): their global-route length equals the routed length within 4%, but
they extract at 0.64 of the estimate (266.7 against 417.7 fF; 0.134 to 0.139
fF/um on M4 and M5 against rc.tcl's 0.208 and 0.213). The estimator scales a
non-default rule's resistance by its width but not its capacitance by its
spacing, and rc.tcl was fitted on signal nets only, so the fit never saw it.
The common part cancels; the worst group (``edge_stage/s2_alt_area``)
launches through 3 such nets after the shared trunk and captures through 5,
which reads its slack 11.8 ps optimistic. The rest (about 16 ps on the worst
10) is in a few repair-buffer nets of 13 to 23 pins driven by BUFx2 and
BUFx3 (``edge_stage/net20700`` on 17 of the worst 100 paths), which extract
18 to 26% above the estimate; signal nets of 1 fF and more are within 3 to 6%
in capacitance, long M5 and M7 nets match, routed length is 0.91 of the
global route, and no missing via resistance shows.

Re-timed with the 63 rule nets at 0.64 of rc.tcl's capacitance, the estimate
reads -8.68 ps, 8.8 ps from the extraction (the target is about 10); a
layer table refitted with the clock nets included, or M2 halved, made the
estimate more optimistic (+6.6 and +13.0 ps), since one table per layer
cannot serve both classes. The correction needs the rule nets annotated
after each global-route estimate (a second estimate at the scaled
capacitance, read back for those nets only), which ORFS's global-route stage
gives no hook for; it is not in the flow yet, and it was not tried in a run.
Only setup at SS was timed; hold, FF and sign-off were not.
