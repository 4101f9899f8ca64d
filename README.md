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

![Placement by unit, run 08V3](runs/images/run08v_units.png)

*Run 08V3 (variant `r08v`), final placement shaded by unit, drawn by
`scripts/layout_shapes.tcl` and `scripts/layout_picture.py`. The notch is
hatched; pins are marked on the west (vertex, index), south (ring, clocks,
resets, scan) and notch (rasterizer) edges.*

| Unit | Colour | Cells | Unit | Colour | Cells |
|---|---|---|---|---|---|
| vertex_store | blue | 2,791 | plane | red | 39,914 |
| assembler | cyan | 3,774 | expander | yellow | 2,227 |
| clip | purple | 14,984 | output_stage | brown | 7,053 |
| divide | orange | 45,574 | config_regs | pink | 2,239 |
| edge_stage | green | 19,313 | ring | navy | 3,513 |
| top level (clock tree, repair buffers, transfer registers) | grey | 25,434 | | | |

## Status

**Not signed off.** The judged layout is run 08V3 (flow variant `r08v`): run
08's routed layout (RTL of commit `f758e96`, flow of commit `ba33848`) with
the threshold-swap ECO of `flow/eco_vt.tcl` (commit `b2c6deb`) on it, which
moved 373 cells to faster threshold flavors and changed no wire. A whole
`signoff run signoff/gyula_scu.toml -j 8 --record` on it (signoff 1.6d,
2026-12-25, at commit `b2c6deb`) ended **SIGNOFF OPEN: 26 groups passed, open on their pending rows: slack, electrical and routing**. Setup is met in
both modes at every corner (+5.1 ps at SS, from -68.0 ps on run 08). Open on
their pending rows: hold in shift mode at the chain heads (-60.2 ps at SS)
and 3 functional endpoints at FF (-0.8 ps), 5,325 slew pins at SS and one
clock buffer with 25 sinks, and the 2 route violations by `ring_in_data[8]`.
Every figure below names its run; runs/ holds the commands and reports.

Run 10, the whole flow again with the fixes for those causes (calibrated
layer RC, chain heads timed, pins off the stripe columns, grouped scan order,
slew repaired to 80% of its limit), reached global route in 2 h 46 min
(setup -0.65 ps on its calibrated estimate, no overflow) and routed in 87
minutes; its finish on the extraction reads setup -17.5 ps on 72 endpoints,
the chain heads at -2.2 ps in the flow's own view (-86 ps on run 08's
layout), 87 slew pins, the same 2 clock buffers over the fanout limit as at
global route, and 2 new route violations by `rast_data[36]` at the notch
edge (runs/r10_closure.rst). The threshold-swap ECO on it (run 10V, 68 swaps, variant `ecovt`) meets setup and hold in both modes at every corner in sign-off (`--only slack,electrical`: setup +5.1 ps at SS, hold +2.2 ps at FF, chain heads included), so slack is closed on that layout; electrical stays open on 87 slew pins at SS (plane lane 0's constant operand, which the RTL change removes), the two clock buffers (31 and 26 loads, now split by the flow after the tree) and four scan_out ports without a port buffer (now buffered by the stitch). A whole sign-off run of run 10V at the frozen RTL (branch `r10v-signoff`, commit `77c3a08`, -j 8) ended **SIGNOFF FAIL**: 26 groups passed (slack 36 of 36, DRC, LVS, equiv, rtl, gatesim, mutants, IR among them); routing and electrical open on their pending rows; clocks failed on one clock pin (`plane/g_slot[2].entry[81]$_DFF_P_/CLK`, 127.6 ps of slew at TT against 60 ps, not looked into); record failed because hold slack and wire length differ from run 08V3's recorded figures (`runs/excerpts/run10v_signoff_whole.txt`). The judged layout stays run 08V3 until a layout without those failures is signed off.

**RTL.** Runs 08, 08V3 and 10 are built from the frozen RTL of commit
`f758e96`. After the sign-off run above, the RTL change that run 08's
reports asked for was merged (commit `56eacfe`): plane lane 0 has a
five-stage adder in place of the multiply-add by 1.0, and the multiply-add
holds the 29 row bits that its Booth biases always set in one flop. It
removes 5,373 synthesized cells (135,087 left); bench, coverage (99.26%
lines, 98.79% branches), mutants (29 of 30, 19 of 20) and the rtl check
pass on it. No layout has been built from it yet (run 11), so until then a
sign-off run at HEAD fails the checks that compare the RTL with the judged
layout, and CI's function checks are the ones that cover HEAD's RTL.
The frozen outline: bounding box 268.38 x 268.38 um (72,027.8 um2, the
locked goal is 72,028), notched die 54,020.9 um2, notched core 51,720.7
um2.

## Targets and results

Every figure is from run 08V3 (variant `r08v`) and its whole sign-off run
at commit `b2c6deb` (signoff 1.6d, 2026-12-25) unless the row says
otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clocks and modes | core_clk 909 ps (1.1 GHz), ring_clk 4 ns; modes func and shift | both clocks and both modes constrained and checked: clocks 16 of 16, SDC 21 of 21, constrained 19 of 19 | sign-off run |
| Setup, func | met at SS and FF | +5.1 ps at SS, +207.3 at TT, +254.5 at FF | sign-off run |
| Setup, shift | met at SS and FF | +6,440.7 ps at SS, +6,541.9 at FF | sign-off run |
| Hold, func | met at SS and FF | +15.4 ps at SS; **-0.8 ps at FF** on 3 scan-in endpoints | sign-off run |
| Hold, shift | met at SS and FF | **-60.2 ps at SS, -38.3 at FF** on up to 8 chain-head endpoints (scan_in to first flop) | sign-off run |
| Port budgets | input and output delays of the interface specification | every port path met: output setup +46.8 ps and output hold +33.8 ps worst (func), port-skew and budgets checked by sign-off | sign-off run |
| Sustained throughput | at most 4 cycles per triangle | 4 | sign-off run, bench |
| Unclipped latency | constant, at most 64 cycles | 62 for every unclipped primitive | sign-off run, bench |
| Register fanout after placement | at most 24 sinks | 24 (`scripts/check_fanout.tcl`); sign-off also counts one clock buffer at **25** | run 08V3, `6_final.odb` |
| SLVT share | at most 32% of cells | 0.9% (1,575 of 166,816) | run 08V3, `scripts/check_vt_mix.tcl` |
| Utilization, notched core | 54% at start | 54% planned; 56.3% placed, 60.9% final (fill and decap left out) | `flow/config.mk`; run 08 `3_place.odb` and run 08V3, `scripts/check_floorplan.tcl` |
| Static IR drop | at most 3% per rail | VDD 1.79%, VSS 1.54% (estimate: typical-only SRAM views, ideal supplies on the M9 pins) | sign-off run, ir |
| Layers | signals on M1 to M7, power on M8 and M9 | signals on M2 to M7; grid on M1, M2 and M5 to M9, supply pins on M9 | `scripts/check_floorplan.tcl`, sign-off grid |
| Slew | Liberty's 320 ps | **5,325 pins over at SS**, 35 at TT, 4 at FF; worst 1.0 ns | sign-off run |
| Routing | no violation | **2** (M5, by `ring_in_data[8]`); DRC and LVS pass | run 08 route; sign-off run |
| Cells | about 52,000 planned | 166,816 placed with taps; 140,460 synthesized (135,087 from HEAD's RTL, no layout yet) | run 08V3; synthesis of commit `68c2b9b` |
| Power | from the bench's sustained workload | 117.95 mW at TT (estimate: typical-only SRAM views, activity without cell delays) | sign-off run, power |
| Die area | at most 72,028 um2 (frozen outline) | 72,027.8 um2 bounding box | sign-off run, goals |
| Coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 | 99.48% / 99.09%; 96.7% and 95% | sign-off run |
| Gate-level bench, equivalence, crossings, DRC, LVS | pass | pass (24 of 24 gate-level runs) | sign-off run |
| Four-state reset, scan shift | no unknown control output; every chain returns its pattern | pass; 16 of 16 chains | `scripts/reset4.sh`; `scripts/scan_shift.sh` on run 08 |

## Open items

- Hold at the chain heads (shift mode, -60.2 ps at SS on run 08V3): the
  flow did not time the paths from the scan_in ports before run 10. Run 10
  times them, and run 10V meets hold everywhere (+2.2 ps at FF). On run 08's
  layout a fix would need hold buffers and so a new detailed route: a router
  started in a new session works through the whole block even when nothing
  changed (run 08K), so a routing ECO costs as much as the main route.
- Slew and fanout: run 10V has 87 slew pins at SS, all but one on plane lane
  0's constant multiplier operand (gone with the RTL change), against 5,325 on
  run 08V3; and two clock branch buffers with 31 and 26 loads, which the flow
  now splits after the tree (commit `cd21390`, after run 10's tree). Hop
  length is not bounded in stitching; the slew repair at 80% of the limit on
  calibrated RC took the hops' slew under the limit in run 10.
- Port buffers: four scan_out ports of run 10 sit on the net of a chain's last
  flop, which also drives logic; the stitch now buffers every scan_out (commit
  `038f796`, after run 10's and run 11's stitching).
- Route violations: run 10 cleared the 2 by `ring_in_data[8]` (pins off the
  stripe columns) but left 2 new Metal Spacing violations on M5 between
  `rast_data[36]` and the notch's obstruction: V5 vias on the last M6 track
  under the notch edge, whose M5 enclosure stood 67 nm from the obstruction.
  The flow now closes the last M4 and M6 tracks under that edge (commit
  `87d0bae`); not yet through a routed run.
- Clock pin slew: the one clock pin over the limit in run 10V
  (`plane/g_slot[2].entry[81]`, 127.6 ps at TT) was the block's only
  register on a clock branch net, beside the eight leaf buffers of its
  BUFx8; the flow now moves such registers to the nearest leaf after the tree
  (commit `87d0bae`, tried on run 10's tree only).
- Estimate against extraction: on run 10 the calibrated estimate read -0.65 ps
  at global route and the extraction -17.5 ps after routing (run 08: -34 and
  -68); the target of about 10 ps between them is not met. Endpoint by
  endpoint (study 10R), about 12 ps of the worst paths' 28 ps is the clock
  nets with the tree's double-spacing rule, whose capacitance the estimate
  reads 1.56 times too high (the estimator scales such a rule's resistance,
  not its capacitance); with those nets corrected the estimate reads -8.7 ps.
  The correction is not in the flow yet (ORFS's global-route stage has no
  hook for it). The rest is in a few repair-buffer nets of 13 to 23 pins.
  The threshold-swap ECO closes what is left on the extraction.
- Clock tree: the stock H-tree stands. Sink clustering and buffer settings
  made it later and wider, and a designed tree (region taps, a trunk into
  both arms, gates balanced against the ungated registers) halved the hold
  buffers but raised setup and the OCV between arms, so it was not taken
  (run 10T, `flow/clock_tree.tcl`, not sourced by the flow).
- `make signoff` has not been run from a clean checkout. By the stage
  figures it now takes about 4 h 45 min: synthesis to global route 1 h 53
  min (run 11, HEAD's RTL), detailed route 1 h 27 min (run 10), finish,
  threshold-swap ECO and its finish about 25 min (run 10V), views and the
  whole sign-off about 1 h. That is an estimate from separate runs, not a
  measured run.
- Run 11 (HEAD's RTL) reached global route with setup at -24.2 ps on 18
  endpoints, no hold, fanout or capacitance violation and 13 slew pins. Its
  repair log counted 11,092 hold buffers at the tree against run 10's 4,772,
  but its database holds 6,012 against 5,656 (about 6% more, same area
  share); its detailed route was cut off with the session. Run 12, the
  first `make signoff` from a clean checkout (commit `87d0bae`), replaces it
  and is running.
- Detailed routing holds about 48 GB at this size, whatever its thread count
  (36 GB at 4 threads in run 08K); the machine needs a swap file (40 GB
  served). The block has about 167,000 cells against the planned 52,000 (the
  floating-point units); that is what holds the router's memory.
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
- CI took 31 minutes on 3 threads (flow through global placement, signoff
  `--early`, function, coverage and mutants side by side) against an aim of
  20; at 8 threads it is estimated at 21 to 23 minutes, not measured.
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
must fail. It prints `N passed, N failed` last. With an empty HOME on 3
threads it took 31 minutes (14 passed), against an aim of 20.

`make signoff` rebuilds from a clean checkout: the base flow to GDS
(`NUM_CORES=8`, detailed route `ROUTE_CORES=12`; each count is pinned since
the results depend on it), the threshold-swap ECO on its routed database
and the ECO's finish (`make -C flow eco_vt`, variant `ecovt`), the views,
the whole sign-off on that layout, then every own check (fanout, Vt mix,
floorplan and utilization, scan shift through all 16 chains, the four-state
reset simulation) and the minutes of each flow stage. It fails at the end
if any step failed. It has not been run through in one piece; by its stage
figures it takes about 4 h 45 min (open items). Detailed routing holds about
48 GB: on a 48 GB machine, add a swap file first.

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
