Placement after the second timing step
======================================

Run ``place3`` took commit 4e91a0b through ``make place`` on 6 threads (the machine was shared
with other runs). The RTL change from ``place2`` was timing step 2 of the restructuring record: the
staging front's age and present flag no longer depend on the write of the same cycle, ``ce_ready``
is a late select on the next grant, the lookup's bank address is picked late by the arrival, the
search queue's append uses four room flags, and the count of outstanding slots is unchanged. The
flow now also leaves the setup of ``scan_en`` to the shift mode. The testbench matched the model in
every run on this RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - ``place2``
     - ``place3``
   * - cells after synthesis
     - 131,711
     - 133,659
   * - logic-only SS WNS, unplaced (ps)
     - -886
     - -354
   * - SS setup WNS after detailed placement (ps)
     - -943
     - -910
   * - SS setup TNS (ns)
     - -2,723
     - -3,490
   * - FF hold WNS (ps)
     - -18.4
     - -16.6
   * - grant loop, placed (ps)
     - -235
     - -487
   * - global placement wall time
     - 29:18
     - 30:37

Report lines::

    detail_place ss  setup  WNS    -909.7 ps  TNS   -3490073.8 ps
    u_link_tx.u_seq_table.u_macro/raddr_in[5] (fakeregfile_128x64)  920.00 1829.70 -909.70 (VIOLATED)
    u_grant.grant_class[0]/D (DFFHQNx1_ASAP7_75t_L)  957.44 1444.05 -486.61 (VIOLATED)

The logic-only gain of 532 ps turned into 33 ps after placement. The worst paths are now wire and
fanout: the sequence-table read address, which the arbiter's choice selects, crosses from the grant
cells to the macro in the south part of the spine, and the granted destination drives about 2,000
slot flops of the retry unit. The grant loop lost slack because its registers now drive loads at the
north edge while the credit counters stay at the south edge (``place3_layout.png``, grant cells in
red). The next fixes are a placement region for the grant loop beside the south pins with the APB
credit load registered there, a registered and replicated copy of the granted destination for the
retry unit's slot writes (the sequence number and destination are written a cycle later from it),
and the eligibility flops of the plan.
