First placement of the full RTL
===============================

Run ``place1`` took the full RTL (working tree of 22 December at 21:19, between commits 783df8a and
59c3b09) through synthesis, floorplan, power grid, timing-driven global placement and detailed
placement with ``make place`` on 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
   * - synthesis
     - 5:02
     - 1.1 GB
   * - floorplan
     - 0:21
     - 1.0 GB
   * - power grid
     - 2:14
     - 3.0 GB
   * - global placement
     - about 32 minutes
     - not recorded (the time file was overwritten)
   * - detailed placement
     - 2:00
     - 2.2 GB

The outline came out at 388.80 x 194.40 um from 17,703 um2 of cells and 17,939 um2 of macros at
48%. The macro columns, the weight-stream band and both register columns of the pass-through bus
are where the plan puts them (``place1_layout.png``: macros in brown, cell density in three shades
of blue, weight-stream stages in green, grant cells in red).

Timing after detailed placement::

    detail_place ss  setup  WNS   -4451.5 ps  TNS  -19482320.6 ps
    detail_place ss  hold   WNS       7.2 ps  TNS          0.0 ps
    detail_place ff  setup  WNS   -3663.9 ps  TNS   -8960565.6 ps
    detail_place ff  hold   WNS     -18.3 ps  TNS       -674.5 ps

The worst paths start at the registered ack record in the retry unit, read the acknowledged slot
through a 256-way select, and then pass a chain of about 150 gates of 20 to 25 ps each: the search
for the lowest failed slot, written as a loop whose last assignment wins, which synthesis keeps as a
linear chain. From there they reach the slot updates (``u_retry.slot_age``, -4,452 ps), and through
the retry unit's next-state outputs the grant, the staging release and the sequence-table address
(-4,300 to -4,400 ps). The grant loop itself, from grant registers to grant registers, has -504 ps.

Two constraint faults showed as well. Paths from ``rst_n`` ran through the reset synchronizer's
test-mode bypass at the functional period, because the flow left ``test_mode`` free; the flow now
holds it at 0. The status snapshot's path to ``apb_prdata`` was bounded by one core period less
the 4 ns output budget; it now has its own bound of one APB period.

Fixes that followed: the trigger takes the lowest failed slot from the failed flags alone (the
specification was changed so that the ack no longer lies on the search), and the linear searches of
the retry and grant units are being rewritten as balanced trees. The grant cells were not clustered
beside the south pins; the placement has no region for them yet.
