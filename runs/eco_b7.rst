eco_b7: stepping B's ECO on route24
===================================

Stepping B's ECO (``flow/eco_b.tcl``, unchanged) on route24's final database, the layout of the
current RTL (7ea5cde), with stepping B synthesized from the same RTL and the patches of
``eco/stepping_b`` (149,106 cells), every register in scope, with detailed routing
(``make stepping_b_final`` on 8 threads), beside route24's sign-off run and the equivalence run.

.. code-block:: text

   eco_b_base ss  setup  WNS     -37.2 ps  TNS       -428.7 ps
   eco_b_base ff  hold   WNS     -20.1 ps  TNS        -45.4 ps
   eco_b: 4 new registers
   eco_b: 17 register inputs with a changed cone
   eco_b: 16 register inputs patched by a select set in 478 of 4096 patterns
   eco_b: patched cones agree with stepping B on 8192 new patterns
   eco_b: 151 cells added, 0 moved, 6 removed, 291 nets to route
   eco_b: worst slack of the ECO's register inputs -71.4 ps before sizing
   eco_b: worst slack of the ECO's register inputs -63.7 ps after sizing
   eco_b: 0 congested global-routing cells after the incremental routing
   eco_b    ss  setup  WNS     -61.8 ps  TNS       -756.3 ps
   eco_b    ss  hold   WNS     -18.6 ps  TNS        -23.7 ps
   eco_b    ff  hold   WNS     -20.1 ps  TNS        -45.4 ps

The ECO's register inputs after its global routing (``build/flow/b/reports/eco_b_registers.txt``;
the base column is the same pin on the base database, on the same global-routing estimate):

.. code-block:: text

   pin                                  base setup    setup  base hold   hold
   u_grant.grant_class[1]/D                  -37.2    -61.8       63.6   57.7
   u_grant.grant_class[0]/D                  -33.7    -60.5       63.3   60.7
   u_retry.g_engine[2].granted/D             -26.0    -52.1       64.6   61.5
   u_retry.g_engine[0].granted/D             -17.8    -51.3       53.5   70.0
   u_grant.grant_valid/D                     -11.7    -44.5       82.5   84.9
   u_grant.grant_replay/D                     -8.2    -43.2       94.7   77.3

The patched inputs lose 20 to 39 ps against the base on this estimate, as on route23 (20 to 48 ps).
The ECO stays within its cell limit (151 added, 6 removed, against 300) and moves no cell. Both
hold figures are the base's own on global-routing estimates (``eco_b_base``); the same database
meets hold at both corners on the flow's extraction (run record route24).

The equivalence run of ``make stepping_b_equiv`` (``eco/equiv_b.tcl`` on the patched netlist
``5_eco.v`` against stepping B's synthesized one, the registers of the grant unit, ``u_ce_rx``, the
stages' ``grant_release`` and the engines' ``granted``), started by hand with the target's own
command while routing ran, proved every register point in 32 minutes (6.3 GB):

.. code-block:: text

   Proved 152 previously unproven $equiv cells.
   PASS equiv_b: 152 register states of u_grant.* u_ce_rx.* g_stage*.u_stage.grant_release u_retry.g_engine*.granted

Detailed routing started after 22 minutes. Beside the sign-off run and the equivalence run it held
37 GB with up to 45 GB of swap in use, and its first iteration had reached 70% (806 violations)
after 38:49, where the base's took 22 minutes alone. It could not have ended within the working
session, so it was stopped, by hand, to give the sign-off run the memory; make then removed the
global-routing database as the target of a failed recipe. A second start on 12 threads, once the
sign-off run's large checks had ended, repeated the ECO's figures above and reached 90% of the
first routing iteration (1,095 violations) after 42 minutes, again in swap beside the sign-off's
timing runs, and was stopped for the same reason. Not run on route24: stepping B's detailed routing,
finish, views, scan shift, macro check and sign-off.
