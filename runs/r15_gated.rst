=====================================================
Run 15: the gated RTL on the stock tree
=====================================================

Run 15 takes the RTL with clock gates by pipeline stage (merge commit
``6d7ad1b``, before the enable fix of design review row G7) through the
release 1.0 flow unchanged, stock clock tree included, to global route, and
then routes it for a power figure. Its work folder is ``build/flow``; the
machine was shared with run 14's detailed route and with clock-tree trials,
so its minutes are long.

Synthesis and placement
=======================

The gates replace hold multiplexers, so the netlist shrinks.

=============================== =============== ===============
Figure                          Release 1.0     Run 15
=============================== =============== ===============
Synthesized cells               135,093         127,420
Synthesized area (um2)          26,068          25,438
Clock gates                     23              167
core_clk registers gated        20.3%           97.6%
repair_design at placement      41 min (run 14) 48 s
=============================== =============== ===============

The long repair at placement in release 1.0 buffered the enables of the
hold multiplexers (``in_valid`` and the divide's arrival bits drove hundreds
of select pins); with the gates each of those enables drives a few gate
pins.

The scan stitch first stopped (``synchronizer stage
config_regs/pending_cfg[0]$_DFF_P_ has no second stage``): the pending
configuration set now loads on a gated clock with no hold multiplexer, so
its D pins come straight from the ring's hold set, and the stitch took each
bit for a synchronizer's first stage. Those flops capture held data under
the qualified crossing; ``flow/scan_stitch.tcl`` now lets them pair with
nothing and keeps them off chain ends (4 synchronizer pairs, 265 capture
flops).

Clock tree and global route
===========================

The stock tree built one top-level tree of only 483 sinks (the gates and
the few ungated registers) and a subtree beneath each gate, and balanced
them coarsely. The figures of the clock tree stage and of global route are
given in the table below, against release 1.0 on the same flow (run 14).

==================================== ================ ================
Figure                               Run 14 (1.0)     Run 15
==================================== ================ ================
Clock buffers, dummy loads, delay    2,490, 1,984, 4  2,679, 1,896, 33
Gated group means at SS (ps)         not measured     440 to 545
Ungated registers at SS (ps)         not measured     496 mean
Hold endpoints before tree repair    6,765            9,673
Hold buffers in the database, tree   5,869            8,354 (RSZ-0064)
Worst hold after the tree's repair   n/a              -53.5 ps
Global route overflow                0                0
Setup after global route (ps)        +0.14            -449.2 (63 endpoints)
Hold after global route (ps)         +13.7            +11.0
Instances after global route         161,122          155,444
Global route stage (min)             61               50
==================================== ================ ================

The group means come from ``scripts/report_clock_arrivals.tcl`` on the tree
stage's database (placement estimate). Their spread of about 100 ps between
gated groups, which the stock tree's latency balance did not remove, is what
the hold repair met.

The worst setup path after global route (-449 ps) runs from
``output_stage/stage_full`` through its select buffers and three hold
buffers into ``output_stage/low_half/macro/wd_in[86]``. The post-tree hook
hangs each SRAM clock pin on the leaf net of the nearest ungated register,
as in release 1.0, but the SRAM's write data now comes from gated registers
whose clock arrives about 40 ps before that leaf, and the leaf is 42 ps of
wire from the pin. Hold repair after the tree therefore padded the write
data, and the select path, which shares those nets, lost setup.

Run 15 was then routed (detailed route with ``ROUTE_CORES=12`` after run
14's, by ORFS's stage targets so that the RTL merged since its synthesis
rebuilt nothing), for a power figure of the gated design on the stock tree.
Its detailed route was still running when this record was written (54,297
violations after the first iteration).
