Castine-INJ interface
=====================

Castine-INJ is the mesh injection port of one tile of a 32 x 32 wafer-scale inference array.
It accepts flits from the tile's compute engine, attaches a source route to each packet, and sends
one flit per cycle on the router's injection link with an end-to-end CRC-32. It holds every packet
until the destination acknowledges it and replays packets on a nack or a timeout. It recomputes the
route to all 1,024 tiles by breadth-first search whenever the fabric reports a link fault. A 512-bit
weight-stream bus passes through with two register stages.

This document is the reference for everything that can be seen at the ports and in the registers.
Behaviour is given cycle by cycle. The cycle-accurate model in ``model/`` follows it exactly, and
the RTL must give the same port trace as the model in every cycle of every testbench run.

Conventions
-----------

A cycle is one period of ``clk``. "In cycle t" means between the rising edges that start and end
cycle t, and a register "set in cycle t" shows its new value from cycle t+1. An input is sampled at
the edge that ends the cycle in which it is driven. "The state at the start of cycle t" means the
register values that hold in cycle t. Unless a rule says otherwise, every decision in cycle t is a
function of the state at the start of cycle t and of the inputs in cycle t, and its effects are
visible from cycle t+1.

Classes are numbered 0 to 3. A tile number is 10 bits, with x = tile[4:0] and y = tile[9:5]. The
neighbours of (x, y) are north (x, y+1), east (x+1, y), south (x, y-1) and west (x-1, y) where they
lie inside the 32 x 32 mesh. Direction codes are north 0, east 1, south 2 and west 3.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to both clocks
   * - ``ce_valid``
     - in
     - 1
     - compute-engine flit valid
   * - ``ce_tc``
     - in
     - 2
     - traffic class of the flit
   * - ``ce_dest``
     - in
     - 10
     - destination tile, read on a head flit only
   * - ``ce_last``
     - in
     - 1
     - last flit of its packet
   * - ``ce_data``
     - in
     - 256
     - flit payload
   * - ``ce_ready``
     - out
     - 4
     - one ready per class, a 2:1 select between two flops, low during reset
   * - ``an_valid``
     - in
     - 1
     - ack and fault-notice record valid, one record per cycle at most, no ready
   * - ``an_type``
     - in
     - 2
     - 0 ack, 1 nack, 2 fault notice, 3 ignored
   * - ``an_tc``, ``an_slot``
     - in
     - 2, 6
     - class and tracker slot of the acknowledged packet
   * - ``an_seq``
     - in
     - 8
     - sequence number of the acknowledged packet
   * - ``an_tile``
     - in
     - 10
     - tile that sends the ack or nack, or the tile that a notice describes
   * - ``an_status``
     - in
     - 8
     - link status of ``an_tile`` in a fault notice
   * - ``rt_valid``
     - out
     - 1
     - router-link flit valid; the router always accepts a flit for which it gave credit
   * - ``rt_tc``
     - out
     - 2
     - class of the flit
   * - ``rt_head``, ``rt_tail``
     - out
     - 1, 1
     - first and last flit of a packet (both set for a one-flit packet)
   * - ``rt_route``
     - out
     - 64
     - route header, on a head flit only
   * - ``rt_src``
     - out
     - 10
     - this tile's number
   * - ``rt_seq``
     - out
     - 8
     - per-destination sequence number of the packet
   * - ``rt_slot``
     - out
     - 6
     - tracker slot of the packet within its class
   * - ``rt_data``
     - out
     - 256
     - flit payload
   * - ``rt_crc``
     - out
     - 32
     - CRC-32 of the packet, on the tail flit only
   * - ``rt_credit``
     - in
     - 4
     - one pulse returns one credit of that class
   * - ``wsi_valid``, ``wsi_data``
     - in
     - 1, 512
     - weight stream in
   * - ``wso_valid``, ``wso_data``
     - out
     - 1, 512
     - weight stream out
   * - ``apb_pclk``
     - in
     - 1
     - register clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - register reset, active low, asynchronous to both clocks
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - AMBA APB control
   * - ``apb_paddr``, ``apb_pwdata``, ``apb_pstrb``
     - in
     - 12, 32, 4
     - byte address, write data and byte strobes
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - read data, ready and error
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable and test mode; both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chains 0 to 14 in the ``clk`` domain, chain 15 in the ``apb_pclk`` domain

Outputs that carry no transfer are zero: every ``rt_`` output except ``rt_valid`` is 0 in a cycle
in which ``rt_valid`` is 0, ``rt_route`` is 0 on a flit that is not a head, and ``rt_crc`` is 0 on a
flit that is not a tail. ``apb_prdata`` is 0 except in the cycle that completes a read.
``wso_data`` holds the last beat while ``wso_valid`` is 0, and is unknown until the first beat after
power-up.

Resets
------

``rst_n`` is sampled by two ``clk`` flops, and a third stage, copied once for each unit, carries the
second flop's value to the units. The core is in reset while the third stage holds 0. Assertion and
release are both synchronous, so the core enters and leaves reset on the second clock edge after
the edge that first samples the new level. Every core register except the status snapshot (see
Registers) is reset in the first cycle of reset. ``ce_ready``, ``rt_valid`` and ``wso_valid`` are 0
in every cycle in which the core is in reset. Cycle 0 is the first cycle after the core leaves reset.

The memories keep their contents through a core reset: the path tables, the retransmit buffers, the
trackers, the sequence table and the fault map. The notice receiver, its FIFO and the fault-map
writer keep running through a core reset, so a notice that arrives while ``rst_n`` is low is applied.
The INIT command, not a reset, initialises them. A core reset clears all traffic state: staging,
credits (reloaded), trackers' flops, retransmissions in progress, the replay list, counters, the
drain flag and the epoch (0, with table set A active). The resync list is kept, as given under Retry.
In cycle 0 the core loads its copies of TILE, TIMEOUT and RETRY and the credit counters from
its mirrors of the configuration registers, apart from a write whose toggle change falls in that cycle
(see Registers), and a full search is requested. No flit is granted until that search commits.

``apb_presetn`` is sampled by two ``apb_pclk`` flops in the same way. An APB reset returns every APB
register to its reset value and abandons any handshake in progress on the APB side. It does not
disturb the core's operation. The core keeps its copies of TILE, TIMEOUT and RETRY and its credit
counters. The next configuration write after the APB reset loads TILE, TIMEOUT and RETRY into the
core copies, including those that still hold their reset values. The mirrors return to the reset
values, so a core reset that follows with no configuration write in between loads the reset values.

``rst_n`` is passed to the core's reset synchronizer alone and ``apb_presetn`` to the APB's.
Each must be held low for at least 4 ``apb_pclk`` periods (40 ns, 40 ``clk`` cycles), so that the
other domain sees the reset through its own two-flop synchronizer and any handshake between the
domains completes or is abandoned. This holds for either reset alone and for both together.

``rst_n`` also resets the router's injection input and the compute engine's sending side, so credits
and packet framing restart together on both sides of each link. A core reset without a prior drain
loses every packet that is staged, in the link pipeline or not yet acknowledged. Their destinations
then hold a gap in their sequence, which only the resynchronisation after an abandonment repairs
(see Retry), so software must drain before a core reset. Once a drain has set IDLE, every accepted
packet has been sent and retired, and a core reset loses none.

At power-up the registers, the synchronizer flops and the memories hold arbitrary values. The
core's state and outputs are undefined until its third reset stage first holds 0, which is at the
latest at the third ``clk`` edge with ``rst_n`` low, and the APB side's until its own second
synchronizer flop first holds 0. Because the router's injection input and the compute engine's sending side are
in reset while ``rst_n`` is low, they ignore the link until then. The memories, the resync list and the notice
FIFO's pointers hold their power-up contents until INIT, which software must issue before the first notice or
traffic. NOTICES_LOST and NOTICE_LOST can keep their power-up values through the first core reset, whose first
cycle is found from a flop that has no reset, and INIT clears them (see Path recompute). From that INIT both
read 0 until a notice is lost.

In ``test_mode`` both reset synchronizers are bypassed and every clock gate is enabled.

Formats
-------

Route header (64 bits):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63
     - valid: a route exists in this epoch
   * - 62:60
     - number of segments, 0 to 7 (0 for this tile itself)
   * - 59:52
     - epoch of the path table that holds the header
   * - 51
     - sync: set by the port on the packet that resynchronises a destination; 0 in the tables
   * - 50:49
     - 0
   * - 48:0
     - segment i in bits 7i+6 to 7i, i = 0 to 6: direction in the upper 2 bits, run length 1 to 31
       in the lower 5; unused segments are 0

Segment 0 is the first hop. A router consumes segments in order.

CRC: the CRC-32 polynomial 0x04C11DB7 is computed most significant bit first, with the register
preset to all ones and the result inverted. The message is a 48-bit prefix followed by every flit's
``rt_data``, bit 255 first, in flit order. The prefix is, from its most significant bit:
3 zero bits, sync, ``tc`` (2), ``slot`` (6), ``seq`` (8), ``src`` (10), destination tile (10) and 8
zero bits. The destination is not sent, so a receiver checks with its own tile number and a
misdelivered packet fails the check. The route is not covered because routers rewrite it.

Compute-engine link and staging
-------------------------------

A flit is accepted in cycle t when ``ce_valid`` is 1 and ``ce_ready[ce_tc]`` is 1. Flits of
different classes may interleave on the link. Within one class, the first accepted flit after reset
and the first after a tail is a head. A flit is a tail when ``ce_last`` is 1 or when it is the fourth
flit of its packet. A fourth flit without ``ce_last`` is made the tail and counted in FRAMING.
``ce_dest`` is read only on a head.

Each class has a staging FIFO of ``STAGE_DEPTH`` flits (2 in this design). Let occ(c, t) be the
number of class c flits staged at the start of cycle t, and rel(c, t) be 1 if the front flit of class
c is granted or dropped in cycle t. Then

``ce_ready[c]`` in cycle t = 1 if the core is out of reset in cycles t-1 and t,
occ(c, t) - rel(c, t) < ``STAGE_DEPTH``, and either the port is not draining in cycle t or the next
flit of class c that is accepted is not a head.

``ce_ready`` is therefore 0 in cycle 0. A flit accepted in cycle t is staged from cycle t+1 and can be
granted or dropped from cycle t+2.

The port drains in every cycle from the one after the DRAIN command takes effect up to the one at
whose end RESUME takes effect, which are the cycles in which STATUS.DRAINING reads 1. A drain
therefore stops acceptance at packet boundaries. A packet whose head was accepted before is
accepted to its tail, and no further head is accepted. Staged flits are granted as usual.

Each staged head carries a header and a present flag. The header arrives from a path-table lookup;
the flag is set when the header arrives with the current epoch and is cleared for every staged head
by a commit.

Path lookup
-----------

The active path table holds one header per destination in four banks, bank ``dest[1:0]``, address
``dest[9:2]``. A lookup issued in cycle t returns the header of the table that is active in cycle t,
in cycle t+1. Each bank serves one lookup per cycle. In cycle t a lookup can be requested by:

* the arrival, which is the head accepted in cycle t, from ``ce_dest``;
* requester c, for c = 0 to 3, which is the stale front head of class c: the front flit is a head
  whose present flag is 0, and no lookup for it was issued in cycle t-1;
* requester 4 + c, for c = 0 to 3, which is the replay engine of class c in state LOOKUP (see
  Retry).

A bank refuses a requester in cycle t when the requester asks for that bank and the bank's lookup
goes to another request. Each bank keeps a turn, a requester number that is 0 in cycle 0, and
assigns its lookup in cycle t as follows:

1. to the arrival, if the arrival asks for the bank and the bank refused no requester in cycle t-1;
2. otherwise to the first requester that asks for the bank in the order turn, turn + 1, ...,
   turn + 7 (mod 8), and the turn becomes that requester's number plus 1 (mod 8).

A refused request waits for a later cycle. A refused arrival is still accepted, but its head is
staged with its present flag 0 and looks its header up as a stale front head once it is at the
front. When no requester was refused in cycle t-1, the arrival is issued in cycle t, so the head
latency of an idle port is not changed by this order.

A requester that asks for a bank from cycle t on is issued its lookup no later than cycle t+8. If it
is refused in cycle t, the bank refuses the arrival in every following cycle until the requester is
issued, so each of those cycles goes to a requester. A requester that is issued ahead of it moves
the turn past itself but not past the waiting requester, so at most seven are issued ahead of it. A
stale front head asks in every cycle until it is issued, because it can be neither granted nor
dropped without its header. A replay engine therefore leaves LOOKUP at most 9 cycles after it enters
it, unless it is aborted, and its RETURN step adds one more cycle.

When a header returns in cycle t+1 it is stored with the head it belongs to, and the present flag
is set if the header's epoch equals the epoch in cycle t+1. A commit at the end of a cycle clears
every present flag, and this wins over a header stored in the same cycle.

Grant
-----

In each cycle the grant chooses at most one flit from the eligible classes. A new flit of class c is
eligible in cycle t when all of the following hold at the start of cycle t:

* ROUTES is set and INIT is not running;
* class c is not in the middle of a replayed packet;
* credit(c) > 0;
* the front flit of class c was accepted in cycle t-2 or earlier and is not being dropped;
* if the front flit is a head: its present flag is 1 and its header is valid; its destination has
  no entry in the replay list and no resync entry that is SENT, or PENDING with a distance of 128 or
  more; class c has fewer than 64 slots in use;
  class c's retransmit log holds at most 252 flits; and (G - T) mod 256 < 127, where G and T are the
  span counters below.

A body flit needs only the first four conditions, because its packet's head was granted. A replayed
flit of class c is eligible in cycle t when ROUTES is set, INIT is not running, the
class's replay engine is in state READY, credit(c) > 0, and either the flit is not a head or class c
is not in the middle of a new packet and the flit's slot is valid and waiting.

If any new flit is eligible, the grant goes to the first eligible class in the order p, p+1, p+2,
p+3 (mod 4), where p is the round-robin pointer (0 in cycle 0), and p becomes the granted class
plus 1. Otherwise,
if any replayed flit is eligible, the grant goes to the class whose engine entered READY earliest
(ties in class order), and p is unchanged. A class's flits go out contiguously from head to tail,
and classes interleave flit by flit. This is the rule of the base stepping. Stepping B changes the
eligibility and the order of the grant only while its guard holds, as given under Stepping B below.

Credits: credit(c) is loaded with the CREDIT register's field in cycle 0. It decreases by 1 in each
cycle in which class c is granted, and increases by 1 in cycle t+1 for a pulse on ``rt_credit[c]`` in
cycle t. A credit pulse in cycle t can therefore first enable a grant in cycle t+2.

Drop: in cycle t, if ROUTES is set, INIT is not running, and the front flit of class c was accepted
in cycle t-2 or earlier, is a head and has its present flag set, it is removed and DROPPED counts 1
when it holds an invalid header, and also when its destination has a resync entry that is PENDING
with a distance of 128 or more (see Retry). Until that
packet's tail, each later front flit of class c that was accepted in cycle t-2 or earlier is removed
in the same way, one per cycle, without counting. Dropped flits never reach the link.

Stepping B
~~~~~~~~~~

Stepping B has the same ports and registers as the base stepping, the same ID, and the same rules
everywhere except in the grant. A retransmission waits in cycle t when the replay list holds a
destination at the start of cycle t (see Retry). A retransmission therefore waits from the end of
the cycle in which its slot is set waiting until one cycle after the last slot to its destination
stops waiting (at its replay's tail, or when it is retired or fails again). The port keeps a
4-bit guard count N, which is 0 in cycle 0 and at the end of each cycle t becomes:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - in cycle t (first row that applies)
     - N at the start of cycle t+1
   * - no retransmission waits
     - 0
   * - a replayed flit is granted
     - 0
   * - a new flit is granted
     - N + 1, at most 15
   * - no flit is granted
     - N

Class c has replay work in cycle t when its replay engine is not in IDLE or one of its slots is
waiting in cycle t. The guard holds cycle t when N is 15 at the start of cycle t and some class c
that has replay work in cycle t-1 has credit(c) > 0 at the start of cycle t. In a held cycle t,
eligibility is as follows:

* no new head is eligible;
* a replayed flit of class c is eligible when it is eligible as in the base stepping and the engine
  of class c was in READY in cycle t-1;
* a new body flit of class c is eligible when it is eligible as in the base stepping, the engine of
  class c was in READY with a head (k = 0) in cycle t-1, and the flit was the front flit of class c
  in cycle t-1 as well.

The grant goes to the eligible flit whose class's engine began its stay in READY earliest, with ties
in class order, and p changes as after any grant of a new flit. A held cycle in which no flit is
eligible passes without a grant. Drops are not grants and go on in held cycles as in any other.

A cycle in which N is 15 is not held when every class with replay work has no credit. The base rule
then grants new flits of the other classes, N stays at 15, and the guard holds again from the first
cycle in which one of those classes has credit. A class without credit therefore does not stop the
other classes.

While any retransmission waits, the port grants at most 15 new flits after the last replayed grant,
or after the wait began. Beyond these it grants new flits only in cycles that are not held for lack
of credit, and the body flits that end a new packet of a class whose engine holds a replayed head,
at most 3 for each such class. The next replayed head of a class that has credit and no new
packet in progress is granted no later than 8 cycles after the later of the first held cycle and
the cycle in which its slot is set waiting, plus the cycles that its engine waits in LOOKUP for its
bank (Path lookup) and one lookup more for each commit in between, provided no engine that entered
READY before it has a flit to grant. When several retransmissions wait, every held cycle goes to the
eligible engine that entered READY earliest, and a grant to any of them restarts N.

A replayed flit reaches the router link 3 cycles after its grant as in the base stepping. A port
trace of stepping B is that of the base stepping up to the first held cycle whose grant differs from
the one that the base rule would make. ``ce_ready`` follows the grant that is made, so a new
front flit that a held cycle passes over is not released in that cycle. RETRANSMITTED counts a
replayed head that a held cycle grants like any other. The Castine-INJ specification, Stepping B,
derives these bounds and gives the corner cases.

Link output
-----------

A flit granted in cycle g appears on the router link in cycle g+3. For a packet of class c with slot
s and sequence number q to destination d, every flit carries ``rt_tc`` = c, ``rt_slot`` = s,
``rt_seq`` = q and ``rt_src`` = the TILE register's core copy in the cycle of the head's grant, which
the CRC prefix uses too. The head carries the header in ``rt_route``, with bit 51 set if the packet
resynchronises d. The tail carries the CRC.

A new head's sequence number is the sequence table's entry for d, which then increases by 1 (mod
256). The sequence table keeps its contents through a core reset, so every receiver's sequence
continues across a reset. A replayed packet keeps its sequence number, slot, class and sync bit,
and takes a fresh header from the lookup of its replay.

Retry
-----

Trackers. Each class has 64 tracker slots, used in circular order. A new head's grant takes the next
slot of its class, marks it valid and records its destination, sequence number, span index (below),
sync bit, retry count 0 and age 0. The tail's grant marks the packet complete and records its
length. A slot is released when it is retired (by an ack or by abandonment) and every older slot of
the class has been released: each cycle, if the oldest slot in use is no longer valid and its class's
replay engine is not past the head of that slot's replay, it is released and its packet's flits
leave the retransmit log. A slot abandoned before its tail was granted is released only after that
grant. Only complete slots can be acknowledged, time out or be replayed.

Retransmit log. Each class has a 256-flit circular log. Every new flit is written into it in the
cycle after its grant, at the next position. The log is freed from its oldest end as slots are
released. Log use counts a flit from its grant. The eligibility rule of 252 flits leaves room for a whole packet, whose length is not
known at its head, so a class never stalls in the middle of a packet for lack of log space.

Span counters. G counts new packets (mod 256) and each new packet's slot records G at its grant
(its span index). The port keeps one bit per span index that is set while that packet is
outstanding. T follows the oldest outstanding span index: in each cycle in which T differs from G
and T's bit is clear, T increases by 1. A new head is eligible only while (G - T) mod 256 < 127, so
the sequence numbers in flight to one destination span at most 127, and at most 127 packets are
outstanding. The margin of one keeps a sync packet inside the receiver's window after a whole window
of packets to one destination has been abandoned.

Acks and nacks. A record on the ``an_`` stream in cycle t is compared with its slot in cycle t+1
and acted on in cycle t+2. An ack or nack names slot ``an_slot`` of class ``an_tc``. It matches if
the slot's destination equals ``an_tile`` and its sequence number equals ``an_seq`` in cycle t+1, no
new head takes the slot in cycle t+1, and the slot is valid and complete in cycle t+2. A matching
ack retires the slot. A matching nack marks the slot failed unless it is already waiting for replay or joins a replay chain in the same cycle. A record that
does not match is ignored, so an ack for an earlier use of a reused slot has no effect.

Timeouts. A tick occurs every 128 cycles, in the cycles in which a 7-bit counter that is reset to 0
reads 127. At a tick, each valid, complete slot that is neither failed nor waiting for replay has its
age increased (up to 15), and it is marked failed when the new age is TIMEOUT or more. TIMEOUT = 0
turns timeouts off. A slot's age is cleared when it is sent and when its replay's tail is sent.

The first tick can come one cycle after a send, so a timeout can come (TIMEOUT - 1) x 128 + 1 cycles
after a send, and a packet is abandoned at its (RETRY_LIMIT + 1)-th timeout. With the reset values
(TIMEOUT 15, RETRY 7) a packet is therefore abandoned no earlier than 8 x 1,793 = 14,344 cycles
after its first send. A notice that arrives in cycle a waits behind at most 15 others, two cycles
each, and is written by cycle a + 33, unless it waits for a commit because the running search
request's notice budget allows no more notices (see Path recompute). A notice that is
written while no search runs, that restarts the running search in its restart window, or whose tile
the running search has not marked is used by a search that is running or starts by cycle a + 34,
and that search commits by cycle a + 12,032. A notice written in a commit cycle requests a search
that starts in the next cycle, with the same bound. A destination whose route crossed the new fault
is then rerouted at least 2,312 cycles before a packet sent to it when the notice arrived can be
abandoned. Any other notice, to a marked tile after the restart window or waiting for a commit, is
used by the following search. That search starts by the third cycle after the running search's
commit and commits within 11,999 cycles of its start, which can be after the abandonment, and the
packet is then abandoned and reported as usual.

Notices are taken without loss at up to one per two cycles, the rate at which the FIFO drains, for
as long as the running search request's notice budget allows them to start (see Path recompute): a
notice waits for a commit only where taking it could make the request's commit come 12,000 or more
cycles from its first start, counted with the search at its worst length. After a request's first
start, if it is not restarted, up to 1,735 notices start before its commit. After a restart that
starts the search k cycles after the first start, up to (3,470 - k) / 2 notices, rounded down and
at least 711, start before the commit, besides those taken before the restart. A whole fault map
of 1,024 notices at one per two cycles therefore loses none when it is sent from a request's first
start, or from its last start if that comes at most 1,422 cycles after the first. Notices that
arrive faster than one per two cycles, or that keep coming after the budget is spent, fill the FIFO
and are counted in NOTICES_LOST.

Triggers. In each cycle the port holds one candidate: the failed slot with the lowest index
(class x 64 + slot) at the start of the previous cycle, leaving out the previous cycle's own
candidate. The candidate is taken if it is still failed, unless an ack retires it in the same cycle.
Its retry count is compared with RETRY_LIMIT when it becomes the candidate. Its replay chain is every valid, complete slot of any class with the
same destination whose sequence number q satisfies (q - q0) mod 256 < 128, where q0 is the failed
slot's. If the failed slot's retry count is RETRY_LIMIT or more, the destination is abandoned.
Every valid slot to it, complete or not and of any sequence number, is retired, and so is the slot
that a new head to it takes in the same cycle, whose packet belongs to the abandoned chain. ABANDONS
counts 1 for the event, ABANDON_INFO records the failed slot, and the destination's resync entry is
set to PENDING.
Otherwise every chain slot that is not already waiting is set waiting for replay with its retry
count increased by 1 (up to 7), and the destination enters the replay list. Either way every chain slot's failed mark
is cleared. The replay list has four entries. When a replay needs it and it is full and does not hold the
destination, the slot stays failed and can be taken again two cycles later. An abandonment never waits:
when the resync list is full and does not hold the destination, the abandonment proceeds without an
entry and sets the sticky RESYNC_LOST status bit, and software must then resynchronise that
destination itself. A destination leaves the replay list at the end of a cycle at whose
start no slot waits for it, unless a trigger adds it in that cycle. Chains, nacks and ticks see the
waiting flags as they stand at the start of the cycle.

Replay engines. Each class has one engine, which replays that class's waiting slots one packet at a
time, oldest slot first. Its states are:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - state
     - action in a cycle
   * - IDLE
     - if a complete slot of the class is waiting, take the oldest and go to TRACKER
   * - TRACKER
     - read the tracker entry unless the tracker is being written in this cycle; then go to FETCH
   * - FETCH
     - read flit k of the packet from the log unless the log is being written in this cycle; then
       go to HOLD
   * - HOLD
     - the flit is held; go to LOOKUP if k = 0, else to READY
   * - LOOKUP
     - request a lookup as requester 4 + c (see Path lookup); when issued go to RETURN
   * - RETURN
     - the header returns: if its epoch is not the current one, or a commit ends this cycle, go to
       LOOKUP; if it is invalid,
       the slot stops waiting and is marked failed with retry count 7, so that its trigger abandons
       the chain, and the engine goes to IDLE; else go to READY
   * - READY
     - the flit waits for the grant; when granted, go to IDLE after the tail, else to FETCH for
       flit k+1
   * - (abort)
     - while k = 0 and the flit is not granted in this cycle: if the slot was retired or was not
       waiting at the start of the cycle, go to IDLE without a lookup; at a commit in RETURN or READY,
       go to LOOKUP

The "reads" take one cycle each: the engine spends at least one cycle in TRACKER, FETCH and HOLD.
The log of class c is being written in cycle t when a new flit of class c was granted in cycle t-1,
and its tracker when a new tail of class c was granted in cycle t-2. The replayed head's grant counts
1 in RETRANSMITTED. The tail's grant ends the slot's wait and clears its age if the slot is still waiting. An ack that retires a
slot whose replay has started sends the rest of that packet all the same.

Resynchronisation. The resync list holds four destinations, each PENDING or SENT. The next new head
to a PENDING destination carries the sync bit, and its grant sets the entry to SENT with that slot
recorded. No new head to a SENT destination is eligible. The entry is freed when its recorded slot is
retired by an ack; if that slot is abandoned instead, the entry returns to PENDING. An abandonment in
the same cycle as a sync head's grant to the destination abandons that head too and leaves the entry
PENDING, and so does an abandonment in the same cycle as the ack that would free the entry. Because
every outstanding packet to the destination is abandoned together, including a head granted in the
abandonment's cycle, and nothing more is sent to it until the sync packet is
acknowledged, the receiver can never take a later packet for a duplicate.

The resync list is kept through a core reset, like the sequence table whose gaps it repairs, and is
cleared by INIT (see Commands). At a core reset an entry that is SENT returns to PENDING, because its
slot is gone, and an entry whose distance is 128 or more is freed. Every other entry keeps its
destination and distance. Because IDLE does not wait for the list, an entry can stay PENDING through
a drained core reset, and the next new head to its destination after the reset carries the sync bit.

Each resync entry also holds a distance, an upper bound on how far the destination's next sequence
number lies past the number that its receiver expects. When an abandonment takes a free entry, the
distance is loaded with (G - T) mod 256 as the span counters stand at the end of that cycle, which is
at most 127. In any other cycle, a new head to the destination that is granted while the entry is
held adds 1. A sync packet that lands 128 or more past the receiver's expected number would be taken
for a duplicate, so an entry that is PENDING with a distance of 128 or more sends nothing more. Every
new head to its destination is dropped with the rest of its packet and counted in DROPPED (see
Grant), and takes no slot and no sequence number. RESYNC_LOST is set at the end of every cycle in
which an abandonment leaves its entry PENDING with a distance of 128 or more, and ABANDON_INFO of
that abandonment names the destination. The entry then keeps its place in the list until a core
reset, and software must resynchronise the destination itself, as after an abandonment that finds
the resync list full.

The first sync packet after an abandonment is never dropped, because its distance is at most 127, so
a drop needs sync packets to one destination to be abandoned in turn. The distance is exact when every
outstanding packet goes to that destination and T has reached the oldest of them. Traffic to other
destinations, and a T that has not caught up, both make it larger, so a drop can come early but never
late.

The protocol assumes that the fabric delivers or drops every copy of a packet, and every ack, before
128 further packets to the same destination leave this tile.

Conflicts on one slot in one cycle are settled in this order: an ack retires it; then a trigger's
chain; then a nack or a timeout marks it failed.

Receiver protocol
-----------------

Each destination keeps, for each source, the next sequence number E that it will deliver. A packet
whose CRC fails is nacked with the fields it carries. A packet with the sync bit and sequence number
x in E+1 to E+127 first delivers, in order, the packets held from that source below x, and sets E = x
before it is handled; outside that range the sync bit is ignored. A packet with
sequence number q in E to E+127 is held, acked with its class, slot and sequence number, and
delivered in order. A packet with q in E-128 to E-1 is a duplicate: it is dropped and acked again.
The destination sends ``an_tile`` as its own tile number. Packets held behind a gap left by an
abandonment are delivered only when the sync packet arrives, so a destination that receives no
further traffic keeps them held.

Path recompute
--------------

Fault notices. A record with ``an_type`` = 2 in cycle t enters a 16-entry notice FIFO at the end of
cycle t+1. If the FIFO holds 16 notices at the start of cycle t+1 the notice is lost, NOTICES_LOST
counts 1 and the NOTICE_LOST status bit is set; a notice leaving in the same cycle makes no room.
This holds while the core is in reset as well. The first cycle of a core reset and the cycle at
whose end INIT empties the FIFO clear NOTICES_LOST and NOTICE_LOST instead, so a notice lost in
either cycle is not counted. A notice replaces tile ``an_tile``'s 8-bit status in the fault
map by a read in one cycle and a write in the next. Bit 0 to bit 3 of the status mark the tile's
north, east, south and west links as faulty, and bits 7 to 4 are kept but not used. A notice starts
in cycle t when the FIFO is not empty, no notice is being written, INIT is not running and, while a
search runs, its request's notice budget allows it (see Notice budget); it leaves the FIFO at the end of cycle t. The fault map is busy in the cycles in which a notice is read
or written, and free in the others. A notice that does not restart the search (below) requests a
search in the cycle of its write.

Search. A search is requested by leaving reset, by an applied notice, by the RECOMPUTE command, by a
change of the TILE register's core copy and by INIT. INIT requests it in its last cycle and a TILE
change in the cycle that writes the core copy. It starts in a cycle t0 >= 1 in which no search or
INIT is running and a request is pending. A start clears only the request pending at its start.
It builds the shadow path table, the one not active, with epoch E+1, where E is the current epoch.

The search is breadth-first by segment count. The level of a tile is the number of segments of the
route it is given, and every tile of level L is taken as a parent before any tile of level L+1.
Each tile is marked unreached, next level, current level or earlier level. From a parent the search
walks in a straight line and gives every unreached tile on the line the parent's route with one more
segment. A walk passes over tiles of the next level, so a turn made by one parent does not cut off
the line of another.

1. Clear, cycles t0 to t0+255: in cycle t0+i, entry i of every bank is written with an invalid
   header (epoch E+1, all else 0). Every tile is marked unreached.
2. Source, cycle t0+256: the source tile (the TILE register's core copy at t0) gets a valid header
   with no segments and is marked current level, level 0. Its status is read in the first cycle
   from t0+257 in which the fault map is free, and it is captured as the parent of level 0 in the
   next cycle.
3. Parent: a parent is taken in a cycle in which the fault map is free, and its status and header
   are read. In the next cycle they are captured and the parent's walks are chosen. The directions
   are north, east, south and west for the source, and for any other parent the two directions at
   right angles to its last segment, in that order. A walk is made in direction d if the neighbour
   in direction d exists, the parent's link d is not faulty and the neighbour is unreached or of
   the next level. After a parent without walks, the next parent can be taken in the next cycle.
4. Walk: the first walk starts in the cycle after the capture, and each further walk in the cycle
   after the previous one ends. Its first step, to the parent's neighbour, is made in that cycle.
   Each later step leaves the tile T that the walk has reached, needs T's status read in the cycle
   before, and is made when the neighbour N of T in direction d exists, T's link d is not faulty and
   N is unreached or of the next level. The status of each tile reached is read in the cycle of the
   step that reaches it if the map is free, else in the first later cycle in which it is free, and
   the next step follows in the cycle after the read. The first step that cannot be made ends the
   walk in its cycle. An unreached tile reached in the k-th step of a walk gets the parent's route
   with a new segment (direction d, run length k) and is marked next level; a tile of the next level
   is passed over unchanged.
5. Queue: each tile that a walk marks next level is appended to the queue, except tiles of level 7,
   which are never parents. The queue holds 128 tiles. When a tile finds it full, its level has
   overflowed and no more tiles of that level are appended. A level that has not overflowed takes
   its parents from the queue, in order. A level that has overflowed empties the queue as it
   begins and takes its parents by a scan of the current-level marks, in ascending tile order. In
   each cycle in which it holds no parent, the scan looks at one row from its position on: it holds
   the first current-level tile there, which can be taken from the next cycle, and moves past it,
   or it moves to the start of the next row.
6. Level step: in a cycle in which a parent would be taken and the level has none left (all taken
   from the queue, or the scan past the last row and holding none), the search moves to the next
   level if the current level is below 6 and a walk has marked a tile of the next level. Next-level
   tiles become current level, current-level tiles earlier level, and parents are taken from the
   next cycle. Otherwise the search commits in the next cycle.
7. Commit: the shadow table becomes active and the epoch becomes E+1 at the end of the commit cycle.
   SEARCH_CYCLES records the commit cycle minus t0 plus 1.

Every tile that has a route of at most seven segments, crossing no link that is marked faulty in the
status of the tile it leaves, is reached with a route of the fewest segments. Tiles that are never
reached keep the invalid header, and packets to them are dropped.

Restart. A search request is served from the cycle s in which a search starts for it, its first
start, and a restart continues the same request up to its commit. A notice written in a cycle w of
the request's restart window (w < s + 2,048), after the source cycle and before the commit cycle of
the running search, to a tile that is marked in the running search at the start of cycle w,
restarts the search: the search ends without a commit, and a new search starts in cycle w+1 and
clears any pending request. The search uses the status of marked tiles only, so the notice is then
in the routes of the next commit. A notice to a marked tile that is written in cycle s + 2,048 or
later, or in the commit cycle, leaves the search running and requests a search, which starts after
the commit. A notice to an unmarked tile leaves the search running, and the search reads the new
status if it reaches that tile.

Notice budget. Let s be the request's first start, t0 the cycle in which its running search started
(s, or the cycle after the write of its last restart), and m the number of notices that have started
in cycles t0+1 to t-1. While the search runs, a notice starts in cycle t only if
(t0 - s) + 2(m + 1) <= 3,470, so that the request's commit cycle stays at most s + 11,998 (see
Length). Once that fails, no notice starts until the cycle after the commit, and the notices behind
wait in the FIFO, where a notice that finds the FIFO full is lost and counted as above. A notice that
starts in cycle t0 or earlier is written by cycle t0+1, while the search clears and does not read the
map, so it does not count. Every notice that is neither lost nor discarded by INIT is in the routes
of a later commit.

Length. Without notices a search takes at most 8,529 cycles from t0 to its commit, counted as
follows:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - part
     - cycles
   * - clear, source and the source's read and capture
     - 259
   * - parents of levels 1 to 6, at most 1,023, two cycles each to take and capture
     - 2,046
   * - steps that reach or pass a tile: each directed link of the mesh at most once
     - 3,968
   * - walk ends: at most four walks for the source and two for every other parent
     - 2,050
   * - level steps, and scans waiting at most one cycle per row and one to begin, six levels
     - 204
   * - final level check and commit
     - 2
   * - total
     - 8,529

A step can pass a link from T to N in direction d only while N is unreached or of the next level.
Two walks of one level in direction d on the same line start from parents of the current level, and
the first stops at the second parent, so within a level each directed link is passed once. After
the walk that passes it, N and the tiles it passes are of that level or earlier, so no walk of a
later level passes the link again. A walk that reaches or passes no tile is not started and costs
no cycle, so the walk ends are at most the walks. Each notice that is applied while a search runs
without restarting it delays that search by at most two cycles, because the search loses the map
for two cycles.

Under notices, a request whose first start is in cycle s commits by cycle s + 11,998. Counted from
s to the commit cycle, as SEARCH_CYCLES counts a search, that is at most 11,999 cycles:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - part
     - cycles
   * - cycles s to t0 - 1, before the search that commits starts in cycle t0
     - t0 - s
   * - that search, without notices
     - 8,529
   * - the m notices that start from cycle t0 + 1, two cycles each
     - 2m
   * - total, since (t0 - s) + 2m <= 3,470 by the notice budget
     - at most 11,999

A notice that starts while the search runs without restarting it holds the map in its own cycle and
the next, so it delays the search by at most two cycles. Restarts are written at the latest in cycle
s + 2,047, so t0 is at most s + 2,048 and the budget then still allows 711 notices. A request that is
made in cycle q while no search or INIT runs starts in cycle q+1, so the search requested by leaving
reset in cycle 0 commits by cycle 11,999. A request that is made while a search runs starts in the
cycle after that search's commit.

Registers
---------

The registers are 32 bits wide at word addresses. Bits outside the fields read 0 and ignore writes.
An access to any other address, or with ``apb_paddr[1:0]`` not 0, completes with ``apb_pslverr`` in
its first access cycle. An access to the ID or a configuration register and a read of CMD (which
returns 0) complete in their first access cycle without error. A write to a read-only register does
nothing and completes without error in its first access cycle, also while the core is in reset.
Writes honour ``apb_pstrb``. ``apb_pready`` and
``apb_pslverr`` are 0 outside the cycle that completes a transfer and while the APB side is in reset.

Every write to a configuration register flips the APB side's write toggle. The toggle passes through
a two-flop synchronizer on ``clk``, and a toggle change is a cycle in which the synchronizer's output
differs from its value in the cycle before. The APB side's reset state (the output of its own
synchronizer) passes to the core through two more ``clk`` flops. Synchronizer flops have no reset.

The core keeps a mirror of every configuration register. At the end of every cycle in which the
core's copy of the APB reset state is asserted, the mirrors take the reset values. Otherwise they
copy the APB registers at the end of every cycle with a toggle change, whether or not the core is in
reset. The core copies of TILE, TIMEOUT and RETRY, which the core uses, copy the APB registers at
the end of a cycle with a toggle change while the core is out of reset and the core's copy of the
APB reset state is deasserted. In cycle 0 without such a change, they copy the mirrors instead. The
credit counters are loaded from the CREDIT mirror in cycle 0 and at no other time.

A configuration write thus reaches the core whole. When it is used depends on the cycle k in which
the toggle change for it occurs (cycle -n is the n-th cycle before cycle 0):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - register
     - k <= -1
     - k >= 0
   * - TILE, TIMEOUT, RETRY
     - in use from cycle 1
     - in use from cycle k+1
   * - CREDIT
     - loaded by the credit counters in cycle 0
     - loaded at the next core reset

Without metastability, k is two cycles after the cycle in which the write completes at an
``apb_pclk`` edge. A TILE, TIMEOUT or RETRY write that completes in cycle -2 or earlier is therefore
in use from cycle 1, as is a CREDIT write that completes in cycle -3 or earlier (before the first
``clk`` edge that samples ``rst_n`` high). A TILE write that completes later changes the TILE core
copy after the search requested in cycle 0 has started in cycle 1, and requests another search. The
toggle's synchronizer can take one cycle more in silicon, so software must complete a configuration
write at least one ``clk`` period before ``rst_n`` rises for the core to start with it.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 12 56

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0xCA570001
     - block identification
   * - 0x004
     - TILE
     - RW
     - 0
     - [9:0] this tile's number, ``rt_src`` and the search source
   * - 0x008
     - CREDIT
     - RW
     - 0x10101010
     - [5:0], [13:8], [21:16], [29:24] router credits of classes 0 to 3, loaded from the mirror in
       cycle 0
   * - 0x00C
     - TIMEOUT
     - RW
     - 15
     - [3:0] timeout in ticks of 128 cycles; 0 turns timeouts off
   * - 0x010
     - RETRY
     - RW
     - 7
     - [2:0] retry limit
   * - 0x020
     - CMD
     - WO
     - 0
     - one bit set per write: [0] INIT, [1] DRAIN, [2] RESUME, [3] RECOMPUTE, [4] CLEAR
   * - 0x024
     - STATUS
     - RO
     - 0
     - [0] ROUTES, [1] SEARCHING, [2] INIT_BUSY, [3] DRAINING, [4] IDLE, [5] ABANDONED,
       [6] NOTICE_LOST, [7] RESYNC_LOST, [15:8] EPOCH, [23:16] OUTSTANDING
   * - 0x028
     - DROPPED
     - RO
     - 0
     - [15:0] heads dropped for lack of a route or of a resynchronisation
   * - 0x02C
     - ABANDONS
     - RO
     - 0
     - [15:0] chains abandoned
   * - 0x030
     - ABANDON_INFO
     - RO
     - 0
     - last abandoned packet: [9:0] destination, [17:10] sequence, [19:18] class, [25:20] slot
   * - 0x034
     - RETRANSMITTED
     - RO
     - 0
     - [15:0] replayed packets
   * - 0x038
     - NOTICES_LOST
     - RO
     - 0
     - [15:0] notices lost to a full FIFO
   * - 0x03C
     - FRAMING
     - RO
     - 0
     - [15:0] fourth flits without ``ce_last``
   * - 0x040
     - SEARCH_CYCLES
     - RO
     - 0
     - [15:0] length of the last search, from start to commit

Counters wrap at 2^16. STATUS and the counters at 0x024 to 0x040 are core registers, reset by the core
reset (NOTICES_LOST and NOTICE_LOST in its first cycle only, and also by INIT, see Path recompute),
and are read through a snapshot that the core reset leaves unchanged. ROUTES is set at the first
commit after reset or INIT and is cleared by both; INIT wins over a commit in the same cycle. A flag set in the
same cycle as CLEAR stays set. IDLE is set when no flit is staged, no tracker slot is valid, every
class has its loaded credit back and no flit was granted in the last three cycles. It does not look
at the resync list. ABANDONED,
NOTICE_LOST and RESYNC_LOST are sticky until CLEAR. OUTSTANDING counts valid slots.

Core register reads. A read of a core register raises a request at the end of its first access
cycle. The request crosses to the core through a
two-flop synchronizer. When the core sees the request, it copies STATUS and all counters, as they
stand at the start of that cycle, into a snapshot at the end of the cycle and raises its acknowledge, which returns through a two-flop synchronizer.
The OUTSTANDING field is counted over three cycles and written three cycles later, with the count of
the same cycle. The APB side cannot read it before then, because the acknowledge takes at least one
``apb_pclk`` period (ten ``clk`` cycles) to pass its synchronizer. The
read completes, from the snapshot, in the first APB cycle in which the synchronized acknowledge is
1; the APB side then lowers its request and accepts no further core access until the synchronized
acknowledge is 0 again. The core lowers its acknowledge when it sees the request low.

The snapshot is not reset. It changes only when the core loads it as it raises its acknowledge,
with the OUTSTANDING field written three cycles later even if the core enters reset in between. A
read that completes without ``apb_pslverr`` therefore returns the word loaded for it, also when the
core has entered reset after raising its acknowledge.

Commands. A write to CMD uses the same four-phase handshake. The command takes effect in the core
at the edge at which the core raises its acknowledge, and the write completes when the APB side sees
that acknowledge. A write with no bit or more than one bit set completes at once with
``apb_pslverr`` and does nothing.

A read of a core register or a command write while the core is in reset, as seen through a
two-flop synchronizer on
``apb_pclk``, completes with ``apb_pslverr``, and so does an access waiting for the core when the core
enters reset, including one whose acknowledge is seen in the same cycle. A command write counts
bits [4:0] of the data after the strobes.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - command
     - action
   * - INIT
     - Stops any search, empties the notice FIFO (a notice entering or leaving the FIFO at the same
       edge is discarded), clears NOTICES_LOST and NOTICE_LOST (a notice lost at that edge is not
       counted), and sets the epoch to 0 with table set A active and ROUTES clear. Like a commit, it
       clears every present flag and sends replay engines in RETURN or READY with k = 0 back to LOOKUP. It
       empties the resync list, including an entry that an abandonment sets in the same cycle.
       Then, for 256 cycles, it writes fault-map word i (four tiles) and, for i < 128,
       sequence-table word i (eight destinations) with zeros in cycle i. No flit is granted while INIT
       runs. A search is requested at the end. INIT is meant for use once after power-up, before
       traffic. A core reset stops INIT, which must then be issued again.
   * - DRAIN
     - Starts a drain. From the next cycle until RESUME, ``ce_ready`` closes each class before its
       next head (see Compute-engine link and staging), while staged flits, packets in progress and
       replays are granted as usual. STATUS.IDLE is then set once every accepted packet has been
       sent and retired, by an ack or by abandonment.
   * - RESUME
     - Ends a drain.
   * - RECOMPUTE
     - Requests a search.
   * - CLEAR
     - Clears ABANDONED, NOTICE_LOST and RESYNC_LOST.

Weight stream
-------------

A beat on ``wsi_valid`` and ``wsi_data`` in cycle t appears on ``wso_valid`` and ``wso_data`` in cycle
t+2. The two register stages are clock-gated by their own valid inputs, so a stage keeps its data
between beats. The data stages are not reset, so ``wso_data`` can take a beat that was in stage 1
when a core reset began while ``wso_valid`` stays 0.

Limits
------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - link throughput, all classes busy
     - 1 flit per cycle
   * - one class alone
     - ``STAGE_DEPTH``/2 flits per cycle, at most 1
   * - head latency, idle port with credit and a valid route
     - 5 cycles from acceptance to the router link
   * - outstanding packets
     - 127, with sequence numbers in flight to one destination spanning at most 127
   * - full rate needs an ack round trip R of at most
     - 127 cycles for one-flit packets, 508 for four-flit packets
   * - search
     - at most 8,529 cycles from start to commit, without notices
   * - search request, under notices
     - at most 11,999 cycles from first start to commit

R counts from the grant of a packet's head, 3 cycles before the head is on the router link, to the
fourth cycle after its ack is on the ``an_`` stream. At the ports the link therefore keeps full rate
while each ack is on ``an_`` at most 120 cycles after its one-flit packet is on the router link, or,
for four-flit packets, at most 501 cycles after the packet's head is on the router link.
