eco_b8: stepping B's ECO on route25
===================================

Stepping B's ECO (``flow/eco_b.tcl``, unchanged since eco_b7) on route25's final database, with
stepping B synthesized from the RTL of 7ea5cde and the patches of ``eco/stepping_b`` (149,106
cells, as in eco_b7), every register in scope, by ``make stepping_b_final FLOW_THREADS=8``: the ECO
with its global and detailed routing, then Vt swaps on the routed ECO database by the base's own
ECO stage (``flow/eco.tcl`` with ``ECO_INPUT=5_eco`` and ``ECO_OUTPUT=5_eco_vt``), then the finish
stage. The Vt stage is new with this run: stepping B had followed its detailed routing with the
finish alone, while the base gains about 50 ps at SS from its Vt swaps after detailed routing
(run records route24 and route25). A swap keeps each cell's place, outline and pins, so it adds
and moves no cell.

The ECO repeated eco_b7's construction on the new base: the same 4 new registers, 17 changed
register inputs, 16 of them patched under ``u_grant.guard_select`` (set in 478 of 4,096 patterns),
``u_grant.retransmit_waiting`` copied, 151 cells added, 6 removed and none moved, the new registers
on clock leaf ``clknet_leaf_306_clk`` in chain 10, and no congested cell after the incremental
global routing:

.. code-block:: text

   eco_b_base ss  setup  WNS     -40.2 ps  TNS       -378.7 ps
   eco_b_base ff  hold   WNS     -11.8 ps  TNS        -11.8 ps
   eco_b: 151 cells added, 0 moved, 6 removed, 291 nets to route
   eco_b: worst slack of the ECO's register inputs -71.4 ps before sizing
   eco_b: worst slack of the ECO's register inputs -63.5 ps after sizing
   eco_b: 0 congested global-routing cells after the incremental routing
   eco_b    ss  setup  WNS     -67.6 ps  TNS       -704.3 ps
   eco_b    ss  hold   WNS      -3.4 ps  TNS         -3.4 ps
   eco_b    ff  hold   WNS     -11.8 ps  TNS        -11.8 ps

The patched register inputs after global routing (``reports/eco_b_registers.txt``, the base column
the same pin on the base on the same estimate) lose 23 to 33 ps against the base, worst
``u_grant.grant_class[1]/D`` at -67.6 ps (base -40.2 ps); the new guard count registers have over
590 ps. Both hold figures are the base's own on global-routing estimates (the same pins on the
flow's extraction of route25 meet hold).

Detailed routing then ran on 8 threads beside route25's sign-off run, with up to 36 GB of swap in
use. After 26 minutes of routing its first iteration had reached 40% (582 violations), and the
router then stopped the script:

.. code-block:: text

   [ERROR DRT-1231] Pin u_retry.g_slot\[35\].dest\[7\]/SE does not have access point
   Error: eco_b.tcl, 1716 DRT-1231

The whole stage took 56:43 (39.8 GB at most), and make deleted ``5_eco_global_route.odb`` as the
target of a failed recipe. The pin is a scan-enable input of a register outside the ECO's cones; the
script removes the wires of the ECO's own 291 nets only, and the router found no access to this pin
on the routed database. This is the failure that route17's full ECO round met (README, open items).
Not run on route25: stepping B's detailed routing to its end, the Vt stage, finish, views, scan
shift, macro check, the equivalence proof (``make stepping_b_equiv``) and sign-off, so stepping B
still has no finished layout.
