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
the same outline and pins in ASAP7, so the routed wires can stay and the database needs no routing
pass. Four faults of that round were found on the way, each on a database:

* On route20's routed database, the first probe stopped with a segmentation fault in the global
  router's callback on the first swap (``addDirtyNet``), so the stage starts the router's incremental
  mode before the repair.
* The second probe showed that ``repair_timing -sequence vt_swap`` still upsized 38 cells and
  swapped the pins of 41, which would need new wires; every other move is now switched off.
* route22's first ECO run (1,474 swaps, 8:51 on 12 threads) wrote a database in which the 4,229
  nets of the swapped cells had no wire: the router's incremental mode takes them away. Its finish
  read -155.6 ps at SS and -13.0 ps of hold at FF, on an extraction without those wires, and the
  sign-off run started on it failed LVS with 4,229 open nets (``ce_data[35]``: ``hold52689/A`` on M1
  does not reach the port). That run was stopped, and no figure of it is used.
* In the same run the swap move replaced two hold buffers (``HB4xp67_ASAP7_75t_R``) by plain buffers
  of the same outline (``BUFx4_ASAP7_75t_SL``), whose pins lie elsewhere and which give up the hold
  delay: the -13.0 ps at FF was on one of them (``ce_data[35]`` to a staging entry).

The round now keeps a copy of every wire and puts it back on each net that lost it, gives every cell
whose cell name (Vt aside) changed its own cell back (in the faster Vt, unless it is a hold buffer),
puts swapped cells on paths that miss hold back to their own Vt, stops if a routed net has no wire or
a cell changed its name, place or outline, and extracts the database again before its report.

The second ECO run on route22, on the stage's extraction of the routed database:

.. code-block:: text

   eco_before ss  setup  WNS    -180.6 ps  TNS     -19811.0 ps   (945 endpoints)
   eco_before ss  hold   WNS      -9.8 ps  TNS        -17.9 ps
   eco_before ff  hold   WNS      -1.8 ps  TNS         -3.9 ps
   eco: 2 cells given another cell by the swap move kept their own
   eco: 0 swapped cells on paths that miss hold put back to their own Vt
   eco: wires of 4229 nets put back after the swaps, 0 routed nets left without a wire
   eco: 1472 cells swapped to another Vt, no cell moved and no net changed, routing left out
   eco_after  ss  setup  WNS    -173.4 ps  TNS      -2862.2 ps   (136 endpoints)
   eco_after  ss  hold   WNS      -9.8 ps  TNS        -17.9 ps
   eco_after  ff  hold   WNS      -1.8 ps  TNS         -3.9 ps
   158 slew violations remain (161 before), 8 hold violations

The finish stage placed the filler cells, wrote the database, DEF, netlist, SPEF and a GDS of
325 MB, and read the same figures on its own extraction (SS -173.4 ps / -2.86 ns, FF hold -1.8 ps).

The routed database reads 64 to 72 ps worse than the global route's -109.0 ps. The worst path on the
final SPEF (``u_retry.record_select[198]`` to ``u_retry.match_fields[3]``, -173.4 ps at SS) is
launched at 448.5 ps of clock insertion and captured at 367.3 ps, so 81 ps of the miss is clock
skew; the launch register hangs below a clock net with 21 leaf buffers (``clkbuf_8_141__f_clk``),
the capture register below one with 12. The first run's worst path of the same family showed one
net (``_241518_/Y``, OA211x2, 40.0 fF) with 234 ps of slew and 107.8 ps of wire delay. The grant
loop reads -58.4 ps at ``u_grant.grant_class[0]``, -48.5 ps at ``grant_class[1]``, -23.0 ps at
``grant_replay`` and -24.6 ps at ``grant_valid`` on the final SPEF (route18: -47.2 ps). The clock
report on the extracted tree (``make clock_report``): register clock pins 401.6 to 478.7 ps at SS
(mean 431.5), 220.0 to 269.0 ps at FF; macros 386.4 to 426.7 ps at SS, 213.3 to 241.4 ps at FF.

.. image:: route22_layout.png

Macros are brown, cell density in three shades of blue, the weight-stream register columns green
and the grant cells red (final database).

Sign-off
--------

A whole ``signoff run --record`` was started on the first finished database and stopped after LVS
failed on its 4,229 open nets (above); until then it had passed size, structure, design, bench
(15 of 15, runs 63 s), equiv, coverage (99.5% of lines, 98.9% of branches), gatesim, rtl, crossings,
DRC and mutants (27 of 30, survivors 18, 21 and 22; 20 of 20 control) at 3b2b62d.

On the database finished again, ``signoff run --record --only`` with every check but design, bench,
coverage and mutants (which judge the RTL and testbench, unchanged since that run), from c810514:

.. code-block:: text

   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    7 of 7 items passed, 66 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 130 s
   PASS  rtl          6 of 6 items passed, 485 s
   PASS  gatesim      22 of 22 items passed, 568 s
   PASS  grid         7 of 7 items passed, 688 s
   PASS  parasitics   3 of 3 items passed, 2415 s
   OPEN  electrical   7 of 13 items passed, 2415 s
   PASS  drc          3 of 3 items passed, 2417 s
   OPEN  slack        33 of 36 items passed, 2421 s
   PASS  corners      11 of 11 items passed, 2421 s
   PASS  power        4 of 4 items passed, 5089 s
   (not reported after 104 minutes: crossings, placement, macros, routing, ir, lvs, clocks, sdc, constrained, exceptions)

Setup at SS misses by 173.4 ps over 162 of 49,207 endpoints (3.07 ns), worst
``u_retry.record_select[198]`` to ``u_retry.match_fields[3]``; setup at TT passes; hold at FF passes
and hold at SS misses by 0.5 ps on one scan path (``scan_in[7]`` to
``g_stage[3].u_stage.g_entry[1].data[76]/SI``), in both modes. 157 pins break the 0.32 ns slew limit
at SS (48 at TT, 44 at FF, the same in shift mode), worst 0.5183 ns on ``place38152/A``, the far end
of a 111 um net driven by a BUFx3; 20 of them are clock-gate copies' test-mode SE pins.

The run was still going when this was recorded (its audit of the SS timing had run for over an
hour); crossings, placement, macros, routing, IR, LVS, clocks, SDC, constrained and exceptions had
not reported, so none of them is passed on this database. LVS in particular has only failed on
route22 so far, on the first finished database. The scan shift simulation and the four-state check
were not run on route22. The project's floorplan check passes on the routed database after the
ECO (15 of 15 items: 53.8% utilization, SLVT 9.0%, 16 chains of 1,521 or 1,522 and 58 flops).
