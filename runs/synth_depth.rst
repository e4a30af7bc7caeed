Synthesis at each staging depth
===============================

The full RTL was synthesized by ``flow/synth.tcl`` (Yosys, ASAP7 SS libraries, flat) with
``STAGE_DEPTH`` at 1, 2 and 3, to choose the depth that comes nearest the planned 48,000 cells. The
runs used the working tree of 22 December at about 21:00, between commits 783df8a and 59c3b09.

.. list-table::
   :header-rows: 1

   * - STAGE_DEPTH
     - cells
     - flip-flops
     - area with macros (um2)
   * - 1
     - 132,656
     - 20,349
     - 34,236
   * - 2
     - 137,598
     - 21,681
     - 34,925
   * - 3
     - 143,361
     - 23,013
     - 35,690

Each step of depth moves the count by about 5,000 cells (4%), while every depth is about 2.8 times
the plan. Of the 137,598 cells at depth 2, 21,681 are flip-flops and 20,538 are inverters, most of
them on the outputs of ``DFFHQNx1``, which has only an inverted output. The rest is logic of the
retry unit (per-slot flops and their 256-way selects) and of the recompute unit (1,024 reached and
1,024 deferred flags with their four neighbour reads, about 18,000 cells). The depth therefore cannot
bring the block near 48,000 cells, and the count is reported as measured rather than padded or cut.
