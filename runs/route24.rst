route24: the notice-budget RTL placed, routed and finished
==========================================================

route24 is the layout of the RTL of 7ea5cde (the notice budget of a search request) with the flow of
d60776e, from an empty build folder, every stage on 12 threads. The flow differs from route23's
only at global routing: a slew margin of 30% in place of 20%, electrical repair after each setup
repair, and a last pass that checks hold at both corners and slew on the final routes and repairs,
legalizes and routes again, at most twice, while either misses.

.. list-table::
   :header-rows: 1

   * - stage, SS WNS / TNS
     - route23 (RTL b046b34)
     - route24 (RTL 7ea5cde)
   * - cells at synthesis
     - 149,476
     - 149,180 (2:58)
   * - floorplan utilization
     - 47.6%
     - 47.5%
   * - global placement
     - -218.8 ps / -160.8 ns
     - -254.4 ps / -104.6 ns (38:10)
   * - detailed placement and repair
     - -58.0 ps / -22.5 ns
     - -1.3 ps / -0.002 ns (7:31), FF hold -15.2 ps before the clock tree's repair
   * - scan
     - -75.0 ps / -46.6 ns
     - -27.4 ps / -6.00 ns (2:59)
   * - clock tree, FF hold
     - -129.5 ps / -106.0 ns, +12.6 ps
     - -105.2 ps / -51.1 ns, +13.2 ps (9:30, 1,591 hold buffers)
   * - global routing after the first repair and routing
     - -88.1 ps / -28.5 ns
     - -79.1 ps / -8.40 ns, hold -3.9 ps at SS and -7.8 ps at FF
   * - global routing, the stage's result, hold at SS and FF
     - -57.2 ps / -3.39 ns, FF -20.8 ps
     - -67.5 ps / -2.95 ns, +1.7 ps and +6.4 ps (1:49:57, 6.3 GB)

The placement came out differently from route23's again, this time far better: placement repair
left -1.3 ps and 2.4 ps of TNS, against -58.0 ps over 1,189 endpoints.

Global routing's first setup repair ended at -45.3 ps (2,218 endpoints, 223 buffers, 2,740 cells
resized) and the second at -35.4 ps (603 endpoints). The electrical repair after the first found
nothing; after the second it found 135 slews over the margin and added 207 buffers. The last pass
found hold met at +0.2 ps and 8 slews over the limit after the third routing, then +13.3 ps and 3
slews after its first repair and routing, and ran a second. No routing overflowed (36.1% of the
resources, M2 55.9% at most). The worst endpoint after the stage is the recompute unit's table
write enable, from ``writer_valid`` through a 43-load buffer whose wire takes 125 ps, launched at
456.1 ps of clock latency and captured at 397.2 ps:

.. code-block:: text

   u_recompute.table_write_enable[0]/D   -67.51
   u_recompute.write_address[0]/D        -58.01
   u_recompute.write_address[7]/D        -50.59
   u_recompute.write_segments[42]/D      -50.15

The last pass repairs hold and slew but not setup, and the stage ends 10.3 ps worse at SS than
route23's, with 3 slew violations (worst ``u_retry.g_engine[2].held_flit[93]/D``, 328.6 ps).

Detailed routing, ECO stage and finish
--------------------------------------

Detailed routing on 12 threads converged in 18 iterations to no violation (1:18:48, 48.9 GB at most,
with up to 21 GB of swap in use). The extracted database reads 28.3 ps worse than the global route
(route23: 73.4 ps), meets hold at both corners and has 5 slew violations. The ECO stage made Vt
swaps alone and changed no wire (15:03):

.. code-block:: text

   eco_before ss  setup  WNS     -95.8 ps  TNS     -10383.3 ps
   eco_before ff  hold   WNS       4.5 ps  TNS          0.0 ps
   eco_before: 5 slew, 0 capacitance, 641 setup and 0 hold violations
   eco: 1031 cells swapped to another Vt, no cell moved and no net changed, routing left out
   eco_after ss  setup  WNS     -44.6 ps  TNS       -530.5 ps
   eco_after ss  hold   WNS       8.5 ps  TNS          0.0 ps
   eco_after ff  hold   WNS       4.5 ps  TNS          0.0 ps
   eco: 0 cells added, 1031 resized; 3 slew, 0 capacitance and 0 hold violations remain (47 setup endpoints), 0 routing violations

The finish stage (5:42) read the same figures on its own extraction and wrote a GDS of 324 MB. The
worst endpoints on the final SPEF are the recompute unit's table write enable and the grant loop:

.. code-block:: text

   u_recompute.table_write_enable[0]/D   -44.60
   u_grant.grant_class[1]/D              -28.27
   u_grant.grant_class[0]/D              -24.40
   u_recompute.cursor[7]/D               -23.63

``make grant_loop`` on the final SPEF reads -28.3 ps at ``u_grant.grant_class``, -1.5 ps at
``grant_valid`` and +2.8 ps at ``grant_replay``, each from the ``ce_tc`` inputs (route22: -58.4
ps, route18: -47.2 ps).

.. image:: route24_layout.png

Macros are brown, cell density in three shades of blue, the weight-stream register columns green
and the grant cells red (final database).

.. list-table::
   :header-rows: 1

   * - flow's final extraction
     - route23
     - route24
   * - setup at SS
     - -95.0 ps / -1.68 ns
     - -44.6 ps / -0.53 ns (47 endpoints)
   * - hold at SS / FF
     - -0.4 ps / -14.3 ps
     - +8.5 ps / +4.5 ps
   * - slew violations
     - 78
     - 3
   * - grant loop
     - not measured
     - -28.3 ps

The clock report on the extracted tree (``make clock_report``): register clock pins 410.7 to 488.6 ps
at SS (mean 435.5, spread 77.9 ps), 224.2 to 260.5 ps at FF; macros 391.7 to 443.5 ps at SS.

The scan shift simulation on the final netlist (``make scan_shift``) flushed all 16 chains (15 of
1,521 or 1,522 flops on ``clk``, one of 58 on ``apb_pclk``) with no bit wrong. The four-state
check does not compile the current RTL in Icarus (README, open items) and was not run.

Sign-off
--------

``signoff run --record --only`` with every check but lock, design, bench, coverage and mutants,
which ``make test`` passed on this RTL and testbench, beside stepping B's ECO run (eco_b7). When
this was written it had reported:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    7 of 7 items passed, 84 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 233 s
   PASS  placement    4 of 4 items passed, 258 s
   PASS  crossings    9 of 9 items passed, 288 s
   PASS  grid         7 of 7 items passed, 474 s
   PASS  gatesim      22 of 22 items passed, 773 s
   PASS  rtl          6 of 6 items passed, 914 s
   PASS  drc          3 of 3 items passed, 1289 s
   PASS  lvs          7 of 7 items passed, 2680 s
   OPEN  electrical   9 of 13 items passed, 4526 s
   PASS  parasitics   3 of 3 items passed, 4526 s
   OPEN  slack        35 of 36 items passed, 4536 s
   PASS  corners      11 of 11 items passed, 4536 s
   PASS  power        4 of 4 items passed, 8316 s
   fail slew/func/SS: 3 pins over; worst u_retry.g_engine[2].held_flit[93]/D 0.3647 ns (at most 0.32), place37290/A 0.3304 ns (at most 0.32)
   fail slew/func/TT: 1 pins over; worst u_retry.g_engine[2].held_flit[93]/D 0.3283 ns (at most 0.32)
   fail setup/func/SS: -0.044601 ns (at least 0), u_recompute.writer_valid/QN to u_recompute.table_write_enable[0]/D; 78 of 49251 endpoints miss, by 0.8474 ns in all

The shift mode fails slew on the same pins. Against route23's sign-off, setup at SS is 50.4 ps
better (78 endpoints against 100), hold passes at every corner (route23: -14.3 ps at FF on four
scan inputs), and slew at SS has 3 pins against 77. The sign-off's pending notes printed with the
failures are the rows of route23, which the pending list held when the run started. The checks
clocks, macros, routing, IR, SDC, constrained and exceptions had not reported when this was
recorded, so none of them is passed on route24.
