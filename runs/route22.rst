route22: the current RTL placed
===============================

route22 is the layout of the RTL of 82157bc (route21's RTL with the replay engines' per-macro epoch
and valid flags) with the flow of that commit, from an empty build folder on 8 threads. Its first
synthesis stopped with a segmentation fault in Yosys's opt_clean after 36 seconds; the same
command run again completed, and that netlist is the one placed. The scan and clock-tree
stages followed; global routing was running when this record was written.

.. list-table::
   :header-rows: 1

   * - stage, SS WNS / TNS
     - route20 (RTL 19b29e5)
     - route21 (RTL 2eb0ead)
     - route22 (RTL 82157bc)
   * - cells at synthesis
     - 148,756
     - 149,385
     - 148,745 (3:37)
   * - floorplan utilization
     - 47.4%
     - 47.6%
     - 47.4%
   * - global placement
     - -237.7 ps / -98.4 ns
     - -275.9 ps / -222.6 ns
     - -255.7 ps / -98.7 ns (38:09)
   * - detailed placement and repair
     - -3.1 ps / -0.004 ns
     - -103.8 ps / -80.4 ns
     - -25.0 ps / -0.085 ns, FF hold -14.7 ps before the clock tree's repair (9:24)
   * - scan
     - -33.5 ps / -9.90 ns
     - -118.0 ps / -109.5 ns
     - -49.3 ps / -10.70 ns
   * - clock tree, FF hold
     - -100.2 ps / -87.2 ns, +11.7 ps
     - -177.5 ps / -201.4 ns, +13.8 ps
     - -133.7 ps / -80.6 ns, +12.7 ps (route18: -132.2 ps / -80.4 ns)

After placement repair 13 endpoints fail at SS (``scripts/timing_families.tcl``):

.. code-block:: text

   -25.0      4  u_retry.g_slot[].seq[] -> u_retry.match_fields[]
    -8.4      1  ce_tc[] -> u_grant.grant_class[]
    -0.4      6  u_lookup.u_table_b3.u_macro -> u_retry.slot_retry[]
    -0.4      1  ce_tc[] -> g_stage[].u_stage.kept_dest[]
    -0.2      1  ce_tc[] -> u_grant.staged

The family from the path tables into the retry unit's slot state, route21's worst (-103.8 ps over
768 slot_retry endpoints), is down to 6 endpoints at -0.4 ps, and the paths from ``ce_tc`` into the
path tables no longer fail. The grant loop's own worst path (grant register to grant register)
has +35.8 ps on the placement estimate.

.. image:: route22_place.png

The clock tree takes 108.7 ps from the placed slack, as in route18 (96.7 ps) and route20 (97.1 ps),
and the flow leaves setup repair to global routing. Not run when recorded: global routing (started),
detailed routing, the ECO stage, finish and sign-off.
