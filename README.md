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

![Layout after global routing, run 06](runs/images/run06_global_route.png)

*Run 06 after the clock tree and global routing (RTL of commit f758e96, flow
of commit 335f7e9): standard cells in blue (flops darker), SRAMs in red,
pins in green, the notch in grey. Wires are not drawn.*

## Status

**Not signed off, and not yet routed in full.** The trial netlist is placed
at full size on the designed notched floorplan, its clock trees are built,
and its global route has no overflow (run 06, RTL of commit `f758e96`, flow
of commit `335f7e9`). Run 06's detailed route passed the router's guide
check and its first 70% without the pin-access failures of run 05, then ran
out of memory (48 GB, no swap) and was started again with 8 threads and a
swap file; no GDS exists yet, and `signoff run` has not been run on a layout
in either mode, so `signoff/pending` has no rows. RTL freeze is not
declared. Each row below names its run and the commit of its RTL or flow;
`runs/` gives each run's commands and reports.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sustained interval, fill mode | at most 4 cycles per triangle | 4 | signoff `--only lock,design,bench,coverage,mutants,size` on RTL f758e96, 2026-12-24 (all six passed) |
| Unclipped latency | constant, at most 64 cycles | 62 for every unclipped primitive | same run, all twelve bench runs |
| Bench | every run passes | 12 of 12 | same run |
| Coverage | 90% of lines and branches | 99.5% lines, 99.1% branches | same run as the interval |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 95% (default draw) | same run as the interval |
| Cells | about 52,000 placed | 140,466 synthesized; 141,898 placed; 158,832 after the tree and its hold repair | run 06; cause in run 01's record and the specification's size section |
| Setup at SS, placed | WNS not worse than about -45 ps | -3.14 ps (TNS -6.7 ps) with setup repair at placement; -60.3 ps (TNS -7.0 ns) without | run 07 (flow dfd7674) and run 06, `scripts/report_placed_timing.tcl`; run 06P gave -2.96 ps |
| Hold at SS, placed | met before the tree | +12.5 ps | run 06P |
| Setup at SS, global route | met | -47.8 ps, 39 endpoints, TNS -0.59 ns (flow's estimate, after the repair's incremental re-route) | run 06, `5_global_route.rpt` |
| Hold after global route | met | -22.1 ps, 8 endpoints (shift paths timed with `scan_en` free) | run 06, same report |
| Slew after global route | Liberty's 320 ps | 561 pins over, up to 969 ps (scan-in hops, one constant net in lane 0) | run 06, same report |
| Register fanout | at most 24 sinks | 21 | run 06P, `scripts/check_fanout.tcl` |
| SLVT share | at most 32% | 0.0% placed | run 06P, `scripts/check_vt_mix.tcl` |
| Utilization, notched core | 54% at start | 56.3% placed (51,721 um2 core) | run 06P, `scripts/check_floorplan.tcl` |
| Floorplan and scan targets | pin sides, macro rows and orientation, 16 chains balanced | all 16 checks pass; chains 15 x 1353 and ring 853 | run 06 and 06P |
| Scan shift | every chain returns its pattern | 16 of 16 chains | run 04 placed and tree databases, `scripts/scan_shift.sh` |
| Four-state reset | no unknown control output | pass | `scripts/reset4.sh` at 56b4a3e |
| Early sign-off | lock, sdc, constrained, exceptions, taps | SIGNOFF PARTIAL, all judged items pass | runs 06 and 07, `3_place.odb` |
| Global route | no overflow | 0 overflowed tracks, 42.8% of capacity used | run 06 |
| Detailed routing, GDS, IR, DRC, LVS, sign-off timing | sign-off clean | not reached | run 06's record |

Die size of the outline (frozen since run 04): bounding box 268.38 x 268.38
um (72,027.8 um2), notched die 54,020.9 um2, notched core 51,720.7 um2.

Open items:

- Detailed routing, GDS and `signoff run` on the layout in both modes. Run
  06's detailed route fell from 74,227 violations after its first iteration
  to 3 after its 20th and was still running at the end of the session; it
  has no finished database, so no GDS and no sign-off result exist.
- Hold repair at global route took 103 minutes on one thread. Its hard
  endpoints sit behind single slow leaves of gated subtrees
  (`clkbuf_leaf_3_edge_stage/input_clk`: 110 ps into 22 fF, where the
  branch's other leaves take about 37 ps); the mean arrival behind each of
  the 23 clock gates lies within -26 to +35 ps of the ungated registers'.
  A designed tree that evens those leaves is open.
- Slew: scan-in pins fed over long chain hops, and constant nets that the
  tie step missed in run 06 (it now repeats through inverter and buffer
  chains: 337 gates on the same synthesis instead of 136). The ECO stage
  (`make -C flow eco`, `flow/eco_route.tcl`) runs the tie step, slew repair
  and timing repair on the routed database; not run yet.
- The functional-mode bound on `scan_out` is now the 7 ns that shift mode
  leaves it (interface, port timing), not one core period; run 06 was built
  with the old bound, which left `scan_out[8]` 56.7 ps over it.
- Size: 140,466 cells against the planned 52,000, set by the floating-point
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
- Detailed routing needs more than the machine's 48 GB at this size (run 06:
  47 GB at 70% of the first iteration); run 06 continued with a swap file
  added to the machine by hand.
- Not run: gate-level simulation on a final netlist, and every layout,
  decks and timing check of `signoff run` on a layout.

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
flow runs with `NUM_CORES=8` unless set; run 06 used 12 threads up to global
routing and 8 for detailed routing. `make signoff` has not been run through
yet.
