eco_b3: stepping B's ECO with one gate at each changed register
================================================================

Run eco_b2 copied the changed registers' cones because no net carried the guard's select. This run
gives the select, and the values that the steered registers take under it, nets of their own in
stepping B's RTL (``eco/stepping_b/rtl.patch``, kept with ``(* keep *)``), and lets the ECO build a
value under the select from stepping B's netlist where no database net has it:

.. list-table::
   :header-rows: 1

   * - net
     - function
   * - ``guard_select``
     - ``guard_due && replay_any && !reset``
   * - ``replay_class``
     - the class of ``replay_pick``, the value of ``grant_class`` under the select
   * - ``replay_pick``
     - the base's replay pick, the value of the replay engines' grant under the select

The select leaves out reset cycles, in which every steered register is cleared anyway, so that no
value under it needs a reset term. Stepping B's bench passes with the changed patch (``make
test_b``: design 14 of 14, bench 15 of 15). The ECO ran on route17's final database (finished
without an ECO) with stepping B's synthesis of the changed patch (146,959 cells), every register in
scope and detailed routing left out, in 6 min 45 s on 4 threads and 6.6 GB.

.. code-block:: text

   eco_b: changed inputs differ in 11 of 1024 patterns, 0 of them with every new register low
   eco_b: 18 select candidates among 8436 nets
   eco_b: u_grant.grant_class[0]/D takes u_grant.replay_class[0] under the select
   eco_b: u_retry.g_engine[0].granted/D takes u_grant.replay_pick[0] under the select
   eco_b: 15 register inputs patched by a select set in 89 of 1024 patterns
   eco_b: patched cones agree with stepping B on 4096 new patterns
   eco_b: 93 cells added, 0 moved, 0 removed, 180 nets to route

.. list-table::
   :header-rows: 1

   * - figure
     - eco_b2 (copied cones)
     - eco_b3 (one gate a register)
   * - cells added, moved, removed
     - 101, 0, 40
     - 93, 0, 0
   * - SS setup WNS at global routing (base -31.4 ps)
     - -179.8 ps
     - -133.6 ps
   * - worst changed input after the ECO's sizing
     - -193.9 ps
     - -163.2 ps

The patch gates are no longer the problem. On the worst path, into
``g_stage[1].u_stage.grant_release/D`` (placement estimates), the base's ``replay_any`` already
arrives 102 ps after that register's required time, and the select adds an AND3, an inverter that
drives the 14 steered inputs and the register's AND2 after it. In the base no new-packet grant
reads ``replay_any``: the staging FIFOs' release (``grant_new_next``) is the new pick alone, whose
inputs settle ahead of the replay engines' next state. The grant rule of stepping B, as the
specification states it (an armed guard grants a replayed flit only when one is eligible, and
never leaves a cycle without a grant while a flit is eligible), puts replay eligibility on every
new-packet grant. The changed inputs' slack, base against eco_b3 at global routing: grant releases
+5.8 to -2.5 against -110.4 to -133.6 ps, ``grant_class`` -25.8 and -31.4 against -117.2 and
-117.3 ps, ``grant_replay`` -20.5 against -87.7 ps, and stepping B's own ``guard_due`` input
-82.8 ps.

A variant that took, of several database nets with the needed function, the one whose value
settles first (arrival plus 0.2 ps for each um from the changed registers) instead of the nearest
read -148.1 ps at global routing, worse than the nearest, and was not kept.

Not done here: detailed routing, finish and sign-off of stepping B. A rule that closes timing has
to take the select from registered state, which changes what is seen at the ports, so it needs the
specification, model and bench changed with it. One such rule was written as a trial on the branch
``stepping-b-registered-guard`` (80a9c03) and is not on main: the guard holds a cycle when it is
armed and a replayed flit was eligible in the cycle before, and a held cycle grants no new flit. Its
select reads only flops (``guard_count``, a registered copy of ``replay_any``, the registered grant
and waiting flag), and the grant unit grows by 5 flops and 38 gates. The model follows it with no
port-trace mismatch, but ``make test_b`` fails one guard item (an armed guard that waits for credit
sends the replay a cycle later than the bench expects, because the cycle in which it becomes
eligible is not held), and working the rule through shows that it can starve a replayed head whose
class sends multi-flit packets back to back, since the cycle after each new tail is never held. The
trial was neither timed nor taken further.

Macro check
-----------

``scripts/check_macros.tcl`` (``make stepping_b_macros`` on the finished database) compares every
macro's master, origin, orientation and status with the base's final database. On this run's
database (written after global routing) it passed, and on a copy in which
``u_retry.u_tracker0.u_macro`` was moved 0.54 um east it failed, as it must:

.. code-block:: text

   macro check: 23 macros in the base, 23 in the ECO, 0 differences
   FAIL u_retry.u_tracker0.u_macro: base {fakeram7_64x28 132624 2160 MY FIRM}, ECO {fakeram7_64x28 133164 2160 MY FIRM}
   macro check: 23 macros in the base, 23 in the ECO, 1 differences

The ECO on the rule with the registered select
----------------------------------------------

With the rule of design review B1 (the guard holds a cycle only for an engine that waited a cycle),
the ECO ran on route18's final database (finished without an ECO) with stepping B's synthesis of
that patch (147,107 cells, 4 new registers, 16 changed register inputs). Its select is rare in
random patterns, because it needs the count at 15, a waiting engine and its credit at once:

.. list-table::
   :header-rows: 1

   * - patterns
     - inputs differ in
     - select set in
     - result
   * - 1,024, plain
     - 0
     - 4
     - not judged (stopped)
   * - 1,024, new registers set in half
     - 2
     - 11
     - patched cones differ from stepping B at ``grant_class``, ``g_engine[].granted`` and more
   * - 4,096, new registers set in half
     - 4
     - 29
     - patched cones differ at ``u_retry.g_engine[0].granted/D`` and ``g_engine[1].granted/D``

In the last run ``grant_class`` took ``replay_class`` and ``g_engine[2].granted`` took
``replay_pick[2]`` under the select, but 29 patterns did not tell the other engines' values apart,
and the check on fresh patterns (8,192) stopped the script, as it must, before any edit was routed.
Patterns aimed at the select's support (the guard count, the waiting flag, the engines' READY and
credit state) are needed before this ECO can be judged; no timing figure exists for it yet.
