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

**Not signed off.** Run 08 rebuilt the design from a clean checkout on a new
machine (RTL of commit `f758e96`, flow of commit `ba33848`; its finish ran
with the final-report hook of commit `09383e2`) and took it to GDS:
global route without overflow, a detailed route that ended with 2
violations at one spot, fill and GDS. `signoff run` on that layout, group by
group in both modes: DRC, LVS, grid, power, IR, placement, macros, clocks,
SDC, constraints, exceptions and the logic checks pass; slack (setup -68 ps
at SS, shift-mode hold -60 ps), electrical (slew on 5,419 pins) and the
gate-level ring test on the final netlist, and routing (the router's 2
violations) fail and stand in
`signoff/pending` with their figures. RTL freeze is not declared. Each row
below names its run and the commit of its RTL or flow; `runs/` gives each
run's commands and reports.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sustained interval, fill mode | at most 4 cycles per triangle | 4 | signoff `--only lock,design,bench,coverage,mutants,size` on RTL f758e96, 2026-12-24, this machine (all six passed) |
| Unclipped latency | constant, at most 64 cycles | 62 for every unclipped primitive | same run, all twelve bench runs |
| Bench | every run passes | 12 of 12 | same run |
| Coverage | 90% of lines and branches | 99.5% lines, 99.1% branches | same run |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 95% (default draw) | same run |
| Cells | about 52,000 placed | 140,460 synthesized; 149,280 placed and 172,744 after global route, taps included | run 08; cause in run 01's record and the specification's size section |
| Setup at SS, placed | WNS not worse than about -45 ps | -3.14 ps (TNS -6.71 ps) | run 08, `3_detailed_place.rpt` (run 07 gave the same) |
| Setup at SS, global route | met | -34.0 ps, 28 endpoints, TNS -0.29 ns (flow's estimate) | run 08, `5_global_route.rpt` |
| Setup, signed off | met in every mode and corner | -68.0 ps at SS (func), 620 endpoints, TNS -11.33 ns | run 08, `signoff --only timing` |
| Hold, signed off | met in every mode and corner | func: -0.8 ps at FF, 3 endpoints; shift: -60.2 ps at SS, 8 endpoints from chain-head ports | same run |
| Slew, signed off | Liberty's 320 ps | 5,419 pins over at SS, worst 1.002 ns (scan-in pins on long hops) | same run |
| Clocks, SDC, constraints, exceptions | sign-off clean | pass (clocks 16 of 16 items) | same run |
| Clock arrival spread, core_clk | port registers near the mean (sign-off's port-skew bound) | ungated registers 469 to 573 ps at SS; gated groups -24 to +12 ps from their mean | run 08, `scripts/report_clock_arrivals.tcl` on `4_cts.odb` (placement parasitics) |
| Register fanout | at most 24 sinks | 21 | run 06P, `scripts/check_fanout.tcl` |
| SLVT share | at most 32% | 0.0% placed | run 06P, `scripts/check_vt_mix.tcl` |
| Utilization, notched core | 54% at start | 56.3% placed (51,721 um2 core) | run 07, `scripts/check_floorplan.tcl` |
| Floorplan and scan targets | pin sides, macro rows and orientation, 16 chains balanced | all 16 checks pass; chains 15 x 1353 and ring 853 | runs 07 and 08S |
| Scan shift | every chain returns its pattern | 16 of 16 chains (zero-delay) | run 08 routed database `5_2_route.odb`, `scripts/scan_shift.sh` |
| Four-state reset | no unknown control output | pass | `scripts/reset4.sh` at 56b4a3e |
| Early sign-off | lock, sdc, constrained, exceptions, taps | SIGNOFF PARTIAL, all judged items pass | run 07, `3_place.odb` |
| Global route | no overflow | 0 overflowed tracks, 41.6% of capacity used | run 08 |
| Detailed routing | no violation | 2 (Metal Spacing and EOL keep-out, one spot on M5), 0 antenna | run 08, `5_route_drc.rpt` |
| DRC, LVS | sign-off clean | pass (LVS by tracing metal to cell pins: the kit has no LVS deck) | run 08, `signoff --only decks` |
| Grid, power, IR, placement, macros | sign-off clean | pass | run 08, `signoff --only layout` |
| Routing rules | sign-off clean | 5 of 7 items; the router's 2 violations on M5 fail | same run |
| Equivalence, RTL match, structure, crossings | sign-off clean | pass, with the interface's constant and ignored bits listed and 57 constant registers under `[[retimed]]` | run 08, `signoff --only logic` (second run) |
| Gate-level bench | every run passes on both netlists | 23 of 24: the ring test fails on the final netlist | run 08, `signoff --only gatesim` |

Die size of the outline (frozen since run 04): bounding box 268.38 x 268.38
um (72,027.8 um2), notched die 54,020.9 um2, notched core 51,720.7 um2.

Open items:

- Sign-off misses of run 08, each a row of `signoff/pending`: setup -68 ps
  at SS on 620 endpoints (the flow's global-route estimate read -34 ps on
  28: it understates the routed wires, so repair stopped short), shift-mode
  hold up to -60 ps from chain-head ports, 5,419 slew pins (scan-in pins on
  long hops), one clock buffer with 25 sinks, and the gate-level ring test on
  the final netlist (cause not found; the same netlist is proved equal to
  the synthesized one and to the RTL). The detailed route's 2 violations at
  one spot (`ring_in_data[8]` against the VSS ring on M5) are the router's
  count; signoff's DRC deck passed the GDS and its routing check failed on
  exactly those two.
- The ECO stage (`make -C flow eco`, `eco_final`; `flow/eco_route.tcl`)
  has not run on this design. It ran end to end on the platform's small
  example design (hold -11.6 to
  +11.6 ps, route with 0 violations), not yet on this design. It repairs
  on global-route parasitics: with extracted parasitics loaded the resizer
  stopped (RSZ-0074), and an extraction before the detailed route broke the
  existing wires (DRT-0206 even with nothing changed). Since it repairs on
  the same global-route estimate that understated run 08's misses, it
  needs margins or a calibrated estimate before it can close them.
- Clock tree: stock H-tree over the outline's bounding square; the west
  arm's tip is fed by hops of up to 75 um and arrives up to 48 ps late, and
  the 23 clock gates hang on a macro tree clustered four at a time. At the
  fast corner a free register and a gated one differ by up to 70 ps, which
  made the hold repair at global route take over an hour. A designed tree
  (trunks into both arms, evened gated leaves) is open. One experiment with
  smaller clusters and buffer spacing (run 08C) cut hold buffers by 12% but
  widened the spread, and was not taken.
- Scan order: chains now keep each clock gate's flops together (run 08S:
  8,387 hold buffers at the tree instead of 11,151); run 08 was routed
  with the old order.
- Slew after global route: scan-in pins on long hops and one NAND2x1 net in
  lane 0 with 21 loads, left by the repair at global route; for the ECO.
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
  ones in every cycle, so no output differs (signoff's own proof ran out of
  time). Both were examined by tracing every output of all twelve runs with
  and without the mutant.
- The assembler's launch-window assertion was seen to fail: with the split
  hold removed from the launch condition, five of the twelve runs stop on it
  (`runs/excerpts/assert_launch_window.txt`). Signoff's bench build compiles
  the RTL's assertions.
- Detailed routing needs more than the machine's 48 GB at this size; the
  machine needs a swap file (40 GB served).
- CI takes about 50 minutes against an aim of 20; most of it is placement
  at full size (resize with its slew repair alone 29 minutes in run 08).
- Scan shift simulation is zero-delay; shift timing is left to sign-off's
  shift mode.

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
`make early`, `make reset4`, and `make signoff`, which rebuilds from a clean
checkout to GDS, runs the whole sign-off and then every own check (fanout,
Vt mix, floorplan and utilization, scan shift through all 16 chains, the
four-state reset simulation), and fails at the end if any of them failed.
`scripts/scan_shift.sh` also runs alone on any database (`ODB=...`).
`make -C flow eco` and `eco_final` run the timing ECO on the routed
database in the `eco` variant and then the stock finish and GDS there. The
flow runs with `NUM_CORES=8` unless set, and detailed routing with
`ROUTE_CORES=12`, as in run 08; each count is pinned since the results
depend on it. Detailed routing needs about 47 GB and more: on a 48 GB
machine, add a swap file first. `make signoff` has not been run through
yet.
