==========================================
Gyula-SCU run records
==========================================

Each run of the flow that decided something is listed in the table below. Its
record has the run's number in its title; runs 08L to 11 and study 10R are
in run 10's record. Run 13 is the release run of release 1.0, a clean ``make signoff`` that
rebuilt run 12V's layout, and run 20 that of release 1.1, which rebuilt run
19's. Figures are at the SS corner unless a record says otherwise.

==== ============ ================ ========== ======== ======= ========= ========= ============ ============ ===============
Run  Date         Stage reached    WNS (ps)   TNS (ns) Hold    Overflow  DRC       Cells        Die (um2)    Cell area (um2)
==== ============ ================ ========== ======== ======= ========= ========= ============ ============ ===============
01   2026-12-23   placement        -144       -53.6    +14     23.6% est n/a       167,145      not recorded 29,298 (d)
02   2026-12-23   placement        -89        -10.8    +13     23.6% est n/a       138,574      not recorded not recorded
03   2026-12-23   placement        -82        -12.3    +13     23.7% est n/a       140,360      not recorded not recorded
04   2026-12-23   clock tree       -21        -0.72    +16     1,758 trk n/a       157,941      not recorded not recorded
05   2026-12-24   global route     -0.5       -0.0005  1 ep    0         n/a       162,982      not recorded not recorded
06   2026-12-24   global route     -47.8      -0.59    -22     0         n/a       169,125      not recorded 29,124 (d)
06P  2026-12-24   placement        -3.0       -0.007   +12.5   n/a       n/a       141,898      not recorded not recorded
07   2026-12-24   placement        -3.1       -0.007   +12.7   n/a       n/a       143,352      not recorded 29,129 (d)
08   2026-12-24   global route     -34.0      -0.29    -15     0         n/a       172,744 (a)  72,028       31,516
08F  2026-12-24   sign-off         -68.0      -11.33   -60.2   0         2 (b)     172,744 (a)  72,028       31,516
08C  2026-12-24   clock tree       n/a        n/a      n/a     n/a       n/a       n/a          not recorded not recorded
08S  2026-12-24   clock tree       +0.08      0        +15     n/a       n/a       n/a          not recorded not recorded
08R  2026-12-25   study            -34/-68    n/a      n/a     n/a       n/a       n/a          not recorded not recorded
09A  2026-12-25   ECO repair       +10.06 (c) 0        +8.0    stopped   n/a       n/a          not recorded not recorded
09B  2026-12-25   ECO repair       n/a        n/a      n/a     n/a       n/a       n/a          not recorded not recorded
09C  2026-12-25   ECO repair       +10.06 (c) 0        +8.0    stopped   n/a       n/a          not recorded not recorded
09   2026-12-25   ECO finish       -260.9     -48.70   -22.6   0         2         n/a          72,028       31,704
09D  2026-12-25   ECO repair       +10.10 (c) 0        +8.04   0         stopped   n/a          72,028       31,767 (e)
08L  2026-12-25   study            -75.9/-68  n/a      n/a     n/a       n/a       n/a          not recorded not recorded
08H  2026-12-25   study            n/a        n/a      n/a     n/a       n/a       n/a          not recorded not recorded
08K  2026-12-25   study            n/a        n/a      n/a     n/a       stopped   n/a          not recorded not recorded
10T  2026-12-25   clock tree       -86.7 (f)  -14.83   +8.1    n/a       n/a       n/a          not recorded not recorded
08V  2026-12-25   ECO finish       +5.1       0        -37.9   0         n/a (g)   166,816      72,028       31,516
08V3 2026-12-25   sign-off         +5.1       0        -60.2   0         2 (b)     166,816      72,028       31,516
10   2026-12-25   global route     -0.65      -0.001   +15.0   0         n/a       163,834 (a)  72,028       31,224
10F  2026-12-25   finish           -17.50     -0.35    -2.18   0         2         163,834 (a)  72,028       31,224
10V  2026-12-25   sign-off timing  +5.1       0        +2.2    0         2         163,834 (a)  72,028       31,224
11   2026-12-25   global route     -24.22     -0.20    +15.0   0         n/a       155,475 (a)  72,028       30,344
10R  2026-12-25   study            -0.6/-17.5 n/a      n/a     n/a       n/a       n/a          not recorded not recorded
12   2026-12-25   global route     +0.14      0        +13.7   0         n/a       161,122 (a)  72,028       30,325
12F  2026-12-25   finish           -17.84     -0.22    -3.7    0         0         161,122 (a)  72,028       30,325
12V  2026-12-25   sign-off         +5.2       0        +3.9    0         0         161,122 (a)  72,028       30,325
13   2026-12-26   release sign-off +5.2       0        +3.9    0         0         161,122 (a)  72,028       30,325
14   2026-12-26   detailed route   n/a        n/a      n/a     0         0         161,122 (a)  72,028       30,325
14G  2026-12-26   global route     +0.16      0        +15.0   0         n/a       161,122 (a)  72,028       30,325
15T  2026-12-26   clock tree       -1.55 (f)  n/a      +15.0   n/a       n/a       n/a          not recorded not recorded
15   2026-12-26   global route     -449.2     -7.92    +11.0   0         n/a       155,444 (a)  72,028       29,467
16C  2026-12-26   global route     +0.16      0        +13.0   0         n/a       not recorded 72,028       not recorded
16   2026-12-26   clock tree       -301.7 (f) n/a      n/a     n/a       n/a       n/a          72,028       not recorded
17V0 2026-12-26   global route     -107.71    -2.03    +13.3   0         n/a       153,776 (a)  72,028       not recorded
17   2026-12-26   sign-off         +5.95      0        +4.21   0         0         155,388 (a)  72,028       29,405
17E  2026-12-27   ECO route        n/a        n/a      n/a     n/a       1,427 (h) n/a          72,028       not recorded
18   2026-12-27   sign-off         +5.19      0        +4.47   0         0         155,388 (a)  72,028       29,405
19   2026-12-27   sign-off         +7.34      0        +3.70   0         0         151,231 (a)  72,028       29,066
20   2026-12-27   release sign-off +7.34      0        +3.70   0         0         151,231 (a)  72,028       29,066
20P  2026-12-27   study            n/a        n/a      n/a     n/a       n/a       n/a          72,028       not recorded
==== ============ ================ ========== ======== ======= ========= ========= ============ ============ ===============

(a) with the 5,922 tap cells; the earlier rows count cells without them.
Run 08C is a clock-tree experiment judged by the spread of clock arrivals,
run 08S one of the scan order judged by the hold buffers (see run 08's record).
(b) the detailed router's count; signoff's drc deck passed the GDS. Row 08F is
run 08's sign-off on the finished layout (worst hold from shift mode).
(c) after the ECO's repair, on run 08's extraction with 10 ps setup and 8 ps
hold margins; nets that the repair made carry no wire until routed.
Row 09 gives its finish report (worse than run 08: the stage used barred
delay cells and timed its new nets without wire, see run 09's record); 09D,
the stage with the barred cells set and wider margins, was stopped in its
detailed route. Row 08F's figures were read again by a whole ``signoff run``
on 2026-12-25 (SIGNOFF FAIL: record only failed; slack, electrical and
routing open).
Row 08R is the comparison of the global-route estimate (-34.0 ps) with the
extraction (-68.0 ps) on run 08's routed database; 09A to 09C are tries of
the ECO stage that stopped (see run 09's record).

The die area is the bounding box of the notched outline, as the flow's
reports and signoff's die_area_um2 count it. The cell area is the flow's
design area from report_design_area: standard cells with taps and ties, and
the six SRAMs (8,730 um2), without fill. Rows 08, 08F and 09 take both from
the flow's logs: run 08's global route (5_1_grt) and the finish reports of
runs 08 and 09 (6_report). Earlier records give only the outline, a 284.04 um
square for run 01 and 268.38 um from run 02 on.
(d) the sum of the cell and SRAM areas stated in the run's record: at
synthesis for run 01 (20,568 um2 of cells), and from the floorplan check on
the placed database for runs 06 and 07 (20,394 and 20,399 um2).
(e) report_design_area on the stage's repaired database
(5_4_eco_repaired.odb), since run 09D stopped before its finish report.

Rows 08L, 08H and 08K are studies on run 08's routed database: the layer
RC fitted to its extraction (worst slack under the fitted estimate against
the extraction), the hold margin derived from sign-off's slacks, and the
detailed router run again on it in a new session. Row 10T is the designed
clock tree on run 08's placement, judged after the tree's repair.
(f) before the repair after the tree; hold after it.
Row 08V is the threshold-swap ECO in its first form on run 08's routed
database: its finish read +5.1 ps, but sign-off found 115 functional hold
misses at FF (worst -37.9 ps) because the resizer had taken the wires off
1,107 nets. (g) not judged: the layout had those nets unrouted. Row 08V3 is
the stage with the swaps made again on the routed copy, as signed off (the
judged layout, variant ``r08v``; worst hold from shift mode at the chain
heads). Row 10 is the whole flow with the fixes of those studies, at global
route on its calibrated estimate, and row 10F its finish report on the
extraction after the detailed route, and row 10V the threshold-swap ECO on
it, judged by sign-off's slack and electrical groups; row 11 is the flow on
HEAD's RTL at global route (see run 10's record). Row 10R compares run
10's global-route estimate with its extraction endpoint by endpoint (the
clock nets with the tree's non-default rule read 1.56 times their extracted
capacitance; run 10's record, section 8). Row 12 is the first ``make
signoff`` from a clean checkout (HEAD's RTL, commit 87d0bae, threshold-swap
ECO of 17abfa0) at global route, 12F its finish on the extraction (hold from
the flow's chain-head view at FF) and 12V its threshold-swap ECO as signed
off, the judged layout (run 12's record).

Row 14 is release 1.0 rebuilt by ``make signoff`` of commit ``681ed15`` on
this machine, for its stage hashes and its power by group and unit; its
detailed route repeated run 13's iteration by iteration, and 14G is its
global route run a second time on the same input (the same DEF, guides and
figures, another database file; run 14's record). Row 15T is the designed
clock tree's third try on run 14's placement (setup from the SS check after
the tree's repair, hold after global route; run 15T's record). Row 15 is the
gated RTL on the stock flow at global route (run 15's record). Row 16C is
try B of the stock tree's post-tree hook (SRAM clocks by arrival, gate
balance) on run 15's placement at global route, and row 16 the gated RTL
with the enable fix of design review row G7 on the designed tree, stopped
in its tree stage's repair (run 16's record). Row 17 is ``make signoff`` of the
gated RTL (commit ``e54e508``) as judged by its sign-off (SIGNOFF FAIL on
clocks, rebuilt, goals and record; power 85.1 mW), and row 17V0 its placement
with the gate balance off at global route (run 17's record). Row 17E is the
clock ECO on run 17's routed database, stopped in its detailed route's
second pass; (h) is the router's count after its first pass over the whole
die. Row 18 is run 17 through global route with commit ef5bc27's detailed
route (two far clock sinks moved before it), extraction and threshold-swap
ECO, as judged by its sign-off (SIGNOFF PASS, 29 groups; power 85.1 mW);
study 18G timed run 17's global-route stage step by step (run 18's record).
Row 19 is the reset-repaired RTL (commit ``101a25a``) from an empty build
folder on a slower machine, through the threshold-swap ECO with its hold
round (commit ``54e3050``), as judged by its sign-off (SIGNOFF PASS, 29
groups; power 84.5 mW); the ECO's own view on the extraction with the
flow's SDC had read hold -3.73 ps on two chain heads (run 19's record). Its
cells and cell area are the ECO finish report's, fill left out. Row 20 is
the release run of release 1.1, ``make signoff`` with ``--release`` from a
clean checkout of commit ``f3e8ad4``, which rebuilt run 19's layout
(SIGNOFF PASS, 30 groups; run 20's record), and study 20P the power grid alone on run 19's floorplan
with the SRAM grid's halo changed (run 20's record).

``runs/signoff.csv`` is written by run 19's ``make signoff`` with
``SIGNOFF_ARGS=--record`` (2026-12-27, SIGNOFF PASS; excerpt
``runs/excerpts/run19_make_signoff.txt``). Before it, the file was written
by a whole ``signoff run signoff/gyula_scu.toml -D layout=ecovt -j 8
--record`` on run 18's layout (2026-12-27, SIGNOFF PASS; excerpt
``runs/excerpts/run18_signoff_record.txt``), before that by such a run
(``-j 4``) on run 17's layout
(2026-12-26, SIGNOFF FAIL on clocks, rebuilt and goals; excerpt
``runs/excerpts/run17_signoff_record.txt``), and before that
by a whole ``signoff run signoff/gyula_scu.toml -j 8 --record`` on run 12V (commit 0c452d7,
2026-12-25, SIGNOFF PASS; excerpt ``runs/excerpts/run12v_signoff_record.txt``);
signoff's record check compares later runs with the file's 15 figures.
Before run 12V, the file held run 08V3's figures.
