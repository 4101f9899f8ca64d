=====================================
Gyula-SCU Design Review
=====================================

1. Review of the plan
=====================

The plan was reviewed before any design work against the requirements alone.
Each finding below was shown with a concrete failing case, the plan was
corrected for each one, and no requirement was eased. A serious finding
breaks a function or a target, and a minor one costs margin or effort.

The last column names the testbench run that covers the case, by its
``+test`` name, or the flow run or script that does. Results are kept in the
run records. The findings are listed in the table below, with section numbers
of the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 31 26

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Fill mode with back-face culling on a closed mesh. Each triangle
       reserved a record at launch and a culled one wrote none. Reservations
       came back only when records left, so the count ran out after a run of
       culled triangles and the assembler stopped for good.
     - serious
     - Each primitive carries its reservation down the datapath. A reject or
       a cull returns all of it, and the expander returns what it does not
       write (sections 6.1 and 8.2).
     - ``cull``, with more than 64 culled triangles in a row followed by
       near-plane and guard-band rejects, checking that traffic goes on and
       that every record matches the model.
   * - 2
     - With few link credits and a rasterizer that held a credit for 100
       cycles, the assembler kept issuing against buffer room. An unclipped
       triangle reached the link about 140 cycles after its bank read, and the
       backlog did not drain while traffic lasted.
     - serious
     - Credits are taken at launch for each record that the primitive can
       write, and a launch waits until the link will be free when its first
       record arrives. ``RAST_CREDITS`` covers the credit loop at full rate
       (sections 5.4 and 8.2, and row B1).
     - ``stalls``, with random credit stalls, measuring the latency of every
       unclipped primitive and failing on any value but ``LATENCY``.
   * - 3
     - A vertex write deferred a read by one cycle, so triangle B launched
       five cycles after triangle A, and both claimed all four lanes in the
       same cycles. Spacings of 4 and then 6 failed the same way, and nothing
       after the assembler can stall to recover.
     - serious
     - Lane k runs step k, and operation i of the step issues at t + 5k + i.
       A triangle holds each lane for four consecutive cycles, so any spacing
       of at least ``INTERVAL`` is free of conflicts. The area reciprocal has
       its own unit (section 8.1).
     - ``stalls``, with random vertex writes that collide with reads and
       random index bubbles, planes checked bit for bit. An assertion in the
       lanes fails when a lane takes two operations in one cycle.
   * - 4
     - During a long draw the host committed the state of the next two
       draws. The second commit overwrote the first in the single pending
       set, so the next draw ran with the wrong cull mode, and no register
       showed when a draw ended.
     - serious
     - The pending set has a full flag and is acknowledged only when empty.
       COMMIT reads busy, and a draw header carries a new-configuration flag
       at which the pending set is applied with the pipeline drained
       (sections 5.4 and 9.3).
     - ``config``, with two commits during one long draw and the records of
       each draw checked against that draw's configuration.
   * - 5
     - A triangle with one vertex behind the near plane became two. In line
       mode the expander drew the shared diagonal, and in point mode the
       shared vertices twice. It also wrote six records against three
       reserved, which overwrote unsent records in a nearly full buffer.
     - serious
     - Each part carries an edge mask and a vertex mask from the clip stage.
       The split worst case is reserved at launch, 2 records in fill mode and
       4 in line or point mode (sections 5.4 and 6.2).
     - ``clip``, with split triangles in line and point mode under a stalled
       link and records checked against the model, and ``polygon``.
   * - 6
     - A commit raised the request in ring cycle R0, and the next packet's
       write fell due in R3 while the request was still high. Shadow writes
       were forbidden then and the ring cannot stall, so the write was lost.
     - serious
     - Ring writes always go to the shadow registers. A commit copies them
       into a hold set, which drives the crossing and changes only while the
       handshake is idle (section 9.3).
     - ``config``, which writes a register in the first packet after each
       commit and reads it back.
   * - 7
     - Without a reset, a commit after power-up copied unknown viewport and
       guard-band values. With a reset to zero, a ring reset followed by a
       change of cull mode alone committed a zero viewport scale and culled
       every triangle.
     - serious
     - ``ring_rst_n`` returns the shadow registers to the core's defaults,
       and the hold set has no reset (sections 2.2 and 9.1).
     - ``reset_mid``, with a ring reset alone in mid-traffic followed by a
       partial rewrite and a commit, and the four-state reset simulation.
   * - 8
     - The core reset was asserted in the cycle that would raise the
       acknowledge. After reset the core waited for the request to fall while
       the ring waited for the acknowledge, so no later commit could pass.
     - serious
     - The core takes any request that it sees high with its pending set
       empty, also straight after reset. A second copy is harmless because
       the hold set cannot change while the request is high, and the tag
       check of row B4 discards it (section 9.3).
     - ``reset_min``, with the core reset asserted in each cycle of the
       handshake, each followed by a commit that must take effect.
   * - 9
     - A ring reset in the middle of a packet left the node decoding a data
       flit as a header. Separately, a native line or point had zero area,
       which gave an infinite area reciprocal and NaN planes.
     - serious
     - Packets are separated by an idle cycle, and after reset a node decodes
       nothing until it has seen one (section 9.2). Lines and points take
       virtual vertices, so their area is not zero. A line's planes hold its
       gradient along its major axis and a point's planes have zero gradients
       (section 7.2).
     - ``ring``, with a ring reset in each cycle of a packet, and
       ``topology``, with line and point lists checked bit for bit against
       the model.
   * - 10
     - Every four cycles the divide forms three reciprocals, nine products
       and nine multiply-adds. Six 24 by 24 arrays with their exponent logic
       and their pipeline flops come to between 11,700 and 18,000 cells,
       against an estimate of 9,000.
     - serious
     - The first synthesis counts each unit. ``LANES`` is then set to bring
       the total nearest 52,000 cells, a unit's planned size is corrected
       where its function needs more, and the outline follows the count.
     - Trial synthesis report with cells per unit, and the utilization
       script.
   * - 11
     - The budget subtracted about 330 ps of clock insertion from the 382 ps
       left after the index stream's 500 ps input delay, so ``idx_ready``
       would fail. Port budgets count from the mean clock arrival at the
       port registers, so insertion cancels. The real limit is that port
       registers at opposite ends of an edge must be clocked within the
       port-skew bound of that mean.
     - partly accepted
     - Port registers of each edge hang on clock branches balanced to the
       mean arrival.
     - Sign-off clocks check and routed timing.
   * - 12
     - The two distance stages sat between divide and edge, which are both in
       the southwest corner, while the longest hops run from the banks to the
       assembler and from the edge stage to the lanes.
     - minor
     - The stages go where the floorplan makes a hop longer than about
       120 um.
     - Placed timing of the bank-to-assembler and edge-to-lane paths.

2. Review of the revised architecture
=====================================

The changes that followed the first review were reviewed in the same way. The
cases are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 31 26

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - B1
     - The launch conditions were checked only after the last read, because
       the reservation depended on the z sign bits that the read returns. A
       triangle could then wait between its last read and its launch, so its
       latency from the read was not constant.
     - serious
     - Every launch condition, including the split worst-case reservation,
       is met before the last read issues, and that read is the launch. The
       surplus is returned at the clip. ``RAST_CREDITS`` was raised from 16
       to 24 to carry the extra credit in flight and a constant latency of
       62 cycles, with 20 cycles left for the rasterizer's return (sections
       5.4, 6.1 and 8.4).
     - ``stalls``, measuring the latency of every unclipped primitive under
       credit stalls and bank conflicts, and ``workload``, measuring the
       sustained interval.
   * - B2
     - The vertex stage must not overwrite a slot that an accepted index
       still names, but no port showed when a slot's read had issued, so the
       rule could not be followed.
     - serious
     - ``idx_release`` pulses once for each index beat after its read issues,
       in acceptance order. Vertices that a strip or fan uses again are kept
       in the assembler, so each beat is read once (section 5.3).
     - ``topology``, with slots rewritten from the cycle of their release
       on in strips and fans, and ``credit_hold``, which withholds credits for
       800 to 1,200 cycles while the vertex driver waits for releases.
   * - B3
     - Line mode with a split pair in which one part had zero area. That part
       was culled alone, and the other part's diagonal was masked, so a whole
       side of the visible quadrilateral was lost.
     - serious
     - The pair's cull and facing decision is taken from the sum of the two
       areas. A part with zero area writes no record, and in line mode the
       other part then draws its diagonal (section 7.3).
     - ``clip``, with split pairs that have a zero-area part in each polygon
       mode, and ``polygon``.
   * - B4
     - A reset of one domain during a commit could leave the commit taken
       once, twice or not at all, and software could not tell which. A copy
       taken twice could then be applied to the wrong draw.
     - serious
     - COMMIT carries a tag, and the draw header names the tag that it
       expects. A pending set with another tag is discarded. Software repeats
       an uncertain commit with the same tag (sections 5.4 and 9.3).
     - ``reset_min``, with each reset in each cycle of the handshake followed by
       a repeated commit, and ``config``.
   * - B5
     - A ring node leaving reset in the middle of a packet forwarded the
       packet's tail, which the next node decoded as a header and performed.
     - serious
     - After reset a node forwards nothing until an idle input cycle. The
       flits of a packet are consecutive, and a packet cut short by an idle
       cycle is performed by no node (section 9.2).
     - ``ring``, with the ring reset released in each cycle of a packet.
   * - B6
     - With three lanes the 16 operations of a triangle need six cycles, and
       no static schedule is free of conflicts at all launch spacings of six
       cycles or more.
     - minor
     - The built value is ``LANES = 4``, whose schedule is free of conflicts
       at any spacing of at least ``INTERVAL``. ``LANES = 3`` would need
       launches on multiples of six cycles, which is recorded here as the
       rule for that value. It is not built.
     - The lane assertion in all testbench runs at ``LANES = 4``. No run
       covers ``LANES = 3``.
