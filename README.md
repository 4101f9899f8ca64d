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

![Placement by unit, run 12V as rebuilt by release run 13](runs/images/run12v_units.png)

*Run 12V (variant `ecovt`), which release run 13 rebuilt unchanged; final
placement shaded by unit, drawn by
`scripts/layout_shapes.tcl` and `scripts/layout_picture.py`. The notch is
hatched; pins are marked on the west (vertex, index), south (ring, clocks,
resets, scan) and notch (rasterizer) edges.*

| Unit | Colour | Cells | Unit | Colour | Cells |
|---|---|---|---|---|---|
| vertex_store | blue | 3,270 | plane | red | 32,960 |
| assembler | cyan | 3,983 | expander | yellow | 2,315 |
| clip | purple | 15,196 | output_stage | brown | 7,308 |
| divide | orange | 45,388 | config_regs | pink | 2,251 |
| edge_stage | green | 19,298 | ring | navy | 3,520 |
| top level (clock tree, repair buffers, transfer registers) | grey | 19,705 | | | |

## Status

**Release 1.0, SIGNOFF PASS** for `gyula_scu`, from run 13: `make signoff`
from a clean checkout of commit `7c26103`, placed beside the specification's
lock with an empty build folder, ran in 3 h 48 min on this machine
(2026-12-25 22:05 to 2026-12-26 01:53 UTC) and ended `make signoff: every
step passed`. Its sign-off run ended SIGNOFF PASS (signoff 1.6d, 30 groups
passed, lock, rebuilt and record among them; not applicable: frozen,
antenna, levels, faults), and the project's own checks (fanout, Vt mix,
floorplan and utilization, scan shift, four-state reset) passed on its
layout (`runs/r13_release.rst`, `runs/excerpts/run13_make_signoff.txt`).
`signoff run signoff/gyula_scu.toml -j 8 --release` on run 13's build, in
the same checkout, then ended **SIGNOFF PASS** (30 groups passed, record 17
of 17; not applicable: frozen, antenna, levels, faults; 2026-12-26 01:55 to
02:31 UTC;
`runs/excerpts/run13_signoff_release.txt`).

Release 1.0 is the commit tagged `v1.0` (`7713d3a`). It adds to `7c26103`
only this README, run records under `runs/` (the recorded figures,
`runs/signoff.csv`, unchanged) and the integration notes; the flow reads
none of them. `signoff run --release` in the same checkout at the tagged
commit itself, on run 13's build, also ended **SIGNOFF PASS** (30 groups,
the same figures; 2026-12-26 02:32 to 03:09 UTC;
`runs/excerpts/run13_signoff_release_v1.0.txt`). The commits after the tag
add records only.

The released layout is run 12V's (flow variant `ecovt`): commit `7c26103`
changes nothing that the flow reads since run 12 (`17abfa0`), and run 13
rebuilt it exactly. Its DEF, netlist and views are byte for byte run 12V's,
its SPEF differs only in the date line and its GDS only in date records.
The RTL is as merged in commit `56eacfe`. Run 12 (`runs/r12_signoff.rst`)
made the layout first and closed the last violations; its own sign-off
failed on bookkeeping (stale pending rows, views and recorded figures),
which commit `0c452d7` renewed.

The frozen outline: bounding box 268.38 x 268.38 um (72,027.8 um2, the
locked goal is 72,028), notched die 54,020.9 um2, notched core 51,720.7
um2.

## Targets and results

Every figure is from release run 13 and the sign-off run of its `make
signoff` (signoff 1.6d, commit `7c26103`, 2026-12-26;
`runs/excerpts/run13_make_signoff.txt` and, item by item,
`runs/excerpts/run13_signoff_items.txt`) unless the row says otherwise.
Each equals run 12V's figure, since the layout is the same.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clocks and modes | core_clk 909 ps (1.1 GHz), ring_clk 4 ns; modes func and shift | both clocks and both modes constrained and checked: clocks 16 of 16, SDC 21 of 21, constrained 19 of 19 | sign-off run |
| Setup, func | met at SS and FF | +5.2 ps at SS, +202.2 at TT, +254.3 at FF | sign-off run |
| Setup, shift | met at SS and FF | +6,596.2 ps at SS, +6,748.4 at FF | sign-off run |
| Hold, func | met at SS and FF | +23.5 ps at SS, +13.8 at TT, +3.9 at FF | sign-off run |
| Hold, shift | met at SS and FF | +23.5 ps at SS, +3.9 at FF (chain heads included) | sign-off run |
| Port budgets | input and output delays of the interface specification | every port path met: output setup +110.2 ps and output hold +40.0 ps worst (func); port skew 31.0 ps against 45.5 | sign-off run |
| Sustained throughput | at most 4 cycles per triangle | 4 | sign-off run, bench |
| Unclipped latency | constant, at most 64 cycles | 62 for every unclipped primitive | sign-off run, bench |
| Register fanout after placement | at most 24 sinks | 20 (`scripts/check_fanout.tcl`); sign-off: 24 at most on any pin | run 13, `6_final.odb` |
| SLVT share | at most 32% of cells | 0.5% (719 of 155,194) | run 13, `scripts/check_vt_mix.tcl` |
| Utilization, notched core | 54% at start | 54% planned; 58.6% final (fill and decap left out) | `flow/config.mk`; run 13, `scripts/check_floorplan.tcl` |
| Static IR drop | at most 3% per rail | VDD 1.52%, VSS 1.46% (estimate: typical-only SRAM views, ideal supplies on the M9 pins) | sign-off run, ir |
| Layers | signals on M1 to M7, power on M8 and M9 | signals on M2 to M7; grid on M1, M2 and M5 to M9, supply pins on M9 | `scripts/check_floorplan.tcl`, sign-off grid |
| Slew | Liberty's 320 ps | 0 pins over; worst 319.6 ps at SS | sign-off run |
| Clock pin slew | 60 ps at TT | 54.2 ps | sign-off run, clocks |
| Routing | no violation | 0 (53,142, 8,515, 6,581, 239, 4, 0 by iteration); DRC and LVS pass | run 13 route; sign-off run |
| Cells | about 52,000 planned | 155,194 placed without taps (161,122 with taps and SRAMs); 135,087 synthesized | run 13 (layout of run 12V) |
| Power | from the bench's sustained workload | 115.1 mW at TT (estimate: typical-only SRAM views, activity without cell delays) | sign-off run, power |
| Die area | at most 72,028 um2 (frozen outline) | 72,027.8 um2 bounding box | sign-off run, goals |
| Coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 | 99.26% / 98.79%; 96.7% and 95% | sign-off run |
| Gate-level bench, equivalence, crossings, DRC, LVS | pass | pass (24 of 24 gate-level runs) | sign-off run |
| Four-state reset, scan shift | no unknown control output; every chain returns its pattern | pass; 16 of 16 chains | `scripts/reset4.sh`; `scripts/scan_shift.sh` on run 13 |
| make signoff run time | within 6 hours | 3 h 48 min (base flow 2 h 52 min, detailed route 69.2 min at 48.9 GB peak); run 12: 3 h 52 min | run 13 |

## Open items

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
- Clock tree: the stock H-tree stands, with the flow's fixes after it
  (registers off branch nets, leaves split over 24 loads). Sink clustering
  and buffer settings made it later and wider, and a designed tree (region
  taps, a trunk into both arms, gates balanced against the ungated
  registers) halved the hold buffers but raised setup and the OCV between
  arms, so it was not taken (run 10T, `flow/clock_tree.tcl`, not sourced by
  the flow).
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
- Two mutants survive the default draw, as before. The clock-gate assertion
  that would see the inverted test enable of plane tap 9 (a checker bound to
  every clock gate, which killed that mutant in a scratch run) also reaches
  inside the design and was not landed. The settle_count mutant moves the
  first read after a new configuration one cycle earlier; the interface
  specification gives no exact cycle for it, so no port-level test can see
  it until one is specified.
- Scan shift simulation is zero-delay; shift timing is left to sign-off's
  shift mode.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `gyula_scu` |
| `model/` | bit-exact reference model (`scu_model_pkg`) |
| `tb/` | top-level testbench and the SRAM simulation models |
| `tests/` | model self-test, four-state reset simulation, inputs of the own checks |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | ORFS settings and the Tcl library: floorplan, pins, macros, power grid, layer RC, scan, clock, ECO stages |
| `scripts/` | own checks and studies: fanout, Vt mix, floorplan and scan targets, reset and scan simulation, views, RC fit, hold margin, layout picture, stage minutes |
| `views/` | LEF abstract and SS and FF Liberty models of the judged layout, written by `make views-commit` |
| `signoff/` | sign-off configuration, pending rows and the specification's locked limits |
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
simulation and the stage-minutes script, each also once on a bad input that
must fail. It prints `N passed, N failed` last. With an empty HOME it took
15 min 26 s at `NUM_CORES=8` on this machine (14 passed, commit `99765f3`),
31 minutes at 3 threads, and 16 minutes on the CI machine; the aim is 20.

`make signoff` rebuilds from a clean checkout: the base flow to GDS
(`NUM_CORES=8`, detailed route `ROUTE_CORES=12`; each count is pinned since
the results depend on it), the threshold-swap ECO on its routed database
(setup, then slew by threshold swap) and the ECO's finish (`make -C flow
eco_vt`, variant `ecovt`), the views, the whole sign-off on that layout,
then every own check (fanout, Vt mix, floorplan and utilization, scan shift
through all 16 chains, the four-state reset simulation) and the minutes of
each flow stage. It fails at the end if any step failed. Release run 13
took 3 h 48 min on this machine (15 cores) and run 12 3 h 52 min; detailed
routing peaked at 48.9 GB, so a 48 GB machine needs a swap file (40 GB
served). The checkout must sit beside the specification's lock (the
sign-off's lock check reads it there; run 13's did, run 12's clone did not,
and there that check was not applicable).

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
the estimate with sign-off's (run 08H).
