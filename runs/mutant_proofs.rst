mutant_proofs: formal proofs for the three surviving mutants
============================================================

Sign-off's mutants check leaves three survivors on the frozen RTL (mutants 18, 21 and 22 of its
draw). Read from the RTL, no input sequence in functional mode makes any of them visible at the
block's ports, so each is answered with a proof of equivalence against the RTL and not with a test.
The harnesses are in ``formal/mutants/`` and ``make mutant_proofs`` runs them into
``build/mutant_proofs/``. ``make mutant_proofs_bad`` runs the same harnesses on a visible change.
The proofs are not complete yet (see Results).

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - mutant
     - change
     - effect in the RTL
   * - 18
     - ``u_lookup.u_table_a0.enable`` stuck at 1 at pin ``ce_in`` of its macro
     - every write already carries the enable, so the macro only gains reads in idle cycles, and
       their data reach a unit only in cycles in which no unit takes them
   * - 21
     - ``wclk`` of ``u_link_tx.u_seq_table.u_macro`` inverted
     - the write lands at the falling edge, so a read of the same word at the following rising
       edge sees the new word. The forwarding of ``new_seq`` covers the written lane, and the
       other lanes are unchanged. Only a reset in that cycle clears the forward flag, and the
       readers are then in reset
   * - 22
     - ``'!reset'`` stuck at 1 in ``assign core_start = reset_previous && !reset``
     - ``core_start`` also rises from the second reset cycle on, so ``cfg_tile``, ``cfg_timeout``
       and ``cfg_retry_limit`` load their mirrors during the reset and may differ in cycle 0.
       Every reader is in reset or has just left it and takes nothing from them

Method
------

A proof of the whole block did not finish, so each proof covers one unit and is joined to the
others through the signals that cross between them. Each harness instantiates the unit twice, gold
and mutant, with shared free inputs, and asserts that the outputs are equal. Where the mutant
changes a unit's outputs in some cycles, the harness asserts equality outside those cycles only,
and the harness of each reader lets that input differ in exactly those cycles, from a free value of
its own. Every other unit sees equal inputs from equal outputs, so equality at the ports follows by
induction over the cycles. An input condition that a harness assumes is either proven by another
harness or is a register of the unit that drives it, with the reset that both units share.

Macros are shells with the kit's pin names (``formal/mutants/models.sv``). Both copies of an
unmutated macro get one free read value, and the harness asserts at every edge that the two copies
issue the same operations, which makes their contents equal. The mutated macros have models of
their own in the harness. Clock gates use a latch and an AND, as the kit cell does.

Every flop starts at zero (``zinit -all``), as in sign-off's own proofs, and constant unknowns are
set to 0 in both copies. The proofs hold ``test_mode`` at 0 where a unit has clock gates: with the
test enable high the gates stay open and the held flit and route of the retry engine load in every
cycle, which is scan behaviour and outside the functional comparison. In that mode mutant 18's idle
read data can reach the retry unit's replay route, where the gold design holds an unknown word.
Sign-off treats a mutant that shows only through a clock gate's test pin the same way.

The engine is ABC's PDR after signal correspondence (``abc scorr; pdr``, or ``&scorr`` for the
stage, grant and retry units) in SymbiYosys, which gives an unbounded result. Units with clock gates, and the sequence
table's falling edge, run with ``multiclock on``. Their inputs come from flops on ``clk`` in the
harness, so they change only at the rising edge, as a unit's inputs do when they come from other
units' flops. Each task stops after 20 minutes, and a stopped task is undecided and fails the
target. The retry unit has 256 slot clock gates, which ``multiclock on`` made too large to write within
4 GB of address space (the AIGER step stopped at 2.5 GB resident). Its harness runs with a single
clock, and ``formal/mutants/clock_enables.tcl`` turns each gated flop into a flop on ``clk`` with
the gate's enable.

Tasks
-----

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - task
     - scope
     - asserts
   * - ``table_enable:lookup``
     - ``inj_lookup`` with its eight macros
     - stale and replay grants equal in every cycle; the arrival result equal in the cycle after
       ``lookup_arrival``, each stale and replay result after its ``stale_issued`` or
       ``replay_issued``, the search result after ``table_read_enable``; writes to a0 only with
       the enable
   * - ``consumers:stage``
     - ``inj_stage``
     - outputs equal when the arrival result may differ unless the cycle before wrote a head and
       the stale result unless ``stale_issued`` was set
   * - ``consumers:recompute``
     - ``inj_recompute``, fault map and queue
     - outputs equal when the path-table result may differ unless it was read in the cycle before
       and ``cfg_tile`` in every cycle after a reset cycle, with the mutant's ``core_start``
       (``reset_previous``) and the gold ``cfg_tile`` steady after a reset cycle
   * - ``consumers:retry``
     - ``inj_retry`` with its twelve macros
     - outputs equal when a replay header may differ unless its lookup was issued in the cycle
       before, the sequence-table results as the link task allows, and ``cfg_timeout`` and
       ``cfg_retry_limit`` in every cycle after a reset cycle
   * - ``seq_write_clock:link``
     - ``inj_link_tx`` with the sequence table at both clock edges
     - ports and ``flit_data`` equal; ``new_seq`` equal unless the cycle before was in reset, the
       forwarded number while it is forwarded, the selected lane of the word while nothing is
       forwarded and the cycle before was not in reset
   * - ``seq_write_clock:clear``
     - ``inj_grant`` and ``inj_recompute``, one copy
     - no grant while INIT clears the sequence table, which the link task assumes
   * - ``consumers:link``
     - ``inj_link_tx``
     - outputs equal when ``cfg_tile`` may differ in every cycle after a reset cycle
   * - ``core_start:glue``
     - ``inj_apb_regs`` and the two lines of ``castine_inj`` that make ``core_start``
     - APB outputs, commands and credit load equal in every step; ``cfg_tile``, ``cfg_timeout``
       and ``cfg_retry_limit`` equal unless the cycle before was in reset, and the gold
       ``cfg_tile`` steady after a reset cycle; ``core_start`` equal unless reset is asserted for a
       second cycle or more
   * - ``consumers:grant``
     - ``inj_grant``
     - outputs equal when ``core_start`` may differ in a second or later reset cycle

Mutant 18 rests on lookup, stage, retry and recompute. The stage's condition holds because
``u_ce_rx`` raises ``lookup_arrival`` exactly when it writes a head into a stage
(``ce_valid && ce_ready[ce_tc]`` with position 0). Mutant 21 rests on link, clear and retry.
Mutant 22 rests on glue, grant, recompute, link and retry. Its glue harness holds one reset for the
eleven copies of ``unit_reset``, which are one flop stage each from the same ``stage2`` and agree
from the first clock edge. The recompute and grant harnesses take ``core_start`` of the gold copy
as ``reset_previous && !reset``, and the link harness takes ``grant_valid`` low in the cycle after
a reset cycle, because it is a flop of ``inj_grant`` with the same synchronous reset.

Helper assertions inside the link harnesses (source tile, sequence numbers, CRC and output
registers) are checked with the rest and are meant to let PDR close the induction. Without them the first
``consumers:link`` run stopped at 20 minutes.

Results
-------

None of the three mutants is proven yet. The retry task was undecided at 20 minutes, the recompute task failed on a gap in its own harness and,
once that was closed, was undecided at 20 minutes, and
the sequence-table link task was undecided at 20 minutes, so each mutant stays a survivor with no
proof. The other six tasks are proven without a bound.

.. list-table::
   :header-rows: 1
   :widths: 22 14 12 12 40

   * - task
     - result
     - wall time
     - memory
     - tool line
   * - ``table_enable:lookup``
     - proven
     - 3.8 s
     - 101 MB
     - ``Property proved.  Time = 2.19 sec`` (pdr)
   * - ``consumers:stage``
     - proven
     - 69.5 s
     - 126 MB
     - ``Property proved.  Time = 65.11 sec`` (&scorr, pdr)
   * - ``consumers:grant``
     - proven
     - 4.1 s
     - 74 MB
     - ``Property proved.  Time = 0.57 sec`` (&scorr, pdr)
   * - ``consumers:link``
     - proven
     - 124 s
     - 306 MB
     - ``Property proved.  Time = 115.53 sec`` (scorr, pdr)
   * - ``core_start:glue``
     - proven
     - 1.8 s
     - 57 MB
     - ``Property proved.  Time = 0.04 sec`` (scorr, pdr)
   * - ``seq_write_clock:clear``
     - proven
     - 16.4 s
     - 422 MB
     - ``Property proved.  Time = 2.73 sec`` (pdr)
   * - ``seq_write_clock:link``
     - undecided
     - 1,201 s
     - 300 MB
     - ``DONE (TIMEOUT, rc=8)``; with the CRC and output-register helpers, PDR reached frame 10
       with 16 outputs proved (``PRV = 16``), as in the run before them
   * - ``consumers:retry``
     - undecided
     - 1,201 s
     - 2.17 GB
     - ``DONE (TIMEOUT, rc=8)``; with the narrowed windows, PDR reached frame 9 with 13 outputs
       proved (``PRV = 13``, 8 of 27 before them)
   * - ``consumers:recompute``
     - undecided
     - 1,201 s
     - 0.9 GB
     - ``DONE (TIMEOUT, rc=8)`` after the harness fix below; PDR had reached frame 227 with outputs
       1, 2 and 6 timing out in turn. The run before the fix failed on the harness
       (``Output 6 of miter "model/design_aiger" was asserted in frame 4``, 197 s)

Memory is the largest resident size of the task. The AIGER models have 9,712 flops and 64,293 AND
gates for ``consumers:link``, 10,124 and 65,481 for ``seq_write_clock:link``, 5,857 and 97,163 for
``consumers:recompute`` and 28,712 and 524,750 for ``consumers:retry``.

The recompute counterexample is not a difference of the mutant. It holds reset for three cycles
and lets the gold ``cfg_tile`` change during the reset and the mutant's ``core_start`` stay low.
Neither can happen: the gold register loads only in a cycle without reset, and the mutant's
``core_start`` is ``reset_previous`` itself. A gold search then starts inside the reset while the
mutant's does not, and ``table_write_address``, a flop without reset, differs at the outputs.
The harness was changed to drive the mutant's ``core_start`` as the mutant does and to assume the
gold ``cfg_tile`` steady after a reset cycle, which the glue task now asserts and proves
(``Property proved.  Time = 0.04 sec`` after that change). The changed recompute task then ran
for its full 20 minutes without a result (undecided), so mutant 22 and mutant 18 stay unproved on
that unit too. ``table_write_address`` is also compared while ``table_write_enable`` is clear, and the lookup
reads it only with the enable, so a further failure there would need the comparison narrowed with
that reason.

The retry task first ran with ``multiclock on`` and stopped in the AIGER step at the memory limit.
The single-clock run with ``&scorr`` then found a trace within three cycles with ``test_mode`` set,
in which the held route of a replay engine loads a free lookup result. That is the open test enable
of the clock gate, and the harness now holds ``test_mode`` at 0. The next run was undecided at 20
minutes. Its windows were then narrowed to name the state that makes the mutant's input unread (no
slot valid or failed after a reset cycle, the engine in RETURN), with assertions that this state
holds in every such cycle, so that signal correspondence can pair the two copies' slot flags and
engine state. That version proved 13 outputs and was still undecided at 20 minutes.

The sequence-table link task was undecided with the lane and pin helper assertions; a single-clock
variant of the same harness, which takes the mutant's mid-cycle write from the pins of its own
cycle, also left the CRC state and output registers open after 5 minutes and was stopped. The CRC
and output register helpers were added after that two-edge run. With them the task was again
undecided at 20 minutes with 16 outputs proved.

Bad inputs
----------

``make mutant_proofs_bad`` runs each harness against a visible change with ``abc bmc3`` at depth
24 (40 for the glue, 6 for the lookup); a bad task passes only when its check fails (``expect
fail``). Its last run went through all nine tasks, and each ended ``DONE (FAIL, rc=0)``, that is,
each harness reported its change.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - task
     - change
     - wall time
   * - ``table_enable:lookup_bad``
     - a0's ``ce_in`` stuck at 0 in the mutant copy
     - 1 s (earlier run: ``Output 1 ... was asserted in frame 2``)
   * - ``consumers:stage_bad``
     - the arrival result free in every cycle
     - 2 s (earlier run: ``Output 0 ... was asserted in frame 5``)
   * - ``consumers:grant_bad``
     - ``core_start`` free in cycle 0 instead of the reset cycles
     - 1 s (earlier run: ``Output 0 ... was asserted in frame 3``)
   * - ``consumers:link_bad``
     - ``cfg_tile`` free in every cycle
     - 9 s (earlier run: ``Output 4 ... was asserted in frame 9``)
   * - ``core_start:glue_bad``
     - the mutant's configuration compared in cycle 0 too
     - 1 s (earlier run: ``Output 3 ... was asserted in frame 8``)
   * - ``seq_write_clock:clear_bad``
     - ``command_init`` of the grant unit tied to 0
     - 17 s (earlier run: ``Output 0 ... was asserted in frame 3``)
   * - ``consumers:recompute_bad``
     - ``cfg_tile`` free in every cycle
     - 28 s
   * - ``consumers:retry_bad``
     - ``new_seq`` free in every cycle
     - 517 s
   * - ``seq_write_clock:link_bad``
     - a read data bit of the mutant's table inverted
     - 9 s

The glue change shows that the mutant does change ``cfg_tile``, ``cfg_timeout`` and
``cfg_retry_limit`` in cycle 0, which is why their readers are in the proof.

Not covered
-----------

- All three mutants: no proof is complete, so each stays an undecided survivor. The last versions
  of the recompute, retry and sequence-table link harnesses all ran and were undecided at 20
  minutes.
- The lookup, grant and stage results come from runs before the final edits of the shared script
  (``memory``, ``techmap t:$shiftx``, ``setundef -zero``) and of the engines for grant and stage,
  and ``consumers:link`` before the keep attributes in the clock gate model. None of those edits
  changes the logic compared, but the runs were not repeated.
- ``make mutant_proofs`` as a whole was not run; each task was run with the same ``sby`` command.
- The proofs start from all flops at zero and cover functional mode only (``test_mode`` at 0 where a
  unit has clock gates).
