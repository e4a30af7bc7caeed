Grant-loop restructuring
========================

The grant loop must close in one cycle so that classes interleave back to back. Its behaviour is
fixed by the cycle-accurate model in ``model/``: every restructuring step must give the same port
trace as the model in every cycle of every testbench run, and its placed slack is recorded here.
The loop's slack is taken on paths that start and end at ``u_grant`` registers; the slack of paths
that enter the loop from other units is given beside it.

.. list-table::
   :header-rows: 1
   :widths: 8 46 14 16 16

   * - step
     - structure
     - testbench against the model
     - loop slack, placed (ps)
     - worst path into the loop (ps)
   * - 0
     - The grant of cycle t is computed in cycle t-1 from next-state values (staging, credits,
       pointer, slot and log space, span, replay and resync lists) and registered; the ready flops,
       the staging release and the sequence-table read take that registered grant.
     - all runs identical (commit 59c3b09)
     - -504 (run ``place1``)
     - -4,346, from the retry unit's trigger search

   * - 1
     - Step 0's structure. The inputs that the precompute takes from the retry unit (span, slot and
       log space, lists) come from log-depth trees and flops instead of linear searches.
     - all runs identical (commit d4acbd5)
     - -235 (run ``place2``)
     - -807, from the retry unit's fanout of the granted destination
   * - 2
     - Each staging front's age and present flag are computed without this cycle's write (a flit
       written in a cycle cannot be the front in the next), ``ce_ready`` is a late select on the
       next grant, and the lookup bank address is picked late by the arrival.
     - all runs identical (commit 4e91a0b)
     - -487 (run ``place3``; logic-only -239)
     - -800, from the granted destination's fanout
   * - 3 and 4
     - The retry unit compares an ack with its slot a cycle before it acts and triggers on a
       candidate picked in the previous cycle (a change of the specification's ack and trigger
       timing, with the model). The sequence table is read in the head's grant cycle from the
       registered destination, and each staging entry's destination is compared with the replay and
       resync lists before the front is selected.
     - step 3 matches the changed model (commit 8e4227e), step 4 identical (commit d379111)
     - -219 (run ``place4``)
     - -625, from the lookup's arriving header through the front's routed flag
   * - 5
     - The retry unit registers the ack's slot and the trigger candidate as one-hot selects, picks
       the candidate by a tree of two-way selects, copies its high-fanout registers once per class
       and writes a new head's destination a cycle after its grant.
     - all runs identical (commit cd3a7cf)
     - -379 (run ``place9``)
     - -839, from the lookup's arriving header through the front's routed flag
   * - 6
     - Each staging FIFO keeps its front for the cycle after next in two sets of flops, one for
       each outcome of its class's next grant, and the grant keeps its credit flags the same way.
       The lookup compares each macro word's epoch and valid bit before the set and bank select.
       The late head terms join the early ones in one gate ahead of one round robin, and the replay
       pick takes its age order from flops.
     - all runs identical (commit 27a33c3)
     - -313 (run ``place10``)
     - -534, from the retry unit's slot, log and span flags and the staging read pointer
   * - 7
     - The retry unit keeps the oldest slot's release flag and length, the span tail's valid flag
       and the span gap in flops, each found a cycle ahead for the pointer's slot and the next one,
       and holds its slot, log and span flags for every outcome of the class's grant. The trigger
       checks its candidate against the previous cycle's ack and trigger, which the pick carries,
       instead of the 256 failed flags.
     - all runs identical (commit f6246aa)
     - -195 (run ``place11``)
     - -372; logic-only +167 from the slot, log and span flags (-126 at step 6) and -78 from the
       trigger through the replay and resync lists
   * - 8
     - The retry unit compares a new head's number with the failed number on each of the sequence
       table word's eight numbers, and on the forwarded one, before it selects, with one compare
       set for each class. Each slot finds its failed, waiting, retry, list and age fields for both
       outcomes of the chain, which then only selects. The valid slots are counted in registered
       steps for STATUS, and the core reset passes a third, copied stage.
     - the core reset leaves one cycle later, with the changed model; every other run identical
       (commit fc6a60b)
     - -115 (run ``place13``)
     - -382, from the trigger candidate's destination through the replay list compare
   * - 9
     - Each slot finds its fields for the chained, abandoned and unchanged outcomes, and the
       trigger only selects among them. The span tail's and oldest slot's flags take the
       abandonment last. The STATUS count takes a third registered step.
     - all runs identical (commit 61170c6)
     - -7 (run ``place14``)
     - -320, from the replay engines' slot number through their slot's valid and waiting flags
   * - 10
     - Each replay engine keeps its slot's valid and waiting flags in a flop, found a cycle ahead
       from each slot's flags for the three trigger outcomes. The no-route mark selects after the
       trigger, the ack record's slot is kept one-hot, and the trigger candidate's replay-list and
       resync-list hits are kept in flops.
     - all runs identical (commit 645f7c8)
     - -212 after setup repair (run ``place15``; not reported before repair)
     - -220 after setup repair, from the ``ce_tc`` input; the block's WNS before repair is -398,
       from the sequence-table read through the late window compare
   * - 11
     - The window compare of the slot written in the previous cycle, which starts at the
       sequence-table read, selects last: each slot's fields are found for both of its outcomes and
       it picks at the flops, and the engine's live flag ORs both versions before it picks.
     - all runs identical (commit 26e00c7)
     - -83 after setup repair (run ``place16``); +13 with logic mapped to LVT and SLVT (run ``place17``)
     - -102 after setup repair, from the replay engines' slot number (``place16``); -21 in ``place17``
   * - 12
     - The link CRC's parity is split across its two stages, and each group of the flit mux has its
       own select flops. The staging flops stop waiting for the drop decision, the arrival's
       path-table address selects last, ``ce_ready`` picks between two registered outcomes, and the
       retry unit decodes each slot's finish from its class's allocation pointer.
     - all runs identical (commit f3e6425, with the testbench of 425280c)
     - +3 after setup repair (run ``place18``)
     - -1.3 after setup repair, from the ack record's one-hot select
   * - 13
     - Each staging entry's data gate is enabled from the write pointer alone, and the entry's flags
       load through a mux on the ungated clock.
     - all runs identical (bench of 2858c77)
     - not measured (run ``place21``)
     - not measured; the staging gate enables meet by +360 at the clock tree

Step 2 shortened the loop's logic by 107 ps but lost 252 ps of placed slack against step 1. The
late-selected ready and the front flags give the grant registers loads at the north edge, beside the
compute-engine pins, while the credit counters sit at the south edge and part of the grant cells sit
in the west part of the band beside the APB pins; the placement has no region that keeps the loop
together. The next step is that region, with the credit load from the APB side registered near the
south pins, and the eligibility flops of the plan.

Steps 3 and 4 were placed together. Step 3 is the only step that changed the port behaviour: acks
take effect one cycle later and a trigger follows the failure by one more cycle, so the grant loop
no longer waits for the ack and trigger searches. The remaining path into the loop starts at the
header that the lookup returns in the same cycle.

Step 5 changed only the retry unit. It cut the total negative slack from 1,963 to 1,261 ns, but the
grant loop and the paths into it, which it did not touch, got worse in that placement. Step 6 is
the planned structure of the grant loop: the terms that are known a cycle ahead sit in flops for
each outcome of the current grant, so the arbiter sees those flops, the pointer and the late head
flags. Together the two steps took the worst slack of the block to -557 ps (``place10``, from -735
in ``place8``). What remains enters the loop late from the retry unit's slot, log and span flags and
from the staging read pointer through the granted destination's fanout. Precomputing those flags
for each grant outcome needs no change of the specification; checking the limits on the previous
cycle's state with one packet of margin would remove most of the path, but changes grants near the
limits. The loop slack counts paths between ``u_grant`` registers by name; synthesis names two of
the grant's flops after their loads (``g_stage[].u_stage.grant_release`` and
``u_retry.g_engine[].granted``), and those are counted with the paths into the loop.

Step 7 changed only the retry unit and its connections, and gained 118 ps in the loop and 162 ps
into it at placement. Its logic-only figures are at SS with ideal clocks and no wires. The paths from the slot, log and span flags now start at
flops a few gates ahead of the grant, and the worst path into the loop starts at the trigger
candidate and runs through the replay and resync lists. The slot-state flops (``slot_age``,
``slot_retry``, ``slot_list``, ``slot_failed``) no longer wait for a 256-way select of the failed
flags. Their worst logic-only path now starts at the sequence-table read, whose number reaches a
slot written in the previous cycle through the replay chain's window compare.

Step 8 needed no change of the port behaviour apart from the reset's third stage, which the model
and the specification follow. ``place12`` placed the window compare and the two-outcome slot update
alone: the slot-state families moved from -514 to -325 ps, and the status count of valid slots
became the worst path (-481 ps). ``place13`` added the registered count and the reset stage. No failing endpoint's worst
path starts at the core reset any more (2,631 did in ``route5``'s placement), and the worst slack is
-403 ps. The slot-state paths now start at the trigger
candidate's destination, whose compare with the four replay-list entries decides the trigger that
every slot waits for. The second step of the count (-208 ps in ``place13``) was split once more
in step 9.

Step 9 takes the trigger to the end of each slot's update. In ``place14`` the slot-state and span
flags from the trigger are at -247 ps, and the worst paths (-348 ps) start at the replay engines'
slot number. Its 64-way select of the slot's valid and waiting flags decides whether the engine
aborts, which gates its lookup request into the path-table address and its readiness for the grant.
Keeping that flag in a flop, found a cycle ahead from the events that can change the engine's own
slot, is the next step.

Step 10 took the engine slot's 64-way select off the path-table address and the grant, but did not
gain at placement (``place15``, -398 ps before repair against -348 in ``place14``). The window
compare of the slot written in the previous cycle, which starts at the sequence-table read, reaches
every slot of the class through a fan-out tree before the chain term and the trigger select, and the
engine's new flag takes it through a further OR tree. From ``place15`` on, the flow repairs setup at
detailed placement, so the table gives the loop's slack after repair. The next step selects by
that window compare last, at each slot's flops and in the engine's flag.

Step 11 took the block from -256 to -122 ps after repair (``place16``). The next gain came from the
flow, not the RTL: synthesis had mapped most logic to RVT, and with LVT and SLVT only the same RTL
placed at -38 ps after repair (``place17``), with the grant loop at +13 ps between its registers.

Step 12 took the rest of the families that ``place17`` left, outside the retry unit's slot state,
and placed at -16 ps after repair and -33.5 ps with the scan flops (``place18``). Every failing
endpoint left starts at the sequence-table read, whose window compare reaches the 64 slots of a
class through one buffer tree.

A further retry-unit step split that compare's lane select into 16 groups of slots, each from its
own copy of the lane number. Its bench and mutants checks passed, but it placed at -235 ps after
repair against -16 ps for step 12 (run ``place19``), so it is not in the RTL.

Step 13 is not in the grant loop. Once the clock tree was built (``route9`` and ``route10``, step
12), the enables of the staging data gates were the worst paths at -136 to -340 ps: they decoded
``ce_valid``, ``ce_tc`` and the ready flag behind the 400 ps input budget into gates clocked about
176 ps ahead of their flops. Step 13 enables each data gate from the write pointer's flops alone and
loads the entry's flags through a mux on the ungated clock. In ``place21`` the gate enables met by
+360 ps at the clock tree, and the worst paths there are the retry unit's slot families (-133 ps).

After freeze the RTL changed outside the grant loop (the output mask, the configuration mirrors and
the resync distance, which reaches the staging drop and not the grant). With the clock-tree flow of
run route16, the loop's worst path at global routing runs from a path-table read to
``u_grant.grant_class[1]`` at -31.6 ps, with the macro clocked 56 ps after the grant register. On
run route17's routed and extracted database, finished without an ECO, the loop reads -57.7 ps at
SS at ``u_grant.grant_class[1]``, -53.2 ps at ``grant_class[0]`` and -58.4 ps at the replay engine's
``granted`` flag of class 2, all from the same path-table read (``u_lookup.u_table_a3``, clocked at 424.1 ps at SS).
On run route18, the rebuild with the trackers' power grid, the routed and extracted loop reads
-47.2 ps at ``u_grant.grant_replay``, -47.1 ps at the replay engines' ``granted`` flags and -37.6
and -36.2 ps at ``grant_class``, while the block's worst paths are in the retry unit's slot state
(-87.1 ps). Stepping B has not been routed, so its loop slack on a routed database is not known
yet. With its first grant rule the ECO's patched loop read -133.6 ps at global routing on route17
against the base's -31.4 ps, which is why the rule now takes its select from flops (Castine-INJ
specification, Stepping B).
