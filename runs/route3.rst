Scan and clock tree of place10
==============================

Run ``route3`` took the placed database of ``place10`` (RTL of commit 27a33c3) through the scan and
clock-tree stages on 8 threads, without setup repair (``FLOW_SETUP_REPAIR=0``). Routing was not
started.

The scan stage swapped 21,628 flops and stitched 15 chains of 1,438 flops on ``clk`` and one of 58
on ``apb_pclk``. With each reset-synchronizer copy now a flop of its own, the seven first stages
still pair with their second stages. The tree took 10:30 and 3.2 GB. Hold repair found 10,750
endpoints (15 ps margin), inserted 10,887 buffers and stopped with RSZ-0064::

    cts      ss  setup  WNS    -627.7 ps  TNS   -1611409.7 ps
    cts      ss  hold   WNS     -55.8 ps  TNS      -5224.1 ps
    cts      ff  setup  WNS      -3.4 ps  TNS         -3.4 ps
    cts      ff  hold   WNS     -53.9 ps  TNS     -10657.1 ps

For its last few hundred iterations the repair inserted a buffer each time without moving the
worst endpoint, a scan input of the link unit's CRC state (``u_link_tx.crc_state[3][18]/SI``), which
sits behind a clock gate whose branch arrives later than the flop that feeds it. Hold is worse than
in ``route2`` (-12.6 ps at FF). The next run needs the clock-gated branches balanced against the
flops that feed their scan inputs, or those scan links ordered within one gated branch, before hold
repair.
