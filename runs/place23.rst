place23: copies of the lookup's table set select
================================================

route18's worst setup paths started at ``u_lookup.active_set_read``, the register that selects the
A or B path-table set for every header the lookup returns. Its buffer tree crossed the die, and the
retry unit's slot state followed it (-87.1 ps into ``u_retry.slot_waiting``, -69.5 ps into
``slot_retry``, -64.9 ps into ``slot_failed``, run record route18). Commit b035ff0 registers the
select once for each bank and once for the search read. Synthesis had merged equal registers even
with keep on their wires (``compare_set``, meant as a separate copy, had been merged with
``active_set_read``), so the synthesis script now sets keep on these registers' cells. The netlist
has six select registers.

place23 ran the flow of route18 (flow at e08d116 with that synthesis change) from synthesis to
detailed placement on the RTL of b035ff0, in ``build/flow/place23``, on 8 threads beside other work.

.. list-table::
   :header-rows: 1

   * - stage
     - route18 (d7d0a1f RTL)
     - place23 (b035ff0 RTL)
   * - cells at synthesis
     - 146,966
     - 146,489
   * - global placement, SS WNS / TNS
     - -200.1 ps / -191.2 ns
     - -148.2 ps / -113.2 ns
   * - detailed placement and repair, SS WNS / TNS
     - -35.5 ps / -2.34 ns
     - -21.6 ps / -0.67 ns (106 endpoints)
   * - FF hold WNS after detailed placement
     - -17.1 ps
     - -13.8 ps (repaired at the clock tree)
   * - wall time, global / detailed placement
     - 40:18 / 19:11
     - 57:17 / 28:18 (heavier load)

No failing path starts at a select register any more. The families after detailed placement
(``scripts/timing_families.tcl`` and ``timing_families.py`` on ``3_detail_place.odb``):

.. code-block:: text

   -21.6     10  u_link_tx.u_seq_table.u_macro -> u_retry.slot_list[]
   -16.5      1  u_retry.slot_failed[] -> u_retry.replay_list_hit_q[]
   -15.6      1  ce_tc[] -> u_lookup.u_table_b3.u_macro
   -15.2     39  u_lookup.u_table_a3.u_macro -> u_retry.slot_retry[]
   -13.0      8  u_link_tx.u_seq_table.u_macro -> u_retry.slot_age[]
   -12.7     11  u_lookup.u_table_a0.u_macro -> table_write_header[]
   -12.1      1  u_lookup.u_table_a3.u_macro -> u_grant.grant_class[]

The grant loop itself (``grant_class[1]`` to itself) has +14.7 ps. The worst paths now start at
the macros' read outputs, the sequence table and the path tables. The run was a probe and went no
further than detailed placement; the same change is in route19 with the port-defect RTL.
