Design review
=============

The plan was reviewed against the requirements before design work began, and again when the
specification was written. Each row is a case that broke the plan, its severity, the change that
fixed it, and the testbench run or flow run that covers it. Run names are the testbench's plusargs
(``test=NAME``). Rows R1 to R10 come from the first review, S1 to S6 from the second, and D1 to D6
from writing the specification and the model. Rows M1 to M9 are counterexamples of the Murphi
models of the retry protocol and pipeline. Rows B1 to B4 come from stepping B's ECO on the routed
base and its held pick. Rows P1 to P3 are defects seen at the ports after layout whose fixes changed
the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The staging loop was four cycles (accept, lookup register, header, grant, registered ready),
       so one class got ``STAGE_DEPTH``/4 flits per cycle.
     - high
     - The lookup is issued from ``ce_dest`` in the acceptance cycle, the entry is taken at
       acceptance and ``ce_ready`` is computed from the next cycle's grant, so the loop is two
       cycles.
     - ``one_class`` (one class alone at ``STAGE_DEPTH``/2, one-flit packets at full rate)
   * - R2
     - An ack's stale check needed the single-port tracker macro, which every new packet writes,
       and the ack stream has no ready.
     - high
     - Each slot's destination and sequence number sit in flops; the macro is read only to replay.
     - ``retry`` (back-to-back one-flit packets with an ack every cycle)
   * - R3
     - Two packets to one destination on different classes arrive out of order, and a receiver
       that accepts strictly in order nacks the second.
     - high
     - The receiver accepts within a window of 128, delivers in order and re-acks duplicates.
     - Murphi message model; ``retry`` (cross-class reordering)
   * - R4
     - A late ack for an earlier use of a reused slot retired the new packet, which was then
       never replayed.
     - high
     - An ack retires a slot only when its sequence number and tile match the slot's flops.
     - ``retry`` (slot reuse); Murphi message model
   * - R5
     - Both weight-stream stages gated by ``wsi_valid`` repeated the last beat of a burst.
     - high
     - Stage 1 is gated by ``wsi_valid`` and stage 2 by stage 1's valid flop.
     - ``weights`` (bursts of 1, 2 and 3 beats)
   * - R6
     - A new flit's log write and a granted replay's read fell on one single-port buffer in one
       cycle.
     - medium
     - The next replay flit is prefetched into flops in a cycle with no write to that log.
     - ``retry`` (a replay waiting while its class sends new packets)
   * - R7
     - A core reset in mid-packet cut the packet on the link and reset credits while the router
       still held flits.
     - high
     - ``rst_n`` also resets the router's input and the compute engine's sender; software drains
       before a reset.
     - ``resets`` (reset in mid-traffic; drain, reset, traffic)
   * - R8
     - Clearing the fault map and sequence table at every core reset lost known faults and
       restarted every receiver's sequence at 0.
     - high
     - Both tables survive a core reset; INIT clears them once after power-up; a search runs after
       every core reset.
     - ``resets`` (notice, reset, traffic across the faulty link; sequence continues)
   * - R9
     - After an APB reset alone the core loaded reset values or kept its configuration depending
       on how many writes the register had seen.
     - medium
     - The core follows the toggle without copying while the APB reset is asserted, and copies in
       cycle 0 after its own reset.
     - ``resets`` (odd and even writes to TILE before each reset alone)
   * - R10
     - The fault map sat between the macro rows and the weight-stream band crossed the retransmit
       buffers.
     - medium
     - The band lies between the two macro rows; the fault map and queue move into the spine.
     - Floorplan check at every placement and on the detail-routed database of run ``route11``
       (band from y = 86.2 to 156.7 um, no macro in it); global routing of runs ``route2``,
       ``route4``, ``route5`` and ``route11`` with no overflow, in the band or elsewhere (detailed
       routing of ``route11`` is not clean: 10,176 violations after two iterations)
   * - S1
     - With packet 0 lost and later packets acked, the cap of 128 outstanding packets never acts,
       and packet 128 falls outside the receiver's window.
     - high
     - A new head is eligible only while its span index is within 128 of the oldest outstanding
       packet (span counters G and T).
     - ``retry`` (span rule reached with one packet lost)
   * - S2
     - A class's log filled by one lost packet stalls the class in the middle of the next packet,
       and the replay can only start at a packet boundary.
     - high
     - A new head needs four free log entries.
     - ``retry`` (log-full case)
   * - S3
     - A route bit error delivers a packet to the wrong tile with a correct CRC.
     - high
     - The destination tile number enters the CRC without being sent.
     - ``retry`` (misdelivered packet fails the check)
   * - S4
     - A neighbour first reached by a parent whose route needs an eighth segment was written as
       unreachable although a short route exists.
     - medium
     - The search is breadth-first by segment count and a walk passes over tiles of the level it
       builds, so every tile with a route of at most seven segments is reached with one of the
       fewest segments; only tiles unreached at the end keep the invalid header.
     - ``recompute`` (three failed links, source (0,0))
   * - S5
     - An asynchronously asserted reset can reach a macro's address flops and its write enable on
       different edges.
     - high
     - The core reset is asserted and released synchronously through two flops and a third,
       copied stage; the minimum reset length includes them.
     - ``resets`` (reset in each cycle of a notice write); structure of the reset synchronizer
   * - S6
     - Fault notices that arrive during a core reset were discarded, so the kept map went stale.
     - high
     - The notice receiver, FIFO and writer run through a core reset and are initialised by INIT.
     - ``resets`` (notice during a core reset)
   * - D1
     - A staging entry released by a grant could take a new flit at the same edge, before the flit
       mux read the granted one in the next cycle.
     - high
     - Each class has ``STAGE_DEPTH`` + 1 physical entries; ``ce_ready`` still counts
       ``STAGE_DEPTH``.
     - ``one_class`` and ``workload`` (full staging at full rate)
   * - D2
     - A head that waits through 256 commits sees its old epoch again and is granted with a stale
       route.
     - medium
     - Every commit clears every staged present flag, so no epoch comparison spans commits.
     - ``recompute`` (head held without credit across commits)
   * - D3
     - After an abandonment the receiver waits for the abandoned sequence number forever.
     - high
     - The next new packet to that destination carries the sync bit, which resets the receiver's
       expected number.
     - Murphi message model; ``retry`` (retry limit)
   * - D4
     - A storm of notices at one per cycle outruns the fault map, which takes two cycles per notice.
     - medium
     - A 16-entry FIFO absorbs bursts; an overflow is counted and flagged for software.
     - ``recompute`` (notice storm)
   * - D5
     - A faulted mesh can fill the 128-tile search queue.
     - medium
     - A level that overflows the queue takes its parents by a scan of the per-tile level flags;
       the worst search is 8,529 cycles.
     - ``recompute`` (full queue)
   * - D6
     - Leaving scan shift for functional mode leaves shifted data in every register, including the
       handshakes between the clocks.
     - medium
     - ``scan_en`` and ``test_mode`` change only while ``rst_n`` and ``apb_presetn`` are both low,
       and both resets are then held for their minimum length.
     - Scan shift simulation of every chain; functional runs hold both pins at 0
   * - M1
     - An abandoned chain ran forward from the failed packet only. An older packet to the same
       destination, still being replayed, arrived after the sync packet, was taken for a duplicate
       and acked, and was lost without a report.
     - high
     - Abandonment retires every outstanding packet to the destination, and no new head goes to it
       until the sync packet is acknowledged.
     - Murphi message model; ``retry`` (two classes to one destination at retry limit 1)
   * - M2
     - A stale copy of a sync packet, arriving a window later, reset the receiver and delivered a
       payload twice.
     - high
     - The sync bit acts only for a sequence number inside the receiver's window.
     - Murphi message model
   * - M3
     - A sync packet discarded packets that the receiver held and had already acked.
     - high
     - A sync packet first delivers, in order, the held packets below its number.
     - Murphi message model
   * - M4
     - A lost sync packet was replayed without the sync bit, so the receiver stayed stuck at the gap.
     - high
     - Each slot keeps its sync bit, and a replay carries it.
     - Murphi message model; ``retry`` (sync packet lost once)
   * - M5
     - A trigger and the replay list's exit in one cycle let a new head overtake the replay.
     - medium
     - A trigger in the same cycle keeps the destination in the list.
     - Murphi pipeline model; ``retry`` (nack of the only outstanding packet with a head waiting)
   * - M6
     - A slot acked in the cycle after its replay's head was released while its body was still to
       be sent, so new flits could overwrite the body in the log.
     - high
     - A slot is not released while its replay is past the head.
     - Murphi pipeline model; ``retry`` (two-flit replay acked after its head)
   * - M7
     - A whole window of packets to one destination was lost and abandoned, which put the next sync
       packet one past the receiver's window, so it was taken for a duplicate.
     - high
     - The span limit is 127, one less than the window.
     - Murphi message model; ``retry`` (span rule peaks at 127)
   * - M8
     - Sync packets abandoned one after another walk the sequence number out of the receiver's
       window, and the next one is acked and lost without a report.
     - medium
     - Each resync entry keeps a distance, loaded with the span gap G - T when an abandonment takes
       it and increased by each new head to its destination. A head to a PENDING destination at a
       distance of 128 or more is dropped and counted in DROPPED, and the abandonment that leaves
       the entry there sets RESYNC_LOST.
     - Murphi message model (which fails with the drop one packet later); ``resync_floor``
   * - M9
     - A replayed head was granted in the cycle its slot was acked, and its body was then sent from a
       released slot.
     - high
     - A replayed head is eligible only while its slot is valid and waiting.
     - Murphi pipeline model
   * - B1
     - Stepping B's guard as first specified granted a replayed flit whenever the armed guard found one
       eligible in the same cycle, which put the replay engines' next state on every new-packet grant;
       the ECO's patched grant registers missed by about 130 ps at global routing.
     - high
     - The guard holds a cycle only for a replay engine that was in READY and not granted in the cycle
       before, so its select is built from flops and the ECO adds one gate at each steered register.
     - stepping B bench (``guard``); run eco_b3 for the first rule, the new rule's ECO not yet run
   * - B2
     - A rule that held a cycle when a replayed flit was eligible in the cycle before never held the
       cycle after a new tail, so a replayed head behind back-to-back multi-flit packets of its class
       could wait without bound.
     - high
     - Not taken. The rule of B1 judges eligibility, apart from READY, in the held cycle itself.
     - worked through on paper only, not reproduced in a run
   * - B3
     - The held picks took the replay pick, which the lookup's arbitration reaches through the
       engines' next state, so the ECO's copy of them put the patched grant registers at -380.1 ps
       after global routing on route20.
     - high
     - A held cycle looks only at engines that were in READY in the cycle before. A replayed flit
       needs its engine to stay in READY and a body flit must have been its class's front in the
       cycle before, so every value under the select reads flops and terms that settle early.
     - stepping B bench (``guard``, ``retry``, ``workload``); the ECO not yet run with this rule
   * - P1
     - A notice written to a tile that the running search had marked restarted the search without
       limit. With one notice for a far tile every 3,000 cycles, about 3,000 cycles into each search
       of 4,400, no search committed, so after a core reset no flit was granted.
     - high
     - A restart is allowed only in the 2,048 cycles after a request's first start, and notices
       start only while the request's notice budget allows them (P3), so a request commits within
       11,999 cycles whatever the notices (Castine-INJ interface, Path recompute).
     - ``recompute`` (commit under notices every 3,000 cycles and under one every two cycles)
   * - P2
     - The first bound on notices let a request take 256 notices from its first start to its
       commit. A whole fault map sent after INIT at one notice per two cycles stopped at the 256th,
       about 520 cycles into a search of thousands, and 752 of 1,024 notices were lost.
     - high
     - Notices are bounded by the map time that the request can still give them (P3), not by a
       count from the first start.
     - ``recompute`` (a whole map after INIT at one notice per two cycles, none lost)
   * - P3
     - The second bound let a request take notices without limit in its 2,048-cycle restart window
       and then at most 704 until its commit, whatever part of the window it had used. A whole fault
       map sent 2,100 cycles after a first start without restart, at one notice per two cycles, lost
       304 notices, and 51 tiles kept a wrong status in the fault map.
     - high
     - A notice budget is loaded at every start with 3,470 less the cycles since the request's
       first start and loses 2 for each notice, so a notice waits for the commit only where taking
       it could make the commit come 12,000 or more cycles after the first start.
     - ``recompute`` (a whole map from 2,100 cycles after a first start, none lost, and 1,000
       notices after a restart at 1,600 cycles, 49 lost as the budget gives)
   * - B4
     - The replay age flops recorded an entry to READY only for an eligible engine. An engine whose
       head's slot was retired in its entry cycle kept the order of an earlier stay, and a held cycle
       went to its class's body flit ahead of an older engine's replayed head.
     - medium
     - The age flops record every entry to READY (``replay_entering``). The base replay pick never
       grants such an engine, so its traces do not change.
     - stepping B bench (``guard``, the held cycle after an engine enters READY with its slot
       retired)
