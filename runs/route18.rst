route18: the whole block rebuilt with the trackers' M5 pairs
=============================================================

route18 rebuilt the block from an empty build folder at the power-grid change of 4f0c0f1 (the four
retry trackers get their own M5 pairs every 5.4 um, run record ir_probe), with the RTL of 53c4c07,
through global routing, then ran detailed routing, the ECO stage and the finish with ``make final``
at e08d116, whose ECO stage routes the whole design again from its guides after its edits.
Synthesis and floorplan came out identical to route17's (same netlist and floorplan database), but
the placer's routability passes see the power grid, so the placement differs from route17's from
global placement on.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - wall time
     - peak memory
     - SS setup WNS / TNS
     - hold WNS (SS / FF)
   * - synthesis
     - 1
     - 3:02
     - 1.3 GB
     -
     -
   * - floorplan, power grid
     - 8
     - 0:22, 2:04
     - 1.1 GB, 3.1 GB
     -
     -
   * - global placement
     - 8
     - 40:18
     - 2.1 GB
     - -200.1 ps / -191.2 ns
     - -19.7 / -17.3 ps
   * - detailed placement and repair
     - 8
     - 19:11
     - 1.5 GB
     - -35.5 ps / -2.34 ns (route16: -11.5 ps / -0.16 ns)
     - -0.5 / -17.1 ps
   * - scan
     - 8
     - 2:57
     - 2.4 GB
     - -73.9 ps / -15.8 ns (route16: -39.6 ps)
     - +11.5 / -12.5 ps
   * - clock tree
     - 8
     - 10:51
     - 2.8 GB
     - -132.2 ps / -80.4 ns (route16: -97.6 ps)
     - +21.9 / +13.3 ps
   * - global routing and repair
     - 8
     - 1:25:50
     - 5.0 GB
     - -38.7 ps / -8.54 ns (route16: -31.6 ps / -1.6 ns)
     - +9.8 / +4.4 ps
   * - detailed routing
     - 12
     - 1:09:51
     - 48.4 GB, with up to 12 GB of swap
     - -87.1 ps / -47.40 ns extracted (route17: -86.1 ps / -14.09 ns)
     - +7.9 / +1.1 ps

The stages ran beside other work (up to 22 GB of swap in use during the placement stages and global
routing), so their times are longer than route16's (global routing 47 minutes there). Global
routing ended with no overflow. Detailed routing converged to no violation in 17 iterations
(iteration 0: 56,242 violations in 18 minutes, iteration 1: 9,165 in 26, iteration 2: 6,755 in
14, iteration 3: 360 in 6).

Routed timing
-------------

Extracted, 1,922 endpoints fail setup at SS, and 47 pins exceed the slew limit. The failing
endpoints by register family (``report_checks -format end`` on the routed database with its own
extraction):

.. list-table::
   :header-rows: 1

   * - family
     - endpoints
     - worst (ps)
   * - ``u_retry.slot_waiting``
     - 138
     - -87.1
   * - ``u_retry.match_fields``
     - 4
     - -85.2
   * - ``u_retry.slot_retry``
     - 739
     - -69.5
   * - ``u_retry.slot_failed``
     - 96
     - -64.9
   * - ``u_retry.g_slot[].seq``
     - 209
     - -60.5
   * - ``u_retry.candidate_select``
     - 213
     - -56.8
   * - path-table macros (address and data inputs)
     - 13
     - -52.2
   * - grant registers (``u_grant.grant_replay``, ``grant_class``, ``grant_valid``)
     - 4
     - -47.2
   * - ``table_write_header``
     - 100
     - -39.4

The worst path runs from ``u_lookup.active_set_read`` through a chain of placement buffers across
the die (one of them 114 ps for a long wire) into the retry unit's slot state, launched at 426.6 ps
and captured at 370.9 ps, so the clock tree takes 56 ps of it. Its last gate, an AOI21x1, drives
8.1 fF with 104 ps of slew. The retry unit's slot state is the family that grew against route17
(739 slot-retry endpoints), and it is the same logic whose placement changed.

The worst paths into ``u_retry.slot_retry[209]`` (-69.5 ps) and ``u_retry.slot_failed[102]``
(-64.9 ps) start at the same flop. ``u_lookup.active_set_read`` selects between the A and B
path-table sets for every header that the lookup returns (arrival, four stale and four replay
headers and the search read), so it drives every bit of those muxes. Its buffer tree (a BUFx24 on
40 fF, then 114 ps of wire in one BUFx12f stage) brings it to the stale and replay headers at
about 790 ps, and the retry unit's slot update follows. Copies of this flop, one for each group of
consumers and kept apart in synthesis, are the change to try at the cause; they are an RTL change
with these paths as its reason and are not made here.

ECO stage
---------

The ECO stage started on the routed database at e08d116. Its repairs before routing, on the
extracted parasitics:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - tie cells of their own for each constant load
     - 44 TIELO and 46 TIEHI cells
   * - electrical repair with 20 ps slew and 10% capacitance margins
     - 164 slews and 1 capacitance within the margins found, 154 buffers in 155 nets
   * - Vt swaps with 3 ps setup margin
     - 2,867 Vt swaps, 27 upsized, 81 pin swaps; SS -87.1 to -40.8 ps, 651 endpoints left
   * - capture clocks delayed
     - stopped after 328 registers had one buffer each

The capture-clock step then stopped with STA-2200 on ``u_ws_pipe.u_stage1_gate.u_cell_2``, a clock
gate whose enable failed setup: the step took every failing endpoint with a clock pin for a flop,
and a clock gate has no D pin. No database was written. The step now takes only flops (22ef465).
With the time left, the block was finished from the detailed route instead (``make final
FLOW_ECO=0``, 4:18) and signed off whole; the ECO stage with its routing has still not completed on
any database.

A probe of the ECO stage's repairs without routing (the stage's script up to its hold repair, on
the same routed database and extraction, 45 minutes on 4 threads, 7.0 GB) ran after the fix: Vt
swaps to -40.8 ps as before, then 471 clock buffers on 418 capture registers (one each on most,
each limited by the 8 ps hold margin), then 61 hold buffers for 66 endpoints at FF (+7.7 ps after,
within the 10 ps margin at some, RSZ-0064). Its final timing report called the parasitics
estimate with a wrong keyword (STA-0562) and printed nothing, so the probe gives no setup figure
after the clock buffers.

Sign-off
--------

``signoff run signoff/castine_inj.toml --record`` ran on route18's final database (finished
without an ECO) from commit 22ef465, with the tracker drop row already taken out of the pending
list (committed in a1f06f0). It took 2 hours 27 minutes and ended in ``SIGNOFF FAIL``: 25 checks
pass, clocks fails, and slack and electrical are open under their rows. Its figures are in
``runs/signoff.csv``.

.. code-block:: text

   fail setup/func/SS: -0.087119 ns (at least 0), u_lookup.active_set_read/QN to
        u_retry.slot_waiting[124]/D; 1949 of 49330 endpoints miss, by 47.87 ns in all
   fail slew/func/SS: 45 pins over; worst u_retry.g_slot[16].u_late_gate.u_cell_1/SE 0.3553 ns
   fail capacitance/func/SS: 1 pins over; worst _171098_/Y 23.48 fF (at most 23.04)
   fail port_skew/func/SS/clk: 0.054009 ns (at most 0.05), g_stage[0].u_stage.g_entry[2].data[153]/CLK
        at 0.4564, mean 0.4024; 2 of 5201 port registers over
   fail slew/func/TT: 64.094 ps (at most 60), g_stage[0].u_stage.g_entry[2].data[153]/CLK; 2 of 22950 pins over
   PASS  ir           2 of 2 items passed
   SIGNOFF FAIL castine_inj (not signed off): 25 passed; failed: clocks; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - check
     - route17
     - route18
   * - static drop VDD / VSS
     - 3.28% / 3.19% (fail)
     - 1.92% / 1.81% (pass), worst at ``u_retry.u_tracker2``, 13.5 mV
   * - setup at SS
     - -86.1 ps, 1,065 endpoints, 13.51 ns
     - -87.1 ps, 1,949 endpoints, 47.87 ns
   * - hold
     - +1.3 ps
     - +3.6 ps
   * - slew at SS / capacitance
     - 25 pins / none
     - 45 pins / 1 pin
   * - clocks
     - passes
     - 2 port registers 54 ps from the mean, 2 clock pins at 64 ps of slew at TT
   * - power on the workload at TT
     - 176.2 mW
     - 176.4 mW

The drop is fixed at its cause: the trackers' node reads 13.5 mV, as the flow's probe predicted
(about 13.4 mV). Routing, DRC, LVS, equivalence, the benches, mutants, coverage, crossings, grid,
placement, macros, SDC and goals pass. The clock check fails on one staging data register's leaf
(``g_stage[0].u_stage.g_entry[2].data[153]``), which route17's tree from the same scripts did not
have, and it has a pending row until the tree is fixed there.

Layout
------

.. image:: route18_layout.png

Final database of route18 (finished without an ECO), drawn by ``make final_picture``: macros
brown, cell density in three shades of blue, weight-stream register columns green, grant cells
red. The picture is close to route17's: the grant cluster again sits west of the spine, beside the
western path tables.
