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

![Layout after global routing, run 05](runs/images/run05_global_route.png)

*Run 05, after the clock tree and global routing (commit f758e96's RTL):
standard cells in blue (flops darker), SRAMs in red, pins in green, the
notch in grey. Wires are not drawn.*

## Status

**Not signed off, and not yet routed.** The trial netlist is placed at full
size on the designed notched floorplan, its clock trees are built (run 04),
and its global route has no overflow (run 05). Detailed routing has not
completed: the first attempt stopped on unreachable pins at the south edge
(DRT-0255), and every later attempt stopped at the router's guide check on
30 pins of the notch edge (DRT-0222); run 05's record gives the attempts.
No GDS exists, and `signoff run` has not been run on a layout in either mode,
so `signoff/pending` has no rows yet. RTL freeze is not declared. Figures
come from commit `f758e96` (RTL of runs 04 and 05) unless a row says
otherwise; the run records in `runs/` give each run's commands and reports.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sustained interval, fill mode | at most 4 cycles per triangle | 4 | bench `workload`, signoff `--only lock,design,bench` at f758e96 |
| Unclipped latency | constant, at most 64 cycles | 62 for every unclipped primitive | same run, all twelve bench runs |
| Bench | every run passes | 12 of 12 | same run |
| Coverage | 90% of lines and branches | 99.5% lines, 99.1% branches | signoff `--only coverage` at f758e96 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 95% (default draw) | signoff `--only mutants` at f758e96 |
| Cells | about 52,000 placed | 140,466 synthesized, 157,941 after the clock tree and hold repair | run 04; cause in run 01's record and the specification's size section |
| Setup at SS, placed | WNS not worse than about -45 ps | -66.8 ps (TNS -6.6 ns) before timing repair | run 04, `scripts/report_placed_timing.tcl` |
| Setup at SS, after the clock tree | met | -21.1 ps core_clk (TNS -0.72 ns); `scan_out[6]` -42 ps against its own one-period bound | run 04, same script with propagated clocks |
| Hold, after the clock tree | met | +15.7 ps | run 04 |
| Register fanout | at most 24 sinks | 23 | run 04, `scripts/check_fanout.tcl` |
| SLVT share | at most 32% | 0.3% | run 04 after the tree, `scripts/check_vt_mix.tcl` |
| Utilization, notched core | 54% at start | 56.0% placed (51,721 um2 core) | run 04, `scripts/check_floorplan.tcl` at ebd6cca |
| Floorplan and scan targets | pin sides, macro rows and orientation, 16 chains balanced | all 16 checks pass; chains 15 x 1353 and ring 853 | run 04 |
| Scan shift | every chain returns its pattern | 16 of 16 chains | run 04 placed and tree databases, `scripts/scan_shift.sh` |
| Four-state reset | no unknown control output | pass | `scripts/reset4.sh` at 56b4a3e |
| Early sign-off | lock, sdc, constrained, exceptions, taps | SIGNOFF PARTIAL, all judged items pass | `.ci/run` dry run at 16dedaf |
| Global route | no overflow | 0 overflowed tracks, 40.3% of capacity used | run 05 |
| Setup and hold at SS and FF after global route | met | setup -0.49 ps, hold met with a 15 ps margin (flow's estimate) | run 05, flow report `5_global_route.rpt` |
| Detailed routing, GDS, IR, DRC, LVS, sign-off timing | sign-off clean | not reached | run 05's record |

Open items:

- Placed setup timing before repair is -66.8 ps against the trial target of
  about -45 ps; the worst paths run from the divide's FMA output through the
  snap. After the clock tree and its repair the worst core path is -21 ps.
- Detailed routing: the pins that the router could not reach (DRT-0255) are
  all M7 pins whose centre lies between M7 tracks; `flow/pins.tcl` now puts
  every pin on a track, which needs a run from the floorplan (run 06, started
  at the end of the session and not recorded). Running the tie-cell step on
  the global-route database broke the router's guide check (DRT-0222 on 30
  pins of the notch edge); the step now runs at the floorplan instead. Run
  05's record gives the four attempts and experiments D and E.
- Global routing reaches no overflow with lighter adjustments on the upper
  layers (run 05); its repair step takes 80 minutes on one thread, mostly
  hold repair behind the edge stage's clock gate, whose branch arrives about
  80 ps after the register tree.
- Thirty constant nets drive up to 110 loads through an inverter or buffer
  fed by a tie cell (hierarchical synthesis maps modules before their
  constant inputs are known), with slews up to 1,169 ps. `flow/ties.tcl`
  replaces them by tie cells at the floorplan from now on; tried on run 04's
  synthesis (182 gates at the floorplan), not yet through a whole run.
- The plane's lane 0 multiplies by the constant 1.0 through a full FMA,
  which hierarchical synthesis cannot fold; an adder would serve.
- `scan_out[6]` is driven over a long wire from a flop in the northwest arm
  (963 ps slew at placement).
- Size: 140,466 cells against the planned 52,000, set by the floating-point
  units; the synthesized count is within the sign-off size bar of 156,000.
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
- Not run: detailed routing, GDS, gate-level simulation and every layout,
  decks and timing check of `signoff run`.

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
`scripts/scan_shift.sh` also runs alone on any database (`ODB=...`). The flow
runs with `NUM_CORES=8` unless set; run 05 used 7 threads up to global
routing and 12 for detailed routing. `make signoff` has not been run through
yet.
