Placement of restructuring step 12
==================================

Run ``place18`` placed the RTL of step 12 (commit f3e6425) with the flow of commit b2b0e74 on 8
threads, beside other jobs, and then stitched the scan chains (the first stage of run ``route8``).
Step 12 works on the families that ``place15`` to ``place17`` left after repair: the link CRC, the
path-table read into ``ce_ready`` and the staging fronts, the ``ce_tc`` inputs into the path-table
addresses, and the grant class into the retry unit's slot flags.

.. list-table::
   :header-rows: 1

   * - at SS, placement estimate
     - ``place17`` (step 11)
     - ``place18`` (step 12)
   * - WNS at global placement (ps)
     - -184
     - -129
   * - WNS before repair (ps)
     - -196
     - -144
   * - TNS before repair (ns)
     - -209
     - -110
   * - WNS after repair (ps)
     - -38
     - -16
   * - TNS after repair (ns)
     - -4.3
     - -0.14
   * - failing endpoints after repair
     - 416
     - 32
   * - WNS with scan flops (ps)
     - -52.8
     - -33.5
   * - TNS with scan flops (ns)
     - -17.6
     - -4.0
   * - between grant registers (ps)
     - +13
     - +3
   * - worst path into the grant loop (ps)
     - -21
     - -1.3 (``match_select``)
   * - FF hold WNS, with scan flops (ps)
     - -13.6
     - -11.0
   * - cells at synthesis
     - 150,868
     - 145,936

Step 12 has four parts, each of which keeps the port traces identical to the model over the whole
testbench:

* ``inj_link_tx``: each 32-bit group of the flit mux has its own copy of the one-hot select, and
  the first CRC stage registers one parity per 64-bit slice and the prefix parity, which the second
  stage adds. The staging buffers read their data through one-hot selects, also one per group.
* ``inj_stage`` and ``inj_lookup``: the staging flops no longer wait for the drop decision, which
  selects a cycle later from its own flop. The stale request comes from flops, and the arrival's
  path-table address selects last.
* ``inj_ce_rx``: both outcomes of the next grant are registered, and a copy of the grant picks
  ``ce_ready``.
* ``inj_retry``: each slot's finish is decoded from its class's allocation pointer and selected by
  the one-hot grant, and a replay engine checks an abandonment against its own destination, which
  the tracker read loads, instead of a 64-way select of its slot's.

The repair resized 1,841 cells (1,524 of them to a faster threshold voltage) and inserted 132
buffers. The project's floorplan check passes on the placed database, with an SLVT share of 6.5%
(10,112 of 156,259 cells) and a utilization of 49.2%. Global placement took 39:40 (2.8 GB),
detailed placement with repair 27:17 (2.2 GB) and the scan stage 3:16.

All 32 failing endpoints after repair start at the sequence-table read::

    -16.1     24  u_link_tx.u_seq_table.u_macro -> u_retry.slot_list[]
     -9.4      1  u_link_tx.u_seq_table.u_macro -> u_retry.g_engine[].live
     -2.7      3  u_link_tx.u_seq_table.u_macro -> u_retry.slot_retry[]
     -2.0      1  u_link_tx.u_seq_table.u_macro -> u_retry.slot_age[]
     -1.3      1  u_retry.match_select[] -> u_grant.grant_class[]

In ``place17`` that path ran from the read through about 400 ps of window compare and 230 ps of
buffer tree to the 64 slots of the class. With the scan flops in, the placed design is 33.5 ps
from the period at SS, within the 50 ps that the placed target allows. ``place18_layout.png`` is
the placement.
