route20: the port-defect RTL routed, finished and sent to sign-off
===================================================================

route20 is the layout of the RTL of 19b29e5 (the nine port-defect fixes) with the flow of that
commit, from an empty build folder. Its synthesis, floorplan, power grid and placement ran in the
session of run record route19; the scan, clock-tree, routing and finish stages and the sign-off
ran afterwards from the saved databases, on 8 threads (12 for detailed routing), in
``build/flow/main`` (the folder was renamed from ``build/flow/route20``, with its stamps, so make
took the saved stages as they were). No flow script changed between the stages.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - route18 (RTL 53c4c07)
     - route20 (RTL 19b29e5)
   * - cells at synthesis
     - 146,966
     - 148,756 (cell area 36,239 um2 with the macros)
   * - floorplan utilization
     - 47.1%
     - 47.4% (cells 18,725 um2)
   * - global placement, SS WNS / TNS
     - -200.1 ps / -191.2 ns
     - -237.7 ps / -98.4 ns (50:55)
   * - detailed placement and repair, SS WNS / TNS
     - -35.5 ps / -2.34 ns
     - -3.1 ps / -0.004 ns (16:51)
   * - scan, SS WNS / TNS
     - -73.9 ps / -15.8 ns
     - -33.5 ps / -9.90 ns; 22,855 flops swapped (5:23)
   * - clock tree, SS WNS / TNS, FF hold
     - -132.2 ps / -80.4 ns, +13.3 ps
     - -100.2 ps / -87.2 ns, +11.7 ps (15:37)
   * - global routing and repair
     - -38.7 ps / -8.54 ns, no overflow
     - -161.1 ps / -7.13 ns, FF hold +10.0 ps, no overflow in any of its three routings (1:53:08, 5.7 GB)
   * - detailed routing
     - 0 violations after 17 iterations (1:09:51, 48.4 GB)
     - 0 violations after 17 iterations, 0 antenna violations (2:01:00, 48.9 GB with up to 12 GB of swap)
   * - ECO stage
     - stopped in its capture-clock step
     - not run (finished from the detailed route, ``make final FLOW_ECO=0``)
   * - finish, extracted, SS WNS / TNS, FF hold
     - -87.1 ps / -47.40 ns, +1.1 ps
     - -151.0 ps / -23.41 ns, FF hold +5.6 ps, SS hold +13.9 ps (7:04, 6.1 GB)
   * - final netlist
     - 172,932 cells routed before fill
     - 168,430 instances without taps and fill, 23 of them macros; 14,129 SLVT (8.4%)

The floorplan log was overwritten by a floorplan run that make started after the folder's rename
(the stamps' dates, not their content, had changed) and that was stopped before it wrote a
database; the utilization above is that log's, read from the same netlist.

Global routing
--------------

The setup repair after the first routing ran for about 85 minutes and ended with RSZ-0062 at
-96.5 ps over 231 endpoints (the endpoints' TNS -3.02 ns), with 446 buffers inserted, 3,632 cells
resized (2,735 of them Vt swaps), 267 pin swaps and 25 clones. Hold repair then inserted 227
buffers for 324 endpoints, and after legalization and the second routing 78 more for 87. On the
third routing the stage read -161.1 ps: the hold buffers' legalization and the new routes cost the
path-table address paths about 65 ps. The six worst endpoints are path-table macros' address pins
(``u_lookup.u_table_b3`` -161.1 ps, ``u_table_b2`` -144.9 ps, ``u_table_a2`` -124.1 ps), then
``u_retry.g_engine[2].live`` -78.6 ps and ``u_grant.grant_class[0]`` -73.1 ps.

The worst path (OpenSTA on ``5_global_route.odb`` with global-routing parasitics) starts at the
input ``ce_tc[1]``, whose budget is 400 ps after the registers' mean clock arrival (462.3 ps), and
passes the lookup's new round robin, which decides whether the arriving head takes its bank this
cycle, and the address select into ``u_table_b3``: 11 gates near x = 125 to 162 um, then a
BUFx16f at x = 162 um whose 46.6 fF wire to the macro's address pin at x = 378 um (the table is the
last macro at the east end of the upper row) takes 200 ps. The table's clock
arrives at 385.5 ps, about the same as the registers near it. Moving the tables' clocks later is no
cure: the worst path out of ``u_table_b3`` has 0.8 ps (to ``u_ce_rx.ready_kept[2]``), and those of
``u_table_a0`` and ``u_table_a3`` already miss (-36.8 and -2.2 ps). The causes to work on are the
arbitration's dependence on the arriving class, and the distance between the lookup's logic and the
tables at the east end of the row, which the arrival's lookup crosses in the cycle of its input
budget.

Detailed routing and finish
---------------------------

Detailed routing ran alone on 12 threads and converged: iteration 0 left 56,247 violations,
iteration 1 9,410 (49 minutes, with up to 12 GB of swap in use), iteration 2 6,954, iteration 3
305, and the last of the 17 iterations none. The finish stage (``make final FLOW_ECO=0``) added fill
and wrote the final database, DEF, netlist, SPEF and GDS (324 MB). Its extracted timing at SS ends
at path-table addresses as at global routing, then at the link's CRC and the retry unit:

.. code-block:: text

   u_lookup.u_table_b2.u_macro/addr_in[4]   -151.0
   u_lookup.u_table_b3.u_macro/addr_in[1]   -150.9
   u_link_tx.crc_slice_part[82]/D           -102.3
   u_link_tx.crc_slice_part[106]/D           -99.2
   u_retry.resync_hit_q[3]/D                 -97.4
   u_retry.g_engine[2].live/D                -94.6
   g_stage[3].u_stage.grant_release/D        -93.0

The ECO stage (Vt swaps, delayed capture clocks, hold buffers and a full routing pass) was not run:
it needs the memory of a routing pass (about 48 GB) and two hours more, and the sign-off below was
started on the database finished from the detailed route instead.

The project's floorplan check (``scripts/check_floorplan.tcl``) on ``5_detail_route.odb`` passed
every item: 53.7% utilization, 8.4% SLVT (14,129 of 168,407 cells), channels 20.1% full, every
endpoint constrained, 16 chains (15 of 1,519 or 1,520 flops on ``clk``, one of 58 on
``apb_pclk``). The scan shift simulation of the final netlist (``make scan_shift FLOW_ECO=0``)
flushed all 16 chains with no bit wrong, and ``make clock_report FLOW_ECO=0`` read the register
clock pins at 393.2 to 472.5 ps at SS (mean 426.6) and 213.9 to 260.1 ps at FF, and the macros'
at 382.2 to 416.3 ps at SS, on the final SPEF.

``runs/route20_layout.png`` is the final database in the colours of the README's picture.

Stepping B's ECO on route20
---------------------------

Stepping B was synthesized with the flow's script from the patched copy (149,245 cells; its first
synthesis of this RTL left the kept nets ``u_grant.held_valid`` and ``held_replay`` driven by
``1'bx``, which the patch's AND-OR form of ``grant_valid`` and ``grant_replay`` cured, 0b80281).
``flow/eco_b.tcl`` then ran on route20's final database on 4 threads with ``FLOW_ECO_B_ROUTE=0``
(26:14, 7.4 GB), beside the sign-off run below. A trial of the same script on route20's scan
database, without routing, had first shown 427 and then 404 cells added, and 230 after the
script's changes of 0b80281.

.. code-block:: text

   eco_b: 4 new registers (u_grant.guard_count[0..3])
   eco_b: 17 register inputs with a changed cone
   eco_b: u_grant.retransmit_waiting/D reads no new register, so its cone is copied
   eco_b: changed inputs differ in 32 of 4096 patterns, 0 of them with every new register low
   eco_b: 16 register inputs patched by a select set in 489 of 4096 patterns
   eco_b: patched cones agree with stepping B on 8192 new patterns
   eco_b: 229 cells added, 0 moved, 2 removed, 459 nets to route
   eco_b: worst slack of the ECO's register inputs -373.8 ps before sizing, -126.4 ps after sizing

The cells and nets added after the select search are named ``u_grant._cell_N`` and
``u_grant._net_N`` in this run, not ``eco_b_cell_N``: a loop of the script over the units' name
prefixes reused the variable that holds the names' prefix (renamed since). The copied cells are not
in the grant unit because of their names.

After the incremental global routing the stage read -380.1 ps at SS (TNS -9.18 ns), with FF hold
+5.7 ps. The patched inputs, from ``reports/eco_b_registers.txt`` (base setup on the base's own
global routes, in ps):

.. code-block:: text

   pin                                 base setup    setup
   u_grant.grant_class[0]/D                 -72.9   -380.1
   u_grant.grant_class[1]/D                 -70.6   -364.5
   u_retry.g_engine[0].granted/D            -51.5   -335.3
   u_retry.g_engine[1].granted/D            -48.7   -305.5
   u_retry.g_engine[2].granted/D            -40.8   -292.9
   u_retry.g_engine[3].granted/D            -56.1    -95.9
   u_grant.grant_valid/D                    -50.8    -88.2
   g_stage[3].u_stage.grant_release/D       -58.1    -83.4

The worst path runs from ``ce_tc[1]`` through the lookup's arbitration into the copied held-pick
logic, where an OR3 and an OR4 of the copy take 162 and 127 ps, to the select gate at the register.
``eco/equiv_b.tcl`` (the recipe of ``make stepping_b_equiv``, run by hand on this run's
``5_eco.v`` against stepping B's synthesized netlist, registers of the grant unit, ``u_ce_rx``, the
staging grant releases and the engines' ``granted``) proved 138 of 152 register points and left 14
unproven, so it fails: ``grant_release`` of all four stages, ``u_ce_rx.grant_copy[0..3]``,
``u_grant.grant_class[0..1]``, ``u_grant.grant_valid`` and ``u_retry.g_engine[0..2].granted``, all of
them inputs patched under the guard's select (``grant_replay`` and ``g_engine[3].granted`` were
proved). The values under the select were chosen on the 489 of 4,096 patterns in which the select
is set, and the nets built for them partly through matches whose support lies within the wanted
one, which rest on the patterns alone; the check on 8,192 fresh patterns passed, so any difference
is rare in random states, but whether one can be reached was not examined. Stepping B's ECO is
therefore not shown equal to its RTL on this database.

The held picks read ``body_eligible``, whose staging terms the arriving head's lookup reaches in the
same cycle, so they are on the late path; the patch's comment and the specification had said that
they read flops only, and now say otherwise. Stepping B's detailed routing, finish, equivalence
proof and sign-off were not run on this database: detailed routing needs the memory of a full
routing pass while the base's sign-off was running, and a grant rule 380 ps late is no database to
sign off. The held picks need a form that reads registered terms before stepping B is routed.

Sign-off
--------

``signoff run signoff/castine_inj.toml --record`` ran on route20's final database and GDS from
commit 0b80281 (the checks read its RTL, bench, constraints and configuration; its pending list
still held route18's rows). From the run's console, with the checks that had reported when this record was written; the
routing check was running and the checks after it, the verdict and the run's lines in
``runs/signoff.csv`` had not come:

.. code-block:: text

   PASS  size, design, bench (15 of 15), equiv, coverage, gatesim (22 of 22), rtl, crossings,
         mutants, drc (168 of 840 windows), lvs, grid, power, parasitics, corners, exceptions,
         constrained, sdc, placement, ir (VDD 1.92%, VSS 1.81% in its logs), macros
   OPEN  electrical: slew/func/SS 166 pins over; worst u_retry.g_slot[209].u_late_gate.u_cell_1/SE
         0.4445 ns (at most 0.32); TT 82 pins, FF 78 pins; the same in shift mode
   OPEN  slack: setup/func/SS -0.13689 ns, ce_tc[1] to u_lookup.u_table_b2.u_macro/addr_in[4];
         1024 of 49122 endpoints miss, by 21.93 ns in all
         setup/func/TT -0.015205 ns, ce_tc[1] to u_lookup.u_table_b3.u_macro/addr_in[1]; 2 endpoints
         hold/func/FF and hold/shift/FF -0.002529 ns, wsi_data[158] to u_ws_pipe.stage1_data[158]/D;
         1 endpoint
   FAIL  clocks: 16 of 17 items passed; "nothing fails under the pending row castine_inj:clocks:
         remove the row"

Every clock item passed (skew, slew and port registers at each corner); the clocks check failed
only because route18's pending row for its clock leaf was still listed. The row is removed, and
the rows for slack and electrical now carry route20's figures.
