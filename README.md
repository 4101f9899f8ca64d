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

![Placed layout, run 03](runs/images/run03_placed.png)

*Run 03, detailed placement: standard cells in blue (flops darker), SRAMs in
red, pins in green, the notch in grey.*

## Status

**Not signed off.** The trial netlist is placed at full size on the designed
notched floorplan. Placed setup timing misses the trial target, and the clock
tree, routing, GDS and the full `signoff run` have not been run. Figures come
from commit `6ef68b7` (RTL of run 03) unless a row says otherwise; the run
records in `runs/` give each run's commands and reports.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sustained interval, fill mode | at most 4 cycles per triangle | 4 | bench `workload`, signoff `--only lock,design,bench` at 6ef68b7 |
| Unclipped latency | constant, at most 64 cycles | 62 for every unclipped primitive | same run, all twelve bench runs |
| Bench | every run passes | 12 of 12 | same run |
| Coverage | 90% of lines and branches | 98.9% lines, 98.2% branches | signoff `--only coverage` at 56b4a3e |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 95% (default draw), 86.7% and 95% (seed 7) | signoff `--only bench,mutants` at 7969989 with the bench of 16dedaf |
| Cells | about 52,000 placed | 139,919 synthesized, 140,360 placed | run 03; cause in run 01's record and the specification's size section |
| Setup at SS, placed | WNS not worse than about -45 ps | -82.4 ps (TNS -12.3 ns) | run 03, `scripts/report_placed_timing.tcl` |
| Hold at SS, placed | met | +13.1 ps, ideal clocks | run 03 |
| Register fanout | at most 24 sinks | 24 | run 03, `scripts/check_fanout.tcl` |
| SLVT share | at most 32% | 0% (no timing repair yet) | run 03, `scripts/check_vt_mix.tcl` |
| Utilization, notched core | 54% at start | 56.5% placed | run 03, `scripts/check_floorplan.tcl` |
| Floorplan and scan targets | pin sides, macro rows and orientation, 16 chains balanced | all 16 checks pass; chains 15 x 1335/1336 and ring 853 | run 03 |
| Four-state reset | no unknown control output | pass | `scripts/reset4.sh` at 56b4a3e |
| Early sign-off | lock, sdc, constrained, exceptions, taps | SIGNOFF PARTIAL, all judged items pass | `.ci/run` dry run at 16dedaf |
| Clock tree, routing, IR, DRC, LVS, full timing | sign-off clean | not run | |

Open items:

- Placed setup timing: -82 ps at SS. The worst paths run from the active
  configuration registers into the divide's FMAs (run 03's record gives the
  fix: registered local copies of the static configuration operands).
- Size: 139,919 cells against the planned 52,000, set by the floating-point
  units; the synthesized count is within the sign-off size bar of 156,000.
- Placement overflow estimate of about 24% of tiles, not yet looked at.
- One mutant survives in every draw: bit 0 of the assembler's `settle_count`
  (a two-cycle wait after a configuration is applied or discarded); no test
  has shown a difference, and no proof that it is redundant was made.
- Not run: timing repair after placement, clock trees, routing, GDS, the scan
  shift simulation, gate-level simulation and every layout, decks and timing
  check of `signoff run`.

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
Vt-mix checks and the four-state reset simulation, each also once on a bad
input that must fail. It prints `N passed, N failed` last. A dry run in a
fresh clone with an empty HOME took 46 minutes on 8 threads, most of it in
placement, against an aim of 20.

Other targets: `make bench`, `make mutants`, `make synth`, `make place`,
`make early`, `make reset4`, and `make signoff`, which rebuilds from a clean
checkout to GDS and runs the whole sign-off and the own checks. The flow runs
with `NUM_CORES=8` unless set.
