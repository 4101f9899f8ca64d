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
       and the hold set has no reset (sections 2.3 and 9.1).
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

3. Review of the clock gating
=============================

Release 1.1 clocks the floating-point units, the divide, the clip's hold set
and split engine, the edge stage, the plane and its lanes, the configuration
sets, the expander, the output stage and the transfer registers through
``scu_clock_gate``, each gate on the valid or load of the stage that it feeds.
The change was worked through the RTL case by case against release 1.0, which
it must match bit for bit at every port. The gating comparison
(``tests/gating/run.sh``) runs the block testbench on a top that holds both
designs, connects the gated one to the testbench and compares every output port
of the two in every cycle of both clocks. It ran all twelve tests at seeds 1
to 41 (492 runs) with no mismatch. A copy of the RTL whose divide stage
enables close one cycle early failed it in both tests that were run. The cases
are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 31 26

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - Launches at ``INTERVAL`` and gaps of 1, 2, 3 and more cycles behind a
       single primitive, in every gated unit. The three vertices of a
       primitive use the divide lane in three consecutive cycles, so each
       divide stage opens on ``in_valid`` or one of the next two arrival
       bits, and ``hold_next`` takes ``hold_last`` again in the third cycle.
       The plane's difference delay shifts only in cycles that carry
       differences, so its taps hold the values that a free shift would hold
       at each lane issue. No fault was found.
     - none
     - Not needed.
     - Gating comparison with ``spacing``, ``workload`` and ``stalls``. At
       seed 1 alone these gave 2,827 launches at spacing 4, 129 at 5, 100 at
       6, 62 at 7 and 1,173 at 8 or more.
   * - G2
     - A near-plane split holds the assembler for the whole split while
       primitives wait behind it. The engine's operand registers run while
       it is active and every run loads them at step 0. The multiply-add
       advances only on issued steps, and every read of its result (the
       reciprocal operand, the stash and the interpolation input) falls on an
       issued step. The sequential reciprocal now steps once more in the
       cycle that loads its result, and nothing reads the recurrence again
       before the next start reloads it. No fault was found.
     - none
     - Not needed.
     - Gating comparison with ``clip`` and ``polygon``, split pairs in every
       polygon mode under a stalled link.
   * - G3
     - The rasterizer withholds credits so that launches wait, for a few
       cycles at random and for 800 to 1,200 cycles at a time. Nothing in
       the gated units can stall, so a wait only widens the gaps of G1. No
       fault was found.
     - none
     - Not needed.
     - Gating comparison with ``credit_hold`` and ``stalls``.
   * - G4
     - ``core_rst_n`` alone with the ring running, and ``ring_rst_n`` alone
       with the core running, both in mid-traffic, each followed by an access
       in the first cycle after the reset ends. Gated registers without a
       reset keep stale values after a core reset, and each is loaded again
       before its first read because its gate follows the same valid as the
       read. The active configuration set is the only gated register with a
       synchronous reset, and its enable contains the reset.
     - none
     - Not needed.
     - Gating comparison with ``reset_mid``, ``reset_min`` and ``ring``, and
       the four-state reset simulation, which passed on 6d7ad1b. The reset in
       the enable was read in the flattened RTL.
   * - G5
     - Scan shift with every functional enable low. All 167 clock gates take
       ``scan_en`` on their test enable, in the flattened RTL and in the
       synthesized netlist of run 15 (6d7ad1b), so shift clocks every gated
       register.
     - none
     - Not needed.
     - Netlist reading only. The scan shift simulation through the chains
       of the new netlist was not run.
   * - G6
     - A new configuration applied at a draw header, since the divide's copy
       of the viewport and guard band (``cfg_q``) now loads only as a
       primitive enters. The assembler applies a pending set only after
       ``LATENCY`` cycles without a launch, a busy clip or a split hold
       (section 5.4). A primitive leaves the divide in fewer cycles, so none
       is inside it when the active set changes. The first primitive of the
       new draw is launched after the settle cycles that follow the apply and
       enters the divide at least six cycles later, where it reloads the copy
       from the new active set. No fault was found.
     - none
     - Not needed.
     - Gating comparison with ``config``, two commits during one long draw
       and records checked against each draw's configuration.
   * - G7
     - In the synthesized netlist of run 15 (6d7ad1b), 12 of the 167 gate
       enables pass through two logic levels from their flops (buffers and
       inverters not counted): the divide side-queue slots 3 to 7, the plane's
       difference delay registers 0, 1, 4 and 5, and the plane side slots
       1, 3 and 5, which release 1.0 already had. The other 155 come
       straight from a flop or through one gate. No flop in an enable cone
       drives more than 7 sinks there.
     - minor
     - Fixed. The two side-slot write pointers are one-hot, so each slot
       enable is ``in_valid`` and one flop, and the difference delay takes its
       enables from a line of six flops that holds each OR a cycle ahead. A
       new synthesis has 0 of 167 enables at two levels.
     - Reading of the synthesized netlist after the fix. Locked testbench,
       coverage and mutants, and the gating comparison at seeds 1 and 2, all
       passed on it. Fanout after placement was not measured for this change.
