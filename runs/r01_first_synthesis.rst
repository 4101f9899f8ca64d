===============================================
Run 01: first full-size synthesis and placement
===============================================

The first synthesis of the complete RTL (snapshot of the ``rtl`` folder at the
commit that added the datapath units) ran through the project flow (ORFS,
Yosys 0.69 with ``read_slang``, CORNER WC, LVT only, 909 ps, hierarchy kept to
the end so that cells count per unit). It took 5.4 minutes.

Cells per unit
==============

The counts below are Yosys's statistics of the mapped netlist, including each
unit's arithmetic instances.

=========================== ======== ======== ==============================
Unit                        Cells    Planned  Largest parts
=========================== ======== ======== ==============================
scu_divide                  52,698   9,000    3 FMA, 5 multipliers, 1 recip
scu_plane and lanes         42,505   22,000   2 FMA, 2 multipliers, 1 recip,
                                              6 sideband slots
scu_clip                    21,547   6,000    1 FMA, 1 recip
scu_edge                    21,527   7,000    area tree, 5 converters
scu_output                  5,571    (ctrl)   record staging
scu_assembler               3,679    (asm)
scu_ring                    3,661    2,000
scu_config                  2,554    (ring)
scu_expander                2,096    (asm)
scu_vertex_store            1,493    (asm)
top level                   1,279
total                       158,640  52,000
=========================== ======== ======== ==============================

Of the cells, 23,669 are flops, 17,735 inverters (one behind most flops,
since the kit's flops have only an inverted output) and 10,738 buffers. The
cell area is 20,568 um2 plus 8,730 um2 of SRAM macros.

Diagnosis
=========

The plan's estimates assumed far smaller floating-point units. One pipelined
FMA maps to 6,900 cells, a multiplier to 3,650 and a correctly rounded
reciprocal to 6,250, each with 230 to 1,250 pipeline flops. The divide needs
three of each kind for one triangle every four cycles, and the clip engine
carried a full pipelined reciprocal and FMA for a rare operation.

LANES cannot move toward 52,000 cells. Three lanes give an interval of six
cycles, which breaks the throughput target of four, and five lanes add a lane
that the four-step schedule never uses.

Fix
===

The following reductions keep the function bit for bit.

* The guard band tests the projected products x/w and y/w that the divide
  forms anyway, which removes two multipliers (about 7,300 cells).
* The clip engine's reciprocal becomes a sequential unit.
* The plane's sideband slots load through clock gates instead of enable
  multiplexers.

The specification's planned sizes are corrected from the next synthesis.

Placement
=========

The same netlist was placed on a 284.04 um notched outline (build with 4
threads, about 60 minutes from floorplan to detailed placement). The outline
follows from the synthesis: 20,568 um2 of cells, 1,725 um2 for the scan swap
(23,669 flops at 0.0729 um2 each) and 8,730 um2 of macros, divided by 0.54,
give 57,452 um2 of notched core.

The placed figures are given in the table below.

============================== ======================================
Figure                         Value
============================== ======================================
placed cells                   167,145
utilization of notched core    55.5%
scan chains                    15 of 1,518 or 1,519 flops, ring 853
largest register fanout        21 (limit 24)
Vt mix                         LVT 163,341, RVT 3,804, SLVT 0
setup WNS, TNS at SS           -144.4 ps, -53.6 ns, 1,136 endpoints
hold WNS                       +14.0 ps (ideal clocks)
global-route overflow estimate 23.6% of tiles congested at placement
============================== ======================================

Every one of the worst paths lies in one step of the edge stage, from
``edge_stage/s2_carry[4]`` and ``s2_sum[4]`` to ``s3_plane_area``, ``s3_dx2``
and ``s3_dy1``. The 51-bit area adder there was a module of its own, which
the hierarchical synthesis mapped alone into a nearly rippling chain. The adder
moves into the edge stage itself for the next run. ``signoff run --early`` on
the placed database gave SIGNOFF PARTIAL with lock, placement, sdc,
constrained and exceptions passing, and the floorplan check passed all 16 of
its checks. Timing repair after placement, the clock tree and routing were
not run.

