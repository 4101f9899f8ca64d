=====================================================
Run 18: far clock sinks moved before detailed routing
=====================================================

Run 17's sign-off failed ``clocks`` on one register clock pin:
``edge_stage/s1_y0[0]`` saw 70.1 ps of clock slew at TT against the limit of
60 ps. The tree builder had hung it on ``clknet_leaf_20_edge_stage/input_clk``,
whose buffer and ten other registers lay 77.2 um away (Manhattan, between
cell origins); those ten saw 20.5 to 22.0 ps. This record has two tries at
the fix: 17E, a scripted ECO on the routed database, which was stopped, and
run 18, a move of such registers just before the detailed route, carried
through the whole flow after global route and signed off.

Run 17E: clock ECO on the routed database (stopped)
===================================================

The stage of commit ``3d56baa`` (``flow/eco_clock.tcl``, variant ``ecoclk``
after ``ecovt``) read the routed database with the typical Liberty and the
layout's own extraction, found each register clock pin over 55 ps at TT,
moved it to the nearest leaf of the same gated subtree at the same depth
with fewer than 24 loads, removed the wires of the two nets whose pins
changed, routed them incrementally (global route) and ran the detailed
router. On run 17's ``ecovt`` layout its timing found the same count and pin
as sign-off: 20,798 register clock pins, worst 70.1 ps, one over 55 ps, and
the move went to ``clknet_leaf_19_edge_stage/input_clk``, whose buffer lies
5.3 um from the register.

* First try (the committed single session, fill in place): the session held
  about 19 GB of timing data beside the router and reached 46 GB resident,
  and the router's first pass over the whole die counted 935 violations by
  half of it, in wires that the main route had left clean. Stopped by hand.
  A ``make signoff`` of that commit (started at 00:08) was stopped with it,
  12 minutes into synthesis; it is not a result.
* Second try (two sessions, find and route, with the fill and decap cells
  removed before the router and placed again after it; run from the
  working tree and not committed): 184,117 fill and decap cells removed, the
  move made, wires removed from 2 nets; the router's pin access took 7 min,
  and its first pass went over the whole die again in 24 min 13 s at 44 GB,
  ending with 1,427 violations (Metal Spacing 770 on M1 and 652 on M2, two
  on M3, two shorts on M5, one cut spacing on V4). Stopped by hand in the
  second pass (excerpt ``runs/excerpts/run17E_routed_eco.txt``).

Why the router found violations in wires that it had left clean is not
known; the fill was out of the way in the second try, and the four threshold
swaps of ``ecovt`` cannot account for 1,427. With at least two passes over
the whole die and the pin access, the stage would add more than an hour to
``make signoff`` (run 17: 5 h 12 min), and its passes re-route wires all over
the die. So the fix moved ahead of the detailed route, where the router
routes every net anyway.

Run 18: far sinks moved before the detailed route
=================================================

Commit ``ef5bc27`` adds ``flow/clock_far.tcl`` as the detailed-route stage's
``PRE_DETAIL_ROUTE_TCL``: a register farther than 60 um from its leaf buffer
moves to the nearest leaf of its own subtree (the same clock gate, the same
number of buffers below it, fewer than 24 loads) that lies at most half as
far, and the nets whose pins changed are routed again by an incremental
global route with the main global route's layer settings. The bound of 60 um
comes from run 17's sign-off at TT: the two registers over it (77.2 and
68.7 um) saw 70.1 and 51.8 ps, the next (47.5 um and closer) at most 44.3 ps.
The same commit replaces the base variant's stock finish, whose final
database, GDS and reports the judged layout (``ecovt``) does not use, by its
extraction alone (``flow/extract.tcl``). On run 17's base layout that
extraction wrote a SPEF equal to the stock finish's ``6_final.spef`` but for
its date line, in 1 min 32 s against the finish's 13.0 min.

The flow is unchanged through global route, so run 18 took run 17's
databases through global route (copied, with their logs and reports, to a
work folder of its own) and ran ``make -C flow eco_vt NUM_CORES=8
ROUTE_CORES=12`` of commit ``ef5bc27`` on them: the detailed-route stage with
the new hook, fill, the base extraction, the threshold-swap ECO and its
finish, 2026-12-27 00:59 to 03:18 (excerpt
``runs/excerpts/run18_route_and_eco.txt``).

=================================== ================================= =================================
Figure                              Run 17                            Run 18
=================================== ================================= =================================
Registers moved before the route    none                              2: ``edge_stage/s1_y0[0]`` (77.2
                                                                      to 5.3 um), ``output_stage/
                                                                      rest[314]`` (68.7 to 3.1 um)
Detailed route violations by        43,277, 6,272, 4,711, 369, 124,   43,271, 6,417, 4,890, 334, 104,
iteration                           61, 1, 1, 0                       94, 11, 1, 1, 0
Detailed route stage                97.5 min, 47.7 GB peak            113.8 min, 48.7 GB peak
Before the threshold-swap ECO       setup -11.91 ps, hold +4.21 ps    setup -14.47 ps, hold +4.47 ps
(flow's view on the extraction)
After it                            +5.95 / +4.21 ps, 4 swaps         +5.19 / +4.47 ps, 3 swaps (two
                                                                      scan flops and a buffer to SLVT,
                                                                      one of them for slew)
=================================== ================================= =================================

The move costs nothing in routing (the hook took 9 s); the detailed route
itself differs from run 17's from its first pass and took one iteration and
16 minutes more, which is the router's own variation (run 14's record), not
the two nets.

Sign-off
========

The views were built from run 18's layout and copied to ``views/`` (the
abstract equals run 17's; both models changed by less than 3 ps in the
worst interface figures), and the whole sign-off then ran on that layout with
``--record``, with the project's own checks beside it, as ``make signoff``
runs them (2026-12-27 03:19 to 04:26; excerpt
``runs/excerpts/run18_signoff_record.txt``). It ended **SIGNOFF PASS**, 29
groups passed (record not compared, since the run wrote it; frozen, antenna,
levels and faults not applicable), and every own check passed: fanout 21,
SLVT 0.5%, floorplan and utilization 56.9%, scan shift on all 16 chains
(20,798 flops), four-state reset.

=================================== ===================== =====================
Figure (sign-off)                   Run 17                Run 18
=================================== ===================== =====================
Verdict                             FAIL (clocks, and     PASS, 29 groups
                                    stale views, record,
                                    pending row)
Worst register clock-pin slew, TT   70.1 ps (s1_y0[0])    47.4 ps
                                                          (divide/out_prim[183])
Setup, SS                           +5.95 ps              +5.19 ps
Hold, FF                            +4.21 ps              +4.47 ps
Worst slew, SS (limit 320 ps)       317.1 ps              317.0 ps
Power on the workload, TT           85.064 mW             85.056 mW
Clock power, TT                     not recorded          12.6 mW
Static IR drop VDD / VSS            1.14 / 1.09%          1.14 / 1.08%
Mean core_clk arrival SS/TT/FF      404.1/299.4/240.8 ps  403.9/299.2/240.6 ps
Port skew, core_clk, SS             22.3 ps               22.1 ps
Cell area, wire length              20,502 um2, 806,267   20,502 um2, 806,115
                                    um                    um
=================================== ===================== =====================

Setup is 0.8 ps thinner than run 17's and 0.02 ps above release 1.0's
(+5.164 ps): the threshold-swap ECO repairs setup up to its 5 ps margin, and
all three ended just above it. The record run renewed
``runs/signoff.csv`` with run 18's 15 figures.

Stage hashes
============

Through global route the databases are run 17's (see its record). A
``make signoff`` of the same commit from an empty build folder should give
run 17's hashes through ``5_1_grt`` and then these:

Stage hashes of run 18 (``scripts/stage_hashes.sh``, first 20 hex digits of
each database's sha1, and of the DEF written from it from global route on)::

    1_synth              895cb7de723167eb7f85
    2_1_floorplan        251951f2dd3968ce8d8b
    2_4_floorplan_pdn    32568fb3271b3a0fb359
    3_3_place_gp         3f0f6f1d6adf621c104e
    3_4_place_resized    f24e4ff2e647c0f4785c
    3_5_place_dp         6ce31b79d9c6c9eb66a9
    4_1_cts              1283a8df9b3679f8f770
    5_1_grt              9715692a92f568d59f4e  def 87b3c26709ca174feae8
    5_2_route            6bb1a1ee312c50d827a6  def d314f1dcbbc4dc2e98fe
    5_1_grt guides       f39da585a3fcde072c01
    ecovt 6_1_fill       18c6f8138de6e7ac8162  def 22ebd8b479a6f2c6fe45

The first ten lines through ``5_1_grt guides`` are run 17's own files. A
clean ``make signoff`` of the release commit has not been run yet; it is
the release run, and its DEF hashes from ``5_2_route`` on should equal
these if the router repeats itself as it did in run 14.

Time: ``make signoff`` of this flow has not been timed as a whole. From the
stage minutes of runs 17 and 18 it would take about 5 h 17 min here:
synthesis to placement 32 min, tree 16.7, global route 79.8, detailed route
113.8, fill 0.5, extraction 1.5, threshold-swap ECO 5 and its finish 13.5,
views 4 and sign-off about 50.

Study 18G: where global route spends its time
=============================================

Run 17's global-route stage (79.8 minutes) was run again on its own tree
database in a work folder of its own, with every log line time-stamped, to
find which step takes the time (2026-12-27 02:55 to 03:58, beside run 18's
finish and sign-off, so somewhat slower). It repeated run 17's figures (497
setup endpoints, WNS +0.560 ps after setup repair, 2,057 hold endpoints, 802
hold buffers) and its layout: the DEF written from its database hashes to
run 17's ``87b3c26709ca174feae8`` and its guides to ``f39da585a3fcde072c01``. Pin access took 583 s, the global route 40 s, slew repair
340 s, setup repair 216 s and hold repair 3,337 s: the hold repair at the
flow's 15 ps margin is 94% of the timing repair and about two thirds of the
stage. Its worst endpoint stayed at -29.4 ps (the chain head
``plane/g_slot[3].entry[3]/SI``) for about 2,000 of its 2,140 iterations
while the total fell. That is where ``make signoff`` can be cut for a
machine twice as slow; no setting was changed in this record.
