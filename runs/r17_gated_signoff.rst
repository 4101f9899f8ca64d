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

Detailed route, ECO and sign-off
================================

Still running when this part was written.
