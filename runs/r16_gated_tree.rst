=====================================================
Run 16: the gated RTL and its clock trees
=====================================================

Run 16 is the gated RTL with the enable fix of design review row G7 (commit
``69a2f55`` and later) on the tree of the flow. It has two parts: trials of
the stock tree's post-tree hook on run 15's placement (16C), and the whole
flow with the designed tree (16).

Run 16C: SRAM clocks and gate balance on the stock tree
=======================================================

Run 15 missed setup by 449 ps into the record SRAM's write data, because the
post-tree hook hung each SRAM clock pin on the nearest ungated register's
leaf, about 90 ps after the gated registers that write it. Two tries on run
15's placement (``NUM_CORES=4``; excerpts ``runs/excerpts/run16C_*.txt``)
replaced that step:

- Each SRAM clock pin gets a BUFx8 of its own on the tree net whose arrival,
  with the wire to the pin, matches the mean arrival of the registers that
  launch the SRAM's inputs and capture its outputs (``flow/clock_sram.tcl``).
  Try A placed those buffers beside the SRAMs, whose long wires loaded the
  tree, and was stopped in its hold repair; try B places each at the driver
  of its net.
- Each gate moves to the ungated tree net that best leads its subtree, and
  the dummy loads and buffers left idle on the ungated tree are removed
  (``flow/clock_gates.tcl``, ``SCU_GATE_BALANCE``, on by default).

The figures of try B against run 15 are given in the table below.

==================================== ==================== ====================
Figure                               Run 15               Try B
==================================== ==================== ====================
Gated group means at SS (ps)         439.7 to 545.0       463.7 to 535.6
Groups within 10 / 20 ps of ungated  46 / 96              81 / 139
Record SRAM clock against launchers  about 90 ps late     +1.6 and -22.9 ps
Hold endpoints after the tree        9,673                10,963
Hold buffers after the tree          1,986 (RSZ-0064)     9,051 (RSZ-0064)
Hold left after the tree's repair    -53.5 ps             -78.5 ps
Setup after global route             -449.2 ps            +0.16 ps
Hold after global route              +11.0 ps             +13.0 ps
Clock buffers, dummy loads           2,678, 1,896         2,730, 1,831
==================================== ==================== ====================

The SRAM attachment removed the write-data miss. The gate balance narrowed
the spread of the group means from 105 to 72 ps but raised the hold repair
after the tree. The reading is that neighbouring pipeline stages no longer
share their clock path, so the 5% derate counts on more of it; with derates
at 1.0 the violators fell from 3,112 to 835, in a trial session whose SRAM
clocks were still late. The SRAM attachment alone (``SCU_GATE_BALANCE=0``)
was not run, and it is the next try on the stock tree.

Run 16: the designed tree
=========================

The whole flow with ``SCU_CLOCK_TREE=designed`` in ``build/flow16``. Its
first tree stage stopped in the designed tree's gate balance::

    Error: cts.tcl, 90 clock balance: no tree net leads clip/recip_a_gate/gate to 127.71081774770107 ps

With 167 gates some subtrees outlast every lead that the tree offers, which
release 1.0's 23 gates never met. Such a gate now takes the earliest net
that has room and arrives late by the difference, and the stage was started
again. In the second tree stage (hub at 97.7, 110.1 um) 70 gate moves over the
balance's three rounds fell back to the earliest net, up to 65 ps after
their targets, mostly onto the trunk itself, and the setup repair after the
tree started from -301.7 ps on 965 endpoints (try 3 on release 1.0's
placement: -55.1 ps on 253). The designed tree's balance is therefore not
yet fit for 167 gates: the gates' own subtrees are deeper than the lead
that the regions leave them. The stage was still repairing when this record
was written; it is not judged.
