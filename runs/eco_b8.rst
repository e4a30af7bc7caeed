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

It runs beside route25's sign-off run. Nothing had reported when this record was written; the
equivalence proof (``make stepping_b_equiv``) had not been started.
