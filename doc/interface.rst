=====================================
Gyula-SCU Interface
=====================================

1. Design
=========

Gyula-SCU has four functional interfaces and a scan interface. Vertices and
the index stream enter on the west edge, setup records leave for the
rasterizer on the north-facing edge of the notch, and the register ring, the
clocks, the resets and the scan ports sit on the south edge. The vertex, index
and rasterizer ports are timed on ``core_clk`` and the ring ports on
``ring_clk``, which is asynchronous to it.

Every input is captured in a register before any logic, except ``rast_credit``
and ``ring_in_valid``, which first pass the AND2 gate of their port register's
synchronous reset. Every output is driven straight from a register, so there is
no combinational path from one port to another. The ready outputs are
registered too, so the block must take any beat that is offered while its ready
is high.

The parameters that set the timing at the ports are repeated from the
specification in the table below.

============== ======= ======================================================
Parameter      Value   Meaning
============== ======= ======================================================
LANES          4       fused multiply-add lanes in the plane pipeline
INTERVAL       4       minimum spacing of two launches, core cycles
RAST_CREDITS   24      records that the rasterizer's receive buffer holds
LATENCY        62      last bank read to first beat, unclipped primitive
============== ======= ======================================================

2. Clocks and resets
====================

2.1 Clocks
----------

The clocks and the ports that each one times are listed in the table below.
In mode ``func`` both clocks run at their functional periods and ``scan_en``
is 0. In mode ``shift`` both run at 10 ns and ``scan_en`` is 1.

=========== ========== ========= ==============================================
Clock       Functional Shift     Ports timed on it
=========== ========== ========= ==============================================
core_clk    0.909 ns   10 ns     ``vtx_*``, ``idx_*``, ``rast_*``,
                                 ``scan_in[14:0]``, ``scan_out[14:0]``
ring_clk    4.0 ns     10 ns     ``ring_in_*``, ``ring_out_*``,
                                 ``scan_in[15]``, ``scan_out[15]``
=========== ========== ========= ==============================================

The minimum reset lengths, the reset outcomes of section 2.2 and the COMMIT
busy time of section 7.4 hold at the functional periods only.

A cycle of a clock runs from one rising edge to the next. An input is said to
be in cycle c when the block samples it at the rising edge that ends cycle c,
and an output is in cycle c when it changes after the edge that starts cycle
c. All cycle numbers in this document follow that rule.

2.2 Resets
----------

Each clock domain has an active-low reset pin. The pin may change at any time.
It enters a two-flop reset synchronizer, and the synchronized reset then acts
synchronously on the registers that hold state, so the domain's clock must run
while its reset is asserted. ``ring_rst_n`` also enters a synchronizer of its
own on ``core_clk``, through which it acts on the core's commit logic, so
``core_clk`` must run during a ring reset as well. The minimum lengths and the
effect of each reset are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 12 14 44 30

   * - Reset
     - Minimum length
     - Cleared
     - Kept
   * - core_rst_n
     - 16 ``core_clk`` cycles
     - Every pipeline valid bit, the index buffer and the unreleased index
       beats, the record buffer and a partly sent record, ``rast_valid``,
       ``idx_release``, ``vtx_ready`` and ``idx_ready`` (low), the active
       configuration (defaults), the pending set (empty), the acknowledge
       (low) and the credits (``RAST_CREDITS``).
     - Vertex bank contents, shadow registers, hold set, commit request and
       ring node.
   * - ring_rst_n
     - 8 ``ring_clk`` cycles
     - The ring node (idle, waiting for an idle input cycle),
       ``ring_out_valid``, the shadow registers (defaults of section 7.3), the
       commit request (low), the tag field of COMMIT (0), the core's pending
       set (empty) and the commit acknowledge (low).
     - Hold set, active configuration and the rest of the core.

The core minimum covers the synchronizer, the synchronous clear and the
rasterizer's link receiver, which is reset by the same pin and needs at least 8
cycles. The ring minimum covers the synchronizer, the clear, the rest of a
packet that was in flight when the reset began, and the fall of the commit
acknowledge.

``vtx_ready`` and ``idx_ready`` fall within four ``core_clk`` cycles after
``core_rst_n`` falls and rise within four cycles after it rises. A beat offered
while ready is low is not taken. A beat offered in the first cycle in which
ready is high again is taken. If ``core_rst_n`` is first low in cycle f,
``rast_valid`` is low from cycle f+3 and ``idx_release`` from cycle f+4, and
both stay low until the reset ends. ``ring_out_valid`` falls within four
``ring_clk`` cycles after ``ring_rst_n`` falls and stays low until the node
forwards again. A packet is performed when its header follows at least four
idle input cycles after ``ring_rst_n`` rises. A packet whose header comes
earlier is performed or dropped whole.

The two resets may be asserted and released in any order and with any
overlap. The outcome of each reset, alone and together, is given in the table
below.

===================================================== ========================================================
Case                                                  Outcome
===================================================== ========================================================
``core_rst_n`` alone                                  The core clears as listed above. The ring goes on
                                                      reading and writing the shadow registers and starting
                                                      commits. A commit started during the reset waits, with
                                                      ``COMMIT`` busy, and is taken after the core leaves
                                                      reset.
``core_rst_n`` during a commit handshake              The pending set is emptied. If the request is still high
                                                      when the core leaves reset, the core takes the hold set
                                                      again, so one commit may be taken twice. A commit that
                                                      the core had acknowledged before the reset is lost with
                                                      the pending set. Software repeats, with the same tag,
                                                      the commit of every flagged header that it sends again
                                                      after the reset.
``ring_rst_n`` alone                                  The ring node and shadow registers clear as listed
                                                      above. The core goes on drawing with its active
                                                      configuration and empties its pending set, so a commit
                                                      that it had taken but not yet applied is lost, and a
                                                      header with the flag that has not found it waits for a
                                                      new commit. If ``ring_rst_n`` is first low in
                                                      ``core_clk`` cycle p, a header with the flag whose wait
                                                      ends (section 5.4) by cycle p applies it.
``ring_rst_n`` during a commit handshake              The request falls, and a hold set that the core had
                                                      taken is emptied from the pending set with the rest.
                                                      ``COMMIT`` reads busy until the acknowledge has fallen,
                                                      within the minimum reset length. Software writes the
                                                      registers again and repeats the commit with the same
                                                      tag.
Both resets                                           Both domains clear as listed above, and the hold set
                                                      keeps its contents. Once both have ended, the request is
                                                      low and the pending set empty, unless software has
                                                      written ``COMMIT`` after the ring reset ended. That
                                                      commit is taken as in the row ``core_rst_n`` alone.
Vertex write in the cycles before ``vtx_ready`` falls Written. The write path has no reset, so a write taken
                                                      in the last cycle in which ``vtx_ready`` is high still
                                                      lands.
Index beat taken before the reset                     A beat whose ``idx_release`` pulse has not appeared is
                                                      discarded and not released. Any slot may be written
                                                      after the reset.
Record on the link at the reset                       The beats stop. The rasterizer's receiver, reset by the
                                                      same pin, discards the partial record.
``rast_credit`` during core reset                     Ignored while ``core_rst_n`` is low, from the cycle in
                                                      which the pin falls. The count restarts at
                                                      ``RAST_CREDITS``.
Ring flit during ring reset                           Neither decoded nor forwarded (section 7.2).
===================================================== ========================================================

3. Ports
========

3.1 Port list
-------------

The ports are listed by interface in the table below. The column "In reset"
gives the value of an output, or the treatment of an input, while the logic
behind the port is in reset.

=============== ===== === ======== =========== ==============================================
Port            Width Dir Clock    In reset    Function
=============== ===== === ======== =========== ==============================================
core_clk        1     in           runs        core clock
ring_clk        1     in           runs        ring clock
core_rst_n      1     in  none     asserted    core reset, active low
ring_rst_n      1     in  none     asserted    ring reset, active low
vtx_valid       1     in  core_clk ignored     vertex write offered
vtx_ready       1     out core_clk 0           vertex write taken, high outside core reset
vtx_index       10    in  core_clk ignored     vertex slot, 0 to 1023
vtx_data        128   in  core_clk ignored     clip-space vertex (section 4)
idx_valid       1     in  core_clk ignored     index-stream beat offered
idx_ready       1     out core_clk 0           index-stream beat taken
idx_data        64    in  core_clk ignored     index beat or draw header (section 5.1)
idx_release     1     out core_clk 0           read of one index beat has issued
                                               (section 5.2)
rast_valid      1     out core_clk 0           record beat valid
rast_data       160   out core_clk undefined   record beat (section 6.1)
rast_credit     1     in  core_clk ignored     one pulse returns space for one record
ring_in_valid   1     in  ring_clk ignored     ring flit valid
ring_in_data    16    in  ring_clk ignored     ring flit (section 7.1)
ring_out_valid  1     out ring_clk 0           ring flit valid
ring_out_data   16    out ring_clk undefined   ring flit
scan_en         1     in  none     any         scan shift enable and clock-gate test enable
scan_in         16    in  shift    any         scan chain inputs, chain k on bit k
scan_out        16    out shift    any         scan chain outputs, chain k on bit k
=============== ===== === ======== =========== ==============================================

``rast_data`` and ``ring_out_data`` carry no meaning while their valid is low.
The block has 440 pins besides the supplies.

3.2 Port timing
---------------

The external delays of each interface are given in the table below. An input
delay is the time after the clock edge at which the input is valid at the pin.
An output delay is the time that the receiver needs before the next clock
edge. Both count from the mean arrival of the clock at the port registers of
the interface. Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and each output
drives 5 fF.

=================================== ============= =========== ============
Ports                               Clock         Input delay Output delay
=================================== ============= =========== ============
``vtx_*``                           ``core_clk``  364 ps      364 ps
``idx_*``                           ``core_clk``  500 ps      500 ps
``rast_*``                          ``core_clk``  318 ps      318 ps
``ring_in_*``                       ``ring_clk``  2.0 ns
``ring_out_*``                      ``ring_clk``              2.0 ns
``scan_in``, ``scan_out``           shift, 10 ns  3.0 ns      3.0 ns
=================================== ============= =========== ============

The reset pins are asynchronous and have no budget. ``scan_en`` is constant
within each timing mode, so it has no budget either. The resets are held high
during shift. In functional mode ``scan_out`` carries no data and is read by
nobody; it settles within 7 ns of the clock, the window that shift mode
leaves it.

3.3 Transfers
-------------

A transfer on ``vtx_`` or ``idx_`` takes place in each cycle in which valid
and ready are both high. A source may raise valid in any cycle and may drop or
change a beat that has not been taken, because the block keeps no record of
offers. The block takes no beat while ready is low, and it does not lower
ready in reaction to an offer in the same cycle.

4. Vertex write port
====================

The vertex stage writes one clip-space vertex per transfer into one of 1,024
slots. The layout of ``vtx_data`` is given in the table below. Each field is
IEEE binary32, stored as written, and any bit pattern is accepted.

=========== ======= ======================
Bits        Field   Meaning
=========== ======= ======================
31:0        x       clip-space x
63:32       y       clip-space y
95:64       z       clip-space z
127:96      w       clip-space w
=========== ======= ======================

A write taken in cycle c is written to bank ``vtx_index[1:0]`` at row
``vtx_index[9:2]`` in cycle c+2. The port takes a write in any cycle outside
core reset. A write has priority at its bank, so a vertex read that would use
the same bank in that cycle waits for the next cycle in which no write claims
the bank. Because the port does not stall, a read can wait for as long as
writes keep claiming its bank.

A write taken in the same cycle as an index beat, or earlier, is seen by the
read of that beat's vertex. A slot named by an accepted index beat must not be
written before that beat's ``idx_release`` pulse. A write taken in the cycle of
the pulse or later is safe.

5. Index stream
===============

5.1 Beats
---------

Each beat on ``idx_data`` is an index beat or a draw header, selected by bits
63:62. Bits not listed in the table below are ignored.

============ ========= ==========================================================
Kind         Bits      Field
============ ========= ==========================================================
index        63:62 = 0 beat kind
..           10        restart, which ends the current strip, fan or partial
                       primitive. Bits 9:0 are then ignored.
..           9:0       vertex slot
header       63:62 = 1 beat kind
..           2:0       topology (table below)
..           8         new configuration, which applies the pending set before
                       this draw
..           12:9      configuration tag expected in the pending set
other        63:62 = 2 taken and ignored. No read, no release, no position.
             or 3
============ ========= ==========================================================

The topology codes are given in the table below. Positions count the index
beats (restarts excluded) since the last header or restart. A header or a
restart discards a partial primitive, so strip parity and the fan's first
vertex start again after either.

==== ================= ===========================================
Code Topology          Primitive n uses positions
==== ================= ===========================================
0    point list        n
1    line list         2n, 2n+1
2    line strip        n, n+1
3    triangle list     3n, 3n+1, 3n+2
4    triangle strip    n, n+1, n+2 for even n, and n+1, n, n+2
                       for odd n
5    triangle fan      0, n+1, n+2
6, 7 none              no primitive. Beats are read and released.
==== ================= ===========================================

Index beats taken after core reset and before the first header are assembled
as a point list with the default configuration.

5.2 Reads and release
---------------------

Every index beat causes exactly one bank read, and reads issue one at a time
in the order in which their beats were taken. A vertex that a strip or a fan
uses again is kept in the assembler and not read again. ``idx_release`` is
high for one cycle in the cycle after each read issues, so the pulses come in
acceptance order, one for each index beat. Restarts, headers and other kinds
give no pulse.

The read of the vertex that completes a primitive is its last read, and the
cycle in which it issues is the primitive's launch. The assembler issues a
last read only when all of the conditions below hold in that cycle, so a
primitive does not wait between its last read and its launch.

* At least ``INTERVAL`` cycles have passed since the previous launch.
* The clip engine is not holding the assembler for a split primitive.
* The credits in hand cover the primitive's reservation (section 6.4).
* The link will be free when the primitive's first record reaches it.
* No vertex write claims the bank in that cycle.

A read that does not complete a primitive issues as soon as its bank is free
and the reads ahead of it have issued. A beat taken in cycle c issues its read
in cycle c+3 at the earliest.

5.3 Latency and launch spacing
------------------------------

A primitive is unclipped when none of its vertices has z below zero. A
negative denormal z reads as -0, and neither -0 nor a NaN is below zero. The
first beat of a drawn unclipped primitive is driven exactly ``LATENCY`` cycles
after its launch. At the ports, if the completing index beat's ``idx_release`` pulse is
in cycle p, ``rast_valid`` for that record's first beat is in cycle
p + ``LATENCY`` - 1, which is p + 61. The latency does not depend on credit
stalls, bank conflicts or the records ahead.

The minimum spacing of a launch after the previous one is given in the table
below, for primitives that are not split. The spacing follows from the link
booking of the specification, which reserves four cycles of link time for
each record that a primitive can write unsplit.

=========================================== ===================
Previous primitive                          Next launch after
=========================================== ===================
triangle in fill mode, line, point          4 cycles
triangle in line or point mode              12 cycles
=========================================== ===================

A primitive with some but not all vertices behind the near plane is split or
shortened by the clip engine, which holds the assembler until the last part
has left. No primitive launches in between, so records stay in primitive
order. A split primitive has no fixed latency.

5.4 Configuration at draw headers
---------------------------------

A header with the new-configuration flag first waits until each primitive
launched earlier has left the expander, so records of the previous draw all
reach the link before any record of the new draw. No read of a later beat
issues during the wait. The index buffer holds four beats, the header
included, so ``idx_ready`` is low from the cycle after the fourth of them is
taken until the wait ends. While the buffer holds three beats and takes none,
``idx_ready`` is high in every other cycle. The outcome at the header depends
on the pending set, as given in the table below.

========= ==================== ================================================
Flag      Pending set          Outcome
========= ==================== ================================================
0         any                  The draw starts with the active set. The pending
                               set and the header's tag are left alone.
1         empty                The assembler waits, with no time-out, until the
                               core takes a commit.
1         tag equal to header  The pending set becomes the active set and the
                               draw starts.
1         tag differs          The pending set is discarded and the wait goes
                               on. A commit waiting in the hold set is taken
                               from the next cycle.
========= ==================== ================================================

The wait of a header that finds its tag ends in cycle e, the latest of the
cycles given in the table below. The read of a later beat taken by cycle e+3
issues in cycle e+6 if its bank is free and, for a last read, the launch
conditions of section 5.2 hold.

============================================= =============================
Event                                         Cycle
============================================= =============================
header taken in cycle c                       c+3
last primitive before it launched in cycle L  L + ``LATENCY`` + 1 for an
                                              unsplit primitive
commit with its tag taken in cycle t          t, or t+1 after a discard in
                                              cycle t-1
============================================= =============================

Commits must be made in the order of the headers that name them. A tag may
carry new values once a header with the flag and another tag has been applied
after the header that applied its last commit, because a copy taken twice
across a core reset (section 2.2) cannot be told apart from the original.

6. Rasterizer link
==================

6.1 Beats
---------

A record leaves as four beats in consecutive cycles, each with ``rast_valid``
high. Records leave in primitive order, and ``rast_valid`` may be low between
records. The fields of a beat are given in the table below.

============ ======== ========================================
Bits         Field    Meaning
============ ======== ========================================
127:0        payload  record bits 128b+127 to 128b
129:128      beat     b, 0 to 3
159:130      zero     always 0
============ ======== ========================================

6.2 Record
----------

The 512-bit record is laid out as in the table below. Coordinates are 24-bit
two's-complement values in 16.8 format, edge terms 25-bit and the area 51-bit
two's-complement values. The
plane fields are IEEE binary32. Reserved bits are zero.

========= ======== ===== ===================================================
Bits      Field    Width Meaning
========= ======== ===== ===================================================
23:0      x0       24    vertex 0, 16.8
47:24     y0       24    vertex 0, 16.8
72:48     a0       25    Y0 - Y1
97:73     b0       25    X1 - X0
122:98    a1       25    Y1 - Y2
147:123   b1       25    X2 - X1
172:148   a2       25    Y2 - Y0
197:173   b2       25    X0 - X2
248:198   area     51    twice the signed area, dx1 x dy2 - dx2 x dy1
                         (specification, section 7.2), in units of 2^-16
                         square pixels
250:249   kind     2     0 triangle, 1 line, 2 point
252:251   element  2     edge or vertex that the record draws
253       back     1     the triangle is back-facing
254       expanded 1     written by the polygon-mode expander
255       reserved 1     0
287:256   z0       32    depth of vertex 0
319:288   dzdx     32    depth gradient in x
351:320   dzdy     32    depth gradient in y
383:352   q0       32    1/w of vertex 0
415:384   dqdx     32    1/w gradient in x
447:416   dqdy     32    1/w gradient in y
511:448   reserved 64    0
========= ======== ===== ===================================================

6.3 Records of each primitive
-----------------------------

The records that a drawn primitive writes are given in the table below. A
culled or rejected primitive writes none. Records of one primitive leave in
increasing element order and carry the coefficients and planes of their
triangle, or of the virtual triangle of a native line or point.

============ ============ ===== ======================== ======== ==================
Primitive    Polygon mode Kind  Elements                 Expanded Back
============ ============ ===== ======================== ======== ==================
triangle     fill         0     0                        0        1 if back-facing
triangle     line         1     each edge k not masked   1        1 if back-facing
triangle     point        2     each vertex k not masked 1        1 if back-facing
native line  any          1     0                        0        0
native point any          2     0                        0        0
============ ============ ===== ======================== ======== ==================

Edge k runs from vertex k to vertex k+1 (mod 3). A triangle with one vertex
behind the near plane leaves as a pair of parts, and the pair shares one cull
and facing decision taken from the sum of the two areas. The records of a
drawn pair are given in the table below.

============ ============================ ====================================
Polygon mode First part (P, B, C)         Second part (P, C, Q)
============ ============================ ====================================
fill         one record                   one record
line         edges 0 and 1                edges 1 and 2
point        vertices 0, 1 and 2          vertex 2
============ ============================ ====================================

In fill and line mode a part with zero area writes no record, and in line mode
the other part then also draws its diagonal (edge 2 of the first part or edge
0 of the second). In point mode a part with zero area still draws its
vertices, with the planes of the line from its vertex 0 to its vertex 1, or
to its vertex 2 where those two are equal, or zero gradients where all three
are equal. The records of the first part leave before those of the second. A
triangle with two vertices behind leaves as one triangle and writes records as
an unsplit triangle does.

6.4 Credits
-----------

The block holds ``RAST_CREDITS`` credits after core reset. A launch takes the
primitive's reservation from the credits in hand. The reservation covers the
worst case, a split, because the z of the last vertex is not known before its
read. The reservations are given in the table below.

================= ======== ==================
Primitive         Reserved Records if unsplit
================= ======== ==================
triangle, fill    2        1
triangle, line    4        3
triangle, point   4        3
line              1        1
point             1        1
================= ======== ==================

The block returns the surplus of an unsplit primitive at the clip, the whole
reservation of a primitive that is rejected or culled, and each reserved record
that the expander does not write. The rasterizer returns one credit, as a
one-cycle pulse on ``rast_credit``, for each record that it frees. It may
return credits in consecutive cycles. A record's credit may be returned from
the cycle of its last beat, and must not wait for a later record. A pulse in
cycle c is counted in cycle c+1 and can first be used by a launch in cycle c+2.
Returns that meet a launch in one cycle are all counted, and the launch sees
the count before them.

The number of records sent and not yet returned does not exceed
``RAST_CREDITS``. The rasterizer must not return more credits than records it
has received. At the full fill rate a record's credit is in use for 67 cycles
from launch to the last beat's cycle plus two, and the split worst case holds
one more credit for each of the two newest launches. The full rate therefore
holds when the rasterizer pulses ``rast_credit`` within 20 cycles after a
record's last beat. A later return lowers the rate
but does not change the latency.

7. Register ring
================

7.1 Flits and packets
---------------------

The ring is a 16-bit daisy chain through the units of the chip. A packet is a
header flit followed by two data flits in consecutive valid cycles, and packets
are separated by at least one idle cycle. The first data flit carries bits
15:0 of the register and the second bits 31:16. The header flit is laid out as
in the table below.

======= ========== ==============================================
Bits    Field      Meaning
======= ========== ==============================================
15:10   hop        nodes left to pass before the target
9       operation  1 write, 0 read
8:4     ignored    forwarded as received
3:0     address    register address (section 7.3)
======= ========== ==============================================

7.2 Node behaviour
------------------

The node has an input register, a node stage and an output register, so a
flit taken at ``ring_in`` in cycle r leaves on ``ring_out`` in cycle r+3, and
idle cycles are kept. A node forwards every header with its hop count decremented modulo 64.
The node that receives a hop count of zero performs the packet. A write takes
effect after the second data flit, and a read replaces the two data flits with
the register's value. Every other packet passes with its data unchanged. The
treatment of irregular input is given in the table below.

================================================================== ===========================================
Input                                                              Outcome
================================================================== ===========================================
header with hop 0                                                  performed here, forwarded with hop 63
packet cut short by an idle cycle                                  performed by no node and forwarded as
                                                                   received, apart from the hop count
fourth consecutive flit and later ones                             forwarded and ignored until an idle cycle
flit while the synchronized ring reset is asserted                 neither decoded nor forwarded
flits after the ring reset ends, before the first idle input cycle neither decoded nor forwarded, so the tail
                                                                   of a packet that straddles the release is
                                                                   dropped
read of address 9 to 14                                            returns zero
write to address 9 to 14                                           ignored
================================================================== ===========================================

A read sees all writes performed by an earlier packet. Reads return the
shadow registers, not the configuration that the core is using.

7.3 Registers
-------------

The ring writes 32-bit shadow registers, listed in the table below with their
values after ring reset. Each is copied to the core only by a commit.

======= ============ ============= ============ =============================================
Address Name         Reset         Access       Contents
======= ============ ============= ============ =============================================
0       MODE         0x00000000    read, write  fields in the table below
1       VP_XSCALE    0x3F800000    read, write  viewport scale x, binary32 (1.0)
2       VP_YSCALE    0x3F800000    read, write  viewport scale y, binary32 (1.0)
3       VP_XOFF      0x00000000    read, write  viewport offset x, binary32 (0.0)
4       VP_YOFF      0x00000000    read, write  viewport offset y, binary32 (0.0)
5       Z_SCALE      0x3F800000    read, write  depth range scale, binary32 (1.0)
6       Z_OFF        0x00000000    read, write  depth range offset, binary32 (0.0)
7       GUARD_X      0x3F800000    read, write  guard band x as a multiple of w (1.0)
8       GUARD_Y      0x3F800000    read, write  guard band y as a multiple of w (1.0)
9 to 14 none         0x00000000    read         zero, writes ignored
15      COMMIT       0x00000000    read, write  fields in the table below
======= ============ ============= ============ =============================================

The binary32 registers hold any bit pattern as written. The fields of MODE and
COMMIT are given in the table below. Bits 31:5 of MODE have no effect and read
back as written. Bits of COMMIT that are not listed read as zero.

========= ====== ===================================================================
Register  Bits   Field
========= ====== ===================================================================
MODE      0      cull front faces
MODE      1      cull back faces
MODE      2      ``front_cw``, clockwise triangles are front-facing
MODE      4:3    polygon mode, 0 fill, 1 line, 2 point, 3 acts as fill
COMMIT    3:0    write, tag of the commit that the write starts
COMMIT    0      read, busy
COMMIT    7:4    read, tag of the last commit that was started
========= ====== ===================================================================

7.4 Commit
----------

A write to COMMIT while it is not busy copies all shadow registers and the tag
into the hold set in that ring cycle and raises the request. COMMIT then reads
busy until the core has acknowledged and the acknowledge has fallen again. With
the pending set empty and both clocks at their functional periods, COMMIT reads
idle again at most 6 ``ring_clk`` cycles after the write, counted from the
write's header to the header of the packet that reads COMMIT or writes it
again. Such a packet whose header comes 4 or 5 cycles after the write's still
sees COMMIT busy. The core takes the hold set into its pending set when the
pending set is empty, so a commit made while the pending set is full stays busy
until a header with the new-configuration flag empties it. Ring writes go to
the shadow registers at all times, and the hold set changes only at the start
of a commit.

8. Scan
=======

The design is full scan with 16 chains, and the scan ports are used only in
mode ``shift``. Chains 0 to 14 hold the core flops and are balanced within one
flop, and chain 15 holds the ring flops, so no chain crosses clocks. The ASAP7
scan flop has only an inverted output, so a chain inverts the data that it
carries. The length and polarity of each chain are fixed when the chains are
stitched and are listed with the netlist. ``scan_en`` also drives the test
enable of the clock gates.

9. Simultaneous requests
========================

Where two requests can meet on one address or resource, the outcome is given
in the table below. The cases that involve a reset are in section 2.2.

+------------------------------------------+--------------------------------------------------------------+
| Case                                     | Outcome                                                      |
+==========================================+==============================================================+
| vertex write and vertex read on one      | The write goes first. The read waits for the next cycle in   |
| bank in one cycle                        | which no write claims the bank and returns the contents      |
|                                          | after the write.                                             |
+------------------------------------------+--------------------------------------------------------------+
| index beat naming a slot written in the  | The read of that beat sees the new vertex.                   |
| same cycle                               |                                                              |
+------------------------------------------+--------------------------------------------------------------+
| two writes to one slot                   | The later write wins.                                        |
+------------------------------------------+--------------------------------------------------------------+
| two index beats naming one slot          | Both read the same vertex, one read each.                    |
+------------------------------------------+--------------------------------------------------------------+
| slot written before the ``idx_release``  | Not allowed. The primitive that uses the slot gets the old   |
| pulse of a beat that names it            | or the new vertex. No other record and no port is affected.  |
+------------------------------------------+--------------------------------------------------------------+
| slot written after the pulse while a     | Safe. The strip or fan keeps its own copy of the vertex.     |
| strip or fan still uses the vertex       |                                                              |
+------------------------------------------+--------------------------------------------------------------+
| commit while busy                        | Ignored. The tag field keeps the tag of the commit in        |
|                                          | progress, so software can see that the write was ignored.    |
+------------------------------------------+--------------------------------------------------------------+
| two commits in one draw                  | The first fills the pending set and the handshake goes idle. |
|                                          | The second waits in the hold set, with COMMIT busy, until a  |
|                                          | header with the flag empties the pending set. Each is        |
|                                          | applied at the header that names its tag, and a header       |
|                                          | that names the second tag discards the first.                |
+------------------------------------------+--------------------------------------------------------------+
| ring write in the first packet after a   | Written to the shadow register. The commit in progress keeps |
| commit                                   | the values copied at the commit.                             |
+------------------------------------------+--------------------------------------------------------------+
| header tag differs from the pending set  | The pending set is discarded and the wait goes on            |
|                                          | (section 5.4).                                               |
+------------------------------------------+--------------------------------------------------------------+
| pending set moved to the active set      | The move comes first. The core takes the hold set from the   |
| while a commit waits                     | next cycle.                                                  |
+------------------------------------------+--------------------------------------------------------------+
| credit returned in the launch cycle      | Counted. A pulse in cycle c is first used by a launch        |
|                                          | in cycle c+2, so a launch in cycle c or c+1 sees the         |
|                                          | count before the pulse.                                      |
+------------------------------------------+--------------------------------------------------------------+
| credit pulse and internal returns in     | All are counted in that cycle.                               |
| one cycle                                |                                                              |
+------------------------------------------+--------------------------------------------------------------+
| more credits returned than records       | Not allowed. The outcome is not specified.                   |
| received                                 |                                                              |
+------------------------------------------+--------------------------------------------------------------+
| ring packet during ring reset            | Neither decoded nor forwarded, and the node waits for an     |
|                                          | idle input cycle after the reset (section 7.2).              |
+------------------------------------------+--------------------------------------------------------------+
| ring packet during core reset            | Performed as usual. A commit that it starts is taken after   |
|                                          | the core leaves reset.                                       |
+------------------------------------------+--------------------------------------------------------------+
| ring write and commit copy in one cycle  | Cannot meet. The copy is the effect of a COMMIT write, and   |
|                                          | a node performs one packet at a time.                        |
+------------------------------------------+--------------------------------------------------------------+
