Placement with the routing layers set for the routability passes
================================================================

Run ``place8`` repeated ``place7`` (RTL of commit 4fbc840, same floorplan) with one change to the
global placement stage: the routing layers (M2 to M7) and the layer adjustment of the global routing
stage are set before ``global_placement``. In ``place7`` they were not set, so the placer's
routability passes judged congestion against the router's defaults. They reported their target met
at once, with no cell inflated, and the first pass of global routing then overflowed::

    place7  [INFO GPL-0041] Total routing overflow: 0.0089
    place7  [INFO GPL-0047] Routability iteration weighted routing congestion: 0.7637
    place7  [INFO GPL-1012] Total routability artificial inflation: 0.00 (+0.00%)

With the layers set, the same passes see the congestion that global routing sees and inflate cells
in it::

    place8  [INFO GPL-0041] Total routing overflow: 208.7021
    place8  [INFO GPL-0047] Routability iteration weighted routing congestion: 1.1066
    place8  [INFO GPL-1005] Routability final weighted congestion: 1.0396
    place8  [INFO GPL-1012] Total routability artificial inflation: 392.13 (+1.66%)

The inflation is small, because the placer stops after three iterations without improvement and
keeps the timing-driven target density of 0.6465. The adjustment in this run was 0.25 on every layer,
as in global routing at the time.

.. list-table::
   :header-rows: 1

   * - figure
     - ``place7``
     - ``place8``
   * - SS setup WNS (ps)
     - -770
     - -735
   * - SS setup TNS (ns)
     - -1,840
     - -1,963
   * - FF hold WNS (ps)
     - -18.1
     - -17.8
   * - horizontal overflow, one routing pass (markers)
     - 10,087
     - 7,905
   * - global placement wall time (7 threads)
     - 35:17
     - 34:07

The overflow that is left lies where it was, in the retry unit's slot logic at x = 96 to 192 um in
the north half of the band. Both settings are kept. Global routing now also keeps a smaller reserve
on M4 and M6 (``route2``), and the placement stage uses the same adjustments.
