=====================================
Gyula-SCU Integration Notes
=====================================

1. Design
=========

Gyula-SCU is delivered as one flat ASAP7 macro, ``gyula_scu``, placed once in
each graphics cluster beside its rasterizer. These notes describe the routed
and filled layout of run 19, kept in the flow's results as variant ``ecovt``
and built by ``make eco_vt`` of commit 101a25a from an empty build folder.
Its RTL has clock gates by pipeline stage and the core's own ``core_clk``
synchronizer of ``ring_rst_n`` (``ring_reset_core_sync``, specification,
section 2.3). The layout keeps the stock clock tree with the post-tree hook's
SRAM clocks and gate balance. Before the detailed route, a register farther
than 60 um from its leaf buffer is moved to a near leaf of its own subtree
(none was in run 19). The base extraction and the threshold-swap ECO on the
routed database follow the detailed route.

Run 19 passed the whole sign-off. ``make signoff`` on its layout ended
SIGNOFF PASS, and every check of the project's own that it runs beside the
sign-off passed. Its views are the committed ones, and the figures in these
notes were read from its views and sign-off and name run 19. Release 1.0 is
described by these notes at its own commit (7713d3a).

2. Outline and pins
===================

2.1 Outline
-----------

The die is a square of side 268.38 um with its northeast quarter, a square of
side 134.19 um, removed for the rasterizer's bin memories. The notched die
covers 54,020.9 um2 and the core keeps a margin of 2.16 um inside it.

LEF describes a macro's outline only as a rectangle, and the kit's technology
LEF has no OVERLAP layer, so the abstract's ``SIZE`` is the 268.38 um square.
The notch is expressed by the obstructions instead. They cover the notched
die on M1 to M8 and leave the notch open on every layer, so that the
rasterizer's pins and wires can reach the notch edge. A top whose placer
checks overlap against ``SIZE`` must be told to accept the bin memories in
the notch.

2.2 Pins
--------

Every signal pin lies on the die edge of its interface, as a shape 0.024 um
or 0.032 um wide and 0.24 um deep. The pins of run 19 are given by interface
in the table below. Its abstract is the same file as release 1.0's. Positions
are measured along the edge from the die's lower left corner.

=================== ============================================ ===== ============ ================= ============
Interface           Ports                                        Pins  Edge         Position (um)     Layers
=================== ============================================ ===== ============ ================= ============
Vertex write        ``vtx_valid``, ``vtx_ready``,                140   west         y 136.66 to       M4, M6
                    ``vtx_index[9:0]``, ``vtx_data[127:0]``                         265.95
Index stream        ``idx_valid``, ``idx_ready``,                67    west         y 34.27 to        M4, M6
                    ``idx_release``, ``idx_data[63:0]``                             131.45
Rasterizer link     ``rast_valid``, ``rast_data[159:0]``,        162   notch,       x 136.56 to       M5, M7
                    ``rast_credit``                                    y = 134.19   264.03
Ring input          ``ring_in_valid``, ``ring_in_data[15:0]``    17    south        x 19.73 to 50.04  M5, M7
Ring output         ``ring_out_valid``, ``ring_out_data[15:0]``  17    south        x 62.64 to 93.00  M5, M7
Clocks and resets   ``ring_clk``, ``ring_rst_n``,                4     south        x 55.01, 57.66,   M5, M7
                    ``core_clk``, ``core_rst_n``                                    108.67, 111.36
Scan                ``scan_en``, ``scan_in[15:0]``,              33    south        x 10.03 to        M5, M7
                    ``scan_out[15:0]``                                              252.51
=================== ============================================ ===== ============ ================= ============

The supply pins are described in section 8.

3. Clocks
=========

The block has two clocks, asynchronous to each other in functional mode. Each
enters on the south edge and drives its own tree. The insertion delay of each
tree at run 19 is given in the table below. It runs from the clock pin,
driven by an ideal edge, to the clock pins of the registers and SRAMs, with
the extracted parasitics of run 19 (``gyula_scu_ss_clocks.txt`` and
``gyula_scu_ff_clocks.txt`` of ``make views``). The earliest arrival carries
the early derate of 0.95 and the latest the late derate of 1.05. The mean is
taken midway between early and late, as sign-off counts it.

========== ========== ======== ===== ============= ========= ==========
Clock      Period     Corner   Pins  Earliest (ps) Mean (ps) Latest (ps)
========== ========== ======== ===== ============= ========= ==========
core_clk   0.909 ns   SS       19953 281.1         357.4     433.6
core_clk   0.909 ns   FF       19953 186.2         221.1     268.5
ring_clk   4.0 ns     SS       853   92.8          107.1     120.8
ring_clk   4.0 ns     FF       853   56.2          64.8      73.2
========== ========== ======== ===== ============= ========= ==========

Both clocks run at 10 ns in shift mode. Sign-off drives each clock pin with a
``BUFx4_ASAP7_75t_R``, which adds its own delay to these figures. The mean
``core_clk`` arrivals of run 19's sign-off were 391.4 ps at SS, 289.7 ps at
TT and 232.8 ps at FF, and its mean ``ring_clk`` arrivals 122.9, 89.6 and
71.3 ps. The ``core_clk`` pin drives two ``BUFx12`` cells, the tree's root
buffer and a delay buffer that the tree builder placed beside it, so the
models give it 16.4 fF at SS and 16.9 fF at FF. The ``ring_clk`` pin drives
one and is given 4.5 fF and 4.7 fF. The top's clock driver must be sized
for these loads.

The ``core_clk`` tree has 167 clock gates, one for each pipeline stage
(specification, section 2.2), and 19,448 of its register clock pins lie
behind them. With the sign-off driver at SS (late arrivals), the 499
ungated registers and 6 SRAM clock pins arrive between 353.6 and 445.3 ps
(mean 409.8 ps). The mean of each gated group lies between 33.1 ps earlier
and 59.4 ps later than theirs, and 120 of the 167 group means lie within
20 ps of it. The SRAM clock pins, each driven by a buffer of its own, all
arrive before the ungated mean: vertex store banks 0, 3, 1 and 2 by 56.2,
46.7, 36.1 and 23.6 ps, and the two record buffers (low and high half) by
22.9 and 14.3 ps. The latest single sinks lie behind the clock gates of
``plane/g_difference[4]`` and ``plane/g_difference[5]``, up to 59.8 ps
after the ungated mean (``scripts/report_clock_arrivals.tcl`` on run 19's
``6_final.odb`` with its SPEF, its output not committed). None of these
arrivals reaches a port directly: no arc of the timing models passes
through an SRAM (section 10).

The port budgets of section 6 count from the mean arrival at the block's
registers. The top must therefore clock the neighbor's registers at the
same mean as the block's, so its own tree reaches ``core_clk`` earlier than
those registers by the block's mean insertion, and ``ring_clk`` likewise.
The timing models count the insertion into every arc, so a top that times
the block with them sees this directly.

4. Resets
=========

Each clock domain has an active-low reset pin, which enters a two-flop reset
synchronizer (``scu_reset_sync``) with no asynchronous reset of its own. The
synchronized reset acts synchronously, so assertion and release both wait for
the domain's clock, which must run while the pin is low. ``ring_rst_n`` also
enters a synchronizer on ``core_clk``, so ``core_clk`` must run during a ring
reset too. Each pin may change at any time. The minimum lengths are given in
the table below, from the specification, section 2.3.

============ ========== =================== =========== ===================================
Reset        Domain     Minimum length      At 1.1 GHz  Covers
                                            and 250 MHz
============ ========== =================== =========== ===================================
core_rst_n   core_clk   16 cycles           14.5 ns     2 synchronizer cycles, 1 cycle of
                                                        clear, and the 8 cycles that the
                                                        rasterizer's link receiver needs
ring_rst_n   ring_clk   8 cycles            32 ns       2 synchronizer cycles, 1 cycle of
                                                        clear, and 3 cycles for a ring
                                                        packet in flight to leave the node
============ ========== =================== =========== ===================================

The resets may be asserted and released in any order and with any overlap.
``vtx_ready`` and ``idx_ready`` fall within four ``core_clk`` cycles after
``core_rst_n`` falls and rise within four cycles after it rises. The effect
of each reset, alone and together, is given in the interface specification,
section 2.2.

The constraints bound each reset pin to one period of its clock up to the
first stage of each synchronizer that it reaches, two for ``ring_rst_n``, and
check no hold there. The timing models carry the matching setup arc alone,
one on the clock of each synchronizer, so ``ring_rst_n`` has an arc on
``ring_clk`` and one on ``core_clk``. The arcs of run 19 are given in the
table below (the ``setup_rising`` groups of the two models, the larger of
the rise and fall constraints).

============ ========== ============== ==============
Reset        Clock      Setup SS (ps)  Setup FF (ps)
============ ========== ============== ==============
core_rst_n   core_clk   -295.5         -189.4
ring_rst_n   ring_clk   -34.9          -25.5
ring_rst_n   core_clk   -286.0         -185.3
============ ========== ============== ==============

5. Scan
=======

The block is full scan with 16 chains. Chains 0 to 14 hold the ``core_clk``
registers and chain 15 the ``ring_clk`` registers, so no chain crosses
clocks. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The ASAP7 scan
flop has only an inverted output, so whether a chain returns its pattern
inverted depends on the inversions along it. The chains of run 19 are given
in the table below, as traced and shifted by ``scripts/scan_shift.sh`` on
run 19's final database, one of the checks that ``make signoff`` runs beside
the sign-off.

======================== ========= ================ ============
Chains                   Clock     Length (flops)   Output
======================== ========= ================ ============
0, 5, 10                 core_clk  1,329 each       inverted
1 to 4, 6 to 9, 11 to 14 core_clk  1,330 each       not inverted
15                       ring_clk  853              inverted
======================== ========= ================ ============

In shift mode ``scan_en`` is 1, both clocks run at 10 ns, the resets are
held high and the functional inputs low. ``scan_en`` also opens every clock
gate through its test enable. Scan inputs and outputs have 3 ns of external
delay on the shift clock of their chain. The shift simulation was zero-delay,
so it shows the stitching and not the shift timing. Shift-mode hold is met
at run 19. Its worst endpoint, +21.2 ps at SS and +3.7 ps at FF, is the
same figure as in functional mode, so every scan hop and chain head holds
with at least that margin. In functional mode ``scan_in`` and
``scan_en`` are held at 0, and ``scan_out`` carries no data.

6. Port timing
==============

6.1 Budgets
-----------

Every input is captured in a register, and every output is driven straight
from a register. Two inputs, ``rast_credit`` and ``ring_in_valid``, pass one
AND2 gate first, the synchronous reset of their port register. No path runs
from one port to another. The external delays
of the functional constraints (``constraints/func.sdc``) are given in the
table below. They count from the mean clock arrival at the block's registers,
each input is driven by a ``BUFx4_ASAP7_75t_R`` and each output drives 5 fF.

=================================== ========== =========== ============
Ports                               Clock      Input delay Output delay
=================================== ========== =========== ============
``vtx_*``                           core_clk   364 ps      364 ps
``idx_*``                           core_clk   500 ps      500 ps
``rast_*``                          core_clk   318 ps      318 ps
``ring_in_*``                       ring_clk   2.0 ns
``ring_out_*``                      ring_clk               2.0 ns
=================================== ========== =========== ============

6.2 Timing models
-----------------

The timing models give each port its arcs against the rising edge at the
block's own clock pin, with the insertion delay inside the block included.
The worst figures of each interface in the models of run 19 are given in the
table below (``scripts/model_summary.py`` on the two models). Setup and hold
are the largest over the interface's bits and both data edges. A negative
setup lets the data arrive after the clock edge at the pin. Clock to output
is read at a load of 5 fF, as the range over the interface's bits.

============================== ======= ======= ======= ======= =================== ===================
Ports                          Setup   Hold    Setup   Hold    Clock to output     Clock to output
                               SS (ps) SS (ps) FF (ps) FF (ps) SS (ps)             FF (ps)
============================== ======= ======= ======= ======= =================== ===================
vertex write inputs            -116.9  267.3   -126.4  181.6
``vtx_ready``                                                  586.9 to 588.0      333.1 to 337.4
index stream inputs            -191.8  274.9   -137.4  177.2
``idx_ready``, ``idx_release``                                 463.6 to 511.3      278.3 to 296.4
``rast_credit``                -163.4  204.5   -129.0  151.3
``rast_valid``, ``rast_data``                                  456.5 to 618.3      267.9 to 350.9
ring inputs                    3.1     40.6    -8.9    35.2
ring outputs                                                   226.6 to 284.6      126.5 to 151.3
============================== ======= ======= ======= ======= =================== ===================

The hold figures of the ``core_clk`` inputs are large because the block's
tree is long. They fall to small or negative values at the neighbor once
its registers are clocked at the block's mean, as section 3 requires.

Some ports carry no arc in the functional models. ``scan_en`` and
``scan_in`` are held by case analysis, the 49 index bits 61:13 are not read,
and ``rast_data[159:130]`` are tied to 0 (interface specification, sections
5.1 and 6.1). ``scan_out`` carries clock-to-output arcs, 313.8 to 709.3 ps
at SS, which no functional budget uses.

7. Rasterizer link
==================

Records leave on ``rast_data`` as four beats in consecutive cycles, each with
``rast_valid`` high. The link has no ready signal, so the receiver takes
every beat, and the block never sends more records than it holds credits
for. The requirements on the rasterizer are given in the table below, from
the interface specification, sections 1, 2.2 and 6.4.

====================================== ===================================================
Requirement                            Value
====================================== ===================================================
receive buffer                         at least ``RAST_CREDITS`` = 24 records
credit return                          one ``rast_credit`` pulse of one cycle for each
                                       record freed, in consecutive cycles if need be
credits returned                       never more than the records received
credit return time                     from the cycle of the record's last beat, not
                                       waiting for a later record
return time for the full fill rate     within 20 ``core_clk`` cycles after the record's
                                       last beat
receiver reset                         by ``core_rst_n``, which must last at least 8 cycles
                                       for it and 16 for the block
====================================== ===================================================

A pulse in cycle c is counted in cycle c+1 and can first be used by a launch
in cycle c+2. At the full fill rate a credit is in use for 67 cycles from
launch to two cycles after the record's last beat, and a split holds one more
credit for each of the two newest launches. A later return lowers the rate
but does not change the latency. The block holds 24 credits after each core
reset, and a record cut short by the reset is discarded by the receiver.

8. Power
========

The block has one supply pair, ``VDD`` and ``VSS``, whose pins are the
vertical straps of its M9 mesh. The straps are 1.6 um wide, with 21.6 um
between straps of one net and ``VDD`` 3.2 um east of ``VSS``. There are 12
``VDD`` and 13 ``VSS`` straps. West of x = 134.19 um they run from y = 2.15
to 266.23 um, and east of it they end at y = 133.19 um, below the notch. M8
carries the block's own mesh and is obstructed in the abstract.

The power and static IR drop of run 19, as its sign-off measured them, are
given in the table below. The IR analysis fed each rail at every one of its
M9 pins and counted each 256x128 SRAM at 4 mW and each 64x256 SRAM at 3 mW.

=============================== =============================================
Figure                          Run 19
=============================== =============================================
power, TT, workload test        84.5 mW (macros 40.6 mW, clock 12.4 mW,
                                leakage 0.96 mW)
static drop on VDD              1.14 % (8.0 mV), limit 3 %
static drop on VSS              2.03 % (14.2 mV), limit 3 %
=============================== =============================================

The ``VSS`` figure comes from one M1 rail at y = 180.36 um, which drops by
more than 1% only between x = 82 and 114 um, under clock buffers of the
assembler and the vertex store. Off that rail the ``VSS`` drop is at most
0.93% (6.5 mV), at the low record buffer, where the worst ``VDD`` drop lies
too (``VSS.voltage.csv`` and ``VDD.voltage.csv`` of sign-off's IR
analysis).

Drops at successive levels add. The specification's limit is 3% per rail, and
the block's own grid takes 1.14% of it on ``VDD`` and 2.03% on ``VSS`` from
ideal supplies at its pins. The top's grid from the bumps to the block's M9
pins must therefore stay within 1.86% on ``VDD`` and 0.97% on ``VSS``.
Release 1.0 drew 115.1 mW with drops of 1.52% and 1.46%, so a top sized for
it keeps its margin on ``VDD`` but must be checked on ``VSS``.

9. Views
========

9.1 Contents
------------

``make views`` builds the views from the layout that the sign-off
configuration names (``layout`` in its ``[vars]``, ``ecovt`` as committed)
into ``build/views``. ``make views-commit`` also copies the checked abstract
and timing models into ``views/``, where they are committed. The views of
run 19 are listed in the table below.

+--------------------------+----------------------------------------+----------------------------------------+
| File                     | View                                   | Made by                                |
+==========================+========================================+========================================+
| ``gyula_scu.gds``        | layout, filled, as sign-off judged it  | copy of the flow's ``6_final.gds``     |
+--------------------------+----------------------------------------+----------------------------------------+
| ``gyula_scu.lef``        | abstract: pins, notched obstructions   | ``write_abstract_lef                   |
|                          | on M1 to M8, supply pins on M9         | -bloat_occupied_layers``, obstructions |
|                          |                                        | rewritten from the die polygon         |
+--------------------------+----------------------------------------+----------------------------------------+
| ``gyula_scu_ss.lib``     | timing model, SS, 0.63 V, 100 C        | ``write_timing_model``, SS session     |
+--------------------------+----------------------------------------+----------------------------------------+
| ``gyula_scu_ff.lib``     | timing model, FF, 0.77 V, 0 C          | ``write_timing_model``, FF session     |
+--------------------------+----------------------------------------+----------------------------------------+
| ``gyula_scu.v``          | netlist, 145,309 cells with the 6      | ``write_verilog -remove_cells`` with   |
|                          | SRAMs, no fill, decap or tap cells     | every master that has only supply pins |
+--------------------------+----------------------------------------+----------------------------------------+
| ``gyula_scu_physical.v`` | netlist, 336,340 cells with 84,585     | ``write_verilog -include_pwr_gnd``     |
|                          | fill, 100,524 decap and 5,922 tap      |                                        |
|                          | cells, supply connections included     |                                        |
+--------------------------+----------------------------------------+----------------------------------------+
| ``gyula_scu_ss.spef``,   | extracted parasitics for each corner   | copies of the flow's ``6_final.spef``  |
| ``gyula_scu_ff.spef``    |                                        |                                        |
+--------------------------+----------------------------------------+----------------------------------------+
| ``gyula_scu_func.sdc``,  | constraints of each mode as sign-off   | copies of ``constraints/func.sdc`` and |
| ``gyula_scu_shift.sdc``  | reads them                             | ``constraints/shift.sdc``              |
+--------------------------+----------------------------------------+----------------------------------------+

The netlist without physical cells equals the flow's ``6_final.v``. ASAP7
has one set of extraction rules, so both SPEF names hold the same extraction.
The constraint files source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``,
which picks the register nearest the mean arrival as the reference of the
port delays once the tree is built.

9.2 Timing models
-----------------

Each model is written in an OpenROAD session of its own, which loads only the
corner's libraries: the flow's WC or BC list for the LVT, RVT and SLVT cells,
and the SRAMs' typical views. The session reads the routed database and its
extracted parasitics, sets ``::clock_tree_built`` so that the clocks
propagate, and reads the functional constraints without their
``set_driving_cell`` line. ``write_timing_model`` would otherwise fold the
driving cell into every arc and the clock pin's driver into the insertion
delay (about 34 ps at SS in run 19, the difference between the sign-off
mean of section 3 and the model's), and a top adds its own drivers.

The models come out of ``write_timing_model`` with the following properties,
which a top must allow for:

* The arcs are nominal at their corner. The tool sets the port delays, port
  loads and timing derates aside while it measures, so the models carry
  neither the 5% derates nor the 10% on the SRAMs. The top applies its own
  derates to the block's instance.
* Setup and hold are single values, measured from an ideal input edge.
* Clock to output is a table against load, with the latest arrival at the
  corner. With one corner a session, the FF model keeps the FF
  clock-to-output that the top's hold checks need.

``make views`` then adds the corner's operating conditions under the
standard cells' name (``PVT_0P63V_100C``, ``PVT_0P77V_0C``) with a voltage
map, writes ``VDD`` and ``VSS`` as supply pins where the tool wrote them as
inputs, and sets the area to the notched die's 54,020.9 um2 in place of the
cells' 28,695.2 um2 (run 19).

9.3 Checks
----------

``make views`` fails unless every check below passes, and each check was
seen to fail on a bad input.

* ``scripts/check_views.py`` on the abstract: every netlist port is a pin,
  on its interface's edge and layers, ``VDD`` and ``VSS`` are supply pins on
  M9 alone, the obstructions of M1 to M8 cover the notched die and stay out
  of the notch, and no other layer is obstructed. The tool's own output, with
  the bounding box on every layer, fails it.
* ``scripts/check_views.py`` on each model: the corner's nominal and
  operating conditions, the supply pins and their voltage map, the area, and
  for every port the arcs that its interface calls for against its own clock
  (setup and hold for an input, setup alone for a reset on the clock of each
  synchronizer that it reaches, clock to output for
  an output, insertion for a clock, none for the ports of section 6.2 that
  carry none). The tool's own models fail it.
* Its self-test runs eleven cases in ``tests/cases``: a good abstract and
  model, and one fault each (the notch closed, a pin missing, a supply pin
  on M8, the wrong corner, a missing hold arc, an arc on the wrong clock,
  the cells' area, the supplies as inputs, a missing file). Each ends as
  expected.
* A fresh OpenROAD session reads the abstract and both models back and
  compares their pin counts. It is first run on a good case, which passes,
  and on an abstract without a pin, which fails.

The build of the views of run 19 (``make views-commit`` on its layout) took
314 s: the layout session (27 s), then the SS and FF sessions side by side
(281 s and 268 s, one thread and about 2.6 GB each). Its abstract and both
models, which passed every check above, are the committed ones. Sign-off's
``rebuilt`` group compares them with each later build, and ``make signoff``
of run 19 rebuilt them unchanged.

10. Estimates
=============

Both SRAM macros have typical views only, so every figure that rests on them
is an estimate. Sign-off derates their arcs by 10%.

No arc of the timing models passes through an SRAM. At every signal port the
first or last cell past the port buffers is a scan flop (356 ports), an AND2
gate of a synchronous reset ahead of a scan flop (2), a tie cell (30) or
none (49 unread inputs). The SRAMs enter the models only through the load of
their 6 clock pins on the ``core_clk`` tree, taken from the typical view at
both corners, so the insertion delays of section 3 carry that estimate.

Among the run 19 figures in these notes, the IR drop and the power rest on
the SRAM powers of the specification, and the block's internal slack at the
SRAM pins on their typical arcs, so all three are estimates.

11. Not run
===========

The following were not made or not run for these notes:

* No shift-mode or TT timing model, and no CCS model.
* The views were not used in a top, and the models were not compared with
  flat timing of the block. A top that times the block flat may read hold
  inside it a few picoseconds worse than the block alone, against the
  block's +3.7 ps at FF; the top should leave that margin or check it.
* The abstract has no antenna figures. ``write_abstract_lef`` writes none,
  and the kit has no antenna rules.
* The GDS, the netlists and the SPEF are copies or direct writes of run 19's
  database. They were not checked again beyond run 19's sign-off (LVS and
  equivalence passed there), and the netlist with physical cells was read by
  no other tool.
