eco_b4: stepping B's ECO with held picks from flops and sound values under the select
======================================================================================

On route20's final database, stepping B's ECO of the earlier patch read -380.1 ps at SS after
global routing, and its equivalence recipe left 14 of 152 register points unproven (run record
route20). Two changes followed. The patch now builds the held picks from flops and early terms
(Castine-INJ specification, Stepping B), and ``flow/eco_b.tcl`` no longer takes a value under the
select, or reuses a database net, on the strength of random patterns. A value under the select is
the cone of the net that stepping B keeps for it (``u_grant.held_pick``, ``held_valid``,
``held_replay``, ``held_retry``, ``held_class``), built from database nets whose structural function
(cell truth table over matched inputs, down to registers, ports and macro outputs) equals the
cone's, or whose equality Yosys proves, and copied from stepping B's netlist elsewhere
(eco/README.rst).

The run used route20's final database, read only, with stepping B synthesized from route20's RTL
(7240236) and the new patch (149,514 cells), every register in scope, detailed routing left out,
on 4 threads: 15 minutes and 7.5 GB.

.. code-block:: text

   eco_b: 17 register inputs with a changed cone
   eco_b: u_grant.retransmit_waiting/D reads no new register, so its cone is copied
   eco_b: 903 nets without a structural match, 86 pairs tried, 78 proved
   eco_b: g_stage[0].u_stage.grant_release/D takes u_grant.held_pick[0] under the select
   eco_b: u_grant.grant_class[0]/D takes u_grant.held_class[0] under the select
   eco_b: 16 register inputs patched by a select set in 490 of 4096 patterns
   eco_b: patched cones agree with stepping B on 8192 new patterns
   eco_b: 164 cells added, 0 moved, 2 removed, 350 nets to route
   eco_b: worst slack of the ECO's register inputs -102.4 ps after sizing
   eco_b    ss  setup  WNS    -161.1 ps  TNS      -7772.3 ps
   eco_b    ff  hold   WNS       5.7 ps  TNS          0.0 ps
   PASS equiv_b: 152 register states of u_grant.* u_ce_rx.* g_stage*.u_stage.grant_release u_retry.g_engine*.granted

.. list-table::
   :header-rows: 1

   * - figure
     - route20's ECO (earlier patch and script)
     - eco_b4
   * - cells added / moved
     - 229 / 0
     - 164 / 0 (2 removed)
   * - register points proven (``make stepping_b_equiv`` recipe)
     - 138 of 152
     - 152 of 152
   * - worst ECO register input at SS after global routing
     - -380.1 ps
     - -105.3 ps at ``u_grant.grant_class[0]/D`` (the base database reads -72.9 ps there)
   * - SS WNS / TNS after global routing
     - -380.1 ps / -9.18 ns
     - -161.1 ps / -7.77 ns (base -161.1 ps / -7.35 ns, the same ce_tc path)

Every register input that the ECO patches reads 20 to 37 ps worse than on the base database, where
each of them already misses. The select itself is still chosen from patterns, and its equality
with the old input where it is low is shown only by the equivalence run, for the registers it
lists. This run was on the previous base RTL; the ECO has not run on a database of the current RTL,
and its detailed routing, finish and sign-off have not run.
