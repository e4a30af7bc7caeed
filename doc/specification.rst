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
ahead of the arbiter, and ROUTES, INIT and the drain flag gate the early terms. The arbiter is a
round robin over the four new eligibilities from the pointer, with the replay pick behind it. Two
replay engines that are both eligible are both in READY in the next cycle, so the replay pick finds
their age order from flops.

The credit counters and the arbiter sit beside the south pins. The flit mux and every other wide
consumer take a registered copy of the grant, so the loop carries no large fanout.

The loop's placed slack at each restructuring step, and whether each step kept the port trace of
the model, are recorded in Grant-loop restructuring.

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
wait. After 15 consecutive grants to new flits made while a retransmission waits, the guard holds
the grant for a retransmission as soon as one that has waited a cycle is eligible.

Guard count
~~~~~~~~~~~

A retransmission waits in cycle t when, at the start of cycle t, a replay engine is in READY and
either its flit is not a head or the flit's slot is valid and waiting. These are the terms of a
replayed flit's eligibility (Grant, in the interface document) that belong to the engine and its
slot. ROUTES, INIT, credit and the class's new packet are left out.

The guard count N is 4 bits wide and is 0 in cycle 0. At the end of each cycle t it takes the value
of the first row that applies:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - in cycle t
     - N at the start of cycle t+1
   * - no retransmission waits
     - 0
   * - a replayed flit is granted
     - 0
   * - a new flit is granted
     - N + 1, at most 15
   * - no flit is granted
     - N

The guard is armed in cycle t when N is 15 at the start of cycle t.

Grant rule
~~~~~~~~~~

The guard holds cycle t when it is armed in cycle t and the replay engine of some class c meets all
of the following:

* the engine was in READY in cycle t-1 and was not granted in cycle t-1;
* in cycle t, ROUTES is set, INIT is not running and credit(c) > 0;
* the engine's flit in cycle t-1 is not a head, or class c is not in the middle of a new packet in
  cycle t.

In a held cycle no new flit is granted. The grant goes to a replayed flit that is eligible in cycle
t, chosen as in the base stepping from the class whose engine entered READY earliest, with ties in
class order, and the round-robin pointer p is unchanged. A held cycle in which no replayed flit is
eligible passes without a grant. Every cycle that is not held is granted by the base rule.

The hold judges READY in cycle t-1 and every other term of the engine's eligibility in cycle t,
except that it does not look at a head's slot. An engine in READY that is not granted stays in
READY with the same flit unless it is aborted, so the engine that holds a cycle is eligible in it
unless it has since been aborted or sent back to LOOKUP, or its head's slot has stopped waiting.

Bounds and progress
~~~~~~~~~~~~~~~~~~~

A replayed flit that is eligible in every cycle from cycle t on is granted, or another replayed
flit is, no later than cycle t+15, so at most 15 new flits are granted ahead of it. Each cycle from
t on grants a flit, and every new grant counts, so N is 15 by cycle t+15. From cycle t+1 on the
flit's engine has been in READY for a cycle and holds every armed cycle. Only cycle t itself can be
armed without being held by it, when the engine enters READY in cycle t while N is already 15
because another retransmission waited in cycle t-1. The flit, or an older one, is then granted in
cycle t+1, one cycle later than if the guard granted in the armed cycle itself.

Every term of the hold other than READY is judged in the cycle that it holds, as in the
eligibility itself. A replayed head that waits for the tail of a new packet of its class therefore
holds the first cycle after that tail once the guard is armed, and it or an older replayed flit is
granted in that cycle. The head holds no cycle while the new packet is in the middle, so a held
cycle never takes the grant from the body flits that would end that packet. Once armed, the guard
stays armed until a replayed flit is granted or no retransmission waits, because until then every
cycle grants a new flit or none and N stays at 15.

A held cycle passes without a grant only when every engine that holds it has lost its
eligibility on its own side since cycle t-1:

* the engine was aborted in cycle t-1, because its head's slot was retired or had stopped waiting;
* a commit in cycle t-1 sent its head back to LOOKUP;
* its head's slot stopped waiting at the end of cycle t-1. The engine is then still in READY in
  cycle t and is aborted in it, so cycle t+1 can be held by it and pass without a grant as well,
  provided another retransmission keeps N at 15.

Such a cycle leaves N at 15 while a retransmission waits, and clears it otherwise, as the table
gives. These are the only cycles in which a flit can be eligible and none is granted.

On a port that retransmits nothing, no retransmission waits, N stays 0 and no cycle is held. The
port then behaves as the base stepping: it carries one flit per cycle, a head reaches the link 5
cycles after acceptance on an idle port, and a full recompute takes at most 6,402 cycles, since the
guard does not touch the lookup or the search.

Corner cases
~~~~~~~~~~~~

* Grants are counted per flit. A new head and a new body flit count 1 each. A drop is not a grant,
  so it neither counts nor restarts N.
* A grant to a replayed flit restarts N whether the guard held the cycle or the base rule gave it
  because no new flit was eligible. A replayed body flit restarts N like a head.
* A cycle without a grant leaves N as it is while a retransmission waits. This covers ROUTES being
  clear, INIT running and classes without credit.
* The drain stops new heads only. New body flits granted while the port drains count, and replayed
  flits are eligible and hold cycles as in any other cycle.
* A core reset clears N, and the guard is not armed in cycle 0. An APB reset alone leaves N as it is.
* A retransmission can stop waiting without a grant: a head in READY is aborted when its slot is
  retired or stops waiting, and a commit sends it back to LOOKUP. When no other retransmission waits
  at the start of a cycle, N is 0 from the next cycle. When another one waits, N keeps counting,
  because it counts grants made while any retransmission waits, and the guard then serves the oldest
  eligible engine, which need not be the one that was waiting when the count began.
* An engine enters READY afresh for each flit of its packet, after at least one cycle in each of
  FETCH and HOLD, and its age for the pick counts from the cycle in which it entered READY for its
  current flit. When no other retransmission waits, N restarts between the flits of a replayed
  packet, and each of its flits can wait for up to 15 new flits.
* The oldest waiting engine may be ineligible, because its class has no credit or because its head
  waits for the end of a new packet of its class. It then holds no cycle. A cycle held by another
  engine is granted to the oldest eligible engine, and when no engine holds the cycle the guard
  stays armed.

Implementation
~~~~~~~~~~~~~~

The guard sits in ``inj_grant`` and adds four flops, ``guard_count``, which hold N. The count is
updated from the registered grant (``grant_valid``, ``grant_replay``) and the registered waiting
flag ``retransmit_waiting``, so none of its logic is in the loop. The arbiter decides in cycle t-1
the grant of cycle t. The count's next value, built from the same flops, is N at the start of cycle
t, and the guard is armed for that grant when it is 15.

The select ``guard_select`` is set when the guard is armed for the next grant, some engine is
eligible early and reset is low. The early eligibility of engine c is ``replay_ready[c] &&
!grant_retry[c] && routes_ok_next && credit_ok[c] && (!replay_first[c] || !new_middle_next[c])``,
the hold condition of the grant rule for cycle t, found in cycle t-1. ``replay_ready`` and
``replay_first`` are decoded from the engine's state flops, and the other terms come from flops and
the APB commands alone. The engines' next state (``replay_ready_next``, ``replay_first_next``),
which follows path-table reads, and the arbiter's picks do not reach the select, and nothing that
the guard adds reads them except the one gate at each steered register input:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - register input
     - value under the select
   * - ``grant_new_next``, ``grant_new``
     - 0
   * - ``grant_valid``, ``grant_replay``
     - ``replay_any``
   * - ``grant_class``
     - ``replay_class``
   * - ``grant_retry``
     - ``replay_pick``

``grant_new_next`` reaches the staging FIFOs' release and the receiver's ready copy, and the pointer,
the middle flags and the credits follow from the registered grant as in the base stepping. The
select and the values under it (``replay_pick``, ``replay_any``, ``replay_class``) are kept as nets
with ``(* keep *)``, so that the ECO patches each steered input with one gate. The select is low in
reset cycles, in which every steered register is cleared. The replay pick and its age order
(``replay_age``) are those of the base stepping. Synthesized alone and mapped as the flow maps the
block, stepping B's ``inj_grant`` has 4 flops and 39 gates more than the base's (``make
stepping_b_cells``), against the 300 cells that the ECO may add or move.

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

Full throughput needs enough buffer for the ack round trip R. With four classes at one flit per
cycle, each class holds R/4 flits and the port holds R/L packets of L flits. The span limit of
127 packets binds first: the link is sustained up to R = 127 cycles for one-flit packets and
R = 508 cycles for four-flit packets. The 252 usable flits of each log allow R up to 1,008 cycles,
and the 64 slots of each class allow 256 L cycles.

Path recompute
--------------

The search runs on the shadow table set while lookups use the active set, so the two never meet on
one macro. North and south neighbours share their parent's bank, and east and west fall in the two
banks beside it, so a step writes three banks in one cycle and the parent's bank again in the next.
A step takes 4 cycles: read, compute, three writes, one write. The queue is a 1R1W
``fakeregfile_32x46`` holding four tile numbers per entry (44 bits and two spare), 128 tiles in
all, against a largest breadth-first front of about 122 tiles in a fault-free mesh.

The worst case is bounded in the interface document: 256 cycles to clear, one for the source,
4 per tile for 1,024 tiles and at most eight rescans of 256 cycles, 6,402 cycles in all against the
limit of 12,000. A fault-free search takes 4,354 cycles.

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
reset cannot be sampled half done.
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
