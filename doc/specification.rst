Castine-INJ specification
=========================

Castine-INJ is the mesh injection port of one tile of a 32 x 32 wafer-scale inference array, one
flat block ``castine_inj`` in ASAP7 at 1.0 GHz. Its behaviour at the ports and registers is given
cycle by cycle in the Castine-INJ interface document, and the cycle-accurate model in ``model/``
follows that document. This document gives the structure that implements it: the units and their
pipeline, the memories, the clocks and resets, test, the floorplan and the power grid, with the sizes
and margins derived.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - unit
     - contents
   * - ``inj_ce_rx``
     - Takes flits from the compute-engine link into staging, frames packets per class, issues each
       head's lookup from the ``ce_dest`` pins and drives ``ce_ready`` from a select between two flops.
   * - ``inj_stage`` (x4)
     - One staging FIFO per class with ``STAGE_DEPTH`` + 1 physical entries, each with its head's
       header and present flag, and the two front candidates that the grant selects between.
   * - ``inj_lookup``
     - The eight path-table macros (sets A and B, banks 0 to 3 by ``dest[1:0]``), the bank
       arbitration (arrivals, stale heads and replays on the active set, the search on the shadow
       set) and the epoch and valid compare of each returning header.
   * - ``inj_grant``
     - The grant loop: credits, round robin, eligibility flops and the replay age order.
   * - ``inj_link_tx``
     - Flit mux, sequence table with forwarding, CRC-32 in two stages and the router-link output
       register.
   * - ``inj_retry``
     - Tracker slot flops and macros, retransmit logs, acks, nacks, timeouts, triggers, the replay
       and resync lists, the span counters and the four replay engines.
   * - ``inj_recompute``
     - Notice FIFO and fault-map writer, INIT, the breadth-first search with its queue macro and
       per-tile flags, epoch and commit.
   * - ``inj_ws_pipe``
     - The two weight-stream register stages and nothing else.
   * - ``inj_apb_regs``
     - The APB register file on ``apb_pclk`` and its crossings to the core.

Every SRAM, clock gate and synchronizer is instantiated through a wrapper (``inj_ram_*``,
``inj_regfile_*``, ``inj_clock_gate``, ``inj_sync2``, ``inj_reset_sync``).

Head-flit pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - work
   * - 0
     - The head is accepted and written into staging. Its lookup address goes from ``ce_dest`` to
       the active table's bank.
   * - 1
     - The header returns and is stored with the head. Its epoch and valid flags join the class's
       eligibility for the grant in cycle 2.
   * - 2
     - Grant. A new head's sequence-table read is issued from the registered destination.
   * - 3
     - Flit mux on the registered, replicated grant; the head's sequence number from the table,
       with the previous head's write forwarded; first CRC stage (the payload's contribution); log
       write of a new flit; the sequence number reaches the slot and the table.
   * - 4
     - Second CRC stage (prefix, sequence number and the class's running CRC).
   * - 5
     - The output register drives the router link.

A head therefore reaches the link 5 cycles after acceptance on an idle port, one cycle inside the
limit of 6. Body flits follow their head in the same class without a lookup.

The staging loop is two cycles: a flit accepted in cycle t can be granted in t+2, and
``ce_ready`` is computed from the grant of the cycle it applies to, so the entry released in t+2 can
take a flit in t+2. One entry gives a class one flit every other cycle, two give one per cycle.
Because the flit mux reads the granted entry one cycle after the grant, the entry that a grant
releases must not be written at the same edge, so each class holds one physical entry more than
``STAGE_DEPTH``.

A drain acts on acceptance alone. ``inj_ce_rx`` keeps its own copy of the drain flag, and both
``ce_ready`` flops of a class are cleared when that flag's next value is set and the class's next
accepted flit would be a head. ``ce_ready`` stays a select between two flops, and the drain does not
reach the grant loop. The new term depends on ``ce_valid`` through the class's framing position,
as the count term of the same flops already does, so the input path to these flops gains one gate.

The flit word of the entry at the write pointer is clocked in every cycle, whether a flit is
accepted or not, so its clock gate is enabled from the write pointer's flops alone. That entry holds
no flit that the class still needs at that edge, because a granted entry is read in the cycle after
its grant, which ends at the same edge. The entry's destination, head and last flags load only with
an accepted flit, on the ungated clock. An enable decoded from ``ce_valid`` and ``ce_tc`` reached the
far copies of the gate 294 ps late at SS once the clock tree was built (run route9), because the gate
is clocked about 170 ps ahead of its flops and the input budget is 400 ps.

Grant loop
----------

The grant depends on each class's credit count, the round-robin pointer and each front head's
eligibility, and updates all of them for the next cycle. The grant of cycle t is registered at the
end of cycle t-1. Its eligibility is split by the time at which each term is known.

Terms that are known a cycle ahead are held in flops, one for each outcome of the current grant of
the class. Each staging FIFO keeps two descriptions of its front in the cycle after next: one for
the case that the class is granted in the next cycle, and one for the case that it is not, which
already includes a drop in that cycle. Each holds the front's age, head flag, present flag, header
valid bit, destination and drop state, and whether its header returns in the next cycle. The
grant keeps two credit flags per class in the same way. The class's own grant register selects
between each pair at the start of the cycle.

The retry unit keeps its slot, log and span flags in the same way. Each is held in flops for every
change of its count in a cycle, the oldest slot's release and the span tail's valid flag are found a
cycle ahead, and the class's own grant picks the flag last. The terms that settle during the cycle
join after that select: the flags of a header that returns in the cycle, replay-list and resync-list
membership, and the retry unit's replay flags. The lookup compares the epoch and valid bit of every
macro's word before the set and bank select, so a returning header adds one flag per bank to the
loop and not its 64-bit mux. A body flit needs none of these terms. A head joins them in one gate
ahead of the arbiter, and ROUTES and INIT gate the early terms. The arbiter is a
round robin over the four new eligibilities from the pointer, with the replay pick behind it. Two
replay engines that are both eligible are both in READY in the next cycle, so the replay pick finds
their age order from flops. The age flops record every entry to READY (``replay_entering`` from the
retry unit), also that of an engine whose head's slot is retired in its entry cycle. Such an engine
is never eligible, but it is in READY for a cycle, and stepping B's held pick reads its age then.

The credit counters and the arbiter sit beside the south pins. The flit mux and every other wide
consumer take a registered copy of the grant, so the loop carries no large fanout.

The loop's placed slack at each restructuring step, and whether each step kept the port trace of
the model, are recorded in Grant-loop restructuring.

Lookup arbitration
------------------

Each bank of the active set takes one lookup per cycle, in the order given under Path lookup in the
interface document. ``inj_lookup`` keeps two terms of state per bank: ``refuse_arrival``, set when
the bank refused a stale head or a replay engine in the cycle before, and a 3-bit ``turn`` over
the eight stale and replay requesters. These 16 flops are reset with the compute-engine receiver.
The flag holds the arrival back and the turn serves the waiting requesters round robin, so a stale
front head or a replay engine has its lookup issued at most 8 cycles after it first asks, whatever
the arrivals do. Without the flag, one class's arrivals to a bank can keep a stale head of another
class or a replay engine waiting for as long as they last. Without the turn, refused arrivals come
back as stale heads of low class numbers and can do the same to higher ones.

The round robin is settled from the stale and replay requests alone, which are decoded from the
staging FIFOs' front flops and the engines' state flops. Its pick drives each macro's early address
and ends at the staging FIFOs' stale flops, the engines' state flops and the turn. The arrival still
joins last. For each bank, set and class, the head-open flag, the refuse flag and the set select
are combined from flops, so the ``ce_tc``, ``ce_valid`` and ``ce_dest`` pins pass one select by
``ce_tc`` and one gate before each macro's address mux, and a select of the four claims by
``ce_dest[1:0]`` (``arrival_issued``) reaches the staging FIFOs' arrival flops. None of these paths
enters the grant loop, which sees the lookup only through the flags of a header returning in the
next cycle.

The epoch compare and the valid bit of every returning word are evaluated at its macro, before the
set and bank selects, and the staging fronts and the replay engines take these flags through a
select of their own. So a replay engine's next state, which the slots of its class read in the same
cycle, waits for one flag from the macro rather than for the whole 64-bit word to cross the spine
(run record route21).

Stepping B
----------

The block has two steppings. The base stepping is the frozen design, and every section of this
document and of the interface document other than those named Stepping B describes it. Stepping B
is the base stepping with a retry-first guard added to the grant. It has the same ports, registers,
memories, resets and pipeline, and the ID register reads the same. Its RTL and model are made from the base files by the
patches in ``eco/stepping_b``, and its layout is made from the base stepping's routed database by a
functional ECO.

In the base stepping a replayed flit is granted only in a cycle in which no new flit is eligible,
so steady new traffic can hold a retransmission back for as long as it lasts. The guard bounds that
wait. It counts the new flits granted while any retransmission waits, and after 15 it holds new
heads until a replayed flit is granted, for as long as a class with replay work has credit. The count, the held cycles and the bounds at the ports are given in the interface document
(Grant, Stepping B). This section derives the bounds and gives the corner cases.

Waiting retransmissions
~~~~~~~~~~~~~~~~~~~~~~~

A retransmission waits while the replay list holds its destination. The list's valid flags already
exist, and an entry is valid from the end of the trigger's cycle that sets its slots waiting until
the end of the cycle after the last of them stops waiting. The replay engines' states do not enter
the wait, so an engine in TRACKER, FETCH, LOOKUP or RETURN waits in the same way as one in READY,
and the count runs while its class's new flits hold back its tracker and log reads or arrivals take
its lookup bank.

The list differs from the slots' own flags in two ways. It holds a destination while a replayed
packet's body flits are sent, because the slot waits until the tail's grant, and every replayed flit
restarts N, so each body flit of a replay has the same bound as its head. It also holds the
destination one cycle after the last slot stops waiting, which can add one held cycle when a slot
stops waiting without a grant while N is 15.

Held cycles
~~~~~~~~~~~

A held cycle grants no new head, and it looks only at the engines that were in READY in the cycle
before. A replayed flit is eligible in it when it is eligible by the base rule and its engine was in
READY in the cycle before as well. Every new body flit waits too, except those of a class whose
engine was in READY with a head in the cycle before. That head cannot be granted while its class is
in the middle of a new packet, so holding the packet's body flits would hold the head until the slot
stopped waiting. Such a body flit is eligible when it is eligible by the base rule and was the
front flit of its class in the cycle before as well, so these flits go at most every other cycle.
Each such class has at most 3 body flits left when the stretch begins, and its next front flit after
the tail is a head, which the stretch holds. Among the eligible flits, the held cycle is granted to
the class whose engine's stay in READY began earliest, as the base stepping orders its replays, so a
body flit and a replayed flit are ordered by the age of their engines.

These conditions let the held grant be decided from flops and from terms that settle early, without
the arbiter's own eligibility (Implementation). A head whose header returns in a held stretch
enters READY and is granted in the following cycle at the earliest, one cycle later than the base
rule would grant it.

A cycle is held only when a class with replay work has credit. A replayed flit needs its
own class's credit, so a stretch held while every such class is out of credit could grant nothing
until a credit pulse arrived, and the classes with credit would wait on a class without it. Message
classes are kept apart so that this never happens, and the guard keeps them apart as well. In such a
cycle the base rule grants new flits, N stays at 15, and the stretch starts again in the first cycle
in which one of those classes has credit. The engine's steps up to READY do not need credit, and a
class without credit grants no new flit that would write its tracker or log, so its engine goes on
to READY while the other classes send. Its head is then granted in the first held cycle in which it
is eligible.

Bounds and progress
~~~~~~~~~~~~~~~~~~~

N counts every new flit granted in a cycle in which a retransmission waits, starting from 0 at the
first such cycle and at every replayed grant. From the cycle after the 15th, every cycle in which a
class with replay work has credit is held until a replayed flit is granted or no retransmission
waits, because a held cycle grants no new flit other than the body flits above and N stays at 15.
So at most 15 new flits are granted after the last replayed grant while a retransmission waits.
After them come at most 3 body flits per class whose engine holds a replayed head, and new flits
granted in cycles in which no class with replay work has credit.

A held stretch starting in cycle h writes a class's tracker and log only for those body flits, whose
class's engine is past its reads. Every other engine's steps then take a fixed time:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - state
     - leaves in
   * - IDLE
     - the cycle after its slot is set waiting
   * - TRACKER
     - its first cycle after h+1, because the tracker is written in h and h+1 only for new tails
       granted in h-2 and h-1
   * - FETCH
     - its first cycle after h, because the log is written in h only for a new flit granted in h-1
   * - HOLD
     - its first cycle
   * - LOOKUP
     - the cycle in which its lookup is issued, after the bank arbitration of the path table
   * - RETURN
     - its first cycle, to READY, or to LOOKUP again at a commit
   * - READY
     - its second cycle, when its flit is eligible and no engine that entered READY before it has a
       flit to grant

An engine in TRACKER in cycle h therefore reaches READY in h+7, and its head is granted in h+8 when
no lookup waits and its class has credit and no new packet in progress, so its flit reaches the link
in h+11. An engine whose slot is set waiting in cycle s of the stretch is granted in s+8 in the same
way. Each cycle that the lookup waits for its bank and each commit's second lookup add to this. When
the class is in the middle of a new packet, the body flits that end it go first, one every other
cycle provided the compute engine hands them over, and the head is granted in the cycle after the
tail.

With one waiting retransmission, at most 15 new flits reach the link ahead of its head, then only
the rest of a new packet of its own class, while its engine takes these steps. With several, each
held cycle is granted to the engine that entered READY earliest among those with an eligible flit,
as in the base stepping's replay pick. An engine that is still in its own steps can be passed by one
that reaches READY earlier, and that grant restarts N, so its bound starts again from that grant.
Once in READY, an engine is passed only by engines that entered READY before it.

On a port that retransmits nothing, the replay list stays empty, N stays 0 and no cycle is held. The
port then behaves as the base stepping: it carries one flit per cycle, a head reaches the link 5
cycles after acceptance on an idle port, and a full recompute takes at most 8,529 cycles, since the
guard does not touch the lookup or the search.

Corner cases
~~~~~~~~~~~~

* Grants are counted per flit, and a new head and a new body flit count 1 each. A drop is not a
  grant, so it neither counts nor restarts N, and drops go on in held cycles.
* A grant to a replayed flit restarts N whether the cycle was held or the base rule gave it because
  no new flit was eligible.
* A cycle without a grant leaves N as it is while a retransmission waits. This covers ROUTES being
  clear, INIT running, classes without credit and held cycles with nothing to grant.
* The guard and the drain act on their own. A held cycle grants no new head whether or not the port
  drains, and new body flits granted while the port drains count as in any other cycle.
* A core reset clears N, the replay list and the engines, so the guard does not hold cycle 0. An APB
  reset alone leaves N as it is.
* A retransmission can stop waiting without a grant. An ack or an abandonment retires its slot, or
  the header of its replay is invalid, and the engine is aborted. When the slot stops waiting at the
  end of cycle u and no other destination is in the replay list, N is 0 from cycle u+3, and cycles
  u+1 and u+2 can be held without a grant. A commit sends a head in RETURN or READY back to LOOKUP,
  and its slot goes on waiting, so the guard goes on holding while the lookup is repeated.
* An engine enters READY afresh for each flit of its packet, after at least one cycle in each of
  FETCH and HOLD. Its slot waits until the tail's grant, so N counts new flits between the replayed
  flits, and each replayed flit is granted within the same bound as the head.
* The oldest waiting engine may be ineligible. If its class has no credit and another class with
  replay work has credit, the held cycles go to that class's replayed flits. If no class with replay
  work has credit, no cycle is held and new flits of the other classes go on. If its class is in the
  middle of a new packet, the body flits of that packet are let through once the engine is in READY,
  as above.
* Replay work is read one cycle late. A slot set waiting at the end of cycle s gives its class work
  from s+1, so s+2 is the first cycle that it can hold. Work counts the engine as well as the waiting
  slots, so an engine that is aborted in cycle u+1, after its slot stops waiting at the end of u,
  still holds u+2, and an engine aborted between two waiting slots of its class leaves no cycle
  unheld.

Implementation
~~~~~~~~~~~~~~

The guard sits in ``inj_grant`` and adds four flops, ``guard_count``, which hold N. The flop
``retransmit_waiting``, which the base stepping keeps for this purpose, takes the OR of the retry
unit's ``replay_list_valid_next`` and so holds the OR of the list's valid flags. This net already
runs from ``inj_retry`` to the staging units, and stepping B adds a port for it on ``inj_grant``.
The count is updated from the registered grant (``grant_valid``, ``grant_replay``) and
``retransmit_waiting``, so none of its logic is in the loop. The arbiter decides in cycle t-1 the
grant of cycle t. The count's next value, built from the same flops, is N at the start of cycle t,
and the select ``guard_select`` is set when it is 15, ``guard_credit`` is set and reset is low.

``guard_credit`` is the OR over the classes of ``replay_work[c] && credit_ok[c]``. The retry unit
drives ``replay_work[c]`` as the OR of its engine state flops decoded against IDLE and the engine's
own ``waiting_any``, the OR of the class's waiting flags, so it gives replay work in cycle t-1.
Stepping B adds this port on ``inj_retry`` and ``inj_grant``. ``credit_ok[c]`` is the base arbiter's
own credit(c) > 0 for cycle t, selected from two flops by the registered grant.

The held picks read only flops and terms that settle early in the cycle, so that nothing of the
arbiter's own eligibility, the lookup or the compute-engine pins reaches them. Their inputs are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - signal
     - source
   * - ``replay_ready``, ``replay_first``
     - the engine's state and index flops decoded, READY and k = 0 in cycle t-1
   * - ``replay_stays_ready``
     - added to ``inj_retry``: READY and not granted in cycle t-1, and either k > 0 or the slot
       stays live (``stays_live``) and no commit lands
   * - ``front_body``
     - added to ``inj_stage``: ``kept_old && !kept_head && !dropping``, the front of cycle t-1 as a
       staged body flit outside a dropped packet
   * - ``grant_new``, ``credit_ok``, ``new_middle_next``, ``routes_ok_next``
     - the registered grant and the base arbiter's terms selected by it
   * - ``replay_age``
     - the age flops of the engines in READY, set by every entry to READY

``replay_stays_ready`` has the function of ``replay_ready && replay_ready_next``, but
``replay_ready_next`` decodes ``engine_state_next``, whose cone also carries the lookup's issue and
the returning header, which come late. In a held cycle a class is a candidate with a body flit
(``held_body``: READY with a head in t-1, ``front_body``, not granted in t-1, ``credit_ok`` and
``routes_ok_next``) or with a replayed flit (``held_replay_eligible``: ``replay_stays_ready``,
``credit_ok``, ``routes_ok_next``, and no new packet in progress for a head). The two exclude each
other, because a body flit at the front means that the class is in the middle of a new packet.
``held_oldest`` picks the candidate whose engine is oldest by ``replay_age``, which orders every
candidate as it stands because each was in READY in t-1. Each steered register input takes one of
the following values under the select, and each value is kept as a net with ``(* keep *)``, so that
the ECO patches the input with one gate:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - register input
     - value under the select
   * - ``grant_new_next``, ``grant_new``
     - ``held_pick``, ``held_oldest && held_body``
   * - ``grant_retry``
     - ``held_retry``, ``held_oldest && !held_body``
   * - ``grant_valid``
     - ``held_valid``, any candidate
   * - ``grant_replay``
     - ``held_replay``, any bit of ``held_retry``
   * - ``grant_class``
     - ``held_class``, the class of ``held_oldest``

``grant_new_next`` reaches the staging FIFOs' release and the receiver's ready copy, and the pointer,
the middle flags and the credits follow from the registered grant as in the base stepping.

Synthesized with the flow's script (``make stepping_b_synth``), the held values are 14 to 18 gate
levels from flops and ports and ``guard_select`` is 15, while the base stepping's grant register
inputs are 23 to 26 levels deep. The ECO's select gate is therefore the only level that the guard
adds to each steered input. Synthesized alone and mapped as the flow maps the block, stepping B's
``inj_grant`` has 4 flops and 122 gates more than the base's (``make stepping_b_cells``), against
the 300 cells that the ECO may add or move. ``replay_work`` and ``replay_stays_ready`` in
``inj_retry`` and ``front_body`` in ``inj_stage`` add a few gates per class on nets that the base
already has, and that count leaves them out.

Retry
-----

Each class owns 64 tracker slots used in circular order and a 256-flit log in two
``fakeram_256x128`` macros (low and high half of each flit). A slot's destination, sequence
number, span index, length, retry count, age and flags sit in flops, because the single-port
tracker macro is written for every packet and can serve only replays. The tracker macro entry is
destination (10 bits), sequence number (8), log pointer (8) and length (2).

Each resync entry holds an 8-bit distance in place of the oldest abandoned sequence number, which
only a 256-way search of the slots in the abandonment's cycle would find. The span gap G - T is
already kept in flops and bounds the same quantity, because every packet to the destination from
the oldest outstanding one onwards took its own span index at or after T. Two flops per entry mark
a distance of 128 or more and one of exactly 127, so the list's next state, which reaches the grant
through each staging entry's destination compare, takes the window term from flops at the depth of
the sent flag. The staging FIFO drops a head whose entry is past the window in the same way as a head
without a route, once its header is present. That adds one gate after the front's routed flag on
the paths to the drop flop and to ``ce_ready``'s flops, and none ahead of the arbiter.

The resync list is the only traffic state that a core reset keeps. In reset cycles an entry with its
far flag set is freed, the sent flags are cleared, and the destinations and distances hold. The list
therefore leaves reset as it stood at the start of the first reset cycle, without the entries past
the window and with every SENT entry back to PENDING.

An abandonment also retires the slot that a new head to its destination takes in the same cycle.
Each class compares its own front destination with its copy of the candidate's destination, so the
term starts at flops and ``grant_class`` does not reach it. It keeps the allocated slot's valid flag
clear and joins the release and span-tail flags that are found a cycle ahead. It sits in the retry
unit, after the grant register, and adds nothing to the grant loop.

Full throughput needs enough buffer for the ack round trip R. R counts from the grant of a packet's
head, 3 cycles before the head is on the router link, to the fourth cycle after its ack is on the
``an_`` stream, the first cycle in which T has passed the packet's span index. With four classes
at one flit per
cycle, each class holds R/4 flits and the port holds R/L packets of L flits. The span limit of
127 packets binds first: the link is sustained up to R = 127 cycles for one-flit packets and
R = 508 cycles for four-flit packets. The 252 usable flits of each log allow R up to 1,008 cycles,
and the 64 slots of each class allow 256 L cycles.

Path recompute
--------------

The search runs on the shadow table set while lookups use the active set, so the two never meet on
one macro. It is a breadth-first search by segment count. A parent is read (its fault-map word and
its header from the shadow bank) in one cycle and captured in the next. A walk then makes one step
per cycle, because each step reads the fault-map word of the tile it moves to in its own cycle and
the next step uses that word. A notice takes the map for two cycles and delays the search by two
cycles at most. Step decisions are registered, and the header write, the mark and the append of a
reached tile follow one cycle later from flops.

Each tile has two flags (settled, found) that encode unreached, next level, current level and
earlier level. A step passes when the neighbour is not settled and marks it found when it was not
found either. The level step is one cycle for all 1,024 tiles: settled becomes settled or found, and
found becomes the old settled. The flags are read through one probe (the four neighbours and the
tile itself, by a row and a column select), which a walk step, a capture and a notice write share.
A notice write never meets a step or a capture, because both need the map in the cycle before. The
scan reads one row of current-level flags per cycle into a 32-way priority pick.

The queue is the 1R1W ``fakeregfile_32x46`` holding four tile numbers per entry (40 bits), 128
tiles in all, with the partial entry at the tail kept in four gather lanes. It serves the small
levels, where it keeps the discovery order. A tile appended to an empty queue goes straight to the
head register, because a register file read would take the first parent of a level one cycle late.
In a fault-free mesh the first level has at most 62 tiles and the second most of the mesh, so the
second level overflows and is scanned.

A stream of notices to reached tiles would restart the search for as long as it lasts, so each
request bounds what notices can do to it from its first start. An 11-bit counter is loaded with
2,047 at the first start and counts down to 0, and a notice restarts the search only while it is
not 0, so the last restart falls within 2,048 cycles. A 12-bit notice budget counts the cycles that
the request may still give to notices. It is loaded with 3,470 at a first start and with 1,422 plus
the window counter at a restart, which is 3,470 less the cycles since the first start, and each
notice that starts while the search runs, after its start cycle, takes 2 from it. While it reads
less than 2 (bits 11 to 1 all 0) the FIFO's output stops until the commit, and later notices wait in
the FIFO and request the next search when they are written. The budget thus follows the cycles that
the request has used: the cycles before its last start and two for each notice since. In a restart's
start cycle the hold still reads the budget of the search that ended, which is at least 1,422 there,
because that search's start and its notices fit in the window. The window counter is loaded at a
first start and the budget at every start. Neither has a reset, because both are used only while a
search runs.

The Castine-INJ interface (Path recompute) derives the worst case of 8,529 cycles for one search
and 11,999 cycles from a request's first start to its commit under any notices, against the limit
of 12,000. A fault-free search from tile (16, 17) takes 4,423 cycles.

Memories
--------

.. list-table::
   :header-rows: 1

   * - function
     - macro
     - count
     - area (um2 each)
   * - path tables, sets A and B, banks 0 to 3
     - ``fakeram_256x64``
     - 8
     - 702.2
   * - retransmit logs, low and high half per class
     - ``fakeram_256x128``
     - 8
     - 1,404.5
   * - trackers, one per class
     - ``fakeram7_64x28``
     - 4
     - 87.8
   * - sequence table, 8 bits per destination
     - ``fakeregfile_128x64``
     - 1
     - 280.9
   * - fault map, 8 bits per tile
     - ``fakeram7_256x32``
     - 1
     - 351.1
   * - search queue
     - ``fakeregfile_32x46``
     - 1
     - 102.1

The macros take 17,939 um2. Their timing models are typical-only abstracts, so every figure that
rests on them is an estimate and sign-off derates them by 10%. The platform's behavioural models of
the register files have the wrong ports, ``fakeram7_64x28`` has none, and the ``fakeram`` models OR a
write into the old word, so the project simulates all six with its own models in ``sim/macros``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - drives
   * - ``clk``
     - 1.000 ns
     - 10.0 ns
     - every core register and all 23 macros
   * - ``apb_pclk``
     - 10.0 ns
     - 10.0 ns
     - the APB register file only

The clocks are asynchronous. Configuration crosses to the core as held data qualified by a
synchronized toggle, commands and status reads cross as four-phase handshakes through two-flop
synchronizers, and the core's reset state crosses to the APB side through a two-flop synchronizer.
The core keeps a mirror of each configuration register that follows the toggle through a core reset
as well, and cycle 0 loads the configuration from the mirrors, so a write near the end of a core
reset cannot be sampled half done. The status snapshot is not reset, because the APB side can see the
acknowledge of a read before it sees a core reset that follows it, and then completes the read from
the snapshot.
Each reset is synchronized into its own domain by two flops, with synchronous assertion and release,
because ASAP7 scan flops have no asynchronous reset and because an asynchronous assertion could reach
a macro's address flops and its write enable on different edges. The core reset then passes a third
stage with one copy for each unit, which splits its load without letting the units
resolve a metastable first stage differently.

The minimum reset length of 4 ``apb_pclk`` periods follows from the crossings: the other domain
samples the reset state through two flops of its own clock (at most 3 of its periods including the
phase), and one period more lets a pending handshake see it.

Test
----

Modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift`` (both 1), with both clocks at
100 MHz in ``shift``. In ``test_mode`` the reset synchronizers are bypassed and every clock gate is
enabled. There are 16 scan chains: 15 balanced chains in the ``clk`` domain and one in the
``apb_pclk`` domain. No chain mixes domains, and none ends on a synchronizer's first stage. The
test pins change only while both resets are asserted, and both resets are held high through scan
shift, because in ``test_mode`` they reach the registers without a synchronizer.

Size
----

The first synthesis of the full RTL (Yosys, ASAP7 SS, flat) gave 137,598 cells at the planned
``STAGE_DEPTH`` of 2, of which 21,681 are flip-flops and 20,538 inverters, most of them on the
outputs of the flip-flop cell, which has only an inverted output. Depth 1 gives 132,656 cells and
depth 3 gives 143,361. Every depth is about 2.8 times the planned 48,000 cells, and a step of depth
moves the count by 4%, so the depth cannot bring the block near the plan. ``STAGE_DEPTH`` stays at 2,
which lets one class alone use the whole link (the first review's case R1). The excess comes from
the retry unit's per-slot flops and their 256-way selects and from the recompute unit's 2,048 per-tile
flags with their neighbour reads. The figures are in the run record ``synth_depth``.

The planned size was therefore corrected to the measured one, about 146,000 cells at depth 2 (146,395
at RTL freeze), and the cell ceiling of the limits is twice that, 292,000. The plan's first figure of
48,000 was an estimate made before any synthesis, and it left out the per-slot selects and the
per-tile flags that dominate the count.

Floorplan
---------

The outline is a 2:1 rectangle, long side east to west, at 48% utilization of the cell and macro
area measured at RTL freeze. With 18,449 um2 of cells and 17,939 um2 of macros, the core is
393.12 x 196.56 um on a grid of 2.16 um, which is a whole number of rows (0.27 um), sites (0.054 um)
and M4 and M5 tracks (0.048 um), so every macro snapped to it sits on a row with its M4 pins on track.
The die is 397.44 x 200.88 um (79,837 um2). The floorplan script holds this outline fixed rather than
deriving it from each synthesis, so that a small RTL change after freeze moves no macro, pin or strap.

Each side of the logic spine holds four macro columns. A column is one retransmit-log macro
(16.72 x 84 um) at the south edge and one path-table macro (16.72 x 42 um) at the north edge, with a
channel of about 8 um on its pin side. Macro pins are on the west edge, so the columns west of the
spine are mirrored to face it. The path tables are at the north edge because lookups start at the
compute-engine pins, and the logs at the south edge beside the grant and the router link. The fault
map and the search queue sit in the north part of the spine, the trackers and the sequence table in
the south part.

The band between the macro rows (y 86 to 122 um) is free of macros across the whole width. The
512-bit weight stream crosses it on M4 and M6, with its two register stages placed as bit-ordered
columns at one third and two thirds of the width after global placement. The ``wsi_`` and ``wso_``
pins face the band on the west and east edges. The compute-engine and ack pins are on the north edge,
the router link and credits on the south edge, and the APB and scan pins on M6 on the west edge.
The compute-engine control pins (``ce_valid``, ``ce_tc``, ``ce_dest``, ``ce_last`` and ``ce_ready``)
are at the middle of the north edge, between the two halves of ``ce_data``, because an arriving
head's lookup reaches the address pins of path tables at both ends of the macro row in its own
cycle.

Power
-----

The grid has M1 and M2 followpins, M5 straps in VDD and VSS pairs every 10.8 um, M6 straps in pairs
every 5.4 um, and its supply pins on M6. Each M5 pair carries a V2 to V4 stack on every row, and at a
pitch of 5.4 um these stacks held a fifth of the detailed router's violations (run route12), so the
M5 pitch is the platform's own. A pair every 10.8 um can miss a macro narrower than 11.1 um, so the
fault map, the sequence table (8.36 um) and the search queue (6.08 um) get pairs of their own every
5.4 um over their area, which cross their M4 supply stripes at least once. The other macros join the
M5 straps through their M4 stripes. The static drop limit is 3% per
rail (21 mV at 0.7 V), counting 2.5 mW for each 256x128 and 256x64 macro and 0.8 mW for each smaller
one, 45.6 mW in all. With about 120 mW in all over the core, each rail carries about 0.8 uA per um of
row, and the drop between straps on M1 and M2 together is about 0.1 mV, so nearly the whole budget is
left to the vias and straps. The drop has not been analysed on a routed database yet.
