route17: detailed routing, ECO and whole sign-off of route16
============================================================

route17 ran ``make final`` on route16's global route (place22, RTL of 53c4c07) at repository commit
6eb7aa4, with detailed routing to convergence on 12 threads. The ECO stage of that commit
(``flow/eco.tcl`` of 718442c: electrical, setup and hold repair with upsizing and buffering) made
the database worse and was stopped before the finish. The block was then finished from the
detailed route with ``make final FLOW_ECO=0`` and signed off whole with ``signoff run
signoff/castine_inj.toml --record`` at commit be7867f. The hand-off views, the scan shift
simulation, the clock report and the four-state check ran on the same final database.

Detailed routing
----------------

The router converged to no violation in 17 iterations. Iteration 0 left 54,802 violations in
16:27 (route14's probe: 59,975 in 35 minutes), iteration 1 left 9,566 in 23:41, iteration 2 7,257
in 13:21, iteration 3 399 in 6:27, and the last thirteen iterations took under two minutes together.

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - wall time
     - peak memory
   * - detailed routing
     - 12
     - 1:04:39
     - 48.8 GB, with up to 12 GB of swap
   * - ECO (stopped before the finish)
     - 8
     - 2:07:38
     - 49.0 GB, with up to 16 GB of swap
   * - finish (fill, extraction, GDS)
     - 8
     - 4:18
     - 5.9 GB

The antenna check found no violation (the kit has no antenna rules).

Extracted timing
----------------

Extracted, setup at SS is -86.1 ps and -14.09 ns over 1,114 endpoints, against -31.6 ps and
-1.6 ns at global routing. Hold is met at both corners (+11.8 ps SS, +4.4 ps FF), and 26 slew
limits are exceeded. The worst families, from a report of the routed database with its own
extraction (SS, one path per endpoint):

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - family
     - worst endpoint
     - slack (ps)
   * - retry unit, slot sequence compare into the match fields
     - ``u_retry.match_fields[0]``
     - -86.1
   * - retry unit, chain and candidate state
     - ``u_retry.oldest_free[0]``
     - -69.1
   * - grant loop, path-table read into the grant and replay engines
     - ``u_retry.g_engine[2].granted``
     - -58.4
   * - grant loop, path-table read into the grant registers
     - ``u_grant.grant_class[1]``
     - -57.7
   * - input ``ce_dest`` into the path-table address
     - ``u_lookup.u_table_b3`` address
     - -57.6
   * - lookup search bank into the table write header
     - ``table_write_header[213]``
     - -44.9

The worst path is captured 82 ps ahead of its launch (clock arrival 452.5 ps at the launching
slot register, 370.6 ps with the 5% early derate at ``u_retry.match_fields[0]``), and its last
net, a BUFx10 driving four loads over a long wire, reaches the register with 227 ps of slew and
75 ps of wire delay. The clock report on the final database gives register clock pins from 403.6
to 467.6 ps at SS (spread 64.0 ps, route16 at global routing: 52.0 ps) and macros from 386.9 to
425.7 ps.

ECO stage
---------

The ECO stage of 718442c repaired setup with the resizer's full move set on the extracted
parasitics of the routed database. Before rerouting it estimated -21.6 ps and -0.35 ns, having
resized 1,177 cells (360 upsized, 817 Vt swaps), cloned 6, swapped the pins of 191 and added 19
buffers, 8 of them for hold, and 90 tie cells. The legalizer placed 1,077 cells and 3,149 nets were
routed again. Its detailed routing stopped after the second iteration with DRT-1231 (a pin of
``u_retry.g_slot[211].seq[4]`` without an access point). The stage then removed the wires of that
cell's nets and routed again, which held up to 16 GB of swap, and the router ended with 400
violations that did not change over its last 60 iterations (174 end-of-line keep-outs, 102 shorts,
72 metal spacing, 28 end-of-line spacing, 24 cut spacing). The rerouted database was worse than
the one it started from:

.. list-table::
   :header-rows: 1

   * - figure
     - detailed route
     - after the ECO
   * - SS setup WNS / TNS
     - -86.1 ps / -14.09 ns
     - -143.3 ps / -48.63 ns
   * - hold SS / FF
     - +11.8 / +4.4 ps
     - +12.4 / +8.7 ps
   * - slew violations
     - 26
     - 40
   * - routing violations
     - 0
     - 400

The resizer could not rebuffer the routed nets (RSZ-0075 for each driver it tried), so its
setup gain came from sizing, and the sized and moved cells' new wires took detours through a
routed die. The stage was rewritten (6d25ec2) around changes that keep the routing: Vt swaps only
(the kit's cells of the three Vts have the same outline and pins), capture clocks delayed by
buffers where the register's launched paths and input hold leave room, and hold repair. A probe of
that sequence on the routed database, without routing (so the changed nets carry estimated
parasitics), gave:

.. list-table::
   :header-rows: 1

   * - step
     - SS setup WNS / TNS
     - FF hold WNS
   * - extracted, before
     - -86.1 ps / -14.09 ns
     - +4.4 ps
   * - Vt swaps (1,775 cells)
     - -47.5 ps / -0.46 ns
     - +2.7 ps
   * - 38 clock buffers on 37 capture registers
     - -27.9 ps / -0.12 ns
     - +2.7 ps
   * - hold repair (9 buffers)
     - -27.9 ps / -0.12 ns
     - +8.9 ps

Hold margin limits the clock delay: most capture registers took one buffer, because a second one
would have left less than 8 ps of hold at FF. The rest of the worst path is the slow last wire
into ``u_retry.match_fields[0]``.

The rewritten stage (flow of d29a5a1) then ran with its routing on the same database, on 8
threads. Its repairs, on the extracted parasitics with estimates for the changed nets (EST-0027):

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - tie cells of their own for each constant load
     - 44 TIELO and 46 TIEHI cells
   * - electrical repair with 20 ps slew and 10% capacitance margins
     - 108 slews within the margins found, 103 buffers in 99 nets, 10 cells resized
   * - Vt swaps with 3 ps setup margin
     - 1,762 Vt swaps, 23 upsized, 65 pin swaps; SS -86.1 to -47.5 ps, 64 endpoints left
   * - capture clocks delayed
     - 38 buffers on 37 registers
   * - hold repair with 10 ps margin
     - 23 buffers, FF hold +8.9 ps (RSZ-0064: some endpoints within the margin)
   * - legalization and routing
     - 254 cells added, 1,790 resized, 286 placed, 604 nets to route

Although only 604 nets had their wires removed, the router assigned tracks for every guide of the
design and its workers ran over the whole die, at up to 45.9 GB with swap: iteration 0 left 15,296
violations after 26 minutes, iteration 1 593 after 25 minutes, and iteration 2 stopped at 90% with
DRT-1231 (``g_stage[1].u_stage.g_entry[0].data[147]/SE``, a pin of an untouched cell, without an
access point). The stage removed the wires of that cell's five nets and started the router again
from its iteration 0. With 22 of the 24 GB of swap in use and the memory needed for the next
routing, that run was stopped there and wrote no database; it gives no routed figure. Since the
router's incremental mode costs a whole routing pass anyway, the stage now removes every signal
wire after its edits and routes the design again from the global route's guides (e08d116), as
the routing stage does, and runs on 12 threads.

Sign-off
--------

The whole run took about 2 hours 2 minutes and ended in ``SIGNOFF FAIL``: 21 checks pass, slack and
electrical are open under their pending rows, and the rest fail. Its figures are in
``runs/signoff.csv``.

.. code-block:: text

   fail setup/func/SS: -0.086094 ns (at least 0), u_retry.g_slot[148].seq[7]/QN to
        u_retry.match_fields[0]/D; 1065 of 49346 endpoints miss, by 13.51 ns in all
   fail slew/func/SS: 25 pins over; worst _158488_/B2 0.3634 ns (at most 0.32),
        u_retry.g_slot[35].u_late_gate.u_cell_1/SE 0.3456 ns (at most 0.32)
   fail drop/VDD: 3.2814 % (at most 3), 23 mV at u_retry.u_tracker2.u_macro (139.939, 21.6)
   fail drop/VSS: 3.1866 % (at most 3), 22.3 mV at u_retry.u_tracker2.u_macro (139.939, 21.216)
   SIGNOFF FAIL castine_inj (not signed off): 21 passed; failed: routing, ir, drc, lvs, clocks,
        record; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - check
     - route11
     - route17
   * - routing
     - 10,176 violations in 30 rules
     - passes (fails only on its stale pending row)
   * - DRC
     - 10 rules broken that stock blocks keep
     - passes (fails only on its stale pending row)
   * - LVS
     - 504 shorts
     - passes (fails only on its stale pending row)
   * - clocks
     - 37 port registers over 50 ps, 2 slews over 60 ps at TT
     - passes (fails only on its stale pending row)
   * - setup at SS
     - -106.8 ps, 2,801 endpoints, 91.1 ns
     - -86.1 ps, 1,065 endpoints, 13.51 ns
   * - hold
     - -54.2 ps at FF
     - met (+1.3 ps, sign-off's figure)
   * - slew
     - 6 pins, worst 0.376 ns
     - 25 pins at SS, worst 0.363 ns
   * - static drop VDD / VSS
     - 1.63% / 1.84%
     - 3.28% / 3.19% (limit 3%)
   * - power on the workload at TT
     - 173.4 mW
     - 176.2 mW

Routing, DRC, LVS, clocks and record failed only because their pending rows, written for route11,
covered nothing any more; those rows are removed. The drop is new: its worst point is the retry
tracker macro ``u_retry.u_tracker2`` on the south edge, where the M5 straps now stand every
10.8 um (they stood every 5.4 um in route11, and the pairs were kept only over the three narrow
macros). The grid must keep the closer pitch over the tracker macros too, and the drop has to be
judged again.

The scan shift simulation flushed all 16 chains of the final netlist without an error (1,526 or
1,527 flops in chains 0 to 14, 58 in chain 15). The four-state check passed. ``make views`` wrote
the GDS, LEF, SS and FF Liberty, netlist, SPEF and both modes' SDC into
``build/flow/main/views``.
