=========================================================
Run 19: reset repairs, laid out from an empty build folder
=========================================================

Two reset defects of the design at commit ``f53ebf7`` were repaired in the
RTL, and the repaired design was laid out again from synthesis, since the
first repair changes synthesized logic and the machine held no earlier
build.

The defects and their repair
============================

* A power-up that releases the core reset first could commit the random
  power-up hold set. ``scu_config`` took any high synchronized request once
  the core was out of reset, and the request and hold set of the ring domain
  hold power-up values until the ring reset has acted. The core now sees the
  ring reset through a ``core_clk`` reset synchronizer of its own
  (``ring_reset_core_sync``, two flops on the ``ring_rst_n`` pin) and, while
  it sees it, takes no request and empties its pending set and acknowledge
  (commit ``61be46d``). No ring-domain register is relied on. The view rises
  two core cycles after the pin falls and falls two core cycles after it
  rises; the ring domain clears the request within three ring cycles of the
  fall, so the view covers every stale request.
* That repair opened a race, found by the probe bench that measured the
  interface figures: when the core first saw the ring reset in the cycle
  after a waiting flagged header had found the pending set, the set was
  emptied before the apply took effect, and the header drew with the old
  active set. The active set now loads on ``apply`` alone (commit
  ``101a25a``); the assembler raises ``apply`` only in the cycle after it saw
  the pending set full, so nothing else changes. The probe, rebuilt on the
  repaired RTL, applied the set at the pin offset that had failed.
* A ``rast_credit`` pulse in the cycle in which ``core_rst_n`` falls, or the
  next, stopped simulation on the assembler's credit assertion, which saw 25
  credits before ``port_rst`` held it off. The check now judges an overflow
  one cycle later and only if the synchronized reset has not risen by then
  (a concurrent assertion with ``disable iff (rst)`` on ``$past``); the
  count itself was right. No other assertion that ``rst`` or ``port_rst``
  holds off reads a port register in that window: the vertex store's write
  priority check reads ``write_bank``, from the vertex port register, but
  ``rd_en`` excludes a claimed bank by construction.

Yosys with ``read_slang`` and ``chformal -remove`` counts 1,354 flip-flop
cells in the repaired RTL against 1,352 before: the two synchronizer flops.

Testbench and documents
=======================

Three directed tests run with ``reset_min`` in one bench run (sign-off's
design check allows 12 runs): ``reset_order`` leaves the request high with a
set under a known tag across a minimum core reset, then applies a minimum
ring reset 12 or 40 core cycles after the core reset or from its cycle 13 to
16, and checks that a first commit goes idle and is applied at its header
and that a flagged header with the stale tag waits; ``reset_credit`` sends
one credit pulse in each of cycles 0 to 4 after the fall, each with its own
minimum reset, and checks 24 records without a return and a 25th after one.
On the RTL before the repair, ``reset_order`` ended ``BENCH FAIL (64
errors)`` (COMMIT read ``0x51`` for good; the stale header drew at once) and
``reset_credit`` stopped on the assertion at its first reset. The bench
cannot reach inside the design (sign-off's ``bench/inside``, and the flat
netlist of the gate-level runs), so the stale state is built at the ports
with a commit that waits behind a full pending set, not forced as a random
power-up would leave it; the ring node's own power-up registers are not
emulated.

``reset_apply`` sweeps the ring reset pin across a commit that a waiting
flagged header applies (0 to 31 core cycles after the COMMIT write, in two
passes): each delay must either apply the committed set, checked record by
record, or wait and be released by the repeated commit. Seed 1 gave 20
waits and 44 applies; with the apply race put back in the RTL it failed
with 8 record mismatches at delay 10 in both passes (the old viewport
offsets), on each of seeds 1 to 12. ``header_timing`` times the first
``idx_release`` after a flagged header's wait against the cycle that the
interface specification now gives (section 5.4): 16 waits ended by the
header and 58 by the drain, all on time. The one surviving mutant since
release 1.0, ``settle_count`` (bit 0 of its decrement inverted), applied by
hand, failed it with 74 errors, every pulse one cycle early, and
``signoff run --only mutants`` on commit ``4431df8`` caught 30 of 30 and 20
of 20 (one more proved equivalent).

``signoff run --only lock,design,bench,coverage,mutants -D layout=base -j 4``
on commit ``624d396``: bench 16 of 16, coverage 3 of 3, mutants 2 of 2 (the
survivor is release 1.0's ``settle_count``), about 24 minutes beside the
flow. The gating comparison now gives release 1.0's RTL the same reset
repairs (``tests/cases/gating_base_reset_repair.patch``); without it
``reset_min`` failed (``idx_ready`` apart at core cycle 49,302, where a ring
reset now empties a pending set that release 1.0 kept), with it 12 of 12
runs passed. The four-state reset simulation passed.

Run 19
======

``make eco_vt NUM_CORES=8 ROUTE_CORES=12`` of commit ``101a25a`` from an
empty build folder, started 2026-12-27 11:05; ``make signoff`` with
``--record`` follows on the same build folder once the views are committed.
The machine is new to the project and slower: every stage so far took 1.2
to 1.8 times run 17's minutes.

=================== ============ ============
Stage (minutes)     Run 17       Run 19
=================== ============ ============
Synthesis           5.8          10.5
Floorplan           4.7          7.3
Placement           19.7         29.9
Clock tree          16.7         23.8
Global route        79.8         66.7
Detailed route      97.5         167.1
=================== ============ ============

The detailed route moved no register (``clock_far``: 20,800 registers, none
farther than 60 um from its leaf buffer) and ended clean after six
iterations (43,050, 5,429, 3,707, 137, 9, 0 violations; run 18: ten), at
47.7 GB peak. Synthesis to the end of the detailed route took 305 minutes
and the extraction, ECO and finish about 27 more, so ``make signoff`` from
an empty build folder takes about 6 h 45 min on this machine with the views
and the sign-off, more than a session leaves after the RTL and bench work.

Global route
============

Global route took 66.7 minutes (run 17: 79.8 on the faster machine): 0
overflow, setup +0.10 ps and hold at the flow's 15 ps margin after repair,
1,045 hold buffers (run 17: 802), repair 1,849 s of it.

Hold repair at global route
===========================

The hold repair started from 1,489 endpoints at -90.1 ps and reached
-55.2 ps after 10 iterations; from about iteration 700 only one endpoint was
left, at -55.2 ps, and then -9.4 ps at iteration 1,580, while the repair
inserted about one buffer an iteration. That endpoint is a chain head,
``plane/area_reciprocal/g_stage[7].plus_next[16]$_DFF_P_/SI``, fed from
``scan_in[2]``; after the repair 10 buffers stand between the port and it
(the other 15 heads have 2 to 7). A timing session on run 19's tree
database with placement parasitics (FF) shows why it needs so much delay:
the flow's SDC times ``scan_in`` against the mean ``core_clk`` arrival less
35 ps (reference register at 287.9 ps), while this head is clocked through
two gated subtrees at 351.4 ps, so its path must grow by about 90 ps. Its
setup has 766 ps to spare. Where the other buffers of those iterations went
was not traced. Run 17's stuck endpoint was a chain head too
(``plane/g_slot[3].entry[3]/SI``). Stitching each chain's head on a
register near the mean arrival is the change to try; no setting was changed
in this run.

Threshold-swap ECO and hold
===========================

On the base extraction the flow's view (both corners, the flow's SDC) read
setup -2.70 ps and hold -3.73 ps (TNS -4.95 ps). The stage's setup rounds
swapped 18 cells to SLVT (setup +7.34 ps) and left hold as it was, since the
stage had no hold repair. A hold round was added (``flow/eco_vt.tcl``, hold
repair by threshold swap): each endpoint under the 3 ps hold margin has the
first data cell on its worst path, counted back from the endpoint, swapped
to the next slower flavor where its setup stays over the 5 ps margin. On
run 19 it swapped six ``BUFx2`` hold buffers from LVT to RVT, which took the
endpoints under 3 ps from 8 to 3, but the worst hold stayed at -3.73 ps.
Its first version read the paths after the first swap and crashed OpenROAD
in ``sta::Path::prevArc`` (stale path objects); the committed one reads
every path to pin names first.

Placement by unit of the finished layout (``scripts/layout_shapes.tcl`` and
``scripts/layout_picture.py`` on ``ecovt/6_final.odb``, which now counts
``ring_reset_core_sync`` as top level): ``runs/images/run19_units.png``.

The worst hold paths (a timing session on the ECO's input, FF, flow's SDC):

======================================= ============================================= ========
Path                                    Cells between port and flop                   Slack
======================================= ============================================= ========
``scan_in[8]`` to chain head            three RVT hold buffers                        -3.73 ps
``config_regs/pending_cfg[164]/SI``
``scan_in[9]`` to chain head            two RVT ``BUFx16f`` wire buffers              -1.22 ps
``assembler/out_prim[312]/SI``
``vtx_data[33]`` to                     RVT hold buffer, LVT input buffer, RVT hold   +0.51 ps
``vertex_store/port_data[33]/D``        buffer
======================================= ============================================= ========

The two negative paths are chain heads, timed by the flow's own
``scan_in`` constraint, which sets the hold reference 35 ps below the mean
arrival of the sign-off's shift constraint, so they are not sign-off's
figures; the first functional path holds by 0.51 ps in this view. Every
cell on them is already RVT (ASAP7 has no slower flavor in the flow's
list), which is why the round could not move them. Whether sign-off passes
this layout was not known when this record was written.

Views and sign-off
==================

``make views-commit`` first failed on the project's own view check, which
expected ``ring_rst_n`` to carry a setup arc on ``ring_clk`` alone; the
repaired design gives it one on ``core_clk`` too. The check now expects an
arc on the clock of every synchronizer that a reset reaches (run 18's SS
model, with the one arc, fails it), and the views then passed in 314 s and
were committed (commit ``88f8920``; the abstract equals run 18's). The SS
model gives ``core_rst_n`` a setup of -295.5 ps and ``ring_rst_n`` -34.9 ps,
and ``core_clk`` insertion from 314.7 to 450.3 ps (excerpt
``runs/excerpts/run19_route_eco_views.txt``, with the route's iterations and
the ECO's log). ``make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_JOBS=14
SIGNOFF_ARGS=--record`` started on the layout at 17:32 and ended at 18:28
with ``make signoff: every step passed`` (section Sign-off below).

Stage hashes of run 19 (``scripts/stage_hashes.sh``)::

    1_synth              92d56e81f0143d136a1e
    2_1_floorplan        4be245ec33154d430879
    2_4_floorplan_pdn    e1af7d1ef2c8524cd9f9
    3_3_place_gp         220155ef964727b512e5
    3_4_place_resized    061e55dd7ac8acb460ee
    3_5_place_dp         b4f07e6249e6d8e178b2
    4_1_cts              ab22623ec72e5cf79f68
    5_1_grt              402c96065734b1411482  def 193ea48f76b99a08b9f7
    5_2_route            64b458b3dd0d7f44f6b3  def 390fe1490645f6b62215
    5_1_grt guides       00f74930b9bf118bf3de
    ecovt 6_1_fill       1f1f0c2bbc0b9c0354d3  def 47d50d628dfdb6eb432f

The ``ecovt`` database is the one from commit ``54e3050``'s ECO stage (its
hold round), run once as a test variant and copied into ``ecovt`` unchanged
(same script, same inputs), then finished there by ``make eco_vt``.

Sign-off
========

``make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_JOBS=14
SIGNOFF_ARGS=--record`` on run 19's build folder, 2026-12-27 17:32 to 18:28,
redid no flow stage (every stage's inputs unchanged) and rebuilt the views,
which equalled the committed ones (``rebuilt`` 3 of 3). Its sign-off ended
**SIGNOFF PASS** (29 groups; not applicable: frozen, antenna, levels, faults,
and record, which this run wrote), and every own check passed: fanout, Vt
mix, floorplan, scan shift through all 16 chains, the four-state reset
simulation and the stage hashes. The excerpt is
``runs/excerpts/run19_make_signoff.txt``, and ``runs/signoff.csv`` now holds
its 15 figures.

============================== ==============================================
Figure                         Run 19 (sign-off report)
============================== ==============================================
Setup, worst                   +7.34 ps (func, SS); +226.1 TT, +265.1 FF
Hold, worst                    +3.70 ps (func and shift, FF); +21.2 SS, +14.5 TT
Shift setup                    +6,618.7 ps at SS
Worst slew                     308.5 of 320 ps (SS)
Register clock pin slew (TT)   46.0 ps against 60
Port skew, core_clk (func)     25.8 ps at SS, 30.4 ps at FF, against 45.5
Mean core_clk arrival          391.4 ps SS, 289.7 ps TT, 232.8 ps FF
Power at TT on the workload    84.482 mW (goal at most 100)
Static IR drop                 VSS 2.03%, VDD 1.14% (limit 3%)
Synthesized cells              126,435
Placed cells                   145,303 (without taps and SRAMs)
Cell area, wire length         20,163 um2, 781,238 um
Timed endpoints, exceptions    85,659; 22 over 1,247 endpoints
============================== ==============================================

Sign-off times the scan inputs under its own shift constraint, not the
flow's ``scan_in`` reference, and no chain head is among its worst hold
paths: shift hold is +3.70 ps at FF on the same register path as in
function mode (``divide/out_prim[164]`` to ``edge_stage/s1_depth[132]``).

Not done in this run: a ``make signoff`` from a clean checkout (it takes
about 6 h 45 min on this machine); the run from an empty build folder here
had its ECO database made by a test variant of the same script (above).
