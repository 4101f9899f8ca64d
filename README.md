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

![Placed layout, run 01](runs/images/run01_placed.png)

*Run 01, detailed placement: standard cells in blue (flops darker), SRAMs in
red, pins in green, the notch in grey.*

## Status

**Not signed off.** The trial netlist is placed at full size; the clock tree,
routing, GDS and the full `signoff run` have not been run yet. Figures come
from commit `7969989` and earlier unless a row says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sustained interval, fill mode | at most 4 cycles per triangle | 4 | bench `workload`, signoff bench at 7969989 |
| Unclipped latency | constant, at most 64 cycles | 62, every unclipped primitive | bench, all twelve runs, at 7969989 |
| Bench | every run passes | 12 of 12 | signoff `--only lock,design,bench` at 7969989 |
| Coverage | 90% lines and branches | 98.9% lines, 98.2% branches | signoff `--only coverage` at 56b4a3e |
| Mutants | 85% of 30, 70% of 20 control | 90%, 95% (4 survivors, tests in progress) | signoff `--only mutants` at 56b4a3e |
| Cells | about 52,000 placed | 158,640 synthesized, 167,145 placed | run 01 (RTL before 7969989) |
| Setup at SS, placed | WNS not worse than about -45 ps | -144 ps | run 01 |
| Register fanout | at most 24 sinks | 21 | run 01, `scripts/check_fanout.tcl` |
| SLVT share | at most 32% | 0% (no timing repair yet) | run 01, `scripts/check_vt_mix.tcl` |
| Utilization, notched core | 54% at start | 55.5% placed | run 01, `scripts/check_floorplan.tcl` |
| Four-state reset | no unknown control output | pass | `scripts/reset4.sh` at 56b4a3e |
| Clock tree, routing, IR, DRC, LVS | sign-off clean | not run | |

Open items: the cell count is three times the planned 52,000 (run 01 record
gives the cause), placed setup timing, scan-wire slew, the clock tree, routing
and every layout and timing check of `signoff run`.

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
input that must fail. It prints `N passed, N failed` last.

Other targets: `make bench`, `make mutants`, `make synth`, `make place`,
`make early`, `make reset4`, and `make signoff`, which rebuilds from a clean
checkout to GDS and runs the whole sign-off and the own checks. The flow runs
with `NUM_CORES=8` unless set.
