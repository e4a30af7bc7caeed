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
     - first pass without overflow; setup repair still running at -67.8 ps / -33.8 ns over 2,076 endpoints when this record was written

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

The setup repair after global routing moved slowly: after 1,050 steps (about 25 minutes) it held WNS at -67.8 ps at ``u_retry.candidate_hit`` and had taken TNS from -42.0 to -33.8 ns. The record was written while it ran, so the routed figures of this stage are not in it.

``runs/route19_place.png`` shows route19 after detailed placement, in the colours of the README's
picture (macros brown, cell density in blue, weight-stream registers green, grant cells red).

route19's synthesis log was overwritten: a placement picture asked of make after the last RTL fix
started a new synthesis in the same folder, which was stopped before it wrote a netlist. The cell
count above comes from route19's synthesis report, written before that.

Not run
-------

Detailed routing, the ECO stage, the finish and the sign-off of the current RTL did not fit in the
working session and were not started: detailed routing alone took 70 minutes and 48 GB on route18,
and a whole sign-off about two and a half hours. Stepping B's ECO waits for that routed database.
route20 reached the power grid and was in global placement at that commit.
