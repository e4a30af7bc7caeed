Placement after the grant-loop step
===================================

Run ``place10`` took the RTL of commit 27a33c3 (retry-unit step and grant-loop step) through
``make place`` on 6 threads, with the placement stage of commit bd9899a. Synthesis gave 134,948
cells and 34,489 um2. It is the best placement of the design so far.

.. list-table::
   :header-rows: 1

   * - figure
     - ``place8``
     - ``place9``
     - ``place10``
   * - SS setup WNS (ps)
     - -735
     - -839
     - -557
   * - SS setup TNS (ns)
     - -1,963
     - -1,261
     - -1,221
   * - FF hold WNS (ps)
     - -17.8
     - -17.4
     - -18.7
   * - grant loop, placed (ps)
     - not measured
     - -379
     - -313
   * - worst path into the grant loop (ps)
     - not measured
     - -839
     - -534
   * - horizontal overflow, one routing pass at 0.25 on every layer (markers)
     - 7,905
     - 5,889
     - 5,341
   * - global placement wall time
     - 34:07 (7 threads)
     - 31:04 (7 threads)
     - 27:11 (6 threads)

The worst endpoints are still the grant loop's (``ce_ready`` flops -557 ps, staging release -545,
``grant_class`` -534). Paths from the APB command register, a crossing bounded at 1,000 ps, now
meet it by 41 ps or more. The largest share of the total negative slack is again the retry unit's
slot state, whose families at SS are::

    u_retry.slot_age[][]      worst   -461.3 n   1024 tns    -329496
    u_retry.slot_retry[][]    worst   -449.2 n    768 tns    -227717
    u_retry.slot_list[][]     worst   -414.7 n    512 tns    -155866
    u_retry.slot_failed[]     worst   -394.1 n    256 tns     -64056
    table_write_header[]      worst   -261.8 n    208 tns     -44961

Their paths start at the sequence-table read of a head granted in the previous cycle and go through
the replay-window compare to every slot. The placement picture (``place10_layout.png``) shows the
grant cells in two groups, one beside the APB pins at the west edge and one in the middle of the
band, so the loop still crosses about 180 um. The clock tree and routing have not been run on this
placement.
