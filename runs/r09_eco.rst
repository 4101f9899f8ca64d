=====================================================
Run 09: the timing ECO on run 08's routed database
=====================================================

Run 09 is the ECO stage (``flow/eco_route.tcl``, ``make -C flow eco``) on
run 08's routed database, in the ``eco`` variant: the base variant's
``5_route.odb``, its SDC and its extraction ``6_final.spef`` are copied in,
and the stage repairs slew, setup and hold on the extracted wires, splits the
one clock net over the fanout limit, routes again the nets that changed, and
writes ``5_route.odb``, from which the stock finish makes ``6_final`` and the
GDS. It ran with 12 threads (``ROUTE_CORES``). Three tries stopped before it;
each is listed with what it showed.

Estimate against extraction (run 08R)
=====================================

``scripts/rc_calibration.tcl`` on run 08's routed database (base variant):
global route again with the flow's settings, the flow's estimate from those
routes, then the extraction ``6_final.spef``; every 40th signal net of two or
more pins (4,085 of 163,398), wire capacitance under each. From its log
(``rc_calibration.log``):

================================ ======= ============= ===========
Estimated wire capacitance        Nets    Median ratio  Sum ratio
================================ ======= ============= ===========
all                               4,085   0.731         1.111
under 1 fF                        2,889   0.555         0.671
1 to 2 fF                         372     1.038         1.042
2 to 5 fF                         356     1.099         1.091
5 to 10 fF                        240     1.127         1.081
10 to 20 fF                       218     1.247         1.275
20 fF and more                    10      1.250         1.249
================================ ======= ============= ===========

(ratio = extracted / estimated). Short nets read less in extraction, long
nets up to a quarter more; slack read -33.99 ps on the estimate and -68.05
ps on the extraction, and the worst slew pin 966 ps against 1,002 ps. So
the estimate understates exactly the nets that set the worst paths and slew.
The estimate's networks carry no resistance that the resizer's sum reads, so
resistance was not compared. No setting was changed from this yet: the ECO
stage repairs on the extraction itself.

Tries that stopped
==================

09A, first try (stopped by hand after 75 minutes in the incremental global
route). The repair went as in run 09 below, but two things showed:
``repair_tie_fanout`` replaced all 3,962 tie cells although each already had
one load, and ``global_route -end_incremental`` spent over an hour in
FastRoute's maze routing (``mazeRouteMSMD`` in every stack sample) without
finishing. Changes: the tie repair runs only where a tie net has more than
one load; the layer adjustments are set to zero for the incremental route,
since the other nets' real wires already fill the grid; the incremental route
gets ``-congestion_iterations 20 -allow_congestion -verbose`` and a congestion
report.

09B, second try (stopped by itself before the incremental route): ``Error:
eco_route.tcl, 329 missing close-bracket in expression "[dict exists $moved
[[$..."``, in a loop that had run unchanged in 09A. The script file had been
edited (one line added near its top) while the stage ran. The flow Makefile
now copies the script into the variant's results folder and runs the copy.

09C, third try (stopped by hand after its repair): the repair saw no path
from any ``scan_in`` port (``report_checks`` found none, in functional and in
shift constraints). Cause: the input variant's SDC, which the stage loads
first, holds ``scan_in`` at 0 by case analysis (the functional SDC does), and
reading another SDC on top does not lift it. So the flow has never timed a
chain head, which is why run 08 missed shift-mode hold there. The stage now
lifts that case analysis and gives the ports a minimum input delay against the
mean clock arrival. Measured on run 08's layout: the flow's mean over all
20,295 core_clk registers, clock gates' included, is 442.5 ps at the slow
corner (271.6 ps fast); sign-off's shift-mode reference register arrived at
414.1 ps at SS. The delay is set 35 ps below the shift SDC's 0 for that.
Reading the shift SDC itself in the flow does not serve: OpenSTA passes no
clock through a clock gate whose test enable is held at 1 (the platform note
in 'signoff help closing' says the same), so its mean counted only the
16,090 free registers (445.3 ps).

Run 09
======

Inputs as above, with the stage of commit 530777d, its script run from a copy
in the variant's folder (it ran first as variant ``ecob`` beside 09C, since
renamed ``eco``). From ``5_4_eco.log``:

=============================== =========== =========== ==========================
Step                            Setup (ps)  Hold (ps)   Notes
=============================== =========== =========== ==========================
Read, extraction for both       -68.05      -86.07      hold now includes the
corners                                                 chain heads (-35 ps offset)
Clock net split                                         ``clknet_7_39__leaf_core_clk_regs``:
                                                        25 loads, 13 to a twin
repair_design (10% margins)     -63.28      -86.05      2,449 slew and 1 cap
                                                        violation; 1,439 resized,
                                                        2,503 buffers
repair_timing -setup (10 ps)    +10.06      -86.05      507 resized (388 Vt swaps,
                                                        119 up), 2 cloned
repair_timing -hold (8 ps)      +10.06      +8.01       148 hold buffers
Legalisation                                            4,528 cells, at most 12.2 um;
                                                        828 old cells moved
Wires removed                                           7,646 nets
Global route (full)                                     no overflow, 14 min 9 s;
                                                        routed 10,311 nets
=============================== =========== =========== ==========================

Slack here is on run 08's extraction for the nets that kept their wires;
nets that the repair made have no wire in this timing (EST-0027, "no
estimated parasitics"), which the margins stand for until extraction.

The global route routed only the 10,311 nets that had no wires, and left no
overflow. The detailed router's first iteration then worked over the whole
die as the main route's had (72,511 violations at 90% of it, against 39,892
in run 08's), at 47 GB and 17 GB of swap: it does not keep to the changed
nets. It then converged faster than the main route (12 threads, peak 47.7
GB with up to 20 GB of swap; 1 h 39 min in all, against 2 h 22 min):

==================== ======== ======== ======= ====== ==== ==== ==== =====
Iteration             0        1        2       3      4    5    6    7-19
==================== ======== ======== ======= ====== ==== ==== ==== =====
Violations            101,083  5,544    3,395   241    23   4    4    2
Minutes               33.6     29.9     18.8    9.8    2.6  0.6  0.5  2.4, then under 0.2 each
==================== ======== ======== ======= ====== ==== ==== ==== =====

The 2 left are the same 2 as in run 08's main route (``eco_route_drc.rpt``):
Metal Spacing and Lef58EolKeepOut between ``ring_in_data[8]`` and VSS at
(34.92, 2.12) um on M5, though the net was routed again. The box lies just
below the core's bottom edge (y 2.10 to 2.14 um against 2.16), where the
pin's M5 wire from the south edge meets VSS on M5; by flow/pdn.tcl an M5
stripe pair stands at x = 2.16 + 0.3 + 6 x 5.4 = 34.86 um, so the pin most
likely sits in a stripe's column and meets the stripe's end (the layout was
not opened at that spot). Routing again did not clear it; moving the pin
off the stripe columns is a floorplan change (flow/pins.tcl), left for the
next full run or a metal-only ECO that moves the pin. Antenna check after the route: 0 nets, 0 pins. 192,567 fillers.

Gate-level ring test
====================

The ring test failed on run 08's final netlist in signoff's gate-level
simulation (29 errors from core cycle 1351) and passed on the synthesized
one. Found by re-running signoff's own build and run commands on copies of
both netlists with probes (the check's folder ``signoff-r08-gatesim``):

- First divergence: the ring node's registered ``in_valid`` at the ring_clk
  edge at 1119.884 ns, the first cycle after the ring reset is released.
  On the synthesized netlist it took the pin's new value at that edge, on
  the final netlist the previous one; ``in_data`` took the new value on both,
  so the header flit was decoded against the next flit.
- Cause: the test tasks drove ``ring_in_valid``, ``ring_in_data`` and the
  reset pins with ``<=`` right after ``@(posedge ring_clk)`` inside an
  ``initial`` block. Verilator runs those as blocking writes (its INITIALDLY
  warning, 20 of them in the check's build log, which ``-Wno-fatal`` lets
  pass), so whether a register saw the new value at that edge depended on
  the order of Verilator's generated code. Scan insertion put a mux before
  ``in_valid``'s register whose input Verilator kept as a stored variable,
  sampled before it was recomputed.
- Not a netlist fault: the ring registers all hang on ``ring_clk`` itself in
  the simulated netlist (no clock buffers or gates on it), and the failing
  checks are packet checks, not latency checks.

Fix (commit 5955ab2, bench only): the tasks wait for the falling edge and
write with ``=``, at all 20 places. With it: ``signoff --only
lock,design,bench`` passes (interval 4, latency 62); ``--only
coverage,mutants`` passes (99.48% lines, 99.09% branches; mutants 96.7%
and 95%, the same two survivors); ``--only gatesim`` on run 08's netlists
passes all 24 runs (its only failed item is that nothing failed under the
old pending row, which was then removed).

Finish of run 09: worse than its input
======================================

``make -C flow eco_final`` (stock finish and GDS of the eco variant) ran
through; its ``6_finish.rpt`` (excerpt ``runs/excerpts/run09_finish_report.txt``)
reads, against run 08's finish report on the same corners:

========================== ============ ============
Figure                     Run 08       Run 09
========================== ============ ============
Worst setup slack          -68.05 ps    -260.93 ps
Setup TNS                  -11.33 ns    -48.70 ns
Setup violations           620          1,098
Worst hold slack           -0.87 ps     -22.61 ps
Hold violations            3            58
Slew violations            5,419        4,654
Capacitance violations     0            925
Fanout violations          1            0
Route violations           2            2 (same spot)
========================== ============ ============

Read from the report and the netlist: the worst path is a scan hop from
``plane/lane0/g_fused.fma/rows_2[5][32]`` to ``divide/u_mul_z/rows_2[64]/SI``
through two cells that the ECO's slew repair inserted, ``load_slew46943``
and ``wire46942``, both HB1xp67, with 812 and 714 ps of slew into 34 and 31
fF. The ECO's netlist holds 2,581 HB cells (HB1xp67 2,422, HB4xp67 159),
which the flow's list of cells not to use bars. Two faults of the stage:

1. It never set that list: ORFS's stage scripts each call ``set_dont_use``,
   its design load does not, and the stage only loads. Fixed (the stage sets
   it after the load).
2. Nets that the repair made had no wire at all in its timing (EST-0027), so
   a weak cell looked strong enough for a net that then routed long. A
   placement estimate taken first, with the extraction read over it, read
   -68.05 ps in a trial on run 08's database (the extraction's figure), but
   in run 09D's first try repair_design stopped at once on it ("EST-0104
   inconsistent parasitics state"). So the stage keeps the extraction alone
   and raises its slew and capacitance margins from 10 to 20% for the
   missing wire; it also stops if slew repair moves the worst slack past half
   of its start.

The detailed router also rerouted the whole die, not only the changed nets,
and one gated clock branch came out with a 46.8 ps wire
(``clknet_2_1_0_plane/g_slot[4].slot_clk``), on the worst hold path. Whether
the ECO's full global route, which replaced every net's guide, caused that is
not known. The judged layout stays run 08's (``signoff/gyula_scu.toml``
``layout = base``; ``make signoff`` runs on the base flow), and run 09D, the
stage with the barred cells set and the 20% margins, was started on run
08's database at the end of this record.

Run 09D
=======

The stage of commit c768779 (barred cells set, 20% slew and capacitance
margins) on run 08's database, variant ``ecod``. Its first try stopped at
repair_design on the placement estimate under the extraction (EST-0104, see
above). The second: repair_design 3,340 slew and 2 capacitance violations,
2,442 resized, 2,650 buffers (setup -62.11 ps after it); setup repair +10.10
ps (521 resized, 423 of them Vt swaps); hold +8.04 ps with 235 buffers;
5,721 cells legalised, at most 14.6 um; wires removed from 10,468 nets. Its
global route took 17 min 50 s; its detailed route was stopped by hand in the
first iteration (at 44 GB and 27 GB of swap beside the whole sign-off run of
run 08's layout), since it could not have finished and been finished inside
the session. The repaired database (``5_4_eco_repaired.odb``) was written
before routing.
