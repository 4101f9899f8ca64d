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
