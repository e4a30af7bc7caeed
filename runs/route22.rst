route22: the current RTL placed and routed
==========================================

route22 is the layout of the RTL of 82157bc (route21's RTL with the replay engines' per-macro epoch
and valid flags) with the flow of that commit, from an empty build folder on 8 threads. Its first
synthesis stopped with a segmentation fault in Yosys's opt_clean after 36 seconds; the same
command run again completed, and that netlist is the one placed. The scan, clock-tree and
global-routing stages followed.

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
and the flow leaves setup repair to global routing.

Global routing
--------------

The first global-routing run stopped with the session that started it, in its second setup repair.
It was run again from the same clock-tree database with the same flow (1:21:11 on 8 threads,
5.9 GB) and gave the same figures up to that point, so the stage repeats at a fixed thread count.

.. list-table::
   :header-rows: 1

   * - step
     - SS WNS / TNS
     - FF hold WNS
   * - first routing, slew repair (112 nets found, 195 buffers), setup repair (2,479 endpoints at the
       start; 191 buffers, 2,011 cells resized, 1,605 of them Vt swaps, 111 pin swaps, 12 clones),
       hold repair (519 endpoints, 277 buffers)
     - -61.1 ps / -12.3 ns on the repair's estimates (904 endpoints)
     - +15.0 ps
   * - legalized and routed again (``global_route_rerouted``)
     - -136.5 ps / -17.7 ns
     - -17.8 ps / -0.12 ns
   * - second setup repair (975 endpoints; 79 buffers, 1,227 resized, 77 pin swaps, 6 clones) and
       hold repair (249 endpoints, 149 buffers)
     - -55.8 ps / -3.45 ns on the repair's estimates (366 endpoints)
     - +15.0 ps
   * - legalized and routed a third time (``global_route``, the stage's result)
     - -109.0 ps / -7.48 ns
     - +5.0 ps

No routing of the three left overflow (usage 36.4 to 36.8%, M2 55.7% at most). The stage's result is
52.1 ps better than route20's (-161.1 ps / -25.2 ns) and 24.7 ps better than its own clock tree. Each
routing after a repair took back 50 to 75 ps of what the repair had gained on its estimates. The
worst endpoints after the third routing:

.. code-block:: text

   u_retry.match_fields[2]/D    -109.02   (ack match of the slots' sequence numbers)
   u_retry.match_fields[3]/D    -108.99
   u_retry.resync_hit_q[2]/D     -97.37   (resync list compare)

Detailed routing
----------------

Detailed routing of the stage's database on 12 threads converged in 17 iterations to no violation
(1:24:06, 48.5 GB at most, with swap in use), with 2,131,113 um of wire and 2,067,864 vias;
check_antennas found no net or pin violation.

ECO stage and finish
--------------------

The ECO stage now makes Vt swaps alone by default (``FLOW_ECO_EDITS=vt``): a cell of another Vt has
the same outline and pins in ASAP7, so no wire changes and the routed database needs no routing
pass. On route20's routed database, a probe of this round showed that ``repair_timing -sequence
vt_swap`` still upsized 38 cells and swapped the pins of 41, which would have needed new wires; the
repair now runs with every other move switched off, cells whose outline changed would be given back
their drive in the new Vt, and the stage stops if any cell was added or moved or any net changed. Its
first attempt on route20 stopped with a segmentation fault in the global router's callback on the
first swap (``addDirtyNet``), so the stage starts the router's incremental mode before the repair.

On route22 (8:51 on 12 threads, 7.4 GB), on its own extraction of the routed database:

.. code-block:: text

   eco_before ss  setup  WNS    -180.6 ps  TNS     -19811.0 ps   (945 endpoints)
   eco_before ss  hold   WNS      -9.8 ps  TNS        -17.9 ps
   eco_before ff  hold   WNS      -1.8 ps  TNS         -3.9 ps
   eco: 1474 cells swapped to another Vt, no cell moved and no net changed, routing left out
   eco_after  ss  setup  WNS    -173.4 ps  TNS      -2811.4 ps   (133 endpoints)
   eco_after  ss  hold   WNS      -9.8 ps  TNS        -17.9 ps
   eco_after  ff  hold   WNS      -1.8 ps  TNS         -3.9 ps
   161 slew violations before, 158 after; 8 hold violations

The finish stage (4:24, 6.0 GB) placed 1,148,160 filler cells, wrote the database, DEF, netlist,
SPEF and a GDS of 316 MB, and timed its own extraction (one rule set for both corners):

.. code-block:: text

   final    ss  setup  WNS    -155.6 ps  TNS      -1269.4 ps
   final    ss  hold   WNS      -9.8 ps  TNS        -16.2 ps
   final    ff  setup  WNS     158.1 ps  TNS          0.0 ps
   final    ff  hold   WNS     -13.0 ps  TNS        -31.0 ps

The routed database reads 46 to 72 ps worse than the global route's -109.0 ps. The worst path on the
final SPEF (``u_retry.record_select[114]`` to ``u_retry.match_fields[3]``, -155.6 ps at SS) is
launched at 455.5 ps of clock insertion and captured at 366.0 ps (89.5 ps against it, 12.4 ps of it
given back as reconvergence pessimism), and one net on it, ``_241518_/Y`` (OA211x2, 40.0 fF),
has 234 ps of slew and 107.8 ps of wire delay to its load. The launch register hangs on a
clock net with 30 leaf buffers (``clkbuf_8_230__f_clk``, 64.5 fF, 82.5 ps of slew). The worst hold
path at FF runs from the input ``ce_data[35]`` to a staging entry (-13.0 ps): the input's budget
takes a clock latency of 230.0 ps, and the staging register is clocked at 310.3 ps.

.. image:: route22_layout.png

Macros are brown, cell density in three shades of blue, the weight-stream register columns green
and the grant cells red (final database).
