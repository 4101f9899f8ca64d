=====================================================
Run 13: the release run
=====================================================

Run 13 is ``make signoff`` from a clean checkout of commit ``7c26103``: a
fresh clone placed beside the specification's lock, with its build folder
linked to an empty folder, started at 22:05 UTC on 2026-12-25 with the pinned
thread counts (``NUM_CORES=8``, detailed route ``ROUTE_CORES=12``). Nothing
in the clone was changed during the run. It ended at 01:53 UTC on 2026-12-26:
3 h 48 min for the base flow, the threshold-swap ECO, the views, the whole
sign-off and every own check. Its last line was ``make signoff: every step
passed``, and its sign-off ended **SIGNOFF PASS** (30 groups passed, lock and
record among them; not applicable: frozen, antenna, levels, faults).

Commit ``7c26103`` differs from run 12's ``17abfa0`` only in the sign-off
configuration, pending list, committed views and records, none of which the
flow reads. Run 13 therefore rebuilt run 12V's layout, and the files show it:

- Synthesis statistics, the global-route report, ``6_final.def`` and
  ``6_final.v`` of the ``ecovt`` variant are byte for byte those of run 12.
- ``6_final.spef`` differs only in its date line.
- ``6_final.gds`` has the same 23,213,517 records; the 173 that differ are
  the library's and the structures' date records (BGNLIB, BGNSTR), read
  record by record.
- The views that it built (abstract, SS and FF models) equal the committed
  ones byte for byte, and the sign-off's ``rebuilt`` group passed.
- The ECO stage made the same 42 swaps (38 for setup, 4 for slew) and ended
  at the same +5.16 ps setup and +0.75 ps hold in its own view.

Every figure of run 12V's record therefore holds for run 13; the ones below
were read again from run 13's own logs and sign-off report.

Stages
======

============================ ======= ===========================================================
Stage                        Minutes Result
============================ ======= ===========================================================
Synthesis                    3.9     135,087 cells
Floorplan to power grid      2.4
Global placement             6.9
Resize and setup repair      33.7
Detailed placement           3.1
Clock tree and its repair    8.2
Global route and repair      35.3
Detailed route               69.2    peak 48.9 GB resident (the stage log's figure, as for run 12), with swap in use
Fill, merge, finish report   8.8
Threshold-swap ECO, finish   13.7    42 swaps; setup +5.16 ps, 0 slew pins over
Views                        2.7     abstract and both models checked and read back
Whole sign-off (-j 8)        36.2    SIGNOFF PASS, 30 groups
Own checks, stage minutes    3.8     fanout, Vt mix, floorplan, scan shift, four-state reset
============================ ======= ===========================================================

Minutes of the base flow are from ``scripts/stage_minutes.py`` (171.6 in
all, against run 12's 176.8); the rest from the times of the stage logs.
The excerpt is ``runs/excerpts/run13_make_signoff.txt``.

Figures
=======

From run 13's sign-off report (``build/signoff-full/report.json``; its
figures line is in ``runs/excerpts/run13_make_signoff.txt`` and the items of
slack, clocks, electrical, IR, power, coverage, mutants, goals and record in
``runs/excerpts/run13_signoff_items.txt``) and own checks. Every item equals
run 12V's:

=============================== ============================================================
Figure                          Run 13
=============================== ============================================================
Setup slack                     +5.164 ps (sign-off's worst over modes and corners)
Hold slack                      +3.941 ps (at FF)
Timed endpoints                 85,429; 22 exceptions over 1,243 endpoints
Synthesized cells               135,087
Cell area (sign-off)            21,422 um2
Wire length                     1.437 m
Power                           115.09 mW
Die                             72,028 um2 bounding box
Fanout                          largest 20 against 24 (``scripts/check_fanout.tcl``)
SLVT share                      0.5%, 719 of 155,194 cells (``scripts/check_vt_mix.tcl``)
Utilization                     58.6% of the notched core (``scripts/check_floorplan.tcl``)
Scan shift                      16 of 16 chains pass
Four-state reset                pass
=============================== ============================================================

Release sign-off
================

``signoff run signoff/gyula_scu.toml -j 8 --release --out
build/signoff-release`` on run 13's build, in the same clone, from 01:55 to
02:31 UTC: **SIGNOFF PASS**, 30 groups passed (lock 2 of 2, rebuilt 3 of 3,
record 17 of 17 with the same figures; not applicable: frozen, antenna,
levels, faults). Its whole log is ``runs/excerpts/run13_signoff_release.txt``.

The clone was then fast-forwarded to the commit tagged ``v1.0``
(``7713d3a``: README, run records and integration notes only), and
``signoff run --release --out build/signoff-release-v1.0`` on the same build
ran again from 02:32 to 03:09 UTC: **SIGNOFF PASS**, 30 groups, the same
figures line (``runs/excerpts/run13_signoff_release_v1.0.txt``).

What it decided
===============

Release 1.0 is this layout: one ``make signoff`` from a clean checkout, in
under six hours on this machine, gives SIGNOFF PASS with the project's own
checks passing.
