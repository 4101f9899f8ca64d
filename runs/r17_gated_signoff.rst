=====================================================
Run 17: the gated RTL by make signoff
=====================================================

Run 17 is ``make signoff NUM_CORES=8 ROUTE_CORES=12`` of commit
``e54e508`` from an empty build folder on a new machine of the same kind:
the gated RTL with the enable fix of design review row G7, the stock clock
tree with the post-tree hook of run 16C (SRAM clocks by arrival, gate
balance), the release 1.0 flow otherwise unchanged. It is release 1.1's
first whole run. Run 17V0 took run 17's placement through the tree and
global route with the gate balance off (``SCU_GATE_BALANCE=0``), the try
that run 16's record left next.

Synthesis and placement
=======================

Synthesis gave 127,180 cells; the gated share by unit from its database
(``scripts/gated_share.tcl``) is the table of the specification, section
2.2: 19,483 of 19,981 core_clk registers behind 167 gates (97.5%). The
one-hot slot pointers of row G7 add 14 registers to run 15's count.
Synthesis to detailed placement took 32 minutes.

Clock tree and global route
===========================

The figures of both tries are given in the table below (excerpts
``runs/excerpts/run17_tree_and_grt.txt`` and
``runs/excerpts/run17V0_tree_and_grt.txt``).

===================================== ====================== =========================
Figure                                Run 17 (balance on)    Run 17V0 (off)
===================================== ====================== =========================
Gated group means at SS (ps)          451.2 to 537.8         409.3 to 536.9
Groups within 10 / 20 ps of ungated   64 / 114               37 / 59
Clock buffers, dummy loads            2,740, 1,798           2,770, 1,862
Hold endpoints before the tree repair 11,114                 10,179
Hold buffers in the tree's database   8,119                  7,200
Worst hold after the tree's repair    -51.8 ps (chain head)  -55.9 ps (SRAM)
Hold buffers after global route       9,445                  8,672
Setup after global route              -5.48 ps (TNS -8.8 ps) -107.71 ps (TNS -2.03 ns)
Hold after global route               +13.56 ps              +13.30 ps
Global route overflow                 0                      0
Instances after global route          155,388                153,776
Tree / global route stage (min)       16.7 / 79.8            15.5 / 96.6 (4 threads)
===================================== ====================== =========================

Without the gate balance the gated group means spread over 128 ps against
87, the output stage's SRAMs were clocked 18 to 20 ps after the registers
that write them (the nearest tree net with room), and the hold repair at
global route then padded the write data until setup failed on it
(``output_stage/stage_full`` into ``high_half`` write data, -107.7 ps). The
gate balance is therefore kept. With it, setup after global route is -5.5
ps on the same select path into the high half's write data, through three
hold buffers; the threshold-swap ECO after routing takes such misses.

The hold repair in both stages spends most of its buffers on the 15 ps
margin across gated groups: neighbouring pipeline stages now sit on
different gates, so the clock paths of launch and capture part at the gate
and the OCV derate counts on both subtrees. Release 1.0 put 848 hold
buffers in at global route after 5,869 at the tree; run 17 puts in 9,445
by global route in all.

One chain head stayed at -29.4 ps against the 15 ps margin through most of
the global route's hold repair (``scan_in[12]`` into
``plane/g_slot[3].entry[3]``, whose gated subtree arrives about 50 ps after
the mean arrival that the flow's chain-head budget counts from); the
repair ended with every endpoint at the margin.

Detailed route and ECO
======================

Detailed routing (12 threads) ended clean after nine iterations: 43,277,
6,272, 4,711, 369, 124, 61, 1, 1 and 0 violations (release 1.0: 53,142,
8,515, 6,581, 239, 4, 0), in 97.5 minutes at a peak of 46.6 GB (release
1.0: 69.2 minutes, 48.9 GB). The finish report on the extraction read setup
-11.91 ps (TNS -18.0 ps, five endpoints, ``output_stage/stage_full`` into the
high half's write data) and hold +2.76 ps at FF; its slew check read 21.7 ps
over a limit. The threshold-swap ECO made 4 swaps (release 1.0: 42) and
reached setup +5.95 ps and hold +4.21 ps in its own view, with no pin over
the slew limit.

Stage minutes (``scripts/stage_minutes.py``): synthesis 5.8, floorplan 4.7,
placement 19.7, tree 16.7, global route 79.8, detailed route 97.5, finish
13.0; base flow 238.0 minutes against release 1.0's 172 (run 13). Global
route and detailed route take 47 minutes more than release 1.0's, for the
hold repair across gated groups and the 9,445 hold buffers it leaves.

Stage hashes (``scripts/stage_hashes.sh``, first 20 hex digits of each
database's sha1, and of the DEF written from it from global route on)::

    1_synth              895cb7de723167eb7f85
    2_1_floorplan        251951f2dd3968ce8d8b
    2_4_floorplan_pdn    32568fb3271b3a0fb359
    3_3_place_gp         3f0f6f1d6adf621c104e
    3_4_place_resized    f24e4ff2e647c0f4785c
    3_5_place_dp         6ce31b79d9c6c9eb66a9
    4_1_cts              1283a8df9b3679f8f770
    5_1_grt              9715692a92f568d59f4e  def 87b3c26709ca174feae8
    5_2_route            6c94fede5dc90e0688b4  def 5346a6789d393ed3f083
    5_1_grt guides       f39da585a3fcde072c01
    ecovt 6_1_fill       b12bcdac5ebee7ad2da3  def eb108bd3ea04199946e4

Sign-off
========

The make signoff ran 5 h 12 min and ended ``make signoff: failed: signoff``
(excerpt ``runs/excerpts/run17_make_signoff.txt``). The sign-off read
SIGNOFF FAIL with 26 groups passing and four failing:

- ``clocks``: one register clock pin, ``edge_stage/s1_y0[0]``, sees 70.1 ps
  of slew at TT against 60, in both modes (1 of 20,798). The tree hung it on the leaf
  ``clknet_leaf_20_edge_stage/input_clk``, whose buffer and nine other
  registers lie about 72 um south of it (read on the final database); it is
  listed in ``tb/pending``.
- ``rebuilt``: the committed models were release 1.0's (the LEF equals run
  17's). The views of run 17 are committed after it.
- ``goals``: the power goal passed (85.064 mW against at most 100), so its
  pending row had to go; that is the group's only failure.
- ``record``: ``runs/signoff.csv`` held release 1.0's figures (power 115.09
  mW, synthesized cells 135,093, cell area 21,422 um2, wire length 1,436,800
  um).

Its main figures: setup +5.95 ps at SS (func), hold +4.21 ps at FF, worst
slew 317.1 ps against 320 (a scan input in the plane's slot store), power
85.064 mW at TT on the workload (clock 12.6, sequential 15.2, combinational
16.6 and macros 40.6 in sign-off's grouping, leakage 0.96 of it), IR drop 1.14%,
mean core_clk arrival 404.1 ps at SS and 240.8 ps at FF, port skew 43.4 ps,
no routing or DRC violation, mutants 100% and 95%, coverage 99.26% and
98.74%. The own checks passed on its layout: fanout 21 at most, SLVT 0.5%
(721 cells), floorplan (utilization 56.9%), scan shift on all 16 chains,
four-state reset.

The power split on sign-off's own power inputs
(``runs/excerpts/run17_power_split.txt``) gives clock tree 11.5 mW,
register clock pins 9.1, register data 6.1, combinational 16.5, SRAMs 17.9
(Liberty) and leakage 1.0 mW, 61.97 mW, plus the specification's 22.0 mW of
SRAM power: 83.97 mW, 1.1 mW under sign-off's figure; the difference was not
traced. Against release 1.0 (run 14's split) the clock tree and the
register clock pins fall from 45.3 to 20.6 mW, and register data and
combinational power from 28.9 to 22.6 mW (no hold multiplexers, fewer
placement buffers).

A record run (``signoff run ... -D layout=ecovt -j 4 --record``) on the
same layout was started beside the make's own sign-off, from a second work
tree of the same commit, to renew ``runs/signoff.csv``. It ended with the
same verdict (26 passed; clocks, rebuilt and goals failed) and wrote its 15
figures to ``runs/signoff.csv`` (excerpt
``runs/excerpts/run17_signoff_record.txt``), which is committed.
