=====================================
Gyula-SCU Primitive Setup Unit
=====================================

1. Design
=========

Gyula-SCU is the primitive setup and cull unit of one graphics cluster. It
stores post-transform vertices, assembles them into triangles, lines and points
against an index stream, clips and culls them, and sends one 512-bit setup
record to the rasterizer for every primitive that survives. It is hardened as
one flat ASAP7 macro, ``gyula_scu``, and runs at 1.1 GHz (0.909 ns) at the SS
corner (0.63 V, 100 C).

In fill mode the unit sustains one triangle every ``INTERVAL`` core cycles,
where ``INTERVAL = ceil(16 / LANES)``. With the built value ``LANES = 4`` the
interval is 4 cycles. An unclipped primitive reaches its first output beat a
constant ``LATENCY = 62`` cycles after the cycle that issues its last
vertex-bank read.

The sizing parameters are given in the table below.

============== ======= ===================================================
Parameter      Value   Meaning
============== ======= ===================================================
LANES          4       fused multiply-add lanes in the plane pipeline
INTERVAL       4       minimum launch spacing, cycles
RAST_CREDITS   24      records that the rasterizer's receive buffer holds
LATENCY        62      last bank read to first beat, unclipped primitive
============== ======= ===================================================

2. Clocks and resets
====================

2.1 Clocks
----------

The two clocks are asynchronous to each other in functional mode.

=========== ============ ========== ===============================================
Clock       Functional   Shift      Contents
=========== ============ ========== ===============================================
core_clk    0.909 ns     10 ns      everything except the ring node
ring_clk    4.0 ns       10 ns      ring node, shadow registers, commit source
=========== ============ ========== ===============================================

Mode ``func`` holds ``scan_en`` at 0. Mode ``shift`` holds ``scan_en`` at 1 and
runs both clocks at 10 ns.

2.2 Clock gating
----------------

Every pipeline register that carries data is clocked through a clock gate
(``scu_clock_gate`` on ``ICGx1_ASAP7_75t_R``). The gate's enable is the valid
of the stage that loads the register, so a register is clocked only in a cycle
that brings it a new operation. Each floating-point unit has one gate for each
of its stages, and its caller drives the stage enables from its own valid
delay line. Registers that hold state or have a reset (valid bits, pointers,
counters, control) stay on the free clock, except the active configuration,
whose gate also opens on reset. The core_clk registers are behind the gates in
the proportions given in the table below (synthesis of run 17).

================ ======= =========== ========= ========
Unit             Gates   Registers   Gated     Share
================ ======= =========== ========= ========
divide           68      6,289       6,254     99.4%
plane and lanes  54      5,999       5,953     99.2%
clip             13      1,896       1,865     98.4%
edge             16      1,744       1,738     99.7%
output           3       1,043       1,026     98.4%
assembler        3       846         652       77.1%
top level        2       629         626       99.5%
vertex store     3       543         392       72.2%
config           2       530         526       99.2%
expander         3       460         451       98.0%
reset sync       0       2           0         0%
total            167     19,981      19,483    97.5%
================ ======= =========== ========= ========

The gate is a latch followed by an AND, so it sees its clock earlier than the
registers behind it by the insertion delay of its own subtree. Every enable is
therefore a register output or one gate from register outputs, and no register
drives more than 24 sinks, enables included. Every gate takes ``scan_en`` on
its test enable, so shift clocks every register whatever the enables hold. A
gated register holds its value in idle cycles, and no idle-cycle value reaches
a record, a port or a control decision, so every port behaves in every cycle
as it did with free-running registers.

2.3 Resets
----------

Each domain has an active-low reset pin that enters through a two-flop reset
synchronizer (``scu_reset_sync``) and then acts synchronously. Assertion and
release are both synchronous to the domain's clock, so the clock must run
during reset. Stage registers that hold no state have no reset. Both
synchronizer chains of the commit handshake are reset-free.

The ring pin also enters a second synchronizer, on ``core_clk``
(``ring_reset_core_sync``). While the core sees the ring reset through it, the
configuration takes no commit request and holds its pending set empty and its
acknowledge low. The ring domain clears the request within three ``ring_clk``
cycles after the pin falls, and the core's view ends two ``core_clk`` cycles
after the pin rises, so a request or hold set left from power-up is not taken.

The minimum lengths and the effect of each reset are given in the table below.

============ ================== ===================================================
Reset        Minimum length     Effect when asserted alone
============ ================== ===================================================
core_rst_n   16 core_clk cycles every valid bit of the pipeline cleared,
                                ``vtx_ready`` and ``idx_ready`` low, index buffer
                                emptied, active configuration back to defaults,
                                pending set empty, acknowledge low, credits back to
                                ``RAST_CREDITS``, record buffer emptied,
                                ``rast_valid`` low. Vertex banks keep their data.
ring_rst_n   8 ring_clk cycles  ring node idle and waiting for an idle input cycle,
                                shadow registers back to the defaults of section
                                9, commit request low, hold set kept. The core
                                empties its pending set, lowers its acknowledge
                                and keeps its active configuration.
============ ================== ===================================================

The core minimum covers two synchronizer cycles, one cycle for the synchronous
clear, and the rasterizer's link receiver, which is reset by the same pin and
must see at least 8 cycles. The ring minimum covers two synchronizer cycles, one
cycle for the clear, and three more so that a ring packet in flight when reset
starts has left the node. Both resets may be asserted together in any order.

``vtx_ready`` and ``idx_ready`` are low while the synchronized core reset is
asserted and rise within four ``core_clk`` cycles after ``core_rst_n`` rises.
A transfer offered while the ready signal is low is not taken, and one offered
in the first cycle in which ready is high is taken. A ring flit that
arrives while the synchronized ring reset is asserted is neither decoded nor
forwarded.

3. Ports
========

Every input is captured in a register before any logic, except ``rast_credit``
and ``ring_in_valid``, which first pass the AND2 gate of their port register's
synchronous reset. Every output is driven straight from a register. The ports
are listed by interface in the table below.

=================== ===== ====== ======================================================
Port                Width Dir    Function
=================== ===== ====== ======================================================
core_clk            1     in     core clock
ring_clk            1     in     ring clock
core_rst_n          1     in     core reset, active low, asynchronous
ring_rst_n          1     in     ring reset, active low, asynchronous
vtx_valid           1     in     vertex write offered
vtx_ready           1     out    vertex write taken; low only during core reset
vtx_index           10    in     vertex slot, 0 to 1023
vtx_data            128   in     {w, z, y, x}, FP32 each, x in bits 31:0
idx_valid           1     in     index-stream beat offered
idx_ready           1     out    index-stream beat taken
idx_data            64    in     index or draw-header beat (section 5.1)
idx_release         1     out    one pulse for each index beat whose vertex read
                                 has issued, in acceptance order (section 5.3)
rast_valid          1     out    beat valid
rast_data           160   out    record beat (section 8.3)
rast_credit         1     in     one pulse returns space for one record
ring_in_valid       1     in     ring flit valid
ring_in_data        16    in     ring flit
ring_out_valid      1     out    ring flit valid
ring_out_data       16    out    ring flit
scan_en             1     in     scan shift enable, also clock-gate test enable
scan_in             16    in     scan chain inputs
scan_out            16    out    scan chain outputs
=================== ===== ====== ======================================================

All ports but the ring and scan ports are timed on ``core_clk``. The ring ports
are timed on ``ring_clk``. A transfer on a valid/ready port takes place in a
cycle in which the registered ``valid`` and ``ready`` are both high at the
rising edge.

4. Number formats and arithmetic
================================

4.1 Floating point
------------------

Every floating-point value is IEEE 754 binary32. Every operation rounds to
nearest with ties to even and obeys the rules below, which the reference model
states bit for bit.

* A denormal input is read as a zero of the same sign.
* A result whose magnitude, after rounding to 24 significant bits with an
  unbounded exponent, is below 2^-126 is flushed to a zero of the sign of the
  exact result.
* A result that rounds above the largest finite value is an infinity.
* Every NaN result is the canonical NaN ``0x7FC00000``. A NaN operand, an
  infinity times a zero, and infinities of opposite sign added give NaN.
* An exact zero sum has the sign of ``+0`` except when both addends are
  negative zeros (the product counts as one addend).
* Negation flips the sign bit and never signals.
* Comparisons read denormals as zero, and every comparison with a NaN is
  false. ``|x|`` is x with its sign bit cleared.

4.2 Operations
--------------

The datapath uses the operations in the table below.

============= ===================================================================
Operation     Definition
============= ===================================================================
fma(a, b, c)  a x b + c with one rounding
mul(a, b)     fma(a, b, -0.0); equal to a rounded product
sub(a, b)     fma(a, 1.0, -b)
recip(a)      1/a rounded once; ±0 gives ±inf, ±inf gives ±0, NaN gives NaN
cvt(n, s)     the signed integer n times 2^-s, rounded to binary32
snap(f)       f x 256 rounded to an integer, ties to even, and saturated to
              [-2^23, 2^23 - 1]; NaN gives 0
============= ===================================================================

``recip`` is correctly rounded, so it is defined bit for bit by the rounding
rule together with the flush rule of 4.1 (1/a flushes for ``|a| > 2^126`` when
the rounded result is below 2^-126).

4.3 Fixed point
---------------

Window coordinates are 16.8 two's-complement values of 24 bits (range -32768
to 32767.996 pixels, step 1/256). Differences of two coordinates are 25-bit
two's-complement values. The area field holds twice the signed area,
dx1 x dy2 - dx2 x dy1 (section 7.2), in units of 2^-16 square pixels, as a
51-bit two's-complement value.

5. Vertex storage and assembly
==============================

5.1 Index stream
----------------

Each beat on ``idx_data`` is an index beat or a draw header, selected by bits
63:62. Beats with other kinds are taken and have no effect.

========= ========= ===========================================================
Kind      Bits      Field
========= ========= ===========================================================
index     63:62 = 0 beat kind
..        10        restart: ends the current strip, fan or partial primitive;
                    bits 9:0 are ignored
..        9:0       vertex slot
header    63:62 = 1 beat kind
..        2:0       topology (table below)
..        8         new configuration: apply the pending set before this draw
..        12:9      configuration tag expected in the pending set
========= ========= ===========================================================

Other bits are ignored. Beats of kinds 2 and 3 cause no read and no release
pulse. The topology codes are given in the table below; codes
6 and 7 assemble no primitive, and their index beats are taken and released.

==== ================= ===================================================
Code Topology          Primitive n uses
==== ================= ===================================================
0    point list        n
1    line list         (2n, 2n+1)
2    line strip        (n, n+1)
3    triangle list     (3n, 3n+1, 3n+2)
4    triangle strip    (n, n+1, n+2) for even n, (n+1, n, n+2) for odd n
5    triangle fan      (0, n+1, n+2)
==== ================= ===================================================

Positions count index beats since the draw header or the last restart. A
header or restart discards a partial primitive. Index beats taken after core reset
and before the first header use topology 0 and the default configuration.

5.2 Vertex writes
-----------------

A vertex write taken in cycle c is written to bank ``vtx_index[1:0]`` at row
``vtx_index[9:2]`` in cycle c+2. Each bank is a single-port
``fakeram_256x128``. A write has priority at its bank, so a read that would use
the same bank in the same cycle waits one cycle. A write taken in the same
cycle as an index beat, or earlier, is seen by the read of that beat's
vertex. A read waits for as long as writes claim its bank.

5.3 Reads and release
---------------------

Every index beat causes exactly one bank read. Vertices that a strip or fan
uses again are kept in the assembler, so they are not read again.
``idx_release`` pulses in the cycle after the read of an index beat's vertex
issues, once for each such beat and in acceptance order. Restart and header
beats give no pulse. After the pulse for a beat, the slot that it named may be
overwritten: a write taken in the cycle of the pulse or later is safe. Reads
issue in acceptance order. The vertex stage must not overwrite a slot that an
accepted index beat names before that beat's pulse.

5.4 Launch
----------

The read of the vertex that completes a primitive is its last read, and its
issue cycle is the primitive's launch. The assembler issues a last read only
when all of the conditions below hold in that cycle.

* At least ``INTERVAL`` cycles have passed since the previous launch.
* The clip engine is not holding the assembler.
* The link credits in hand cover the primitive's worst-case reservation
  (table below).
* The output link will be free when the primitive's first record reaches it:
  the link booking counter (section 8.2) is at most ``LATENCY``.
* No vertex write claims the bank in that cycle.

Reads that do not complete a primitive issue as soon as their bank is free.

================= ======== ==================
Primitive         Reserved Records if unsplit
================= ======== ==================
triangle, fill    2        1
triangle, line    4        3
triangle, point   4        3
line              1        1
point             1        1
================= ======== ==================

No later beat is read while a header waits. At a header with the
new-configuration flag the assembler first waits until
every primitive launched earlier has left the expander. It then waits for a
pending set (section 9.3). If the pending set's tag differs from the header's,
the pending set is discarded and the wait goes on. When the tags match, the
pending set becomes the active set and the draw starts.

6. Clip
=======

6.1 Near plane and reject
-------------------------

A vertex is behind the near plane when z < 0 (so -0, a negative denormal,
which reads as -0, and NaN are not behind). A
primitive whose vertices are all behind is rejected and its reservation is
returned. A primitive with no vertex behind passes in ``LAT_CLIP`` cycles, and
the surplus of its reservation over the unsplit count is returned in that
pass.

6.2 Split
---------

A primitive with some but not all vertices behind is split by the clip engine,
and no primitive launches after a split primitive until its last part has
left the clip stage. Each intersection point P on an edge from a front vertex F
to a behind vertex K is computed by the operations below, in this order.

::

   d   = sub(F.z, K.z)
   r   = recip(d)
   t   = mul(F.z, r)
   P.x = fma(t, sub(K.x, F.x), F.x)
   P.y = fma(t, sub(K.y, F.y), F.y)
   P.w = fma(t, sub(K.w, F.w), F.w)
   P.z = +0

For a triangle, rotate (v0, v1, v2) without changing the winding so that the
odd vertex comes first, and call the result (A, B, C).

Mask values are written with bit 2 first, so 100 masks edge 2 (C to A of the
part).

* One vertex behind (A): P lies on AB (F = B, K = A) and Q on CA (F = C,
  K = A). The visible quadrilateral P, B, C, Q leaves as a pair: the first
  part (P, B, C) with edge mask 100 and vertex mask 000, then the second part
  (P, C, Q) with edge mask 001 and vertex mask 011. The diagonal PC is masked
  in both.
* Two vertices behind (B and C, A in front): P lies on AB (F = A, K = B) and
  Q on CA (F = A, K = C). The triangle (A, P, Q) leaves as a whole primitive
  with no masks.

A line with one vertex behind is shortened to its intersection point, which
replaces the behind vertex. The engine issues parts at least ``INTERVAL``
cycles apart in fill mode and ``3 x INTERVAL`` apart in line and point mode.
When the first part leaves, the link booking counter is set to
``max(counter, LATENCY - 6) + 4 x reserved``, where 6 is the read,
assembler and clip latency (3 + 1 + 2). When the second part leaves, the
counter is set again to ``max(counter, LATENCY - 6) + 4 x n``, with n = 3 in
line and point mode and 1 in fill mode, because the second part may leave
later than the first part's records and draw up to three records. The first
part carries the whole reservation, and the second carries none.

7. Divide, edge and cull
========================

7.1 Divide
----------

For each vertex, with the active configuration:

::

   r = recip(w)                X = snap(fma(mul(x, r), vp_xscale, vp_xoff))
   q = r                       Y = snap(fma(mul(y, r), vp_yscale, vp_yoff))
                               Z = fma(mul(z, r), z_scale, z_off)

The guard-band test runs on the real clip-space vertices after the split (v0
of a point, v0 and v1 of a line, intersection points included). A
primitive is rejected when any vertex has ``!(w > 0)``, ``!(|mul(x, r)| <=
guard_x)`` or ``!(|mul(y, r)| <= guard_y)``, with r = recip(w) as above. The
test uses the projected products that the divide forms anyway, so it needs no
multiplier of its own. A rejected primitive is
marked and dropped at the expander.

7.2 Edge coefficients and area
------------------------------

With dx1 = X1 - X0, dy1 = Y1 - Y0, dx2 = X2 - X0 and dy2 = Y2 - Y0, the edge
stage forms ``area = dx1 x dy2 - dx2 x dy1`` exactly, and for each edge k from
vertex k to vertex k+1 (mod 3) the coefficients ``A_k = Y_k - Y_(k+1)`` and
``B_k = X_(k+1) - X_k``.

Lines and points use virtual vertices, so that the plane pipeline runs one
schedule for every kind. A line takes v2 = v0 + (0, 1) pixel when ``|dx1| >=
|dy1|`` and v2 = v0 + (1, 0) otherwise. A point takes v1 = v0 + (1, 0) and
v2 = v0 + (0, 1). A virtual vertex has the depth and 1/w of v0, and its coordinates wrap modulo
2^24 like any 16.8 value, so a line or point within one pixel of the range
limit gets wrong planes. The guard band is expected to keep snapped
coordinates well inside the range. The record's
coefficients and area are those of the virtual triangle.

7.3 Facing and cull
-------------------

A triangle is counter-clockwise when its area is positive. It is front-facing
when counter-clockwise and ``front_cw`` is 0, or clockwise and ``front_cw`` is
1. A triangle is culled when its area is zero, when it is front-facing and
bit 0 of ``cull_mode`` is set, or when it is back-facing and bit 1 is set. A
line is culled when its snapped end points are equal. A point is never culled.

The two parts of a split pair share one decision. The pair is rejected as a
whole when either part fails the guard band. Otherwise the decision is taken
from the sum of their areas: the pair is culled when the sum is zero, and its facing is that of the
sum. Within a drawn pair, a part with zero area writes no record in fill or
line mode, and in line mode the other part then also draws its diagonal. In
point mode a part with zero area still draws its unmasked vertices, with the
planes of the line from its v0 to its v1, or to its v2 where v1 equals v0, or
zero gradients where all three are equal. Such a part keeps its own
coordinates, coefficients and zero area in its records, and "v1 equals v0"
compares the snapped coordinates. Zero gradients come from the normal schedule
run on a point's virtual triangle, so finite depth gives zeros of either sign.
Both parts of a drawn pair carry the facing of the summed area in their back
bit.

Where one part has zero area, the drawn diagonal covers the lost side exactly
when the collinear vertex lies between the diagonal's ends. After snapping it
can lie just outside, and a piece of the outline up to a pixel long is then
not drawn.

8. Planes, records and output
=============================

8.1 Plane pipeline
------------------

The depth and 1/w planes are referenced to vertex 0, so the rasterizer
evaluates ``z = z0 + dzdx (x - x0) + dzdy (y - y0)``. With the pixel deltas
``dx1 = cvt(X1 - X0, 8)`` and so on, and ``ra = recip(cvt(area, 16))``, the 16
operations run in four steps. Operation i of step k issues on lane k at cycle
t + 5k + i, where t is the triangle's arrival at the lanes.

====== ======================= ======================= ======================= =======================
Step   i = 0                   i = 1                   i = 2                   i = 3
====== ======================= ======================= ======================= =======================
0      dz1 = sub(z1, z0)       dz2 = sub(z2, z0)       dq1 = sub(q1, q0)       dq2 = sub(q2, q0)
1      pz1 = mul(dz1, dx2)     pz2 = mul(dz2, dy1)     pq1 = mul(dq1, dx2)     pq2 = mul(dq2, dy1)
2      uz2 = fma(dz2, dx1,     uz1 = fma(dz1, dy2,     uq2 = fma(dq2, dx1,     uq1 = fma(dq1, dy2,
       -pz1)                   -pz2)                   -pq1)                   -pq2)
3      dzdy = mul(uz2, ra)     dzdx = mul(uz1, ra)     dqdy = mul(uq2, ra)     dqdx = mul(uq1, ra)
====== ======================= ======================= ======================= =======================

Operation i of each step uses only results of the step before with index i or
lower, or of any earlier step, so results are ready when needed. A lane holds one triangle for
four consecutive cycles, so any two launches at least ``INTERVAL`` cycles apart
never claim one lane in one cycle. This holds for ``LANES = 4``, the built
value. Three lanes would need launches on multiples of six cycles, with the
operations scheduled modulo six. The area reciprocal has its own unit, which
must deliver ``ra`` by cycle t + 15. The plane origins are ``z0`` and ``q0``
of vertex 0.

8.2 Expander and link booking
-----------------------------

In fill mode the expander writes one record (kind triangle) for each drawn
triangle. In line mode it writes one record (kind line, element k) for each
edge k whose mask bit is clear, and in point mode one record (kind point,
element k) for each vertex k whose mask bit is clear, in increasing k. Every
such record carries the triangle's coefficients and planes and has the
expanded bit set. Native lines and points write one record with element 0. Fill-mode records
have element 0 and the expanded bit clear, and lines and points have the back
bit clear.
The expander returns every reserved record that it does not write.

The link booking counter counts the cycles until the link has sent every
record booked so far. It decreases by one each cycle down to zero. A launch
sets it to ``LATENCY + 4 x (records if unsplit)``, and a split changes it as
section 6.2 says. Because a launch waits until the counter is at most
``LATENCY``, the record buffer is empty when an unclipped primitive's first
record arrives, and that record leaves at the constant latency.

8.3 Record and beats
--------------------

The 512-bit record is laid out as in the table below. Reserved bits are zero.

========== ======== ====================================================
Bits       Field    Meaning
========== ======== ====================================================
23:0       x0       vertex 0, 16.8
47:24      y0       vertex 0, 16.8
72:48      a0       Y0 - Y1
97:73      b0       X1 - X0
122:98     a1       Y1 - Y2
147:123    b1       X2 - X1
172:148    a2       Y2 - Y0
197:173    b2       X0 - X2
248:198    area     twice the signed area, dx1 x dy2 - dx2 x dy1 (section
                    7.2), in units of 2^-16 square pixels
250:249    kind     0 triangle, 1 line, 2 point
252:251    element  edge or vertex that the record draws
253        back     back-facing triangle
254        expanded written by the polygon-mode expander
255        \-       reserved
287:256    z0       FP32
319:288    dzdx     FP32
351:320    dzdy     FP32
383:352    q0       FP32, 1/w of vertex 0
415:384    dqdx     FP32
447:416    dqdy     FP32
511:448    \-       reserved
========== ======== ====================================================

A record leaves as four consecutive beats. Beat b (0 to 3) carries record bits
``128b+127:128b`` on ``rast_data[127:0]`` and b on ``rast_data[129:128]``;
``rast_data[159:130]`` is zero. ``rast_valid`` is high for each beat. Records
leave in primitive order.

8.4 Credits
-----------

The unit starts with ``RAST_CREDITS`` credits after core reset. A launch takes
its reservation from the credits in hand, and returns come back as section 6
and 8.2 say. Each ``rast_credit`` pulse adds one credit. A credit pulse in the
cycle of a launch is counted, and the launch sees the count before the pulse.
The rasterizer must not return more credits than records it has received.

9. Configuration and ring
=========================

9.1 Registers
-------------

The ring writes 32-bit shadow registers, listed in the table below with their
defaults. Addresses 9 to 14 read zero and ignore writes.

======= ============ ============ ===================================================
Address Name         Default      Meaning
======= ============ ============ ===================================================
0       MODE         0            1:0 cull mode, 2 front_cw, 4:3 polygon mode
                                  (3 acts as fill)
1       VP_XSCALE    1.0          viewport scale, x
2       VP_YSCALE    1.0          viewport scale, y
3       VP_XOFF      0.0          viewport offset, x
4       VP_YOFF      0.0          viewport offset, y
5       Z_SCALE      1.0          depth range scale
6       Z_OFF        0.0          depth range offset
7       GUARD_X      1.0          guard band, multiple of w
8       GUARD_Y      1.0          guard band, multiple of w
15      COMMIT       0            write: bits 3:0 are the tag, starts a commit;
                                  read: bit 0 busy, bits 7:4 tag of the last commit
======= ============ ============ ===================================================

9.2 Ring protocol
-----------------

A packet is a header flit followed by two data flits in consecutive valid
cycles, and packets are separated by at least one idle cycle. The header holds
the hop count in bits 15:10, the operation in bit 9 (1 write, 0 read) and the
register address in bits 3:0. The first data flit is the low half.

A flit leaves a node three ring cycles after it arrives (input register,
decode stage and output register), so that a cut read packet can still pass
unchanged. A node forwards every header, that of a cut packet too, with its
hop count decremented modulo 64. The node that receives a hop count of zero
performs the packet: a write takes effect after the second data flit, and a
read replaces the two data flits with the register's value. A packet cut short
by an idle cycle keeps its data flits as they arrived and is performed by no
node. A fourth consecutive flit, and every flit after it until an idle cycle,
is forwarded and ignored. After ring reset a node forwards and decodes nothing
until it has seen an idle input cycle after the synchronized reset falls.
MODE is stored and read back at 32 bits, and a polygon mode of 3 becomes fill
when the hold set is written. COMMIT reads busy while the request or the
synchronized acknowledge is high.

9.3 Commit handshake
--------------------

A write to COMMIT while the handshake is idle copies all shadow registers and
the tag into the hold set in that ring cycle and raises the request. A write to
COMMIT while busy is ignored. The hold set has no reset and changes only while
the handshake is idle. The core synchronizes the request and, when it sees it
high with the pending set empty, copies the hold set into the pending set and
raises the acknowledge. The ring lowers the request when it sees the
acknowledge, and the core lowers the acknowledge when it sees the request low.
COMMIT reads busy from the write until the synchronized acknowledge is low
again. A core fresh out of reset takes a request that is already high as a new
one, so a commit may be taken twice across a core reset. Software repeats a
commit whose fate a reset left uncertain with the same tag, and the tag check
of section 5.4 discards the extra copy.

10. Test
========

The design is full scan with 16 chains. Chains 0 to 14 hold the core flops,
balanced within one flop, and chain 15 holds the ring flops. The chains invert
because the ASAP7 scan flop has only an inverted output. Clock gates
(``scu_clock_gate``) take ``scan_en`` on their test enable. No chain ends on a
synchronizer's first stage.

11. Size
========

The planned sizes are corrected from the second full-size synthesis (run 02 of
the run records), as the table below gives. Counts include each unit's
arithmetic instances.

======================== ========= ======== ===================================
Unit                     Planned   Built    Main contents
======================== ========= ======== ===================================
scu_divide               9,000     46,415   1 reciprocal, 3 multipliers, 3 FMA,
                                            2 snap units, 23 stages
scu_plane and lanes      22,000    37,817   1 FMA, 1 adder, 2 multipliers,
                                            1 reciprocal, 6 sideband slots
scu_edge                 7,000     18,066   25 x 25 area products, 5 converters
scu_clip                 6,000     15,272   1 FMA, sequential reciprocal, engine
assembler and expander   6,000     7,274    assembler, expander, vertex store
output, ring, config     2,000     11,791   record staging, ring node, hold,
                                            pending and active sets
top level                          1,267    port registers
total                    52,000    137,914
======================== ========= ======== ===================================

The floating-point units set the size. A pipelined FMA maps to about 6,900
cells, a multiplier to about 3,600 and a correctly rounded reciprocal to about
6,250 in the kit's cells, each with 230 to 1,250 pipeline flops, and the
divide needs three FMAs and three multipliers to form nine products and nine
multiply-adds every four cycles. The flops of the kit have only an inverted
output, so most of the 20,649 flops bring an inverter too.

Lane 0's step multiplies by the constant 1.0, so it has a five-stage adder of
about 1,835 cells in place of an FMA (7,238 cells in run 08), with the FMA's
latency and rounding. The built counts above are run 02's and still count an
FMA there.

``LANES`` stays at 4. Three lanes give an interval of 6 cycles, which misses
the throughput target of 4, and a fifth lane would never be used by the
four-step schedule.

12. Floorplan
=============

The block is one flat macro on a notched outline: a square of side
b = 268.38 um with its northeast quarter (side b/2 = 134.19 um) removed. The
core keeps a margin of m = 2.16 um from every edge of the die. The outline is
sized from the second full-size synthesis: 17,692 um2 of cells, 1,505 um2
more once every flop is a scan flop, and 8,730 um2 of SRAMs need a core of
51,717 um2 at 54% utilization. The notched core,
(b - 2m)(b/2 - 2m) + (b/2 - 2m)(b/2), reaches that at b = 268.38 um, a whole
number of 0.54 um row pairs. The outline is frozen at these figures.

The table below gives the areas of the frozen outline.

=========================== ================ ==============
Figure                      Size (um)        Area (um2)
=========================== ================ ==============
bounding box                268.38 x 268.38  72,027.8
notched die                 L, arms 134.19   54,020.9
notched core (margin 2.16)  L, arms 129.87   51,720.7
=========================== ================ ==============

The four vertex banks stand along the north edge of the northwest arm as two
back-to-back pairs, pins facing the logic, and the two record buffers stand
against the east edge of the southeast arm, pins facing west. Ports are
placed by interface: vertex writes on the upper west edge, the index stream
on the lower west edge, the rasterizer link on the notch's north-facing edge,
and the ring, clocks, resets and scan on the south edge. ``core_clk`` enters
on the south edge below the square where the arms meet, and ``ring_clk``
beside the ring pins. Signals are routed on M2 to M7, and M8 and M9 carry the
power mesh, with the block's supply pins on M9.

13. Power grid
==============

M1 and M2 carry the followpin rails of every row (0.018 um wide, 0.54 um
pitch). Pairs of M5 straps (0.12 um) and M6 straps (0.288 um) at a 5.4 um
pitch join them to M7 straps (0.544 um, 21.6 um pitch), and M8 and M9 straps
(1.6 um, 21.6 um pitch) form the top mesh, whose M9 straps are the block's
supply pins (12 for VDD, 13 for VSS). The SRAMs' horizontal M4 supply bars are
crossed by M5 straps at a 2.7 um pitch that meet the M6 straps. The vias
between M6 and M7 and between M8 and M9 are given a cut pitch of 0.078 and
0.114 um, since the default arrays break the cut spacing rules. The static
IR-drop budget is 3% per rail; with ideal supplies on the M9 pins, the
sign-off run of run 12V reads 1.52% on VDD and 1.46% on VSS at TT, an
estimate because the SRAM views are typical only.

14. Implementation margins
==========================

The sign-off constraints carry the required uncertainty (27 ps for setup and
8 ps for hold) and 5% derates on cell and net delay (10% on the SRAMs, whose
views are typical only). The flow adds margins of its own, each derived from
a comparison of its estimate with sign-off on a routed layout, as the table
below gives.

============================== ========== ===============================================
Margin                         Value      Derivation
============================== ========== ===============================================
Layer capacitance, M2 to M7    0.81 to    fitted per layer to run 08's extraction (run
                               1.58 times 08L): the estimate then reads -75.9 ps against
                               the kit's  -68.1 ps extracted, and net capacitance above
                                          2 fF agrees within 0.1% in total
Hold repair                    15 ps      sign-off hold lies below the calibrated estimate
                                          by 13.9 ps at the 0.1st percentile of 20,655
                                          near-critical endpoints (21.7 ps worst, run 08H)
Slew and capacitance repair    20%        run 08's long nets carried 1.25 times the
                                          estimated capacitance (run 08R), and slew
                                          follows the load
Chain-head input delay (hold)  -35 ps     the flow's mean clock arrival stood 28.4 ps
                                          after sign-off's shift-mode reference at SS
                                          (run 09), rounded up for the fast corner
Threshold-swap ECO, setup      5 ps       repair on the layout's own extraction, which
                                          sign-off reproduced within 0.02 ps (run 08V3)
Threshold-swap ECO, hold guard 3 ps       a swapped cell on a hold path with less slack
                                          at its output is put back
Threshold-swap ECO, slew       none       drivers of pins over Liberty's 320 ps go to
                                          SLVT on the extraction that sign-off reads;
                                          run 12V's worst pin then stood at 319.6 ps
============================== ========== ===============================================
