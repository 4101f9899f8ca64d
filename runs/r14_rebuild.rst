=====================================================
Run 14: release 1.0 rebuilt, stage by stage
=====================================================

Run 14 is ``make signoff`` of commit ``681ed15`` (release 1.0 with its
records) on this machine, from a clean clone beside the specification's lock
with an empty build folder, started at 11:13 UTC on 2026-12-26 with the
pinned thread counts (``NUM_CORES=8``, detailed route ``ROUTE_CORES=12``).
Unlike run 13 it shared the machine with other work (RTL simulations, the
flow of run 15 and clock-tree trials), so its stage minutes are longer and
are not a measure of the flow.

It has two purposes: the content hash of every stage's database, which no
earlier run recorded, to compare with a rebuild of the same commit on a
second machine of the same kind; and the power of release 1.0 by group of
cells and by unit on the sign-off's own workload activity, which is the
reason for the clock gating of release 1.1.

Stage hashes
============

The hashes are the first 20 hex digits of each database's sha1, as ORFS's
elapsed-time table and ``scripts/stage_hashes.sh`` print them. The second
machine's were reported from its own ``make signoff`` of the same commit.

The hashes are compared in the table below.

======================= ====================== ====================== ======================
Stage                   Run 14                 Second machine         Global route again
======================= ====================== ====================== ======================
1_synth                 31fa247fda13f8d2b823   31fa247fda13f8d2b823
2_1_floorplan           e01d01b4ffa41d5db8c6   e01d01b4ffa41d5db8c6
2_4_floorplan_pdn       d906a0163a28977b50e3   d906a0163a28977b50e3
3_3_place_gp            c2abdce53873eda04172   c2abdce53873eda04172
3_4_place_resized       cd8b34f277f5dc38ac0a   cd8b34f277f5dc38ac0a
3_5_place_dp            fb72c0e035ec3d48387f   fb72c0e035ec3d48387f
4_1_cts                 c0eb6dc4afeb0f5c3277   c0eb6dc4afeb0f5c3277
5_1_grt                 9d1314db05acce8a94b9   40437494ad5fe3d223b6   211bff45dfe69b79349d
5_1_grt, DEF            dd9581fefcf7bf40431c   not known              dd9581fefcf7bf40431c
5_2_route               15e50a0ee2835e30a4ba   c1084afb7e8e425b5fc6
ecovt 6_1_fill          not recorded           a64ce2d814dd1a57bc34
======================= ====================== ====================== ======================

Every database up to the clock tree is byte for byte the second machine's.
The first stage whose database differs is global route (``5_1_grt``), but
that alone does not show another layout. Global route was run a second time
on run 14's own ``4_cts.odb``, with the same flow files and thread count, in
a work folder of its own (last column): its ``.odb`` differs from run 14's
again, while the DEF and the netlist written from both databases, the route
guides and the preferred access point of every pin are byte for byte equal,
as are the repair's figures (901 setup endpoints, 848 hold buffers). The two
SDC files differ only in the order of two derate lines. The database file
therefore changes from run to run with the layout unchanged, from global
route on, and its hash cannot compare layouts there. ``scripts/stage_hashes.sh``
now also prints the hash of the DEF written from each database from global
route on, and of the guides.

The second machine's global route reported the same figures as run 14 (848
hold buffers, 161,122 instances, 30,324.5 um2, hold +13.74 ps). The first
figure that differs is its detailed route's: 53,549 violations after the
first iteration, where runs 13 and 14 both had 53,142, and run 14 then
matched run 13 in every iteration (53,142, 8,515, 6,581, 239, 4, 0). The
router on this machine, at 12 threads, therefore repeats its result, and on
the second machine, at the same pinned thread count and from a global route
with the same figures, it did not. Whether that global route's layout was
byte for byte run 14's is not known, since only its database hash was
recorded. The cause was not found here: both thread counts are pinned by the
flow, the machine is of the same kind, and no setting of the flow is taken
from the machine. CPU features (which library code paths a processor takes) remain
the candidate that could not be tested on one machine.

Power of release 1.0
====================

The sign-off's power group was run alone on run 14's judged layout
(``signoff run --only power``, out folder ``build/sp-r14`` of the release
clone), and ``scripts/power_split.tcl`` splits its result by group and by
unit on the same inputs. Sign-off's power group alone gave 115.09 mW, as in run 13. The split is
given in the table below (``runs/excerpts/run14_power_split.txt``, by unit
there). Sign-off adds the specification's SRAM power (22 mW for the six
SRAMs) outside its instance table, so the split's instances sum to 92.95 mW.

=============================== ========== =========================================
Group                           mW         Largest units
=============================== ========== =========================================
Clock tree (buffers and gates)  24.9       top-level tree buffers 24.1
Register clock pins             20.4       divide 7.8, plane 4.4, clip 2.3, edge 1.7
Register data                   8.7        divide 3.8, plane 2.7
Combinational                   20.2       divide 6.2, plane 6.2, top 3.6
SRAMs, Liberty                  17.9       vertex banks 11.9, record buffers 6.0
SRAMs, specification            22.0       4 mW per vertex bank, 3 mW per record half
Leakage                         1.0
Total                           115.0      sign-off: 115.09
=============================== ========== =========================================

The clock tree and the register clock pins draw 45.3 mW, 39% of the total,
and every ungated register's clock pin switches every cycle. That is the
reason for the clock gating of release 1.1. The register clock pins were
split off by computing each register's power again with every pin but CLK
made quiet. The table in the excerpt was made before the script took the
SRAMs out of sign-off's sequential group, so there the SRAMs' Liberty power
stands under register data; the rows above move it.
