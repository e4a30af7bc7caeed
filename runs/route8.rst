Scan, clock tree and global routing of place17 and place18
==========================================================

Run ``route7`` took ``place17`` (step 11, logic in LVT and SLVT) and run ``route8`` took
``place18`` (step 12) through scan stitching, the clock tree and global routing with the flow of
commit b2b0e74, on 8 threads. Neither reached detailed routing in this session.

.. list-table::
   :header-rows: 1

   * - stage, at SS unless named
     - ``route7``
     - ``route8``
   * - scan: setup WNS / TNS
     - -52.8 ps / -17.6 ns
     - -33.5 ps / -4.0 ns
   * - scan: FF hold WNS
     - -13.6 ps
     - -11.0 ps
   * - clock tree: setup WNS / TNS
     - -114.9 ps / -134 ns
     - -545.7 ps / -124 ns
   * - clock tree: FF setup WNS
     - +70.9 ps
     - -109.5 ps
   * - clock tree: hold WNS at SS / FF
     - -31.6 / -28.9 ps
     - -33.3 / -52.4 ps
   * - global routing
     - stopped after 1:46 without converging
     - no overflow after 14 congestion iterations (20 minutes)
   * - global routing: setup WNS / TNS before repair
     - not reached
     - -399 ps / -137 ns, 4,248 endpoints
   * - stage times
     - scan 2:47, clock tree 27:32 (3.6 GB)
     - scan 3:16, clock tree 28:04 (3.6 GB)

Global routing of ``route7`` ran its 30 congestion iterations, took the non-default rule off the
clock net of one slot's gated clock (``u_retry.g_slot[123].late_clk``) and started 30 more. It was
stopped after 1:46 without a result. A second global routing of the same database, with congestion
allowed and 5 iterations a round, took the rule off six such nets in turn (slots 115, 120, 123,
185, 220 and 239) and was stopped after 39 minutes. The congestion gathers at the retry unit's slot
clocks, but no congestion map was written, because both runs were stopped before the end.
``route8``'s database, from the RTL of step 12 with 4,900 fewer cells, routed without overflow.

The clock tree stage of ``route8`` found 11,196 hold violations and inserted 7,569 hold buffers
without repairing every one within its 15 ps margin. Its setup figure comes from a clock-gate
enable. Setup repair at detailed placement had cloned the staging entries' clock gates, and with
the tree built the enable net of one clone (``clone_1_g_stage[0].u_stage.g_entry[2].u_data_gate``)
has a slew of 699 ps. The enable starts at the ``ce_tc`` input, which arrives 400 ps after the mean
clock arrival, and the gate's clock pin lies 170 ps ahead of its flops in the tree. The gate's
library setup time is 130 to 158 ps at SS. The clock tree stage runs no electrical repair, so the
slew stands until global routing repairs it.

At global routing ``route8``'s worst endpoints are the weight stream's stage-1 registers
(``u_ws_pipe.stage1_data``, -399 ps), whose inputs arrive 500 ps after the mean clock arrival and
run from the west pins to the register column at one third of the width, about 130 um. On the
clock tree database with placement parasitics the same path met by 1.2 ps. After that come the
clock-gate enables above (-512 ps during repair). Setup repair at global routing was stopped after
830 iterations and about 30 minutes at -363 ps and -102 ns, with the worst endpoint unchanged since its
13th iteration, so ``route8`` has no globally routed database.

Two fixes follow from these paths. Neither is in the flow, and the first was tried as below:

* The two weight-stream stages sit at one and two thirds of the width, which gives the input and
  output segments, with 500 ps each, as much wire as the middle segment, which has the whole
  cycle. The stages belong closer to their pins.
* The staging entries' clock-gate enables decode ``ce_tc`` and ``ce_valid`` behind a 400 ps input
  budget, into a gate that is clocked early. Electrical repair after the clock tree, and an enable
  that reaches the gate from a shorter decode or from a flop, are the candidates.

Run ``place20`` tried the first fix on ``place18``'s global placement: the detailed placement stage
set the two columns a sixth of the width from their pins. The columns then displaced the logic that
global placement had put there, and the placement read worse in the families that the move did not
touch, so the flow keeps the columns at one and two thirds.

.. list-table::
   :header-rows: 1

   * - at SS, placement estimate
     - ``place18``
     - ``place20``
   * - WNS / TNS before repair
     - -144 ps / -110 ns
     - -144 ps / -110 ns
   * - WNS / TNS after repair
     - -16 ps / -0.14 ns
     - -32 ps / -3.5 ns
   * - WNS / TNS with scan flops
     - -33.5 ps / -4.0 ns
     - -98.3 ps / -17.5 ns
   * - between grant registers, with scan flops
     - not measured
     - -31 ps

The worst path of ``place20`` with scan flops runs from ``u_link_tx.mux_tc`` into the ack record's
match (-98 ps), and the sequence-table families are at -51 ps. Placing the columns before global
placement, so that the placer works around them, has not been tried.
