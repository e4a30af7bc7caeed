Placement of restructuring step 11, and logic mapped to LVT and SLVT
=====================================================================

Run ``place16`` placed the RTL of step 11 (commit 26e00c7) with the flow of commit f010d5a. Run
``place17`` placed the same RTL with the flow of commit b2b0e74, whose synthesis maps the logic to
LVT and SLVT cells only. Both ran on 8 threads, beside other jobs, and repair setup at detailed
placement.

.. list-table::
   :header-rows: 1

   * - at SS, placement estimate
     - ``place15`` (step 10)
     - ``place16`` (step 11)
     - ``place17`` (step 11, LVT and SLVT)
   * - WNS at global placement (ps)
     - -395
     - -356
     - -184
   * - WNS before repair (ps)
     - -398
     - -354
     - -196
   * - TNS before repair (ns)
     - -913
     - -756
     - -209
   * - WNS after repair (ps)
     - -256
     - -122
     - -38
   * - TNS after repair (ns)
     - -547
     - -140
     - -4.3
   * - failing endpoints after repair
     - 4,557
     - 3,300
     - 416
   * - between grant registers (ps)
     - -212
     - -83
     - +13
   * - worst path into the grant loop (ps)
     - -220 (``ce_tc``)
     - -102 (``engine_slot``)
     - -21 (``engine_slot``)
   * - FF hold WNS (ps)
     - -15.7
     - -18.4
     - -17.6
   * - cells at synthesis
     - 145,387
     - 151,668
     - 150,868

Step 11 gained 44 ps before repair, and repair then took it to -122 ps, where step 10 had stopped at
-256. Its slot-state families (``slot_age``, ``slot_list``) moved from -255 to -85 ps after repair.

The synthesized netlist of ``place16`` was mostly RVT: abc was given the LVT, RVT and SLVT libraries,
and with equal areas it took RVT for most gates (21,165 RVT ``INVx1`` and 16,149 RVT ``AO21x1``, for
example). Setup repair then had to swap gates one by one (3,713 VT swaps in ``place16``). Timing the
synthesized netlists alone at SS, without wires, gave a total negative slack of 32,321 ns for that
mapping, 4,473 ns for LVT alone and 2,323 ns for LVT with SLVT. The flow now gives abc the LVT and
SLVT libraries only. Flops, ties and clock buffers stay LVT. A synthesis of commit b2b0e74 in a fresh
folder gave a netlist identical to ``place17``'s.

In ``place17`` the repair resized 2,937 cells (2,321 of them to a faster threshold voltage) and
inserted 193 buffers. The project's floorplan check passes on its placed database, with an SLVT share
of 6.9% (11,186 of 163,294 cells) against the limit of 28% and a utilization of 50.0%. Global
placement took 41:45 and detailed placement with repair 28:05 (2.3 GB), both slowed by other jobs on
the machine.

The worst families after repair in ``place17``, from ``scripts/timing_families.py``::

    -37.8      8  ce_tc[] -> u_lookup.u_table_b3.u_macro
    -36.3     97  u_link_tx.u_seq_table.u_macro -> u_retry.slot_list[]
    -34.4      8  ce_tc[] -> u_lookup.u_table_a3.u_macro
    -32.5      3  u_grant.grant_class[] -> u_retry.g_engine[].live
    -24.4    130  u_lookup.u_table_a3.u_macro -> u_retry.slot_retry[]
    -21.2      1  u_retry.engine_slot[] -> u_grant.grant_class[]
    -17.6      2  u_lookup.u_table_a3.u_macro -> u_ce_rx.ready[]

The flow stitches the scan chains after detailed placement, swapping each flop for its scan twin.
On ``place17``'s scan database (the first stage of run ``route7``) the SS figures are WNS -52.8 ps
and TNS -17.6 ns, and FF hold -13.6 ps. With scan flops, clock gates, OCV and uncertainty in, the
placed design is therefore 2.8 ps short of the -50 ps that the placed target allows. Global
routing has read worse than placement in every routed run so far (218 ps in ``route6``).
``place17_layout.png`` is the placement.
