=====================================================
Run 15T: a designed core_clk tree
=====================================================

Run 15T tries the designed tree (``flow/clock_tree.tcl`` and
``flow/clock_balance.tcl``, ``SCU_CLOCK_TREE=designed``) three times on one
placement, release 1.0's as run 14 rebuilt it (``3_place.odb``), against the
stock tree that run 14 built on the same placement. Each try ran the clock
tree stage with ``NUM_CORES=4``; the stock tree and try 3 also ran global
route. Figures are from ``flow/clock_report.tcl``, one corner a session, on
the placement estimate with clock wires on M5 and the flow SDC. Clock power
is the ``Clock`` group of a vectorless ``report_power`` at TT, in which the
clocks toggle every cycle and other nets take the tool's default activity,
so only that group compares with the workload. The excerpts are
``runs/excerpts/run15T_cts_stage.txt``, ``run15T_grt_stage.txt``,
``run15T_repair.txt`` and ``run15T_tree.txt``.

The tries
=========

Try 1 put the hub at the notch's inner corner (124, 124 um), built region
taps from it, and let the tree builder make everything below the taps. Below
each tap it chose clusters of about ten sinks, a four-level tree and dummy
loads, as the stock tree does, so buffers, dummies and power hardly moved,
and the trunk on top made every path deeper.

Try 2 built its own leaves and mid buffers below the taps, which halved the
clock power and removed every dummy load. With the hub at the corner the
branch into the southeast arm turned back south and was the longest, so every
other region was padded up to it. Plain bisection also left a leaf in the
west-edge column that clocked port registers 83 ps after the mean, past the
sign-off port-skew bound, and SRAM clock pins on the nearest register leaf
arrived up to 126 ps late.

Try 3 moved the hub to the point whose longest way to a branch end is least
(110.3, 93.4 um: toward the notch corner from the entry but short of it),
limited each leaf to 30 um and each mid group to 80 um, and made the SRAM
clock pins sinks of their regions. Each clock gate is moved to the centre of
its registers with its own root buffer and leaves, and the post-tree balance
pads early regions, moves each gate to the tree net that leads its registers
by the right delay and pads the gates.

The figures at the clock tree stage are given in the table below.

==================================== ================ ================ ================ ================
Figure                               Stock            Try 1            Try 2            Try 3
==================================== ================ ================ ================ ================
Mean insertion at SS (min to max)    462.7 (415-500)  458.6 (433-514)  431.0 (399-520)  410.5 (346-456)
Mean insertion at FF (min to max)    278.2 (253-308)  288.6 (273-336)  272.3 (252-341)  257.8 (213-300)
Gated groups against ungated, SS     -47.5 to -16.0   -2.4 to +13.8    -14.3 to +0.1    -24.1 to +1.2
Port registers against mean, SS      -6.0 to +36.9    -9.1 to +25.8    -7.1 to +83.3    -11.9 to +22.7
OCV between the arms, SS             37.0 to 43.6     43.1 to 45.2     39.2 to 41.2     38.6 to 41.3
Clock buffers, dummy loads           2,419, 1,913     2,412, 1,793     1,385, 0         1,523, 0
Levels                               8 to 11          9 to 14          8 to 16          7 to 12
Clock power at TT (mW)               26.6             26.2             13.6             13.9
Setup before repair, WNS (ps)        -39.2            -54.1            -65.1            -55.1
Setup after repair, SS check (ps)    +1.02            -0.50            -2.50            -1.55
Hold buffers in the database         5,869            6,558            5,516            5,201
==================================== ================ ================ ================ ================

At global route (stock and try 3 only), both met setup after the stage's
repair (+0.16 and +0.10 ps in the log) and hold after it (+15.00 and
+15.01 ps); try 3 needed 1,816 hold buffers in that stage against 848, for
1,430 hold endpoints against 802, and the cause of the difference was not
found. Try 3's clock power stays 13.9 mW against 26.6.

What it decided
===============

Try 3 halves the clock power of the stock tree on the same placement and
drops its 1,913 dummy loads, which switch every cycle, with setup met after
global route. It does not improve the OCV between the arms, and it needs
more hold buffers. The designed tree joins the flow as
``SCU_CLOCK_TREE=designed``, with the stock tree still the default until a
run with the designed tree passes sign-off. Run 16 takes it with the gated
RTL.

Not run: detailed route, extraction and sign-off with the designed tree,
and its clock-pin slew at TT. On the designed tries the chain head
``plane/lane3/g_multiply.multiply/product_3[45]`` kept -28.6 to -60 ps of
hold after the tree stage's repair (its port delay counts from a
mean-arrival reference pin, where no reconvergence credit applies) and was
only repaired at global route. One gated group read -24 ps against its
target after detailed placement, because the balance runs before the pads
are legalized.
