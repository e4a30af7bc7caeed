Scan, clock tree and routing of place7
======================================

Run ``route2`` took the placed database of ``place7`` (RTL of commit 4fbc840) through scan, clock
tree, global and detailed routing and the finish stage on 8 threads. Placement misses timing by
about 0.8 ns, so setup repair was left out after the tree and after global routing
(``FLOW_SETUP_REPAIR=0``). Hold repair ran in both stages.

Scan
----

The scan stage swapped 20,573 flops for SDFH cells and stitched 15 chains of 1,367 or 1,368 flops on
``clk`` and one of 58 on ``apb_pclk``. Each of the seven synchronizer first stages is stitched
straight into its own second stage.

Clock tree
----------

The tree took 13:19 and 3.1 GB. Hold repair found 9,967 endpoints (15 ps margin), inserted 13,557
buffers and left -12.6 ps at FF. Most of the misses are scan paths into registers behind clock
gates (the replay engines' held flits, the link unit's CRC state), whose branches arrive later than
the flops that feed them.

::

    cts      ss  setup  WNS    -852.8 ps  TNS   -2241106.1 ps
    cts      ss  hold   WNS      17.3 ps  TNS          0.0 ps
    cts      ff  setup  WNS    -109.7 ps  TNS      -7539.8 ps
    cts      ff  hold   WNS     -12.6 ps  TNS       -140.6 ps

Global routing
--------------

With the stock reserve of 0.25 on every layer, one routing pass on the clock-tree database left
21,877 tracks of horizontal overflow in the congestion report's markers, 81% of it at
x = 96 to 240 um, where the retry unit's slot logic sits. A full run with 30 congestion iterations was stopped
after 17 of them (about 40 minutes). The logic lies in a band between the macro rows that is far
wider than high, so its wires run east to west: in ``route1`` the horizontal layers carried 57% of
their capacity and the vertical ones 24%. With M4 and M6 at 0.10, one pass left 4,645 overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1494538        702220           46.99%             7 /  0 / 2113
    M4             1738622        852755           49.05%             9 /  0 / 2337
    M6             1610031        834738           51.85%             3 /  0 / 195

and the stage's congestion iterations removed it in under 8 minutes of routing::

    M2             1494538        715645           47.88%             0 /  0 /  0
    M3             2005380        864892           43.13%             0 /  0 /  0
    M4             1738622        836222           48.10%             0 /  0 /  0
    M5             1674072        407365           24.33%             0 /  0 /  0
    M6             1610031        840582           52.21%             0 /  0 /  0
    M7             1403899         64663            4.61%             0 /  0 /  0
    Total          9926542       3729369           37.57%             0 /  0 /  0

The band between the macro rows, where the weight-stream registers stand, has no overflow. Repair
on routed parasitics fixed 68 slew violations and 1,225 hold endpoints with 1,287 buffers; after
detailed placement and incremental routing the stage reported::

    global_route ss  setup  WNS    -906.4 ps  TNS   -2961400.9 ps
    global_route ss  hold   WNS     -16.9 ps  TNS        -25.2 ps
    global_route ff  setup  WNS    -164.3 ps  TNS     -36222.5 ps
    global_route ff  hold   WNS     -38.7 ps  TNS       -156.1 ps

Detailed routing
----------------

Detailed routing on M2 to M7 (8 threads) took 5:23 for pin access and 1:10:59 for its first
iteration, which ended with 104,424 violations, most of them on M2::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    EOL                  0      0   6182      0   1720      0   1273      0    130      0     41
    Metal Spacing      228      0   2937      0   7219      0   3609      0    456      0    371
    Short                0      4  10329    492   3316     74   4004    109    497     48    785
    eolKeepOut           0      0  29409      0   5706      0   6487      0    567      0    165
    [INFO DRT-0267] cpu time = 08:55:54, elapsed time = 01:10:59, memory = 45807.88 (MB), peak = 47600.15 (MB)

The second iteration brought the count down to 48,642 at 80% of its regions after 1:22. The router
then held 47 GB of the machine's 48 GB and 15 GB of swap, and the machine paged heavily. The run
was stopped there, because the remaining iterations could not end within the working session; no
routed database was written.

Cause and next steps
--------------------

The router's memory grows with the design: about 0.28 MB per instance here (170,000 instances with
the tree and hold buffers). At 8 threads it needs more memory than this machine has, so the next
run routes at fewer threads with a swap file or on a smaller netlist. The design is 2.8 times the
planned cell count, and setup misses by about 0.9 ns. The next routing run takes the retry and
grant restructuring of commits cd3a7cf and 27a33c3, which removes 256 clock gates and their clock
nets from the congested retry logic, and it should start from a placement whose timing is nearly
met, so that repair adds fewer cells before the tree.

Times and memory
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
   * - scan
     - 2:58
     - 2.3 GB
   * - clock tree with hold repair
     - 13:19
     - 3.1 GB
   * - global routing with repair
     - 27:59
     - 5.5 GB
   * - detailed routing
     - stopped after 2:39 (pin access, one iteration and 80% of the second)
     - 47.6 GB and 15 GB of swap

Not reached: a routed database, fill, GDS, extraction, the hand-off views, the whole
``signoff run`` in both modes, the scan shift simulation on the final netlist and the clock report.
