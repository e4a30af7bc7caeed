eco_b6: stepping B's ECO on route23
===================================

Stepping B's ECO (``flow/eco_b.tcl``, unchanged) on route23's final database, the layout of the
current RTL (b046b34), with stepping B synthesized from the same RTL and the patches of
``eco/stepping_b`` (149,249 cells), every register in scope, detailed routing left out
(``FLOW_ECO_B_ROUTE=0``), on 4 threads beside route23's sign-off run: 22:21 and 7.7 GB.

.. code-block:: text

   eco_b: 4 new registers
   eco_b: 17 register inputs with a changed cone
   eco_b: 937 nets without a structural match, 142 pairs tried, 139 proved
   eco_b: worst slack of the ECO's register inputs -111.2 ps before sizing
   eco_b: worst slack of the ECO's register inputs -102.4 ps after sizing
   eco_b: 129 cells added, 0 moved after sizing
   eco_b: 0 congested global-routing cells after the incremental routing
   eco_b    ss  setup  WNS     -96.5 ps  TNS       -992.1 ps
   eco_b    ss  hold   WNS      -5.2 ps  TNS         -5.5 ps
   eco_b    ff  hold   WNS     -20.8 ps  TNS        -47.1 ps

The ECO's register inputs after its global routing (``build/flow/b/reports/eco_b_registers.txt``;
the base column is the same pin on the base database, on the same global-routing estimate):

.. code-block:: text

   pin                                  base setup    setup  base hold   hold
   u_retry.g_engine[0].granted/D             -48.3    -96.5       47.9   73.2
   u_grant.grant_class[0]/D                  -56.9    -90.7       54.3   57.2
   u_grant.grant_class[1]/D                  -51.3    -88.8       65.9   54.9
   u_grant.grant_valid/D                     -52.4    -88.2       91.4   93.0
   u_grant.grant_replay/D                    -49.9    -87.8      101.1   83.8
   u_ce_rx.grant_copy[0]/D                     9.1    -24.8       58.6   73.9

The patched inputs lose 20 to 48 ps against the base on this estimate, as on route20 (20 to 37 ps),
against 80 to 180 ps on route22 (run record eco_b5), whose cause was not traced. The ECO stays
within its cell limit (129 of 300) and moves no cell. The FF hold figure is the base's own, on the
scan inputs of ``u_retry.g_engine[2].held_flit`` (run record route23).

``make stepping_b_equiv`` on the patched netlist against stepping B's synthesized one (about 31
minutes, beside the base's sign-off run):

.. code-block:: text

   PASS equiv_b: 152 register states of u_grant.* u_ce_rx.* g_stage*.u_stage.grant_release u_retry.g_engine*.granted

Not run: stepping B's detailed routing, finish and sign-off on route23, for lack of session time
after the base's 1:54 of detailed routing.
