ir_probe: the retry trackers' M5 pairs, judged on route17's placement
=====================================================================

Sign-off's ir check on run route17 read a static drop of 3.28% on VDD and 3.19% on VSS against
the 3% limit. The worst nodes were the four retry trackers ``u_retry.u_tracker0`` to ``3``
(``fakeram7_64x28``, 14.63 x 6.0 um, stacked on the south edge at x = 132.6 um), at 0.677 V; the
next worst node in that run was the search queue at 0.6876 V (1.77%), and no standard cell read
more than about 1.1%. The trackers' supply pins are eight M4 stripes each, and the core grid's M5
pairs stand every 10.8 um since route13, so one pair crossed each tracker and its V4 cuts carried
the whole macro's current.

Commit 4f0c0f1 puts ``fakeram7_64x28`` in the narrow-macro grid, which gives every such macro its
own M5 pairs every 5.4 um across its M4 stripes (three pairs across a tracker), and moves the grid's
definition to ``flow/pdn_grid.tcl``. ``scripts/ir_probe.tcl`` then took route17's clock-tree
database (``4_cts.odb``), once with its own grid and once with the grid torn up and built again
from ``flow/pdn_grid.tcl`` (``PROBE_REGRID=1``), and ran OpenROAD's static analysis on each, with
sheet resistances from the platform's extraction rules and the supply entering at the block's M6
pins.

.. list-table::
   :header-rows: 1

   * - node (VDD)
     - route17's grid
     - grid of 4f0c0f1
   * - ``u_retry.u_tracker2``
     - 0.681986 V (18.0 mV)
     - 0.689451 V (10.5 mV)
   * - ``u_retry.u_tracker0``
     - 0.682167 V
     - 0.689770 V
   * - ``u_recompute.u_queue``
     - 0.689144 V (10.9 mV)
     - 0.689144 V

The probe's power is not the workload's: it takes the constraints' default activity (229 mW in
all, against sign-off's 176 mW), and its worst point is a group of cells west of the trackers at
5.07% in both grids, where sign-off read 0.34%. Only the change at the trackers is taken from it:
scaled to sign-off's 23.0 mV there, it predicts about 13.4 mV (1.9%). That is a prediction and not
a sign-off figure; the rebuilt database is judged by sign-off's ir check.
