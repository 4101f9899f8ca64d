=====================================================
Run 20: the release run of release 1.1
=====================================================

Run 20 is ``make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_JOBS=8
SIGNOFF_ARGS=--release`` from a clean checkout of commit ``f3e8ad4``: a
fresh clone placed beside the specification's lock, with its build folder
linked to an empty folder, started at 19:06 UTC on 2026-12-27 on run 19's
machine. Nothing in the clone is changed during the run. Commit ``f3e8ad4``
has run 19's RTL, flow, constraints and committed views; the commits after
it change records, documents, the README and study scripts only, none of
which the flow or the sign-off reads.

Its synthesis, floorplan and power grid databases have the same hashes as
run 19's (``1_synth`` ``92d56e81f0143d136a1e``, ``2_1_floorplan``
``4be245ec33154d430879``, ``2_4_floorplan_pdn`` ``e1af7d1ef2c8524cd9f9``).
The run had not ended when this record was written.

Study 20P: rail vias under the SRAMs
====================================

Run 19's static drop on ``VSS`` (2.03%, against 1.46% in release 1.0) comes
from one M1 rail at y = 180.36 um, the top edge of the last row below
vertex store banks 2 and 3 (sign-off's drop map; the peak is at the clock
buffer ``clkbuf_0_assembler/held_b_clk``). Read from run 19's database, the
core grid's M5 straps under each pair of banks end at y = 179.84 um and the
SRAM grid's straps begin at the banks' edge, 181.44 um, so the rail has no
via to M5 between x = 78.0 and 121.2 um, nor between 18.6 and 56.4 um under
banks 0 and 1. The gated clock buffers that the tree builder put on that
rail in run 19 draw their current along it from the ends.

``scripts/rail_vias.tcl`` builds the grid of ``flow/pdn.tcl`` alone on run
19's ``2_3_floorplan_tapcell.odb`` with a given SRAM grid halo and counts
the vias on one rail. On the ``VSS`` rail at y = 180.36 um between x = 78.5
and 121 um:

=================================== ==================================
SRAM grid halo (um)                 Vias on the rail
=================================== ==================================
1.08 1.08 1.08 1.08 (the flow's)    one M1-to-M2 array, no stack to M5
1.08 0 1.08 1.08                    7 M2-to-M5 stacks
1.08 1.08 1.08 0                    no stack to M5
=================================== ==================================

The second value of ``-halo`` is the side that faces the rail here.

With no halo on the banks' south side the core straps run up to y = 181.02
um and reach the rail. That grid was not placed, routed, checked against
the rules or analysed for drop, and it changes the layout, so it is not in
release 1.1; it is the change to try in the next layout. Run with a rail
where none lies (y = 150.1 um), the script fails.
