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

![Routed layout, run 08](runs/images/run08_final_routing.png)

*Run 08, routed and filled (RTL of commit f758e96, flow of commit ba33848):
the routing view that the flow's own final report writes
(`final_routing.webp.png`, made by OpenROAD's `save_images` in that step,
copied unchanged). The notch is the black northeast quarter; the SRAM banks
are the striped blocks along the north edge and the east edge.*

## Status

**Not signed off.** The judged layout is run 08's (RTL of commit `f758e96`,
flow of commit `ba33848`, whose settings the base flow at this commit keeps
by default, though it has not been rebuilt since). A whole `signoff run
signoff/gyula_scu.toml -j 8` on it, both modes and every corner (signoff
1.6d, 2026-12-25, bench of `5955ab2`): **SIGNOFF FAIL**, 25 groups passed,
open on their pending rows: slack, electrical, routing; failed: record only
(7 figures missing from `runs/signoff.csv`, which the earlier `--only
timing,size --record` had not written). The same whole run with `--record`
(-j 12, 2026-12-25) then wrote them and ended **SIGNOFF OPEN**: 25 groups
passed, slack, electrical and routing open on their pending rows, record
not applicable while it records. Passed in that run: lock, design, bench, coverage,
mutants, gatesim, size, structure, equiv, rtl, crossings, placement,
macros, grid, power, IR, parasitics, corners, clocks, SDC, constrained,
exceptions, DRC, LVS, goals; not applicable: frozen, antenna, rebuilt,
levels, faults.
Run 09, the timing ECO on run 08's routed database, met its margins in
repair but read worse after routing (setup -260.9 ps in its finish report
against -68.05): the stage used delay cells that the flow bars and timed its
new nets without wire. The first is fixed in the stage and the second
met by wider slew margins (commits `e091c37` and `c768779`; a placement
estimate for new nets stopped the resizer). Run 09D with them repaired to
+10.10 ps setup and +8.04 ps hold and was stopped in its detailed route, to
leave memory to the whole sign-off run; it has not been routed. Each
row below names its run and the commit of its RTL, bench or flow; `runs/`
gives each run's commands and reports.

**RTL freeze** is declared at commit `f758e96`, the RTL of runs 08 and 09:
every bench run passes on it, coverage and the mutant bars are reached
(below), and the gate-level bench passes on both of run 08's netlists. The
bench changed after it (commit `5955ab2`, a simulation race in the bench's
own drivers; no RTL change). A later RTL change needs a reason from a
report, a review or a failing test, and names it. The frozen outline:
bounding box 268.38 x 268.38 um (72,027.8 um2), notched die 54,020.9 um2,
notched core 51,720.7 um2 (unchanged since run 04).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sustained interval, fill mode | at most 4 cycles per triangle | 4 | signoff `--only lock,design,bench` on RTL f758e96 with the bench of 5955ab2, 2026-12-25 (all three passed) |
| Unclipped latency | constant, at most 64 cycles | 62 for every unclipped primitive | same run, all twelve bench runs |
| Bench | every run passes | 12 of 12 | same run |
| Coverage | 90% of lines and branches | 99.48% lines, 99.09% branches | signoff `--only coverage,mutants`, same RTL and bench, 2026-12-25 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 95% (default draw) | same run |
| Gate-level bench | every run passes on both netlists | 24 of 24 on run 08's synthesized and final netlists | signoff `--only gatesim`, bench of 5955ab2 (the ring test failed on the final netlist with the earlier bench: a race in the bench, see run 09's record) |
| Cells | about 52,000 placed | 140,460 synthesized; 149,280 placed and 172,744 after global route, taps included | run 08; cause in run 01's record and the specification's size section |
| Setup at SS, placed | WNS not worse than about -45 ps | -3.14 ps (TNS -6.71 ps) | run 08, `3_detailed_place.rpt` |
| Setup at SS, global route | met | -34.0 ps, 28 endpoints (flow's estimate) | run 08, `5_global_route.rpt` |
| Setup, run 08 signed off | met in every mode and corner | -68.0 ps at SS (func), 620 endpoints, TNS -11.33 ns | run 08, whole `signoff run` of 2026-12-25 (and `--only timing` before) |
| Hold, run 08 signed off | met in every mode and corner | func -0.8 ps at FF (3 endpoints); shift -60.2 ps at SS, -48.2 TT, -38.3 FF on chain-head endpoints | same run |
| Slew, run 08 signed off | Liberty's 320 ps | 5,419 pins over at SS, worst 1.002 ns | same run |
| ECO repair (run 09) | met with margin on the extraction | setup -68.05 to +10.06 ps (10 ps margin, 507 resizes); 2,449 slew nets repaired (2,503 buffers); hold -86.1 to +8.01 ps (8 ps margin, 148 buffers, chain heads included) | run 09, `5_4_eco.log` (timing on run 08's extraction; new nets without wire) |
| ECO after routing (run 09) | better than its input | worse: setup -260.9 ps, TNS -48.70 ns, 1,098 endpoints; hold -22.6 ps; 4,654 slew and 925 cap violations; route 2 violations (the same spot as run 08) | run 09, `6_finish.rpt` of the eco variant (`runs/excerpts/run09_finish_report.txt`) |
| Clock arrival spread, core_clk | port registers near the mean (sign-off's port-skew bound) | ungated registers 469 to 573 ps at SS; gated groups -24 to +12 ps from their mean | run 08, `scripts/report_clock_arrivals.tcl` on `4_cts.odb` |
| Register fanout | at most 24 sinks | 21 | run 06P, `scripts/check_fanout.tcl` |
| SLVT share | at most 32% | 0.0% placed | run 06P, `scripts/check_vt_mix.tcl` |
| Utilization, notched core | 54% at start | 56.3% placed (51,721 um2 core) | run 07, `scripts/check_floorplan.tcl` |
| Floorplan and scan targets | pin sides, macro rows and orientation, 16 chains balanced | all 16 checks pass; chains 15 x 1353 and ring 853 | runs 07 and 08S |
| Scan shift | every chain returns its pattern | 16 of 16 chains (zero-delay) | run 08 routed database `5_2_route.odb`, `scripts/scan_shift.sh` |
| Four-state reset | no unknown control output | pass | `scripts/reset4.sh` at 56b4a3e |
| Global route | no overflow | 0 overflowed tracks, 41.6% of capacity used | run 08 |
| Detailed routing, run 08 | no violation | 2 (one spot on M5), 0 antenna | run 08, `5_route_drc.rpt` |
| DRC, LVS, run 08 | sign-off clean | pass (LVS by tracing metal to cell pins: the kit has no LVS deck) | run 08, `signoff --only decks` |
| Grid, power, IR, placement, macros, run 08 | sign-off clean | pass | run 08, `signoff --only layout` |
| Equivalence, RTL match, structure, crossings, run 08 | sign-off clean | pass, with the interface's constant and ignored bits listed and 57 constant registers under `[[retimed]]` | run 08, `signoff --only logic` |

Open items:

- The ECO stage has not yet improved on its input. Run 09 (repair on the
  extraction, full global route, detailed route of the whole die in 1 h 39
  min, 2 violations left) came out worse than run 08 after routing, for two
  faults of the stage: it did not set the flow's list of barred cells (2,581
  HB delay cells went in as buffers; fixed), and it times new nets without
  wire (a placement estimate for them stopped the resizer with EST-0104, so
  the slew and capacitance margins are now 20% instead of 10%). Run 09D
  with both changes repaired and was stopped in its detailed route (its
  repaired database, `5_4_eco_repaired.odb` of variant `ecod`, stays in
  the uncommitted build folder). Until an ECO
  round improves on run 08, run 08's misses stand in `signoff/pending`:
  setup -68 ps at SS on 620 endpoints, shift-mode hold up to -60 ps from
  chain-head ports, 5,419 slew pins and one clock buffer with 25 sinks.
- The router's 2 violations (Metal Spacing and EOL keep-out on M5,
  `ring_in_data[8]` against VSS at 34.92, 2.12 um) came back in run 09 after
  that net was routed again: the pin most likely sits in the column of an
  M5 stripe pair, whose end it meets. Moving the pin off the stripe columns
  (`flow/pins.tcl`) is a floorplan change for the next full run.
- The ECO's detailed route reroutes the whole die, not only the changed
  nets (run 09: 101,083 violations in its first iteration), so each round
  costs about as long as the main route.
- The flow never timed the chain heads: the functional SDC holds `scan_in`
  at 0, and the base flow's repair works on it. The ECO stage times them
  with an offset for the gap between the flow's mean clock arrival and
  sign-off's shift reference (442.5 against 414.1 ps at SS, run 09's
  record); the base flow still does not.
- The global-route estimate understates long nets: nets of 10 to 20 fF
  carry 1.25 times the estimated wire capacitance in extraction (run 08R),
  so the base flow's repair at global route stops short (-34 against -68
  ps). No setting of the base flow was changed from it yet.
- `make signoff` has not been run through from a clean checkout; the whole
  `signoff run` was run on run 08's existing layout.
- Clock tree: stock H-tree over the outline's bounding square; the west
  arm's tip is fed by hops of up to 75 um and arrives up to 48 ps late, and
  the 23 clock gates hang on a macro tree clustered four at a time. A
  designed tree (trunks into both arms, evened gated leaves) is open. One
  experiment (run 08C) was not taken.
- Scan order: keeping each clock gate's flops together (`SCAN_ORDER =
  grouped`, run 08S: 8,387 hold buffers at the tree instead of 11,151) has
  not been in a routed run; the default is the placement order of run 08.
- Size: 140,460 cells against the planned 52,000, set by the floating-point
  units; within the sign-off size bar of 156,000.
- The plane's lane 0 multiplies by the constant 1.0 through a full FMA,
  which hierarchical synthesis cannot fold; an adder would serve.
- Two mutants survive the default draw. Bit 0 of the assembler's
  `settle_count` shortens the wait after a configuration is applied or
  discarded by one cycle; every record still matches the model, and the
  specification does not fix that cycle, so no test written from it can
  catch the mutant. The inverted test enable of one plane clock gate makes
  its registers load every cycle; they then hold the same values as the gated
  ones in every cycle, so no output differs. Both were examined by tracing
  every output of all twelve runs with and without the mutant.
- The assembler's launch-window assertion was seen to fail: with the split
  hold removed from the launch condition, five of the twelve runs stop on it
  (`runs/excerpts/assert_launch_window.txt`).
- Detailed routing needs more than the machine's 48 GB at this size; the
  machine needs a swap file (40 GB served).
- CI takes about 50 minutes against an aim of 20; most of it is placement
  at full size.
- Scan shift simulation is zero-delay; shift timing is left to sign-off's
  shift mode.
- The ECO's incremental global route (`ECO_GLOBAL_ROUTE = incremental`) did
  not finish on this design (75 and 25 minutes in FastRoute's maze routing);
  the stage uses a full global route instead.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `gyula_scu` |
| `model/` | bit-exact reference model (`scu_model_pkg`) |
| `tb/` | top-level testbench and the SRAM simulation models |
| `tests/` | model self-test, four-state reset simulation |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | ORFS settings and the Tcl library: floorplan, pins, macros, power grid, scan, clock |
| `scripts/` | own checks: fanout, Vt mix, floorplan and scan targets, reset simulation, layout picture |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, design review |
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
lock,design,bench,mutants`; the flow through detailed placement; `signoff run
--early` on the placed database; the floorplan and scan check; the fanout and
Vt-mix checks, the scan shift simulation's self-test and the four-state reset
simulation, each also once on a bad input that must fail. It prints `N passed, N failed` last. A dry run in a
fresh clone with an empty HOME took 46 minutes on 8 threads, most of it in
placement, against an aim of 20.

Other targets: `make bench`, `make mutants`, `make synth`, `make place`,
`make route`, `make final`, `make eco`, `make eco_final`, `make early`,
`make reset4`, and `make signoff`, which rebuilds from a clean checkout to
GDS (the base flow, then the timing ECO on its routed database and the
ECO's finish and GDS, which are the layout that `signoff/gyula_scu.toml`
judges), runs the whole sign-off and then every own check (fanout, Vt mix,
floorplan and utilization, scan shift through all 16 chains, the
four-state reset simulation), and fails at the end if any of them failed.
`make -C flow eco2` and `eco2_final` run a second ECO round from the first.
`signoff run signoff/gyula_scu.toml -D layout=base` judges the base flow's
own layout instead. `scripts/scan_shift.sh` also runs alone on any database
(`ODB=...`), and `scripts/rc_calibration.tcl` compares the global-route
estimate with the extraction on a routed database (run 08R). The flow runs
with `NUM_CORES=8` unless set, and detailed routing and the ECO stage with
`ROUTE_CORES=12`, as in runs 08 and 09; each count is pinned since the
results depend on it. Detailed routing needs about 47 GB and more, in the
ECO stage too: on a 48 GB machine, add a swap file first. `make signoff` has
not been run through in one piece yet.
