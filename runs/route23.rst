route23: the current RTL placed, routed and finished
====================================================

route23 is the layout of the RTL of b046b34 (route22's RTL with the notice budget after the restart
window and the replay age flops set by every entry to READY) with the flow of c810514, unchanged,
from an empty build folder: synthesis and placement on 8 threads, detailed routing and the ECO stage
on 12. The RTL change touches the recompute unit's notice counter and one output of the retry unit,
yet the placement came out differently from route22's, and the stages below follow from it.

.. list-table::
   :header-rows: 1

   * - stage, SS WNS / TNS
     - route22 (RTL 82157bc)
     - route23 (RTL b046b34)
   * - cells at synthesis
     - 148,745
     - 149,476 (3:08)
   * - floorplan utilization
     - 47.4%
     - 47.6%
   * - global placement
     - -255.7 ps / -98.7 ns
     - -218.8 ps / -160.8 ns (45:31)
   * - detailed placement and repair
     - -25.0 ps / -0.085 ns
     - -58.0 ps / -22.5 ns (19:22), FF hold -16.0 ps before the clock tree's repair
   * - scan
     - -49.3 ps / -10.70 ns
     - -75.0 ps / -46.6 ns (4:35)
   * - clock tree, FF hold
     - -133.7 ps / -80.6 ns, +12.7 ps
     - -129.5 ps / -106.0 ns, +12.6 ps (20:03, 1,823 hold buffers)
   * - global routing after the first repair and routing
     - -136.5 ps / -17.7 ns
     - -88.1 ps / -28.5 ns
   * - global routing, the stage's result, FF hold
     - -109.0 ps / -7.48 ns, +5.0 ps
     - -57.2 ps / -3.39 ns, -20.8 ps (2:02:56, 5.9 GB)

After placement repair 1,189 endpoints fail at SS (``scripts/timing_families.tcl``), against 13 in
route22. The worst families run from the sequence table's macro into the retry unit's slot state,
and a second group from the recompute unit's ``writer_valid`` into its write registers:

.. code-block:: text

   -58.0    224  u_link_tx.u_seq_table.u_macro -> u_retry.slot_age[]
   -57.0    198  u_link_tx.u_seq_table.u_macro -> u_retry.slot_retry[]
   -56.9      2  ce_tc[] -> u_grant.grant_class[]
   -52.5    180  u_link_tx.u_seq_table.u_macro -> u_retry.slot_list[]
   -43.3      7  u_recompute.writer_valid -> u_recompute.cursor[]
   -37.9    334  u_lookup.u_table_b3.u_macro -> u_retry.slot_retry[]

The clock tree takes 54.5 ps from the scan stage's slack (route22: 84.4 ps). On the placement
estimate the register clock pins lie at 406.5 to 465.4 ps at SS (spread 58.9 ps, route22 58.7 ps)
and the macros at 384.9 to 435.7 ps.

Global routing ran its two setup repairs as in route22 (first: 2,598 endpoints, 289 buffers, 2,581
cells resized, 2,086 of them Vt swaps, 156 pin swaps, then 460 hold buffers; second: 1,237
endpoints, 215 buffers, 1,468 resized, 155 pin swaps, then 163 hold buffers) and took 42 minutes
longer than in route22, most of it in the first repair, which stayed at -62 ps for over an hour
while its TNS fell. No routing overflowed (usage 36.2%, M2 55.9% at most). The stage's result is
51.8 ps better than route22's, and its worst endpoints are the grant loop and the retry unit's
candidate compare:

.. code-block:: text

   u_grant.grant_class[0]/D      -57.23
   u_retry.candidate_hit/D       -56.60
   u_grant.grant_valid/D         -52.40

Hold at FF reads -20.8 ps on three scan inputs of ``u_retry.g_engine[2].held_flit`` after the last
legalization; the stage's hold repair had passed them before it.

Detailed routing, ECO stage and finish
--------------------------------------

Detailed routing on 12 threads converged in 20 iterations to no violation (1:53:32, 48.9 GB at most,
with up to 23 GB of swap in use, which made it slower than route22's 1:24). The ECO stage made Vt
swaps alone and changed no wire:

.. code-block:: text

   eco_before ss  setup  WNS    -130.6 ps  TNS     -17682.8 ps
   eco_before ff  hold   WNS     -14.3 ps  TNS        -40.1 ps
   eco_before: 79 slew, 0 capacitance, 1116 setup and 6 hold violations
   eco: wires of 4516 nets put back after the swaps, 0 routed nets left without a wire
   eco: 1590 cells swapped to another Vt, no cell moved and no net changed, routing left out
   eco_after ss  setup  WNS     -95.0 ps  TNS      -1681.7 ps
   eco_after ss  hold   WNS      -0.4 ps  TNS         -0.4 ps
   eco_after ff  hold   WNS     -14.3 ps  TNS        -40.1 ps
   eco: 0 cells added, 1590 resized; 78 slew, 0 capacitance and 6 hold violations remain (84 setup endpoints), 0 routing violations

The finish stage (6:23) read the same figures on its own extraction and wrote a GDS of 326 MB.
Against route22 the final database is 78.4 ps better at SS (-173.4 ps), 79 slew violations fewer,
and 12.5 ps worse on hold at FF (-1.8 ps): the six hold misses are the scan inputs that global
routing's last legalization left short, which the swap-only ECO stage does not repair.

The clock report on the extracted tree (``make clock_report``): register clock pins 401.2 to 479.2 ps
at SS (mean 429.2, spread 78.0 ps), 217.7 to 274.2 ps at FF; macros 382.9 to 417.7 ps at SS.

The scan shift simulation on the final netlist (``make scan_shift``) flushed all 16 chains (15 of
1,521 or 1,522 flops on ``clk``, one of 58 on ``apb_pclk``) with no bit wrong. The four-state
check does not compile the current RTL in Icarus (README, open items).

Sign-off (``signoff run --record --only`` with every check but lock, design, bench, coverage and
mutants, which ``make test`` passed on this RTL and testbench):

.. code-block:: text

   PASS  size         2 of 2 items passed, 59 s
   PASS  structure    7 of 7 items passed, 98 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 218 s
   PASS  crossings    9 of 9 items passed, 466 s
   PASS  gatesim      22 of 22 items passed, 818 s
   PASS  lvs          7 of 7 items passed, 1049 s
   PASS  rtl          6 of 6 items passed, 1053 s
   PASS  drc          3 of 3 items passed, 1493 s
   PASS  grid         7 of 7 items passed, 2574 s
   PASS  power        4 of 4 items passed, 2898 s
   PASS  placement    4 of 4 items passed, 3368 s
   OPEN  electrical   7 of 13 items passed, 4997 s
   PASS  parasitics   3 of 3 items passed, 4997 s
   OPEN  slack        31 of 36 items passed, 5004 s
   PASS  corners      11 of 11 items passed, 5004 s
   PASS  ir           2 of 2 items passed, 8349 s (VDD 1.92%, VSS 1.81%)
   fail setup/func/SS: -0.095024 ns (at least 0), u_retry.slot_failed[102]/QN to u_retry.resync_hit_q[0]/D; 100 of 49150 endpoints miss, by 1.786 ns in all
   fail hold/func/FF: -0.014292 ns (at least 0), u_retry.g_engine[3].held_flit[195]/QN to u_retry.g_engine[2].held_flit[190]/SI; 4 of 49139 endpoints miss
   fail slew/func/SS: 77 pins over; worst place33071/A 0.5564 ns (at most 0.32), u_link_tx.crc_flit[241]/D 0.5282 ns

Against route22's sign-off, setup at SS is 78.4 ps better (-95.0 against -173.4 ps, 100 endpoints
against 162) and slew at SS has 77 pins against 157, but hold at FF now misses by 14.3 ps on four
scan inputs of ``u_retry.g_engine[2].held_flit`` (route22: met at FF, -0.5 ps at SS). Those are the
endpoints that global routing's last legalization left short and that the swap-only ECO stage does
not repair. The checks macros, routing, clocks, SDC, constrained and exceptions had not reported
when this was recorded, so none of them is passed on route23.
