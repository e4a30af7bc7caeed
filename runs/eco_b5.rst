eco_b5: stepping B's ECO on route22
===================================

Stepping B's ECO (``flow/eco_b.tcl``) on route22's final database, the layout of the current RTL
(82157bc), with stepping B synthesized from the same RTL and the patches of ``eco/stepping_b``
(149,178 cells, 3:13), every register in scope, detailed routing left out
(``FLOW_ECO_B_ROUTE=0``), on 4 threads: 15:35 and 7.7 GB. The script was that of c810514 with the
count of congested global-routing cells printed; the stop on congestion before detailed routing was
added after the run and was not reached (0 congested cells).

A first attempt on route22's first finished database, whose swapped cells' nets had lost their wires
(run record route22), stopped in the ECO's incremental global routing with GRT-0116 (congestion, no
report written). On the database finished again, with every wire in place, the same script found no
congested cell.

.. code-block:: text

   eco_b: 4 new registers
   eco_b: 17 register inputs with a changed cone
   eco_b: 139457 structural functions among 166777 nets of the database
   eco_b: u_grant.retransmit_waiting/D reads no new register, so its cone is copied
   eco_b: 12 kept nets for the values under a select
   eco_b: 1376 nets without a structural match, 677 pairs tried, 662 proved
   eco_b: 16 register inputs patched by a select set in 455 of 4096 patterns
   eco_b: patched cones agree with stepping B on 8192 new patterns
   eco_b: 129 cells added, 0 moved, 2 removed, 248 nets to route
   eco_b: worst slack of the ECO's register inputs -220.4 ps before sizing
   eco_b: worst slack of the ECO's register inputs -158.4 ps after sizing
   eco_b: 0 congested global-routing cells after the incremental routing
   eco_b    ss  setup  WNS    -179.3 ps  TNS      -4313.5 ps
   eco_b    ss  hold   WNS      -4.5 ps  TNS         -4.5 ps
   eco_b    ff  hold   WNS      -9.0 ps  TNS        -10.6 ps

The ECO's register inputs after its global routing (``build/flow/b/reports/eco_b_registers.txt``;
the base column is the same pin on the base database, on the same global-routing estimate):

.. code-block:: text

   pin                                  base setup    setup  base hold   hold
   u_grant.grant_replay/D                    -38.3   -179.3       80.9   80.4
   u_ce_rx.grant_copy[0]/D                     5.5   -174.3       67.5   61.5
   u_retry.g_engine[0].granted/D             -35.5   -158.8       43.7   62.5
   u_ce_rx.grant_copy[3]/D                    23.3   -155.5       65.2   62.5
   g_stage[0].u_stage.grant_release/D         15.5   -155.1       58.5   50.3
   g_stage[3].u_stage.grant_release/D          4.0   -154.8       61.4   62.7
   u_grant.grant_class[0]/D                  -55.1   -144.9       65.8   64.4
   ... 16 patched inputs between -113.2 and -179.3 ps

The ECO stays within its cell limit (129 of 300) and moves no cell, but each patched register input
loses 80 to 180 ps against the base, against 20 to 37 ps on route20 (run record eco_b4): the worst
input of the layout at this estimate is now stepping B's ``grant_replay``. The reason was not
traced in this run.

``make stepping_b_equiv`` on the patched netlist against stepping B's synthesized one (about 17
minutes):

.. code-block:: text

   PASS equiv_b: 152 register states of u_grant.* u_ce_rx.* g_stage*.u_stage.grant_release u_retry.g_engine*.granted

Not run on this database: the ECO's detailed routing (it needs the memory of a whole routing pass,
about 48 GB, which the base's sign-off shared in this session), the finish and the sign-off of
stepping B.
