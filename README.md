# Gyula-SCU

Gyula-SCU is the primitive setup and cull unit of one graphics cluster. It
stores post-transform vertices in four SRAM banks, assembles triangles, lines
and points against an index stream, clips them at the near plane, projects and
snaps them, computes exact edge coefficients and the signed area, culls them,
builds the depth and 1/w planes on four fused multiply-add lanes, and sends
one 512-bit record per surviving primitive to the rasterizer as four 160-bit
beats. It is hardened as one flat ASAP7 macro, `gyula_scu`, for 1.1 GHz at
SS, 0.63 V, 100 C, on a notched outline with six SRAMs, full scan and two
clocks.

![Placement by unit, run 19](runs/images/run19_units.png)

*Run 19 (variant `ecovt`), the layout of release 1.1; final placement
shaded by unit, drawn by `scripts/layout_shapes.tcl` and
`scripts/layout_picture.py`. The notch is hatched; pins are marked on the
west (vertex, index), south (ring, clocks, resets, scan) and notch
(rasterizer) edges.*

| Unit | Colour | Cells | Unit | Colour | Cells |
|---|---|---|---|---|---|
| vertex_store | blue | 2,748 | plane | red | 33,554 |
| assembler | cyan | 3,765 | expander | yellow | 1,244 |
| clip | purple | 12,775 | output_stage | brown | 4,841 |
| divide | orange | 45,478 | config_regs | pink | 1,360 |
| edge_stage | green | 19,546 | ring | navy | 3,529 |
| top level (clock tree, repair buffers, transfer registers, reset synchronizers) | grey | 16,463 | | | |

## Status

**Release 1.1 (power recovery at 1.1 GHz, with the reset repairs) is the
signed-off release: commit `db3397c`.** Its release run, run 20, `make
signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release`
from a clean checkout of commit `f3e8ad4` beside the lock, ended **SIGNOFF
PASS** with the release bars (30 groups; not applicable: frozen, antenna,
levels, faults) and every own check passing, in 6 h 16 min
(2026-12-27 19:06 to 2026-12-28 01:22; `runs/r20_release.rst`, excerpt
`runs/excerpts/run20_make_signoff.txt`). Commit `db3397c` differs from
`f3e8ad4` only in records, documents, the README and two study scripts,
none of which the flow or the sign-off reads. Run 20 rebuilt run 19's
layout exactly: every stage hash, the final DEF and netlist and the views
equal run 19's, and its figures equal `runs/signoff.csv` (the record group
passed).

Release 1.1's RTL is commit `101a25a`: clock gates by pipeline stage, and
two reset repairs (`runs/r19_reset_repairs.rst`). The core sees the ring
reset through a `core_clk` reset synchronizer of its own and, while it
sees it, takes no commit request and empties its pending set, so a
power-up request and hold set are never committed. The credit assertion
tolerates a pulse that the core reset discards. Its layout is run 19
(`make eco_vt NUM_CORES=8 ROUTE_CORES=12` of `101a25a` from an empty build
folder, with the threshold-swap ECO's hold round of commit `54e3050`),
whose views are committed (`88f8920`). The figures below and in the
integration notes are run 19's, which run 20 repeated.

Release 1.0 (commit `7713d3a`; its layout is rebuilt by `make signoff` from
a clean checkout of that commit or of `681ed15`, which adds records only)
was the previous release. Its figures are at that commit and in the
comparison table below.

After release 1.1's commits, the testbench gained two tests (commit
`20c7cfd`). A review draw of the mutation run (`signoff run --only mutants
--seed 2`) caught only 25 of its 30 mutants (83.3%, under the
specification's 85%): three in the divide's multiply-add instances (final
adder, normalizer, Booth term), the clip reciprocal's infinity test and the
plane's `shift_window` reset value. `divide_fma` (in the cull run) uses
viewport offsets that cancel the product to a few thousand pixels and depth
scales with every radix-4 +2 digit, and `clip_span` (in the clip run) clips
across depth spans of 2^120 to 2^127; each hand-emulated survivor fails its
run. The same draw now catches 29 of 30, and the default draw 30 of 30 and 20
of 20. The bench passes 16 of 16, coverage rose from 99.26% of lines and
98.74% of branches to 99.51% and 99.10%, and gate-level passes 24 of 24 on
run 19's netlist
(`runs/excerpts/mutants_seed2.txt`). These groups, not a whole `make
signoff`, judged the tests; the layout and views do not depend on them.

Also after release 1.1's commits, one sentence of the interface
specification was corrected (commit `cabff7e`, documents only; the design
is release 1.1's): in section 2.2, row `ring_rst_n` alone, a header with
the new-configuration flag applies the pending set across a ring reset
that is first low in `core_clk` cycle p only if its wait (section 5.4)
ends by cycle p. Release 1.1's copy at `db3397c` gave two cycles more,
which the design does not meet.

What stands at the commit of this README:

- Measured first (run 14, a rebuild of release 1.0): power by group of cells
  and by unit on the sign-off's own workload activity
  (`runs/r14_rebuild.rst`, `runs/excerpts/run14_power_split.txt`): the clock
  tree and the register clock pins draw 45.3 of the 115.1 mW, the pipeline
  units' clock pins (divide, plane, clip, edge) 16.2 mW, which is what the
  gating takes aim at.
- RTL: clock gates by pipeline stage on every floating-point unit and on the
  divide, clip, edge, plane and lanes, configuration, expander, output stage
  and transfer registers, each enabled by the valid of the stage that loads
  it (specification, section 2.2): 167 gates, 97.5% of the core_clk
  registers gated (19,448 of 19,947 in run 19, `scripts/gated_share.tcl`)
  against release 1.0's 21.2%. The change was reviewed on its own (design
  review, section 3, rows G1 to G7; G7, twelve enables two gates deep, was
  fixed), and the gating comparison (`tests/gating/run.sh`) runs the gated
  RTL beside release 1.0's under the testbench and compares every output
  port in every cycle (492 runs without a mismatch before the reset
  repairs; 12 of 12 now, with release 1.0's RTL given the same repairs by
  `tests/cases/gating_base_reset_repair.patch`).
- Reset repairs: the directed tests `reset_order`, `reset_credit` and
  `reset_apply` (a ring reset swept across a commit that a waiting header
  applies) fail on the RTL before the repairs and pass after them. The
  interface specification gives the cycle of the first read after a
  header's wait, so `header_timing` times it exactly and the `settle_count`
  mutant, the one survivor since release 1.0, is caught: run 19's sign-off
  has mutants 30 of 30 and 20 of 20, bench 16 of 16, coverage 99.26% of
  lines and 98.74% of branches, gate-level 24 of 24. The four-state reset
  simulation passes. The interface specification, the specification and the
  integration notes state the repaired behaviour and the rules and figures
  that were missing (area field, registered inputs, outputs after a core
  reset, ring release, commit order and tag reuse, read issue, index buffer
  depth, first read after a header's wait, credit return, COMMIT busy time).
- Clock tree: release 1.1 keeps the stock tree, with a post-tree hook that
  drives each SRAM clock from the tree net that matches its registers and
  moves each clock gate to the ungated net that best leads its subtree
  (runs 16C and 17). The designed tree (`SCU_CLOCK_TREE=designed`) halved
  the vectorless clock power on release 1.0's placement (run 15T) but, with
  167 gates, its gate balance left gates up to 65 ps late and the setup
  repair after the tree started from -301.7 ps (run 16); it was not routed.
  Without the stock tree's gate balance, global route ended at -107.7 ps
  (run 17V0).
- Layout flow: a register farther than 60 um from its leaf buffer is moved
  to a near leaf of its own subtree just before the detailed route (run 18;
  none in run 19), since a routed-database ECO for it (run 17E) re-routed
  the whole die in every router pass and was stopped. The base variant's
  stock finish is replaced by its extraction alone, and the threshold-swap
  ECO has a hold round (run 19: six hold buffers to RVT). `flow/eco_clock.tcl`,
  run 17E's stage, stays in the tree outside the flow and CI; it runs at
  commit `3d56baa`, whose `make signoff` judged its variant `ecoclk`.

## Release 1.0 against release 1.1

Release 1.0's figures are from run 13 (sign-off) unless marked run 14 (its
rebuild, the same layout, whose power split is on sign-off's own inputs).
Release 1.1's are from run 19's sign-off and its database. The power split
is `scripts/power_split.tcl` on each sign-off's own power inputs
(`runs/excerpts/run14_power_split.txt`, `runs/excerpts/run19_power_split.txt`);
run 19's groups sum to sign-off's total.

| Figure | Release 1.0 | Release 1.1 (run 19) |
|---|---|---|
| Power on the workload at TT (sign-off) | 115.1 mW | 84.5 mW (84.482; goal: at most 100) |
| by group: clock tree (buffers and gates) | 24.9 mW (run 14) | 12.4 mW |
| by group: register clock pins | 20.4 mW (run 14; divide 7.8, plane 4.4, clip 2.3, edge 1.7, output 1.3) | 9.1 mW (divide 4.4, plane 2.4, edge 0.4, assembler 0.4, output 0.4, clip 0.2, ring 0.2) |
| by group: register data | 8.7 mW (run 14) | 6.0 mW |
| by group: combinational | 20.2 mW (run 14) | 16.1 mW |
| by group: SRAMs | 17.9 mW Liberty plus 22.0 mW of the specification's SRAM power (run 14) | 17.8 mW plus 22.0 mW |
| by group: leakage | 1.0 mW (run 14) | 1.0 mW |
| core_clk registers behind a clock gate | 21.2% (4,229 of 19,957), 23 gates | 97.5% (19,448 of 19,947), 167 gates |
| Clock buffers and dummy loads (core_clk and ring_clk) | about 2,490 and 1,984 (run 14) | 2,622 and 1,875 (instances named `clkbuf*` and `clkload*`) |
| Hold buffers | 6,717 (5,869 at the tree, 848 at global route) | 7,345 (6,300 at the tree, 1,045 at global route, the stage logs) |
| Mean core_clk insertion, extracted, SS / FF (views) | 373.9 / 235.9 ps | 357.4 / 221.1 ps |
| Mean core_clk arrival at sign-off, SS / TT / FF | 398.7 / 299.8 / 244.6 ps | 391.4 / 289.7 / 232.8 ps |
| Setup, hold, worst slew at sign-off | +5.16 ps, +3.94 ps, 319.6 of 320 ps | +7.34 ps, +3.70 ps, 308.5 of 320 ps |
| Worst register clock pin slew at TT | 54.2 ps (limit 60) | 46.0 ps |
| Static IR drop, VDD / VSS | 1.52% / 1.46% | 1.14% / 2.03% (one rail under SRAM banks 2 and 3, see open items) |
| Synthesized cells | 135,093 | 126,435 (sign-off's count) |
| Placed cells without taps, fill, decap and SRAMs | 155,194 | 145,303 |
| Cell area, wire length | 21,422 um2, 1,436,800 um | 20,163 um2, 781,238 um |
| Die | 72,027.8 um2 | 72,027.8 um2 (same outline) |
| Base flow / make signoff run time | 2 h 52 min / 3 h 48 min (run 13) | 4 h 36 min / 6 h 16 min (run 20, on a slower machine) |

## Rebuilding on another machine

`make signoff` from a clean checkout rebuilds the layout exactly on this
machine: run 14 rebuilt release 1.0 byte for byte through the clock tree and
repeated run 13's detailed route iteration by iteration (53,142, 8,515,
6,581, 239, 4, 0 violations). A rebuild of the same commit on a second
machine of the same kind matched every database through the clock tree and
reported the same global-route figures, but its detailed route went another
way from its first iteration (53,549 violations), and it ended with another
layout: setup +5.44 ps and hold +3.70 ps at sign-off, 29 of 30 groups
passing. The cause was not found (`runs/r14_rebuild.rst`); the database
file's own hash changes from run to run from global route on even where the
layout does not, so `make signoff` now also prints the hash of the DEF
written from each database from global route on, and of the route guides.

What a rebuild on another machine reproduces is therefore the sign-off, not
always the layout: the same flow with the same margins and ECO, judged by
the same checks. The committed views (`views/`) belong to one layout, so on a
rebuild whose layout differs, sign-off's `rebuilt` group fails (the second
machine's SS and FF models differed from the committed ones in 513 and 509
entries, e.g. `rast_valid` clock-to-output 584.6 against 577.8 ps), and that
rebuild is signed off only with its own views committed (`make
views-commit`). A release names the layout by the commit of its views and
the stage hashes printed by its release run. Run 19's stage hashes are in
its record, and release run 20 printed the same ones on the same machine,
for a rebuild to compare stage by stage.

## Targets and results of release 1.1

Every figure is from run 19's `make signoff` (signoff 1.6d, run 19's build of
commit `101a25a` with the ECO of `54e3050` and the views of `88f8920`,
2026-12-27; `runs/excerpts/run19_make_signoff.txt`, and the sign-off report
of that run) unless the row says otherwise; release run 20 gave the same
figures (`runs/excerpts/run20_make_signoff.txt`). Release 1.0's figures
are in the README at its commit.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clocks and modes | core_clk 909 ps (1.1 GHz), ring_clk 4 ns; modes func and shift | both clocks and both modes constrained and checked: clocks 16 of 16, SDC 21 of 21, constrained 19 of 19 | sign-off run |
| Setup, func | met at SS and FF | +7.3 ps at SS, +226.1 at TT, +265.1 at FF | sign-off run |
| Setup, shift | met at SS and FF | +6,618.7 ps at SS, +6,768.3 at FF | sign-off run |
| Hold, func | met at SS and FF | +21.2 ps at SS, +14.5 at TT, +3.7 at FF | sign-off run |
| Hold, shift | met at SS and FF | +21.2 ps at SS, +3.7 at FF (chain heads included) | sign-off run |
| Port budgets | input and output delays of the interface specification | every port path met: output setup +233.6 ps and output hold +27.3 ps worst (func); port skew 30.4 ps against 45.5 | sign-off run |
| Sustained throughput | at most 4 cycles per triangle | 4 | sign-off run, bench |
| Unclipped latency | constant, at most 64 cycles | 62 for every unclipped primitive | sign-off run, bench |
| Register fanout after placement | at most 24 sinks | 23 (`scripts/check_fanout.tcl`); sign-off: 24 at most on any pin | run 19, `6_final.odb` |
| SLVT share | at most 32% of cells | 0.5% (758 of 145,303) | run 19, `scripts/check_vt_mix.tcl` |
| Utilization, notched core | 54% at start | 54% planned; 56.2% final (fill and decap left out) | `flow/config.mk`; run 19, `scripts/check_floorplan.tcl` |
| Static IR drop | at most 3% per rail | VDD 1.14%, VSS 2.03% (estimate: typical-only SRAM views, ideal supplies on the M9 pins) | sign-off run, ir |
| Layers | signals on M1 to M7, power on M8 and M9 | signals on M2 to M7; grid on M1, M2 and M5 to M9, supply pins on M9 | `scripts/check_floorplan.tcl`, sign-off grid |
| Slew | Liberty's 320 ps | 0 pins over; worst 308.5 ps at SS | sign-off run |
| Clock pin slew | 60 ps at TT | 46.0 ps | sign-off run, clocks |
| Routing | no violation | 0 (43,050, 5,429, 3,707, 137, 9, 0 by iteration); DRC and LVS pass | run 19 route; sign-off run |
| Cells | about 52,000 planned | 145,303 placed without taps and SRAMs (151,231 with them); 126,435 synthesized | sign-off run; run 19's finish report |
| Power | from the bench's sustained workload | 84.5 mW at TT (estimate: typical-only SRAM views, activity without cell delays); goal at most 100 | sign-off run, power |
| Die area | at most 72,028 um2 (frozen outline) | 72,027.8 um2 bounding box | sign-off run, goals |
| Coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 | 99.26% / 98.74%; 100% (30 of 30) and 100% (20 of 20) | sign-off run |
| Gate-level bench, equivalence, crossings, DRC, LVS | pass | pass (24 of 24 gate-level runs) | sign-off run |
| Four-state reset, scan shift | no unknown control output; every chain returns its pattern | pass; 16 of 16 chains | `scripts/reset4.sh`; `scripts/scan_shift.sh` on run 19 |
| make signoff run time | within 6 hours | not met: 6 h 16 min from a clean checkout (base flow 4 h 36 min, detailed route 159 min at 46.1 GB peak), with other work beside it | run 20 |

## Open items

Release 1.1 (runs 19 and 20):

- The review draw's last survivor, bit 4 of the plane's `shift_window`
  reset value, has no test: it only adds loads of two difference registers
  in the cycles after a reset, when no primitive is in flight, and each is
  overwritten before it is read. That argument is not a proof, and
  sign-off did not prove the mutant equivalent.
- `make signoff` from a clean checkout took 6 h 16 min on this machine
  (run 20: base flow 276 minutes, the detailed route 159 of them at 46.1 GB
  peak, with other work beside it), over the project's 6 hours. Release
  1.0's took 3 h 48 min on a faster machine of the same kind.
- Static IR drop on `VSS` is 2.03% against release 1.0's 1.46%, within the
  3% limit but leaving the top 0.97%. It comes from one M1 rail at y =
  180.36 um, the top edge of the last row below vertex store banks 2 and 3.
  Under each pair of banks the core grid's M5 straps end at y = 179.84 um,
  0.5 um short of that rail, below the SRAM grid's halo of 1.08 um
  (`flow/pdn.tcl`), and the SRAM grid's straps begin at the banks' edge
  (181.44 um), so the rail has no via to M5 between x = 78.0 and 121.2 um
  (and between 18.6 and 56.4 um under banks 0 and 1). In run 19 gated
  clock buffers of the assembler and the vertex store were placed on it
  (read from run 19's database and sign-off's drop map). The repair is in
  the power grid and needs a new layout, so it is not in release 1.1. Study
  20P ran the grid alone on run 19's floorplan: with the SRAM grid's halo
  at 0 on the banks' south side, the core straps reach the rail and 7
  M2-to-M5 via stacks land on it between x = 78.5 and 121 um (none with
  1.08); that grid was not placed, routed or analysed for drop.
- Hold repair across gated groups: a chain head on deep gated subtrees sits
  about 90 ps past the flow's `scan_in` hold reference (35 ps below the mean
  arrival), and global route's hold repair spent most of its iterations on
  it (runs 18G and 19). The flow's reference is also why the ECO's own view
  read -3.73 ps on two chain heads that sign-off passes. Stitching each
  chain's head on a register near the mean arrival is the change to try.
- The `core_clk` pin drives the root buffer and a delay buffer that the
  tree builder put beside it, so its model load is 16.4 fF at SS against
  8.1 fF in run 18; the integration notes give the figure.
- The SRAM clock pins arrive 14 to 56 ps before the ungated registers'
  mean (bank 0 earliest); timing is met, but the post-tree hook's attachment
  by arrival does not match them more closely.
- The routed-database ECO of run 17E was stopped: its detailed router found
  1,427 violations in wires that the main route had left clean and went
  over the whole die in every pass; the cause was not found. Far clock sinks
  are moved before the detailed route instead.
- The designed clock tree was not carried to a routed layout with the gated
  RTL (run 16); the stock tree is release 1.1's.
- The bench builds the stale reset state of the reset tests at the ports (a
  commit waiting behind a full pending set across a core reset), not by
  forcing the request and hold tag inside the design, since sign-off's
  bench check forbids references into the design; the ring node's own
  random power-up registers are not emulated.

Release 1.0:

- Margins are thin: setup +5.2 ps at SS, hold +3.9 ps at FF, worst slew 0.4
  ps under its limit. The threshold-swap ECO's setup margin (5 ps) and hold
  guard (3 ps) set the first two. A top that times the block flat, rather
  than through its models, may read hold inside the block a few picoseconds
  worse than the block alone; that comparison was not run.
- Estimate against extraction: run 12's calibrated estimate read +0.14 ps at
  global route and the extraction -17.84 ps (run 10: -0.65 and -17.5); the
  target of about 10 ps is not met. Endpoint by endpoint (study 10R, on run
  10), about 12 ps of the worst paths' 28 ps is the clock nets with the
  tree's double-spacing rule, whose capacitance the estimate reads 1.56
  times too high (the estimator scales such a rule's resistance, not its
  capacitance); with those nets corrected the estimate reads -8.7 ps. The
  correction is not in the flow (ORFS's global-route stage has no hook for
  it). The rest is in a few repair-buffer nets of 13 to 23 pins. The
  threshold-swap ECO closes what is left on the extraction.
- Clock tree: release 1.0 has the stock H-tree with the flow's fixes after
  it (registers off branch nets, leaves split over 24 loads). The designed
  tree of run 15T (a trunk to a hub short of the notch corner, region taps,
  own leaves, gates balanced) is in the flow as `SCU_CLOCK_TREE=designed`
  but has not been routed or signed off; on release 1.0's placement it
  needed more hold buffers at global route (1,816 against 848), for a cause
  not found, and its OCV between the arms equals the stock tree's.
- SRAM clock pins and gate balance on the stock tree: the SRAM attachment
  by arrival fixes run 15's write-data miss; without the gate balance (run
  17V0, on run 17's placement) the group means spread over 128 ps, the
  output stage's SRAMs were clocked 18 to 20 ps late and global route ended
  at -107.7 ps setup, so the balance stays on. Both need about 9,000 hold
  buffers by global route (release 1.0: 6,700), since neighbouring pipeline
  stages now sit on different gates (`runs/r17_gated_signoff.rst`).
- The locked testbench cannot see a clock gate that opens more often than
  its stage's valid (the design then does the same with more power), so a
  mutant that widens a gate enable would survive if drawn; none was drawn.
  It gets a test once the testbench is opened again.
- No lockup latch where a chain crosses between clock groups: the grouped
  scan order cut the crossings' hold buffers, and hold is met at sign-off,
  but the latches were not built.
- Detailed routing peaked at 48.9 GB (runs 12 and 13, 12 threads; 36 GB at 4 threads
  in run 08K); the machine needs a swap file (40 GB served). The block has
  about 155,000 cells against the planned 52,000 (the floating-point units);
  that is what holds the router's memory.
- The multicycle path from the configuration registers was not added: the
  assertion it needs (configuration stable for 3 cycles around every use,
  N = SETTLE_CYCLES + 1, derived from the assembler) must reach inside the
  design, which sign-off's design check forbids in the bench, and the mutant
  run strips RTL assertions. Setup is met without it.
- The clock-gate assertion that would see an inverted test enable (a
  checker bound to every clock gate, which killed the plane tap 9 mutant of
  release 1.0's draw in a scratch run) reaches inside the design and was not
  landed; the present draw has no such survivor.
- Scan shift simulation is zero-delay; shift timing is left to sign-off's
  shift mode.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `gyula_scu` |
| `model/` | bit-exact reference model (`scu_model_pkg`) |
| `tb/` | top-level testbench and the SRAM simulation models |
| `tests/` | model self-test, four-state reset simulation, gating comparison against release 1.0, inputs of the own checks |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | ORFS settings and the Tcl library: floorplan, pins, macros, power grid, layer RC, scan, clock, ECO stages |
| `scripts/` | own checks and studies: fanout, Vt mix, floorplan and scan targets, reset and scan simulation, views, RC fit, hold margin, power split, rail vias, layout picture, stage minutes |
| `views/` | LEF abstract and SS and FF Liberty models of the judged layout, written by `make views-commit` |
| `signoff/` | sign-off configuration and the specification's locked limits (open items are in `tb/pending`) |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off (only SIGNOFF PASS counts), OpenROAD with OpenROAD-flow-scripts and
its ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog and KLayout.

## Commands

The test command, which CI runs:

    make ci

It runs the model self-test; `signoff run signoff/gyula_scu.toml --only
lock,design,bench,coverage,mutants`; the flow through global placement in
its own work folder (`build/ci/flow`); `signoff run --early` on that
database; the floorplan and scan check on a legalized copy; the fanout and
Vt-mix checks, the scan shift simulation's self-test, the four-state reset
simulation, the gating comparison against release 1.0 (`tests/gating/run.sh`,
which reads release 1.0's RTL from commit `7713d3a` and so needs the
repository's history) and the stage-minutes script, each also once on a bad
input that must fail. It prints `N passed, N failed` last. With an empty
HOME it took 15 min 26 s at `NUM_CORES=8` on this machine (14 passed, commit
`99765f3`, before the gating comparison). At commit `970be68`, in a fresh
clone with an empty HOME, it passed 16 of 16 in 33 min 5 s, on a machine
busy with two flow runs and a detailed route, so that time is no measure of
CI; the aim is 20 minutes. At commit `0145d11`, in a fresh clone beside the lock with
an empty HOME, it passed 16 of 16 in 25 min 28 s on an otherwise idle
machine. At commit `7e6b53a` (the reset repairs and their tests), in a
fresh clone beside the lock with an empty HOME, `.ci/run` at `NUM_CORES=4`,
niced, beside run 19's detailed route on the slower machine, passed 16 of 16
in 34 min 44 s. At commit `660ec33` (release 1.1's figures in the README
and notes), the same way beside the release run's placement, it passed 16
of 16 in 31 min 40 s.

`make signoff` rebuilds from a clean checkout: the base flow through
detailed route and fill (`NUM_CORES=8`, detailed route `ROUTE_CORES=12`,
far clock sinks moved just before it by `flow/clock_far.tcl`; each count is pinned since
the results depend on it), the base variant's extraction (`flow/extract.tcl`, in place of its stock
finish), the threshold-swap ECO on its routed database (setup, slew, then hold,
each by threshold swap) and the ECO's finish (`make -C flow eco_vt`, variant
`ecovt`), the views, then the whole sign-off on that layout
with every own check beside it (fanout, Vt mix, floorplan and utilization,
scan shift through all 16 chains, the four-state reset simulation, and the
stage hashes of `scripts/stage_hashes.sh`), and the minutes of each flow
stage. It fails at the end if any step failed. `SIGNOFF_ARGS` passes
options to the sign-off (`--record` renews `runs/signoff.csv`, `--release`
applies the release bars), and `SIGNOFF_JOBS` sets its parallel jobs,
which change no result. Release run 13 took 3 h 48
min on the machine of release 1.0 (15 cores) with the checks after the
sign-off. Run 19's machine is slower (synthesis to placement 1.5 to 1.8
times as long, detailed route 1.5 times), and there release run 20 took
6 h 16 min. Detailed routing peaked at 48.9 GB, so a 48 GB
machine needs a swap file (40 GB served). The checkout must sit beside the
specification's lock (the sign-off's lock check reads it there).

To rebuild release 1.0, check out commit `7713d3a` (or `681ed15`) in a clean
clone beside the lock and run `make signoff`; run 14 did so. The clock tree
is chosen by `SCU_CLOCK_TREE` (`stock`, the default, or `designed`), e.g.
`make -C flow grt SCU_CLOCK_TREE=designed WORK=...`.

Other targets: `make bench`, `make mutants`, `make synth`, `make place`,
`make route`, `make final`, `make eco_vt`, `make early`, `make reset4`,
`make views` (hand-off views of the judged layout in `build/views`) and
`make views-commit` (also copies the LEF and Liberty to `views/`). `make eco`
and `make eco_final` run the routing ECO stage (`flow/eco_route.tcl`), which
reroutes the whole block (run 09). `signoff run signoff/gyula_scu.toml -D
layout=NAME` judges another flow variant. `scripts/scan_shift.sh` runs alone
on any database (`ODB=...`); `scripts/rc_fit.tcl` and `scripts/rc_fit.py`
fit the layer RC to a routed database's extraction (run 08L),
`scripts/hold_margin.tcl` and `scripts/hold_margin.py` compare hold under
the estimate with sign-off's (run 08H). `scripts/gated_share.tcl` counts the
registers behind a clock gate by unit on any database (`ODB=...`),
`scripts/power_split.tcl` splits a sign-off power run's power by group and
unit on the same inputs, `scripts/rail_vias.tcl` builds the power grid alone
with a given SRAM halo and counts the vias on one rail (study 20P), and `flow/clock_report.tcl` measures a clock tree
(insertion by corner, groups, OCV between arms, buffers, clock power).
