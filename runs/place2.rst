Placement after the first timing step
=====================================

Run ``place2`` took commit d4acbd5 through ``make place`` on 8 threads. The change from ``place1``
was in the RTL: the retry unit's lowest-failed-slot search became a log-depth one-hot tree (held
with keep attributes, because ABC folded the first version back into a chain of AND5 gates), slot
reads became AND-OR selects, the span check became a late select of three compares made from flops,
the CRC-32 became fixed parity trees, and the lookup's bank claims were flattened. The trigger now
takes the lowest failed slot from the failed flags alone. The flow held ``test_mode`` at 0 and gave
the status snapshot its own bound to the APB outputs.

.. list-table::
   :header-rows: 1

   * - figure
     - ``place1``
     - ``place2``
   * - cells after synthesis
     - 138,724
     - 131,711
   * - core outline (um)
     - 388.80 x 194.40
     - 380.16 x 190.08
   * - SS setup WNS (ps)
     - -4,452
     - -943
   * - SS setup TNS (ns)
     - -19,482
     - -2,723
   * - FF hold WNS (ps)
     - -18.3
     - -18.4
   * - grant loop, grant registers to grant registers (ps)
     - -504
     - -235
   * - worst path into the grant registers (ps)
     - -4,346
     - -807
   * - global placement wall time
     - about 32 minutes
     - 29:18 (2.9 GB)

The worst paths still start in the retry unit and end at the per-slot age and retry flops
(-943 ps) and at the sequence-table read address (-927 ps). Both are mostly fanout: the new sequence
number and the granted destination each drive about 2,000 slot flops and the chain compares. The
grant cells are still split between a group in the west part of the band, pulled there by the
credit load from the APB registers, and the south part of the spine.

The project's floorplan check passed on the globally placed database (utilization 51.3% after repair
buffers, aspect ratio 2.000, every macro legal and facing the spine, no macro in the band, pins on
their edges and layers, SLVT 6.2% of cells, taps within 30 um, supplies connected, no unconstrained
endpoint), with the scan chains open. ``signoff run --early`` on it passed lock, placement (taps), sdc,
constrained and exceptions in both modes (SIGNOFF PARTIAL, as an early run must be).
