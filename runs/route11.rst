Detailed routing, GDS and whole sign-off of step 13 (route11), clock-tree trial (route12)
=========================================================================================

Run ``route11`` took ``place21`` (RTL of step 13, commit 249b33a) from its globally routed database
to GDS with ``make final FLOW_ECO=0``, in ``build/flow/main``, with the flow of commit 2d6176f
(``place21``'s), at repository commit 4d3d3df, and then ran ``make signoff
FLOW_ECO=0``: the hand-off views, the whole ``signoff run signoff/castine_inj.toml``, the scan shift
simulation, the clock report and the four-state check. ``FLOW_ECO=0`` finishes from the detailed
route, so no stage repairs hold after the clock tree.

Stages
------

``place21``'s stages up to global routing were run in a folder of their own and then placed in
``build/flow/main`` with content stamps of the same inputs (run record place21). Wall time and peak
resident memory from each stage's ``/usr/bin/time`` record (``build/flow/main/logs/*.time``):

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - wall time
     - peak memory
   * - synthesis
     - 8
     - 3:44
     - 1.2 GB
   * - floorplan
     - 8
     - 0:21
     - 1.0 GB
   * - power grid
     - 8
     - 2:23
     - 3.0 GB
   * - global placement
     - 8
     - 47:57
     - 2.7 GB
   * - detailed placement and setup repair
     - 4
     - 20:13
     - 2.1 GB
   * - scan
     - 6
     - 3:16
     - 2.3 GB
   * - clock tree and hold repair
     - 6
     - 20:29
     - 3.3 GB
   * - global routing and setup repair
     - 6
     - 31:37
     - 5.3 GB
   * - detailed routing (two iterations)
     - 12
     - 1:24:04
     - 46.7 GB, with up to 19 GB of swap
   * - finish (fill, extraction, GDS)
     - 8
     - 5:01
     - 5.8 GB
   * - hand-off views, then the whole ``signoff run``
     - the command's own
     - 4:00 and 2:08:23 (2:12:23 together)
     - 20.6 GB in its largest process

Detailed routing
----------------

Iteration 0 left 65,457 violations in 32:24 and iteration 1 left 11,447 in 49:41 (route5: 16,632
after two iterations). By type and layer, the largest groups are end-of-line keep-outs on M2
(4,290), metal spacing on M3 (1,452), end-of-line spacing on M2 (927), end-of-line keep-outs on M4
(706) and M3 (469), and shorts on M2 (451), M4 (284) and M3 (222). The antenna check found no net
or pin violation; the kit has no antenna rules. No open net was reported.

Finish and extracted timing
---------------------------

The finish stage placed 1,151,587 filler cells and streamed a GDS of 326 MB with the routing
violations in it. On its own extracted parasitics (platform rules, one set for both corners)::

    final    ss  setup  WNS    -106.8 ps  TNS     -92494.8 ps
    final    ss  hold   WNS     -47.1 ps  TNS      -3616.5 ps
    final    ff  setup  WNS     145.7 ps  TNS          0.0 ps
    final    ff  hold   WNS     -54.2 ps  TNS     -12740.9 ps

Setup lost 39 ps between global routing (-67.7 ps) and extraction; hold at FF lost 6 ps (-48.0).

Clock arrivals at the worst path
--------------------------------

On ``place21``'s globally routed database (``5_global_route.odb``, global-routing parasitics, SS,
clock wires at M5), every macro clock pin arrives later than the median register::

    register clock pins (23,150)  min 144.4  p10 506.8  median 518.4  p90 531.1  max 584.9 ps
    macro clock pins (21)         526.7 to 569.6 ps; u_lookup.u_table_a0.u_macro 569.6 ps

The worst path (-67.66 ps) runs from ``u_lookup.u_table_a0.u_macro`` to ``table_write_header[192]``.
Its launch clock leaves the level-7 buffer ``clkbuf_7_34_0_clk_regs`` at 484.1 ps (fanout 14,
37.7 fF), crosses 27.0 ps of wire to the macro's own buffer ``clkbuf_macro_2`` (92.7 ps slew at its
input), which adds 55.1 ps into the 25.5 fF clock pin. The capture register's leaf
``clkbuf_leaf_677_clk_regs`` hangs on ``clkbuf_7_110_0_clk_regs``, whose output is at 420.5 ps, so
the register is clocked at 453.9 ps, below the register tree's tenth percentile. Of the 115.7 ps
between launch and capture, about 51 ps is the macro's hook-up against the median register and
about 64 ps is the capture register's branch, which the tree builder left early. Both are clock
tree matters; neither calls for an RTL change. The macro clock buffer is fed from the input net of
the nearest leaf buffer (``flow/cts.tcl``), which puts one level-7 wire and a strong buffer with a
25 fF load in series where a register gets a leaf buffer with a few fF.

Sign-off
--------

The whole ``signoff run signoff/castine_inj.toml`` ran in ``make signoff FLOW_ECO=0`` on the final
database and GDS of ``route11``, at repository commit 4d3d3df, and ended with a verdict::

    SIGNOFF FAIL castine_inj (not signed off): 19 passed; failed: power, ir, parasitics; open:
    routing, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt,
    levels, faults

Power, IR and parasitics fail only on their pending rows, which named the lost ``wso_data``
parasitics of ``route5`` and now cover nothing: every item of the three checks passes. The rows are
removed. The function and logic checks pass::

    PASS  bench        12 of 12 items passed, 138 s     (runs took 49 s against the 40 s asked for)
    PASS  equiv        6 of 6 items passed, 196 s
    PASS  crossings    10 of 10 items passed, 214 s
    PASS  coverage     3 of 3 items passed, 401 s
    PASS  gatesim      16 of 16 items passed, 569 s
    PASS  mutants      2 of 2 items passed, 644 s       (survivors 18, 21 and 22)
    PASS  rtl          7 of 7 items passed, 1148 s      (10 of 72,085 points rest on 20,000 random cycles)
    PASS  grid         7 of 7 items passed, 1120 s
    PASS  macros       27 of 27 items passed, 4687 s
    PASS  sdc          21 of 21 items passed, 6446 s

    parasitics  0 of 164,135 loaded nets with no or partial parasitics at SS, TT and FF
    power       173.4 mW on the run test=workload, mode func, TT (macros 116.3 mW, clock 20.9 mW,
                leakage 3.3 mW), 100% of 611,520 pins annotated
    ir          VDD 1.63% (11.4 mV), VSS 1.84% (12.9 mV) at u_recompute.u_queue.u_macro, against 3%;
                static, with ideal supplies over the 37 pin shapes of each rail on M6

The layout and timing checks stay open, each on its pending row::

    OPEN  slack        28 of 36 items passed
            setup/func/SS: -0.1068 ns, u_link_tx.u_seq_table.u_macro/rdata_out[40] to
              u_retry.slot_list[435]/D; 2801 of 48065 endpoints miss, by 91.1 ns in all
            output_setup/func/SS: -0.046245 ns, u_core_reset.g_copy.stage3[8]/QN to rt_data[42];
              78 of 948 endpoints miss
            hold/func/FF: -0.054162 ns, g_stage[1].u_stage.g_entry[0].data[161]/QN to
              g_stage[0].u_stage.g_entry[2].data[161]/SI; 1340 of 48055 endpoints miss
              (SS -0.0471 ns, 411 endpoints; TT -0.0530 ns, 880; the same in shift)
    OPEN  electrical   3 of 13 items passed
            slew/func/SS: 6 pins over; worst _157480_/A2 0.3756 ns (at most 0.32)
            capacitance/func/SS: 1 pins over; worst _144170_/Y 23.63 fF (at most 23.04)
    OPEN  clocks       11 of 16 items passed
            port_skew/func/SS/clk: 0.060957 ns (at most 0.05),
              g_stage[0].u_stage.g_entry[2].data[161]/CLK at 0.5251, mean 0.4641; 37 of 5194 over
            slew/func/TT: 94.531 ps (at most 60), g_stage[2].u_stage.g_entry[1].data[112]/CLK;
              2 of 22858 pins over
    OPEN  drc          3 of 13 items passed; 10 rules that stock blocks keep are broken, among them
              M4.AUX.3 (112), M4.S.1 (108), M4.S.2 (108) and V4.S.1-2-3 (43); the deck ran on 168
              of the die's 840 windows
    OPEN  lvs          6 of 7 items passed; 504 shorts (route5: 964)
    OPEN  routing      3 of 34 items passed; 10,176 violations in 30 rules, no open net, no net
              above M7; end-of-line keep-outs on M2 (4,287), metal spacing on M3 (1,367),
              end-of-line spacing on M2 (927)
    OPEN  record       runs/signoff.csv has no row

Against ``route5``'s sign-off, setup at SS went from -663 to -107 ps (9,789 to 2,801 failing
endpoints), outputs from -289 to -46 ps, slews from 1,365 pins to 6, and the routing violations
from 16,632 to 10,176; hold at FF is 8 ps better (-62.2 to -54.2 ps) on twice the failing
endpoints, since no stage after the clock tree repairs it in either run.

The worst setup path has the same shape as the worst path at global routing: the sequence-table
macro ``u_link_tx.u_seq_table.u_macro`` is clocked at 516.1 ps, through ``clkbuf_macro_1`` on the
input net of a level-7 leaf's parent, and the slot-list register it feeds at 434.0 ps, so 82 ps
of skew counts against a path of 998 ps from the macro's clock pin. The output misses share one
start: the core reset's copy ``u_core_reset.g_copy.stage3[8]`` enters ``rt_valid``
(``out_valid && !reset``), which masks every ``rt_*`` output, so the mask's net fans out to about
350 gates (in ``route12``'s globally routed database, one BUFx10 of that tree drives 106 loads).

The run was made without ``--record``, so ``runs/signoff.csv`` still has no row.

Project checks on the same run
------------------------------

The floorplan check (``scripts/check_floorplan.tcl``) on the detail-routed database, before fill,
passed every item: utilization 53.6% of 77,272 um2, aspect ratio 2.000, SLVT share 6.7% (11,543 of
172,932 cells), the band between the macro rows from y = 86.2 to 156.7 um with no macro in it, and
16 chains (15 of 1,520 flops on ``clk``, one of 58 on ``apb_pclk``).

The scan shift simulation (``scripts/scan_shift.sh`` on the final netlist) flushed every chain
with no wrong bit (``PASS scan_shift: 16 chains``; 15 chains of 1,520 flops with 257 bits checked
each, one of 58 with 1,719). The four-state check passed (three resets, no control output unknown).

The clock report (``scripts/clock_report.tcl`` on the final database and its own extracted
parasitics) gives the clock-pin arrivals in ps, late at SS and early at FF::

    clock     sinks     edge    count      min     mean      max   spread
    clk       registers late    22800    444.9    495.0    561.9    117.0
    clk       registers early   22800    241.5    266.9    314.7     73.2
    clk       macros    late       25    501.6    515.3    533.1     31.5
    clk       macros    early      25    270.5    281.5    296.6     26.1
    apb_pclk  registers late       58    117.4    120.2    122.6      5.2
    apb_pclk  registers early      58     64.1     66.3     68.2      4.1

OpenSTA's own latency report at SS gives 386.3 to 561.9 ps on ``clk`` (175.7 ps of skew, counting
clock-gate pins) and 102.2 to 122.6 ps on ``apb_pclk``. The macros' mean is 20 ps after the
registers' at SS.

These three and the floorplan check ran after ``make signoff`` had stopped on the FAIL verdict, as
``make scan_shift clock_report four_state FLOW_ECO=0`` on the same final database; the target now
runs them whatever the verdict.

The sign-off report folder
--------------------------

The figures above are from the console report of the run, kept in full outside the repository
with the build. The run's ``report.json`` and timing reports are gone: a dry run of ``make -n
signoff``, meant to show the new recipe, started the command again (make runs a recipe line that
names ``$(MAKE)`` even with ``-n``), and the command empties its folder at start. That run was
stopped after 25 minutes, before any verdict. The worst setup path quoted above was read from the
timing report before then.

Run route12: clock tree with the macros fed one level up and early leaves delayed
----------------------------------------------------------------------------------

Run ``route12`` built the clock tree and global routing again on ``place21``'s scanned database
(``3_scan.odb``, RTL of 249b33a), in a folder of its own on 4 threads, with two changes to
``flow/cts.tcl`` that the arrivals above call for:

- each macro's clock buffer is fed from the input net of the tree buffer that drives its nearest
  leaf, one level above the leaf's input net;
- a leaf whose ungated registers' mean arrival is 15 ps or more before the mean of its root's
  ungated registers gets BUFx2 delay buffers in front of it, one for each 30 ps (two passes: 80
  leaves, then 51 more, 131 buffers), ahead of the clock-gate balance (183 buffers in all).

Against ``place21`` at each stage (SS setup, FF hold, placement or global-routing parasitics)::

    stage           place21                        route12
    clock tree      -133.2 ps  -165 ns   -33.2 ps   -109.4 ps  -91.7 ns   -33.2 ps
    global routing   -67.7 ps  -48.3 ns  -48.0 ps    -54.7 ps  -11.4 ns   -42.8 ps
    hold buffers    11,632 at the clock tree          11,125 at the clock tree

Global routing has no overflow (total usage 34.95%), and the stage took 56:19 on 4 threads at
5.6 GB (the clock tree 24:13 at 3.5 GB). On its globally routed database the macro clock pins
arrive at 487.4 to 536.7 ps at SS, against a register median of 522.5 ps (tenth percentile
510.2, ninetieth 539.9), where ``place21`` had 526.7 to 569.6 ps against 518.4. The worst
endpoints are now the ``rt_data`` outputs (-54.7 ps at ``rt_data[12]``): the path starts at the
core reset's copy ``u_core_reset.g_copy.stage3[8]``, whose term reaches 106 loads through one
BUFx10, and a BUFx2 behind it with its wire takes 215 ps. The path-table read no longer leads.

``route12`` was then routed in detail and finished in the same folder with the flow of ``route11``
(two iterations on 12 threads, ``FLOW_ECO=0``): detailed routing left 11,399 violations (64,996
after iteration 0) in 1:41:35 at 45.5 GB, slowed by other runs beside it, and the finish stage took
6:01 at 5.8 GB. On the finish stage's own extracted parasitics (platform rules), against
``route11``::

    stage            route11                       route12
    final, SS setup  -106.8 ps  -92.5 ns           -79.8 ps  -25.3 ns
    final, SS hold    -47.1 ps                      -38.6 ps
    final, FF hold    -54.2 ps                      -45.9 ps

No sign-off check was run on ``route12``.
