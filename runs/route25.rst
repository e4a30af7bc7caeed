route25: the current RTL rebuilt from an empty folder
=====================================================

route25 is the layout of the RTL of 7ea5cde with the flow of route24 (d60776e; the ECO stage's
script now takes its input and output names from the environment, with route24's names as the
default), from an empty build folder with ``make final FLOW_THREADS=12``. route24's databases were
no longer on the machine, and stepping B's ECO needs the base's routed database.

Every stage through the clock tree gave route24's figures to the tenth of a picosecond. Global
routing did not: its first setup repair found 2,355 failing endpoints where route24's found 2,218,
and from there the run is a layout of its own.

.. list-table::
   :header-rows: 1

   * - stage, SS WNS / TNS
     - route24
     - route25
   * - cells at synthesis
     - 149,180
     - 149,180 (3:59)
   * - global placement
     - -254.4 ps / -104.6 ns
     - -254.4 ps / -104.6 ns (40:16)
   * - detailed placement and repair
     - -1.3 ps / -0.002 ns
     - -1.3 ps / -0.002 ns (6:57)
   * - scan
     - -27.4 ps / -6.00 ns
     - -27.4 ps / -6.00 ns (2:43)
   * - clock tree, FF hold
     - -105.2 ps / -51.1 ns, +13.2 ps
     - -105.2 ps / -51.1 ns, +13.2 ps (11:04)
   * - global routing, hold at SS and FF
     - -67.5 ps / -2.95 ns, +1.7 ps and +6.4 ps
     - -40.5 ps / -1.34 ns, +6.5 ps and +7.8 ps (2:05:27, 6.3 GB), 4 slew violations after the last pass
   * - detailed routing, extracted
     - -95.8 ps / -10.4 ns, 5 slew violations
     - -82.0 ps / -16.1 ns, 9 slew violations (1:30:20 on 12 threads, 48.9 GB with swap in use; 0 violations after 18 iterations)
   * - ECO stage (Vt swaps only)
     - -44.6 ps / -0.53 ns (47 endpoints), 1,031 cells swapped, 3 slew violations
     - -46.1 ps / -0.83 ns (84 endpoints), 1,176 cells swapped, 9 slew violations (16:03)
   * - finish, hold at SS and FF
     - -44.6 ps, +8.5 ps and +4.5 ps
     - -46.1 ps, +6.8 ps and +3.5 ps (6:25), GDS of 324 MB

On the flow's extraction route25 is 1.5 ps worse than route24 at SS and has 9 slew violations
against 3, so it misses the figures stated for route24 on both. Global routing ended 27 ps better,
but detailed routing took back more of it, and the Vt swaps left more endpoints failing. The ECO
stage repairs neither slew nor setup beyond Vt swaps.

.. code-block:: text

   eco_before ss  setup  WNS     -82.0 ps  TNS     -16080.3 ps
   eco_before: 9 slew, 0 capacitance, 991 setup and 0 hold violations
   eco: 1176 cells swapped to another Vt, no cell moved and no net changed, routing left out
   eco_after ss  setup  WNS     -46.1 ps  TNS       -834.1 ps
   eco_after ss  hold   WNS       6.8 ps  TNS          0.0 ps
   eco_after ff  hold   WNS       3.5 ps  TNS          0.0 ps
   eco: 0 cells added, 1176 resized; 9 slew, 0 capacitance and 0 hold violations remain (84 setup endpoints), 0 routing violations

Views, scan shift, clock report and grant loop
----------------------------------------------

On 3 threads beside the sign-off run: ``make views`` wrote the GDS, LEF, netlist, SPEF, the SS and
FF Liberty views (each in a session of its own) and the SDC of both modes; ``make scan_shift``
flushed all 16 chains with no bit wrong (15 of 1,521 or 1,522 flops on ``clk``, one of 58 on
``apb_pclk``); ``make clock_report`` on the extracted tree:

.. code-block:: text

   clock     sinks     edge    count      min     mean      max   spread
   clk       registers late    22820    411.1    438.2    491.6     80.4
   clk       registers early   22820    225.6    238.9    262.4     36.8
   clk       macros    late       25    394.5    413.6    445.3     50.8
   clk       macros    early      25    219.5    230.6    255.9     36.4
   apb_pclk  registers late       58     87.0     88.5     90.9      3.9

``make grant_loop`` on the final SPEF reads -32.0 ps at ``u_grant.grant_class``, -13.6 ps at
``grant_valid`` and -7.4 ps at ``grant_replay``, each from ``ce_tc[1]`` (route24: -28.3, -1.5 and
+2.8 ps), a miss against route24's stated figure by 3.7 ps.

.. image:: route25_layout.png

Macros are brown, cell density in three shades of blue, the weight-stream register columns green
and the grant cells red (final database).

Sign-off
--------

The whole ``signoff run --record`` on 5 cores (``-j 5``), beside stepping B's ECO run (eco_b8),
whose detailed routing ran in swap. When this was written it had reported:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 97 s
   PASS  design       14 of 14 items passed, 125 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 384 s
   PASS  bench        15 of 15 items passed, 786 s
   PASS  placement    4 of 4 items passed, 1083 s
   PASS  coverage     3 of 3 items passed, 1331 s
   PASS  rtl          6 of 6 items passed, 1420 s
   PASS  gatesim      22 of 22 items passed, 2465 s
   PASS  grid         7 of 7 items passed, 2935 s
   PASS  crossings    9 of 9 items passed, 3054 s
   PASS  lvs          7 of 7 items passed, 3304 s
   PASS  drc          3 of 3 items passed, 4326 s
   PASS  mutants      2 of 2 items passed, 4615 s
   OPEN  electrical   11 of 13 items passed, 4909 s
   PASS  parasitics   3 of 3 items passed, 4912 s
   OPEN  slack        35 of 36 items passed, 4919 s
   PASS  corners      11 of 11 items passed, 4919 s
   PASS  macros       27 of 27 items passed, 7532 s
   fail slew/func/SS: 9 pins over; worst place35602/A 0.3654 ns (at most 0.32), u_retry.g_engine[0].held_flit[182]/D 0.3503 ns (at most 0.32)
   fail slew/shift/SS: 9 pins over; worst place35602/A 0.3654 ns (at most 0.32), u_retry.g_engine[0].held_flit[182]/D 0.3503 ns (at most 0.32)
   fail setup/func/SS: -0.046146 ns (at least 0), u_recompute.writer_valid/QN to u_recompute.table_write_enable[0]/D; 137 of 49251 endpoints miss, by 1.189 ns in all

Setup at TT, hold at every corner and slew at TT pass. Against route24's sign-off, setup at SS is
1.5 ps worse on the same worst path, with 137 failing endpoints against 78 (1.19 ns in all against
0.85), and slew at SS has 9 pins against 3 (worst 0.3654 ns against 0.3647): misses against the
figures stated for route24. The pending notes printed with the failures are route24's rows, which
the pending list held when the run started. Power, IR, clocks, routing, SDC, constrained,
exceptions, goals and record had not reported when this was written, so none of them is passed on
route25, and the run's figures are not yet in ``runs/signoff.csv``.
