route21: the second port-defect RTL to global routing, stopped
==============================================================

route21 is the layout of the RTL of 2eb0ead (the lookup's arrival claim folded ahead of the
``ce_tc`` select, the compute-engine control pins at the middle of the north edge, the search's
bounded restart window and notice count, INIT clearing the notice-loss registers) with the flow of
that commit and the second setup repair at global routing, from an empty build folder on 8
threads. A trial of the lookup and pin change alone (``trial21``, RTL 70ba7bf without the recompute
change) ran to detailed placement first. route21 was stopped during the first setup repair at
global routing, because its clock-tree result was far behind route20's and the repair did not
converge; its databases through the clock tree are kept in ``build/flow/route21``.

.. list-table::
   :header-rows: 1

   * - stage, SS WNS / TNS
     - route20 (RTL 19b29e5)
     - trial21 (RTL 70ba7bf)
     - route21 (RTL 2eb0ead)
   * - cells at synthesis
     - 148,756
     - 148,721
     - 149,385
   * - global placement
     - -237.7 ps / -98.4 ns
     - -214.8 ps / -72.0 ns
     - -275.9 ps / -222.6 ns
   * - detailed placement and repair
     - -3.1 ps / -0.004 ns
     - -8.5 ps / -0.07 ns
     - -103.8 ps / -80.4 ns
   * - scan
     - -33.5 ps / -9.90 ns
     - not run
     - -118.0 ps / -109.5 ns
   * - clock tree
     - -100.2 ps / -87.2 ns
     - not run
     - -177.5 ps / -201.4 ns
   * - global routing, first setup repair
     - -96.5 ps when it ended
     - not run
     - from -304.4 ps over 4,050 endpoints to -189.8 ps after 1,830 iterations, stopped

What the lookup change gained
-----------------------------

In route20 the worst path ran from ``ce_tc`` through 11 gates and a 216 um wire to the address
pins of ``u_table_b2``. After the change the arrival claim is one select by ``ce_tc`` of terms
formed from flops, and the control pins stand between the halves of ``ce_data``. In trial21 no
``ce_tc`` path was among the worst at detailed placement (-8.5 ps overall). In route21 the paths
from ``ce_tc`` into ``u_table_a3`` and ``u_table_b3`` read -70 to -78 ps placed, and its report
shows two causes left: the port's own wire to its first buffer (96 ps, the buffer 95 um from the
pin) and the address muxes of the east tables placed at x = 120 um, beside the arrival logic,
230 um from their pins.

.. code-block:: text

   400.000  400.000 ^ input external delay
    96.029  496.029 ^ ce_tc[1] (in)                      29.677 fF
    ...
    78.807  951.388 v place26347/Y (BUFx10_ASAP7_75t_SL)
    38.591  989.979 v u_lookup.u_table_a3.u_macro/addr_in[0] (fakeram_256x64)
   -69.979   slack (VIOLATED)

A trial placement stage that moved each gate driving a table's address or enable pin to the pin,
and the control inputs' buffers to their pins, took those paths from -78.0 to -65.6 ps but left the
placed WNS at -105.9 ps (TNS -84.3 ns against -80.4), so it was not taken.

What set route21's slack
------------------------

The two RTLs differ only in the recompute unit (20 flops and 34 gates), but route21's placement
came out 95 ps behind the trial's. Its worst paths all start at ``u_table_a0``, the path table at
the west end of the upper row, and end in the retry unit's slot state (768 ``slot_retry``, 256
``slot_failed`` and 256 ``slot_waiting`` endpoints):

.. code-block:: text

   239.800  239.800 v u_lookup.u_table_a0.u_macro/rd_out[53] (fakeram_256x64)
   ...                 set mux at x = 47 um, buffers to x = 130 um, compare at x = 243 um,
                       engine logic at x = 127 to 161 um, slot broadcast through four
                       BUFx10/BUFx12f (184 ps) to x = 216 um
  -103.767   slack (VIOLATED)

Bit 53 is in the epoch field. The replay engine compared its lookup header's epoch and valid bit
after the bank select, so all 64 bits of the bank's word crossed the spine before the compare, and
the engine's result then fans out to every slot of its class. The staging fronts already take
their epoch and valid flags from compares made at each macro before the select. The next RTL
(route22) gives the replay engines the same per-macro flags. With the clock tree, ``u_table_a0``
was clocked at 446.7 ps and ``slot_retry[436]`` at 352.1 ps on the placement estimate, so the
clock took 95 ps of that path; the clock tree was not changed.

The timing-driven global placement printed a worst slack of -4e-09 at both of its reweighting
points in route20, trial21 and route21 alike. A trial that reweighted at six overflow points
(``-timing_driven_nets_percentage 25``) spent over 15 minutes in its first point and was stopped.

Not run
-------

Global routing's second setup repair, hold repair, detailed routing, finish and sign-off were not
run on route21.
