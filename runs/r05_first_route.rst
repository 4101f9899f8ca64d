===========================================================
Run 05: global route without overflow, first detailed route
===========================================================

Run 05 starts from run 04's ``4_cts.odb`` (RTL of commit f758e96) and sets
the global-route layer adjustments in ``flow/route.tcl``, read before each
global route (``PRE_GLOBAL_ROUTE_TCL``). The platform's ``FASTROUTE_TCL`` is
read only at the floorplan, so a first attempt that set it on the command line
changed nothing and was stopped.

Global route
============

With M2 at 0.30, M3 at 0.25, M4 at 0.15 and M5 to M7 at 0.10, the global
route had no overflow after ten minutes, where the stock 0.25 on every layer
still had 692 overflowed tracks after ten congestion iterations (run 04's
database, stopped at iteration 15):

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1044172        426164           40.81%             0 /  0 /  0
   M3             1566980        922337           58.86%             0 /  0 /  0
   M4             1340748        342206           25.52%             0 /  0 /  0
   M5             1406910        770347           54.75%             0 /  0 /  0
   M6             1137913        177921           15.64%             0 /  0 /  0
   M7             1226404        475026           38.73%             0 /  0 /  0
   Total          7723127       3114001           40.32%             0 /  0 /  0

The repair that follows in the same stage took 80 minutes on one thread:
``repair_design`` fixed slew and capacitance on about 1,100 nets, setup repair
reached -0.49 ps (467 cells resized, 355 of them by Vt), and hold repair
fixed 2,270 endpoints with 2,700 buffers. The worst hold miss after the global
route was -55 ps at ``edge_stage/s1_tag``, captured through the edge stage's
clock gate, whose branch arrives about 80 ps after the register tree's
(``edge_stage/input_gate``, leaf buffer 71 ps).

The global-route report still lists 1,349 slew misses of up to 1,169 ps. They
sit on 30 constant nets: hierarchical synthesis maps each kept module before
its constant inputs are known, so inverters and buffers fed by tie cells
drive up to 110 loads (25 in the plane's lane 0 FMA, whose multiplier is the
constant 1.0, and 5 in the edge stage), and the resizer leaves constant nets
alone. ``flow/eco_ties.tcl`` replaces each such gate by the tie cell of its
value and splits the tie cells per load; on a copy of ``5_1_grt.odb`` it
removed every one of those misses and left 29 slew misses on scan-in pins.
It has not been run on the routed database.

Detailed route
==============

Detailed routing with 14 threads stopped after 8 minutes at 20% of the first
iteration, with a peak of 38.8 GB:

::

   [ERROR DRT-0255] Maze Route cannot find path of net scan_out[8] in worker
   of routeBox ( 199500 0 ) ( 203490 3990 ).

The same error came for ``scan_out[3]`` to ``scan_out[9]`` and one net of the
configuration registers. Each of those nets' guides ran along the south edge
on M6 in the margin between the die edge and the core (for ``scan_out[8]``,
M5 down to y = 1.1 um, M6 east for 15 um, then M7 into the pin), and the
router found no path from that M6 wire into the M7 pin at the die edge.

``flow/route.tcl`` now closes the margin in front of each pin edge to the
layers that run along that edge (M2, M4 and M6 on the south and notch edges,
M3, M5 and M7 on the west edge), 0.2 um short of the core. Because the repair
above took 80 minutes, the global route was run again on run 05's repaired
``5_1_grt.odb`` with the closed margins, instead of from ``4_cts.odb``; a run
from a clean checkout reads the same file before its first global route.

The second detailed route stopped at its guide check:

::

   [ERROR DRT-0222] Pin rast_data[130] is not visited by any guide

The 30 pins in question (``rast_data[130]`` to ``rast_data[159]``) lie on the
notch edge above the upper record buffer, which blocks the layers below M5,
so their wires must first run west along the margin that the first version
of the fix had closed. The notch strip now ends 1 um short of the record
buffers' west edge, and the global route was run once more from the same
database.

The same 30 pins failed the guide check again with the strip ending short of
the record buffers, although their guides reach the pin's grid cell on M7
(``rast_data[130]``: M4 over the buffer at y = 131.1 um, M5 up, M6 along
y = 133.4 um, M7 into the pin). The cause was not found. The first detailed
route, with every margin open, passed the guide check, so the notch margin
is left open and only the south and west margins stay closed; the global
route was run once more.

With only the south and west margins closed, the guide check failed on the
same 30 pins once more, although the guide of ``rast_data[130]`` is the same
wire for wire as in the first global route, whose detailed route passed that
check. What changed between the two databases is the tie-cell step (30 gates
replaced, 3,932 tie cells after splitting, detailed placement) and the closed
margins. Two experiments were started from the first global route's database
to tell them apart: D with the closed margins only, E with the tie-cell step
only, each global-routed again and taken to the detailed router's guide check.

Figures
=======

The table below gives the figures of the global-route database (the flow's
own report, ``5_global_route.rpt``, global-route parasitics).

================================= ====================
Figure                            Run 05
================================= ====================
standard cells (no taps)          162,982
overflowed tracks                 0
routing capacity used             40.3%
setup WNS, TNS                    -0.49 ps, -0.49 ps
hold violations                   1 endpoint
max slew violations               1,349 (constant nets)
max capacitance violations        1
================================= ====================

Experiments D and E
===================

Both started from the first global route's database and were taken to the
start of detailed routing with 7 threads each.

=============================== ====================== ========================
Experiment                      Guide check            First iteration
=============================== ====================== ========================
D: margins closed, no tie step  passed                 DRT-0255 on
                                                       ``ring_in_data[3]``, [7]
E: tie step, margins open       DRT-0222 on 31 pins    not reached
=============================== ====================== ========================

So the tie-cell step run on the routed-ready database is what breaks the
guide check (how was not found), and closing the margins does not cure the
south-edge failures, which only move to other pins. Every failing pin is an
M7 pin whose centre lies between M7 tracks (tracks at 16 + 64k nm; for
example ``scan_out[8]`` at 203,119 nm, half a pitch off, and
``ring_in_data[3]`` at 25,417 nm). ``flow/pins.tcl`` now puts every pin's
centre line on a track of its layer; a floorplan of run 04's synthesis put
those pins at 203,088 and 25,424 nm. That needs a run from the floorplan, so
it is the start of the next run; the closed margins stay in ``flow/route.tcl``
until that run shows whether they are still needed.

Not run
=======

Detailed routing past its first iteration, antenna repair, filler cells, GDS,
``signoff run`` on the layout, and the own checks on a routed database.

.. image:: images/run05_global_route.png
   :width: 400
