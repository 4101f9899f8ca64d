=====================================================
Run 12: make signoff from a clean checkout
=====================================================

Run 12 is the first ``make signoff`` run in one piece: a fresh clone of
commit ``87d0bae`` with an empty work folder, started at 16:07 UTC on
2026-12-25 with the pinned thread counts (``NUM_CORES=8``, detailed route
``ROUTE_CORES=12``). At 18:01, while the detailed route ran, the clone was
fast-forwarded to ``17abfa0``, which changed only ``flow/eco_vt.tcl`` (the
slew swaps below) and records; the eco_vt stage, which reads that file, ran
after it. The run ended at 19:59: 3 h 52 min for the base flow, the
threshold-swap ECO, the views, the whole sign-off and every own check.
Its layout, run 12V (variant ``ecovt``), is the judged layout.

What it has that run 10 did not:

- HEAD's RTL: plane lane 0's adder and the multiply-add's constant row bits
  in one flop (135,087 synthesized cells against 140,460).
- Clock nets over 24 loads split after the tree (1 net, 28 loads).
- A port buffer on every scan_out.
- Registers on clock branch nets moved to the nearest leaf after the tree: 2
  here (``config_regs/pending_cfg[184]`` and ``plane/dy2_first[23]``); run
  10's one such register broke the clock pin slew limit at sign-off.
- The last M4 and M6 tracks under the notch edge closed to the router, where
  run 10's ``rast_data[36]`` put two V5 vias within spacing of the notch's
  obstruction.
- Slew repair by threshold swap in the eco_vt stage.

Stages
======

============================ ======= ===========================================================
Stage                        Minutes Result
============================ ======= ===========================================================
Synthesis                    4.0     135,087 cells
Floorplan to power grid      2.4
Global placement             7.3
Resize and setup repair      37.7
Detailed placement           3.4
Clock tree and its repair    8.5     2 registers off branch nets, 1 clock net split
Global route and repair      38.6    setup +0.14 ps, no hold violation, 4 slew pins, no fanout
                                     or capacitance violation, no overflow; 848 hold buffers
Detailed route               66.5    0 violations (53,142, 8,515, 6,581, 239, 4, 0 by
                                     iteration); peak 48.9 GB with 4 GB of swap in use
Fill, merge, finish report   8.5     on the extraction: setup -17.84 ps on 30 endpoints (TNS
                                     -0.22 ns), 6 slew pins, 1 hold endpoint in the flow's
                                     chain-head view (-3.7 ps at FF, ``scan_in[8]``)
Threshold-swap ECO, finish   13      42 swaps (38 for setup, 4 for slew): setup +5.16 ps,
                                     slew 0 pins over, hold +0.75 ps in the stage's own view
Views                        2
Whole sign-off (-j 8)        36      all design checks pass (below)
Own checks, stage minutes    4       fanout, Vt mix, floorplan, scan shift, four-state reset
============================ ======= ===========================================================

Minutes of the base flow are from ``scripts/stage_minutes.py`` (176.8 in
all); the rest from the log's times. The excerpt is
``runs/excerpts/run12_make_signoff.txt``.

Sign-off
========

make signoff's own sign-off run ended SIGNOFF FAIL, on bookkeeping alone:
the three pending rows (slack, electrical, routing) had nothing left under
them and must be removed, the committed views were still run 08V3's
(rebuilt), and the recorded figures were run 08V3's (record). The lock check
was not applicable, since the clone had no lock copy beside it; a clean
checkout for a release must sit where the lock is. Every design check
passed: slack 36 of 36 items, electrical 19 of 19, clocks 16 of 16, routing
6 of 6, DRC, LVS, equivalence, rtl, gate-level simulation (24 of 24),
mutants, IR, power and the rest (``runs/excerpts/run12v_signoff_items.txt``
lists the worst item of each class).

=============================== ============================================================
Figure                          Run 12V
=============================== ============================================================
Setup, func                     +5.2 ps SS, +202.2 TT, +254.3 FF
Hold, func and shift            +23.5 ps SS, +13.8 TT, +3.9 FF (clip/u_recip to
                                clip/u_fma/sum_3[1]/SI, a scan hop)
Chain heads (shift hold)        met; run 08V3 missed them by 60.2 ps
Slew                            0 pins over; worst 319.6 ps at SS (clip/out_prim[289]/SI)
Fanout, capacitance             24 of 24 at most; 17.2 of 23.0 fF at most
Clock                           latency 398.7 ps (SS mean), skew 80.5 ps, port skew 31.0 ps
                                (bound 45.5), clock pin slew 54.2 ps at TT (limit 60)
Routing                         0 violations, 0 opens, 0 shorts; 1.437 m of wire
IR drop, static                 VDD 1.52%, VSS 1.46%
Power (bench workload, TT)      115.1 mW
Cells                           155,194 placed; cell area 21,422 um2 with 8,730 of SRAM
=============================== ============================================================

The margins are thin: setup +5.2 ps, hold +3.9 ps at FF and the worst
slew 0.4 ps under its limit. The ECO stage's setup margin (5 ps) and hold
guard (3 ps) set the first two.

Estimate against extraction
===========================

Global route read +0.14 ps and the extraction -17.84 ps, 18 ps apart, as on
run 10 (-0.65 and -17.50). Study 10R traced about 12 ps of the worst paths'
gap to the clock nets with the tree's double-spacing rule; that correction
is not in the flow, so the target of about 10 ps stays unmet, and the
threshold-swap ECO closes the rest on the extraction.

Own checks
==========

Largest register fanout 20 (limit 24); SLVT 0.5% of 155,194 cells (719),
LVT 89.6%, RVT 9.9%; final utilization 58.6% of the notched core (cells
21,594 um2, SRAMs 8,730 um2); 16 chains of 853 to 1,329 flops, every chain
shifting its pattern; four-state reset pass. The project's arrival script
on the extracted layout (``build/arrivals_r12v.txt``, not committed) gives
the ungated core_clk registers a mean of 430.3 ps at SS (393.2 to 495.5),
the clock gates' groups 4 to 43 ps earlier than that mean, and ring_clk
133.6 ps (128.1 to 140.5).
