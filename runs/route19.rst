route19 and route20: the port-defect RTL from an empty folder
===============================================================

The nine port-defect fixes changed the retry unit (drain, resync list, abandonment), the lookup
(round robin per bank), the recompute unit (search by segment count, restart, lost notices) and
the APB registers (snapshot, RETRY reset value). The block was laid out again from an empty build
folder on this machine, with the flow at 19b29e5 (unchanged since e08d116 apart from the synthesis
line that keeps the set-select copies of b035ff0).

route19 (``build/flow/main``) started before the last RTL fix: its RTL is 19b29e5 without the
queue-head bypass in ``inj_recompute`` (one more select input in front of the search queue's head
register, found afterwards by the coverage build). route20 (``build/flow/route20``) runs the RTL of
19b29e5 itself. Both ran on 8 threads beside bench builds, sign-off test runs and each other, so
their wall times are long.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - route18 (RTL 53c4c07)
     - place23 (b035ff0)
     - route19
   * - cells at synthesis
     - 146,966
     - 146,489
     - 149,487
   * - floorplan utilization
     - 47.1%
     - 47.1%
     - 47.6% (cells 18,819 um2)
   * - global placement, SS WNS / TNS
     - -200.1 ps / -191.2 ns
     - -148.2 ps / -113.2 ns
     - -248.3 ps / -108.2 ns (1:04:44)
   * - detailed placement and repair, SS WNS / TNS
     - -35.5 ps / -2.34 ns
     - -21.6 ps / -0.67 ns
     - -28.0 ps / -0.08 ns, 5 endpoints (19:30)
   * - scan, SS WNS / TNS
     - -73.9 ps / -15.8 ns
     - not run
     - -54.7 ps / -3.54 ns (4:27)
   * - clock tree, SS WNS / TNS, FF hold
     - -132.2 ps / -80.4 ns, +13.3 ps
     - not run
     - -92.4 ps / -34.3 ns, +8.2 ps (16:28)
   * - global routing and repair
     - -38.7 ps / -8.54 ns, no overflow
     - not run
     - first pass without overflow; setup repair -139.1 to -57.1 ps, 2,076 to 41 endpoints (TNS over those endpoints -57.4 to -0.88 ns); hold repair and the second pass still running when recorded

After global placement the worst paths end at ``u_retry.match_fields`` (-248 ps) and
``u_retry.candidate_select`` (-205 ps), families that route18 also had. Repair at detailed
placement leaves five endpoints (``scripts/timing_families.tcl`` on ``3_detail_place.odb``):

.. code-block:: text

   -28.0      4  u_retry.g_slot[].seq[] -> u_retry.match_fields[]
    -0.0      1  ce_tc[] -> u_lookup.u_table_a3.u_macro

The grant loop (``grant_class[1]`` to ``grant_class[0]``) has +4.7 ps there, and the worst path
into it, from a path-table macro, +2.6 ps. No failing path starts at the new lookup arbitration or
the new search. The first global routing had no overflow on any layer (M2 55.4%, M3 48.5%, M4
49.6% of capacity).

The setup repair after the first global routing started at -139.1 ps over 2,076 endpoints and ended at -57.1 ps over 41 (the endpoints' TNS -57.4 to -0.88 ns), with 320 buffers inserted, 2,447 cells resized (1,880 of them Vt swaps) and 10 cloned, and stopped with RSZ-0062. Through most of it the worst endpoint was ``u_retry.candidate_hit`` (-67.8 ps, then -60.0 ps); at its end the worst is ``u_lookup.u_table_b3.u_macro/addr_in[6]``, a path-table macro's address, which the lookup's new round robin now selects from the stale and replay requests (the arbitration's request-to-address logic went from 13 to 16 gate levels in a generic synthesis of the unit). That path, and the retry unit's candidate select, are the causes to work on before detailed routing. Hold repair (636 endpoints at FF) and the second global routing were still running when this record was written, so the stage's final figures and its database are not in it.

``runs/route19_place.png`` shows route19 after detailed placement, in the colours of the README's
picture (macros brown, cell density in blue, weight-stream registers green, grant cells red).

route19's synthesis log was overwritten: a placement picture asked of make after the last RTL fix
started a new synthesis in the same folder, which was stopped before it wrote a netlist. The cell
count above comes from route19's synthesis report, written before that.

Not run
-------

Detailed routing, the ECO stage, the finish and the sign-off of the current RTL were not started
with these runs: detailed routing alone took 70 minutes and 48 GB on route18,
and a whole sign-off about two and a half hours. Stepping B's ECO waits for that routed database.
route20 reached global placement. Its global placement read -237.7 ps and 98.4 ns at SS. On that
database the project's floorplan check found nothing failed (49.0% utilization, 6.5% SLVT, every
endpoint constrained; chains open, as before scan) and ``signoff run --early`` passed placement,
exceptions, constrained and sdc, as CI runs them.
