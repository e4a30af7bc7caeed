Placement after the retry-unit step
===================================

Run ``place9`` took the RTL of commit cd3a7cf through ``make place`` on 7 threads, with the
placement stage of commit bd9899a (routing layers and adjustments set for the placer's routability
passes, M4 and M6 at 0.10). The RTL registers the ack's slot and the trigger candidate as one-hot
selects, copies the high-fanout retry registers once per class, writes a new head's destination a
cycle after its grant and keeps each reset-synchronizer copy as a flop of its own. Synthesis gave
134,750 cells (136,735 before).

.. list-table::
   :header-rows: 1

   * - figure
     - ``place8``
     - ``place9``
   * - SS setup WNS (ps)
     - -735
     - -839
   * - SS setup TNS (ns)
     - -1,963
     - -1,261
   * - FF hold WNS (ps)
     - -17.8
     - -17.4
   * - grant loop, placed (ps)
     - not measured
     - -379
   * - worst path into the grant loop (ps)
     - not measured
     - -839
   * - horizontal overflow, one routing pass at 0.25 on every layer (markers)
     - 7,905
     - 5,889

The total negative slack fell by a third and the routing pass had a quarter less overflow, both
because the retry unit's 256 slots no longer hang on 256-way selects of the ack and candidate
index. The worst slack got worse: every one of the worst paths now ends in the grant unit
(``grant_class``, ``ce_ready`` flops, the staging release), which this RTL had not changed yet. The
loop slack counts paths that start and end at ``u_grant`` registers, as in the earlier steps.
