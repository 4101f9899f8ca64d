=====================================================
Run 20: the release run of release 1.1
=====================================================

Run 20 is ``make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_JOBS=8
SIGNOFF_ARGS=--release`` from a clean checkout of commit ``f3e8ad4``: a
fresh clone placed beside the specification's lock, with its build folder
linked to an empty folder, started at 19:06 UTC on 2026-12-27 on run 19's
machine. Nothing in the clone is changed during the run. Commit ``f3e8ad4``
has run 19's RTL, flow, constraints and committed views; the commits after
it change records, documents, the README and study scripts only, none of
which the flow or the sign-off reads.

It ended at 01:22 UTC on 2026-12-28, after 6 h 16 min, with ``make
signoff: every step passed``, and its sign-off with the release bars ended
**SIGNOFF PASS** (30 groups passed, lock, rebuilt and record among them;
not applicable: frozen, antenna, levels, faults). The excerpt is
``runs/excerpts/run20_make_signoff.txt``.

Run 20 rebuilt run 19's layout exactly:

- Every stage hash that ``scripts/stage_hashes.sh`` prints equals run 19's:
  the databases from synthesis to the tree, the DEF written from global
  route and detailed route, the route guides, and the ``ecovt`` finish. Only
  the global-route database file's own hash differs, as it does from run to
  run.
- Global route inserted the same 1,045 hold buffers with the same wire and
  via counts, the detailed route went through the same iterations (43,050,
  5,429, 3,707, 137, 9, 0 violations), and ``6_final.def`` and ``6_final.v``
  of ``ecovt`` are byte for byte run 19's.
- The views that it built equal the committed ones byte for byte, and the
  sign-off's ``rebuilt`` group passed.
- The record group compared the run's 15 figures with ``runs/signoff.csv``
  (run 19's) and passed 17 of 17: setup +7.337 ps, hold +3.703 ps, power
  84.482 mW, cell area 20,163 um2, wire 781,238 um.

Every own check passed: fanout (largest 23), Vt mix (SLVT 0.5%),
floorplan and utilization (56.2%), scan shift through all 16 chains, the
four-state reset simulation and the stage hashes.

================================ ======= ============================================
Stage                            Minutes Result
================================ ======= ============================================
Synthesis                        8.1     run 19: 10.5
Floorplan to power grid          5.5
Placement                        26.2
Clock tree                       23.8
Global route and repair          53.2    run 19: 66.7
Detailed route                   159.1   46.1 GB peak (stage log); run 19: 167.1
Base flow in all                 276.3   ``scripts/stage_minutes.py``
Fill and extraction              2.2     23:43 to 23:45
Threshold-swap ECO and finish    21.8    23:45 to 00:07; the same swaps as run 19
Views                            4.7     279 s, VIEWS PASS
Whole sign-off, -j 8             70.4    00:12 to 01:22, own checks beside it
================================ ======= ============================================

The machine ran other work beside it for part of the time (CI, two
mutation runs, a gate-level run and testbench builds, each niced), so the
minutes are no clean measure. ``make signoff`` from a clean checkout took
6 h 16 min here, over the project's 6 hours.

What it decided
===============

Release 1.1 is run 19's layout: one ``make signoff`` from a clean checkout
of ``f3e8ad4`` gives SIGNOFF PASS with the release bars and every own check
passing, and commit ``db3397c``, which differs from ``f3e8ad4`` only in
records, documents, the README and study scripts, is the release.

Study 20P: rail vias under the SRAMs
====================================

Run 19's static drop on ``VSS`` (2.03%, against 1.46% in release 1.0) comes
from one M1 rail at y = 180.36 um, the top edge of the last row below
vertex store banks 2 and 3 (sign-off's drop map; the peak is at the clock
buffer ``clkbuf_0_assembler/held_b_clk``). Read from run 19's database, the
core grid's M5 straps under each pair of banks end at y = 179.84 um and the
SRAM grid's straps begin at the banks' edge, 181.44 um, so the rail has no
via to M5 between x = 78.0 and 121.2 um, nor between 18.6 and 56.4 um under
banks 0 and 1. The gated clock buffers that the tree builder put on that
rail in run 19 draw their current along it from the ends.

``scripts/rail_vias.tcl`` builds the grid of ``flow/pdn.tcl`` alone on run
19's ``2_3_floorplan_tapcell.odb`` with a given SRAM grid halo and counts
the vias on one rail. On the ``VSS`` rail at y = 180.36 um between x = 78.5
and 121 um:

=================================== ==================================
SRAM grid halo (um)                 Vias on the rail
=================================== ==================================
1.08 1.08 1.08 1.08 (the flow's)    one M1-to-M2 array, no stack to M5
1.08 0 1.08 1.08                    7 M2-to-M5 stacks
1.08 1.08 1.08 0                    no stack to M5
=================================== ==================================

The second value of ``-halo`` is the side that faces the rail here.

With no halo on the banks' south side the core straps run up to y = 181.02
um and reach the rail. That grid was not placed, routed, checked against
the rules or analysed for drop, and it changes the layout, so it is not in
release 1.1; it is the change to try in the next layout. Run with a rail
where none lies (y = 150.1 um), the script fails.
