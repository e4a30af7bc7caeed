Castine-INJ integration
=======================

Castine-INJ is the mesh injection port of one tile of the 32 x 32 wafer-scale inference array. It is
one flat hard block, ``castine_inj``, in ASAP7 with one supply pair (``VDD``, ``VSS``), two
asynchronous clocks and 23 SRAM macros. It sits between the tile's compute engine on its north
edge and the tile router on its south edge, and the tile's 512-bit weight-stream bus crosses it
from west to east. Behaviour at the ports and registers is defined in the Castine-INJ
interface document, and the structure behind it in the Castine-INJ specification.

The layout figures below were read from the final database of run ``route17`` (RTL of commit
53c4c07, flow and repository at be7867f), finished from its detailed route without an ECO, and
from the whole sign-off run on it, which failed on setup and slew. Its routing is clean in the
router's count and in sign-off's DRC and LVS checks. The tables of signal pins, supply pins and
macros were read from that database with ``scripts/integration_tables.tcl``; the same script on the
final database of ``route20`` (RTL of 19b29e5) gives the same pin ranges, supply pins and macro
positions. The scan chain lengths are ``route20``'s, read from its scan stage's chain list. What is open is listed in the Status and Open items sections of the README.

Outline and views
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - die
     - 397.44 x 200.88 um, origin at the south-west corner
   * - core
     - 393.12 x 196.56 um, inset 2.16 um on every side
   * - long side
     - east to west
   * - signal routing
     - M1 to M7
   * - supply pins
     - M6 (see Power)
   * - views
     - GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF and SDC, built from the final
       database by the Makefile

The abstract LEF obstructs M1 to M7 over the whole outline and leaves M8 and above free, so the
tile routes over the block on M8 and M9 only (abstract written from the final database of
``route12`` with the flow's own command). The Liberty models are written with the block's
constraints read without their driving cell, so that the tile's own driver is not counted twice.

Pins
----

Every signal pin is a rectangle at the die edge, 0.5 um deep, 0.024 um wide on M4 and M5 and
0.032 um wide on M6 and M7, centred on a routing track. Wide groups alternate between two layers
in port order, so neighbouring pins are on different layers. The floorplan script places them in
fixed positions along with the outline and the macros.

.. list-table:: Signal pins (final database of ``route17``)
   :header-rows: 1
   :widths: 20 26 8 8 8 10 20

   * - interface
     - ports
     - in
     - out
     - edge
     - layers
     - position (um)
   * - compute-engine link
     - ``ce_valid``, ``ce_tc``, ``ce_dest``, ``ce_last``, ``ce_data``, ``ce_ready``
     - 270
     - 4
     - north
     - M5, M7
     - x 102.68 to 270.74
   * - acks and fault notices
     - ``an_valid``, ``an_type``, ``an_tc``, ``an_slot``, ``an_seq``, ``an_tile``, ``an_status``
     - 37
     - 0
     - north
     - M5, M7
     - x 272.60 to 294.73
   * - router link and credits
     - ``rt_valid``, ``rt_tc``, ``rt_head``, ``rt_tail``, ``rt_route``, ``rt_src``, ``rt_seq``,
       ``rt_slot``, ``rt_data``, ``rt_crc``, ``rt_credit``
     - 4
     - 381
     - south
     - M5, M7
     - x 102.64 to 294.83
   * - weight stream in
     - ``wsi_valid``, ``wsi_data``
     - 513
     - 0
     - west
     - M4, M6
     - y 87.32 to 155.58
   * - weight stream out
     - ``wso_valid``, ``wso_data``
     - 0
     - 513
     - east
     - M4, M6
     - y 87.32 to 155.58
   * - APB
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``, ``apb_pstrb``,
       ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - 51
     - 34
     - west
     - M6
     - y 156.94 to 198.48
   * - scan and test
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 18
     - 16
     - west
     - M6
     - y 3.41 to 84.94
   * - clocks and resets
     - ``clk`` (M5), ``rst_n`` (M7)
     - 2
     - 0
     - north
     - M5, M7
     - x 271.36 and 271.95, between the compute-engine and ack groups
   * - clocks and resets
     - ``apb_pclk``, ``apb_presetn``
     - 2
     - 0
     - west
     - M6
     - y 162.77 and 179.66, among the APB pins
   * - all signal pins
     -
     - 897
     - 948
     -
     -
     -

The compute-engine control pins (``ce_valid``, ``ce_tc``, ``ce_dest``, ``ce_last`` and ``ce_ready``)
stand in the middle of their group, at x 193.17 to 203.63 um between ``ce_data[146]`` and
``ce_data[147]`` (floorplan of ``route22``); the group's range and every other position in the
table are unchanged.

The spacing between neighbouring pins is about 0.62 um on the north edge (1.2 to 1.28 um on one
layer), 0.50 um on the south edge (0.96 to 1.02 um on one layer), 0.13 um in the weight-stream
groups (0.24 to 0.32 um on one layer), 0.48 um in the APB group and 2.47 um in the scan group.
The compute-engine, ack and router groups all lie within the logic spine between the macro
columns, x 102.38 to 295.06 um. The weight-stream pins face the band between the two macro rows,
which holds the bus's two register stages, and the ``wsi_`` and ``wso_`` pins of one bit are at
the same height and on the same layer, so the bus can pass straight through in the tile.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - clock
     - functional
     - scan shift
     - drives
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - every core register and all 23 macros
   * - ``apb_pclk``
     - 100 MHz
     - 100 MHz
     - the APB register file only

The two clocks are asynchronous to each other and need no phase relation. The constraints give
30 ps of setup and 8 ps of hold uncertainty on both, with 5% derating on cells and nets and 10% on
the macros. Both clocks must run while their resets are asserted, because every reset is
synchronous (see Resets). ``apb_pclk`` may stop between APB transfers while neither reset is
asserted.

The block contains its own clock trees. The table gives the insertion delay from each clock pin
to the clock pins of the registers and macros, late at SS and early at FF, on the extracted
parasitics of ``route17``. The macros have 25 clock pins because the two register files have a
read and a write clock each.

.. list-table:: Insertion delay, ``route17`` (ps)
   :header-rows: 1
   :widths: 14 14 10 12 12 12 12 12 12

   * - clock
     - sinks
     - pins
     - SS min
     - SS mean
     - SS max
     - FF min
     - FF mean
     - FF max
   * - ``clk``
     - registers
     - 22,892
     - 403.6
     - 430.6
     - 467.6
     - 219.4
     - 233.4
     - 256.8
   * - ``clk``
     - macros
     - 25
     - 386.9
     - 400.9
     - 425.7
     - 212.9
     - 222.4
     - 240.8
   * - ``apb_pclk``
     - registers
     - 58
     - 93.4
     - 95.8
     - 99.5
     - 47.7
     - 49.4
     - 52.2

OpenSTA's own latency report on the same run, which takes the early arrival for its minimum and
the late one for its maximum, gives 342.0 to 467.6 ps on ``clk`` at SS and 212.9 to 296.2 ps at
FF, and 80.8 to 99.5 ps at SS and 47.7 to 60.4 ps at FF on ``apb_pclk`` (rising edges).

Resets
------

Each reset is active low and asynchronous to both clocks, and is synchronized into its own domain
with synchronous assertion and release (Castine-INJ interface, Resets).

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 56

   * - reset
     - domain
     - minimum low
     - effect of this reset alone
   * - ``rst_n``
     - ``clk``
     - 4 ``apb_pclk`` periods (40 ns, 40 ``clk`` cycles)
     - Clears the epoch and all traffic state except the resync list, reloads the credits, and starts
       a search when it ends. The memories keep their contents and the notice receiver keeps applying
       notices. ``ce_ready``,
       ``rt_valid`` and ``wso_valid`` are 0 throughout, and APB accesses to core registers complete
       with ``apb_pslverr``.
   * - ``apb_presetn``
     - ``apb_pclk``
     - 4 ``apb_pclk`` periods (40 ns)
     - Returns the APB registers to their reset values and abandons an APB handshake in progress.
       Traffic continues on the configuration that the core already holds, but a core reset that
       follows with no configuration write in between starts with the reset values.

The minimum holds for either reset alone and for both together. The tile must connect ``rst_n``
to the router's injection input and to the compute engine's sending side as well, so that credits
and packet framing restart together on both sides of each link. The constraints bound the release
of ``rst_n`` to one ``clk`` period and that of ``apb_presetn`` to one ``apb_pclk`` period, from the
pin, and check no hold on either.

Port budgets
------------

Every port budget counts from the mean clock arrival at the block's registers at each corner (close
to the SS and FF means of the insertion-delay table). The external delay is the neighbour's share of the period, and it
must cover the neighbour's clock-to-output or setup time and the tile's wire. The block's share is
the period less the external delay and the 30 ps setup uncertainty.

.. list-table:: Functional mode
   :header-rows: 1
   :widths: 34 14 10 14 14

   * - ports
     - clock
     - dir
     - external delay, max (ps)
     - block's share (ps)
   * - ``ce_valid``, ``ce_tc``, ``ce_dest``, ``ce_last``, ``ce_data``
     - ``clk``
     - in
     - 400
     - 570
   * - ``ce_ready``
     - ``clk``
     - out
     - 450
     - 520
   * - ``an_*``
     - ``clk``
     - in
     - 500
     - 470
   * - ``rt_*`` outputs
     - ``clk``
     - out
     - 400
     - 570
   * - ``rt_credit``
     - ``clk``
     - in
     - 450
     - 520
   * - ``wsi_valid``, ``wsi_data``
     - ``clk``
     - in
     - 500
     - 470
   * - ``wso_valid``, ``wso_data``
     - ``clk``
     - out
     - 500
     - 470
   * - APB inputs and outputs
     - ``apb_pclk``
     - in, out
     - 4,000 (40%)
     - 5,970
   * - ``scan_in[14:0]``, ``scan_out[14:0]``, ``scan_en``, ``test_mode``
     - ``clk``
     - in, out
     - 400
     - 570
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``apb_pclk``
     - in, out
     - 4,000
     - 5,970

In scan shift every port has an external delay of 4,000 ps against the 10 ns period of its clock.
The minimum external delay is 0 at every port, so the block meets hold at its inputs with no
credit for the neighbour's clock-to-output time. Its outputs change no earlier than the reference
edge, and any hold time that the neighbour's capturing register needs beyond that is the
neighbour's to cover. The constraints assume a ``BUFx4_ASAP7_75t_L`` driving every input and 4 fF on every output.

Both shares assume that the neighbour's registers are clocked at the block's mean register
arrival. Any difference between the tile's clock arrival at the neighbour and that mean comes out
of the neighbour's share.

The layout does not yet meet every budget. In ``route17`` every output meets its share, since the
router-link outputs are driven from registered copies of the valid (``route11``: 78 of 948 missed
by up to 46.2 ps). 107 input paths miss at SS, worst ``ce_dest[5]`` into the address of path table
``u_lookup.u_table_b3`` at -57.6 ps and the ack slot ``an_slot[1]`` into the retry unit at
-30.1 ps, on the finish stage's extraction.

Power
-----

The block is one voltage domain. Its supply pins are M6 straps that run east to west across the
block and reach the west and east die edges, so that the tile joins them by abutment on M6 there,
since the abstract LEF obstructs M6 and M7 over the whole outline. No supply pin is on the north or south edge, and a via stack from M8 down
to the pins is not possible through the abstract. The connection of a tile grid to these pins has
not been tried.

.. list-table:: Supply pins (final database of ``route17``)
   :header-rows: 1
   :widths: 10 10 14 16 50

   * - net
     - layer
     - pins
     - width, pitch
     - position (um)
   * - ``VSS``
     - M6
     - 37
     - 0.288, 5.4
     - centres at y = 2.673 + 5.4 n, n = 0 to 36, from x 0 to 397.44
   * - ``VDD``
     - M6
     - 37
     - 0.288, 5.4
     - centres at y = 3.057 + 5.4 n, n = 0 to 36, from x 0 to 397.44

Inside the block the grid has M1 and M2 followpins, M5 straps in VDD and VSS pairs and M6 straps in
pairs every 5.4 um. ``route12`` has M5 pairs every 5.4 um. The current flow puts them every
10.8 um, with pairs every 5.4 um kept over the three narrowest macros, and that grid has not yet
been analysed for drop.

The block's static drop limit is 3% per rail, counted from its supply pins with the supply there
taken as ideal. The drop in the tile grid up to those pins adds to the block's own at every cell,
so the tile's share of the chip's limit must be set with the block's figure in view. In the last
sign-off run (``route11``) the block's own drop was 1.63% (11.4 mV) on VDD and 1.84% (12.9 mV) on VSS, worst at
the search-queue macro ``u_recompute.u_queue.u_macro``. The same run measured 173.4 mW on the
testbench's sustained workload at TT, of which the macros drew 116.3 mW, the clock 20.9 mW and
leakage 3.3 mW.

Macros
------

The 23 macros stand in two rows along the north and south edges, with the weight-stream band
between them, and the smaller ones in the spine. The static drop analysis counts each macro at the
fixed power that the specification gives, in place of its power model.

.. list-table:: Macros (placement from the final database of ``route17``)
   :header-rows: 1
   :widths: 20 18 6 12 28 8 8

   * - function
     - master
     - count
     - size (um)
     - placement
     - drop, mW each
     - drop, mW
   * - path tables
     - ``fakeram_256x64``
     - 8
     - 16.72 x 42.0
     - north row, y 156.72 to 198.72, four columns on each side of the spine
     - 2.5
     - 20.0
   * - retransmit logs
     - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0
     - south row, y 2.16 to 86.16, below the path tables
     - 2.5
     - 20.0
   * - trackers
     - ``fakeram7_64x28``
     - 4
     - 14.63 x 6.0
     - stacked at x 132.62, from y 2.16
     - 0.8
     - 3.2
   * - sequence table
     - ``fakeregfile_128x64``
     - 1
     - 8.36 x 33.6
     - x 256.18, y 2.16
     - 0.8
     - 0.8
   * - fault map
     - ``fakeram7_256x32``
     - 1
     - 8.36 x 42.0
     - x 102.38, y 156.72
     - 0.8
     - 0.8
   * - search queue
     - ``fakeregfile_32x46``
     - 1
     - 6.08 x 16.8
     - x 288.58, y 181.92
     - 0.8
     - 0.8
   * - all macros
     -
     - 23
     -
     -
     -
     - 45.6

The columns west of the spine are mirrored (``MY``) so that their pins face it. Each macro has a
halo of 1.08 um.

Test
----

The block has 16 scan chains, each in one clock domain. In ``route20`` chains 0 to 14 hold 1,519
or 1,520 flops each on ``clk`` (22,797 in all) and chain 15 holds 58 flops on ``apb_pclk``. Scan shift runs both clocks at
100 MHz with ``scan_en`` and ``test_mode`` both 1. Both pins are 0 in functional operation.

In ``test_mode`` the reset synchronizers are bypassed and every clock gate is enabled. The test
pins must therefore change only while both resets are asserted, and both resets must be held
deasserted through scan shift (Castine-INJ specification, Test).

Firmware rules
--------------

The port relies on firmware for the following, each defined in the Castine-INJ interface.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - rule
     - action
   * - start-up
     - Hold both resets for their minimum length with both clocks running, release
       ``apb_presetn``, and write TILE (this tile's number) and CREDIT (the router's credit for
       each class), and TIMEOUT and RETRY if their reset values do not suit. Release ``rst_n``,
       then issue INIT before the first fault notice or flit, and wait for STATUS.ROUTES. The
       memories and the notice FIFO hold arbitrary contents until INIT (Resets, Registers).
   * - configuration before a core reset
     - A configuration write must complete at least one ``clk`` period before ``rst_n`` rises for
       the core to start with it. CREDIT is loaded only in the first cycle after a core reset, so a
       later CREDIT write takes effect at the next core reset (Registers).
   * - drain before a core reset
     - Issue DRAIN and wait for STATUS.IDLE before asserting ``rst_n``. The drain holds ``ce_ready``
       low before each class's next head, so the compute engine keeps any packet that it has not
       started until RESUME or the reset. A core reset after IDLE loses no accepted packet, and a
       resynchronisation still owed to a destination is kept through it (Retry). A core reset
       without a drain loses every staged and unacknowledged packet and leaves a gap in each
       destination's sequence (Resets).
   * - RESYNC_LOST
     - The bit is set when an abandonment finds the resync list full, or leaves the destination's
       resync entry PENDING with a distance of 128 or more. Read ABANDON_INFO for the destination
       (it holds the last abandonment only), resynchronise that destination by means outside the
       port, and write CLEAR. The port has no command for it. An entry left at a distance of 128 or
       more stays in the list, with every new head to its destination dropped and counted in
       DROPPED, until a core reset, which needs a drain first (Retry).

Steppings
---------

The base stepping ships without the retry-first guard, and stepping B carries it. The guard counts
the new flits granted while any retransmission waits, and at 15 it holds new heads until a replayed
flit is granted, so the replay engine's own steps go ahead. The guard holds only while a class
with a replay in progress has credit, so a class without credit does not stop the others. A port that retransmits nothing behaves as in
the base stepping. Both steppings have the same macros, pins, outline and
clock tree, so the pin, supply-pin and macro tables apply to both. The guard's flops join existing clock leaves and
scan chains, so the chain lengths of stepping B can differ by a few flops. Stepping B's figures
will be given when its database is built.

Estimates
---------

The SRAM macros are the platform's ``fakeram`` and ``fakeregfile`` abstracts. Each has one typical
timing and power view, which is used at every corner, so the following figures are estimates:

* the timing of every path that starts or ends at a macro, which includes the worst setup paths of
  ``route11``, and the arcs through macros in the hand-off Liberty models
* the macro rows of the insertion-delay table, whose last stage drives the macros' typical pin
  capacitance
* the power of the macros and with it the block's total (see Power)

Sign-off derates the macros by 10% instead of 5% to cover this. The drop analysis does not use the
macros' power views, and its fixed figure per macro is the specification's, not a measurement. The
abstracts have no layout, so the finish stage streams them into the GDS as empty cells.
