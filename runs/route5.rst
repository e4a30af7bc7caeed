Whole run of the RTL of f6246aa
===============================

Run ``route5`` built the RTL of commit f6246aa from synthesis to GDS with one ``make`` per stage in
an empty build folder, on 8 threads (12 for detailed routing), with the flow of commit b7d89e8:
no setup repair, hold repair at the clock tree only, and detailed routing stopped after two
iterations. Against ``route4`` it has the retry admission step (``place11``), one free site beside
every cell from detailed placement on, a port buffer on every scan input, electrical repair with
``test_mode`` free, and delay buffers in front of early clock gates. The whole ``signoff run`` was
then started on its final database and stopped before its layout checks reported.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
   * - synthesis
     - 3:08
     - 1.1 GB
   * - floorplan and power grid
     - 2:45
     - 2.9 GB
   * - global placement
     - 35:55
     - 2.7 GB
   * - detailed placement
     - 2:07
     - 2.1 GB
   * - scan
     - 2:35
     - 2.3 GB
   * - clock tree and hold repair
     - 15:16
     - 3.2 GB
   * - global routing and repair
     - 42:36
     - 6.0 GB

Placement and scan
------------------

Placement gave the same worst paths as ``place11`` (SS WNS -513.9 ps, TNS -1,694 ns, FF hold
-16.4 ps). The scan stage swapped 22,161 flops and stitched 15 chains of 1,473 or 1,474 flops on
``clk`` and one of 58 on ``apb_pclk``.

Detailed placement now keeps one free site on each side of every cell, as global placement already
did, and the later stages set the same padding before each legalization because it is not kept in
the database. The aim is fewer end-of-line keep-outs on M2, which made up most of ``route4``'s
routing violations while the global router saw M2 only half used.

Clock-gate test pins
--------------------

Sign-off found 6.59 ns slews on every clock gate's SE pin in ``route4``. These pins hang on the
``test_mode`` net, which the flow's constraints hold at 0, and the resizer leaves a net with a
constant on it alone. A probe on this run's globally placed database confirmed it: after
``buffer_ports`` and ``repair_design`` with the case analysis in place, the net still had all 296
loads on one driver and the worst SE pin slew was 6,862 ps. With the case analysis lifted during
repair (``flow/repair.tcl``), the detailed placement's repair buffered the net and the worst SE
slew is 129 ps.

Clock tree and hold
-------------------

The tree builder again split the 292 clock gates (``clk``, "for macros") from the 10,439 ungated
registers (``clk_regs``). The new balancing step put 23 delay buffers in front of 17 gates in three
passes. Hold repair at a 15 ps margin found 11,566 endpoints, inserted 11,793 buffers and stopped
with RSZ-0064 at -24.2 ps (``u_retry.record_index[3]/D``), against -53.9 ps in ``route3``::

    cts      ss  setup  WNS    -576.4 ps  TNS   -2128897.2 ps
    cts      ss  hold   WNS     -10.8 ps  TNS        -63.2 ps
    cts      ff  setup  WNS     -22.8 ps  TNS       -114.9 ps
    cts      ff  hold   WNS     -24.2 ps  TNS      -2537.7 ps

Global routing
--------------

With the same layer reserves as ``route4`` the router needed 17 congestion iterations and ended with
no overflow. Repair on routed parasitics inserted 322 buffers for 189 slew violations. Hold, timed
on global-routing parasitics, fell back to -58.0 ps at FF, the worst endpoints being scan inputs of the retry unit,
because there is no hold repair at this stage::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1020229        556593           54.56%             0 /  0 /  0
    M3             1587106        775475           48.86%             0 /  0 /  0
    M4             1796562        992739           55.26%             0 /  0 /  0
    M5             1950482        588557           30.17%             0 /  0 /  0
    M6             1647198        900276           54.65%             0 /  0 /  0
    M7             1653108        146727            8.88%             0 /  0 /  0

    global_route ss  setup  WNS    -616.0 ps  TNS   -2732104.8 ps
    global_route ss  hold   WNS     -49.9 ps  TNS      -1945.0 ps
    global_route ff  setup  WNS     -82.6 ps  TNS       -928.9 ps
    global_route ff  hold   WNS     -58.0 ps  TNS      -7654.4 ps

Detailed routing
----------------

Detailed routing on M2 to M7 ran on 12 threads with ``FLOW_DR_END_ITER=1`` (iterations 0 and 1).
Resident memory reached the machine's 47 GB at about 70% of the first iteration, and the router
went on in swap. The first iteration took 47:30 and left 79,313 violations, against 71,367 in
``route4``. The free site beside each cell did not reduce them: end-of-line keep-outs on M2 went
from 19,629 to 20,763, and the design has 7,000 more cells and 900 more hold buffers than
``route4``'s::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0      0   1524      0   1101      0    258      0
    EOL                  0      0   3648      0    649      0   1157      0    126      0     47
    Metal Spacing      186      0   1388      0   3816      0   3742      0    443      0    449
    Recheck             23      0   8568      0   5708      0   2666      0   1254      0    330
    Short                0      2   4065    139   1051     56   4203    115    836     39    994
    eolKeepOut           0      0  20763      0   2341      0   6507      0    663      0    234
    [INFO DRT-0267] cpu time = 08:33:39, elapsed time = 00:47:30, memory = 45683.39 (MB), peak = 47785.07 (MB)

The second iteration took 1:12:55 and left 18,257 violations (``route4``: 15,843 after its second).
The stage took 2:02:37 with a peak of 48.9 GB resident and up to 21 GB of swap::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    565      0    321      0     52      0     19      0
    EOL                  0   1169      0    210      0    505      0     45      0     25      0      1
    Metal Spacing      110    353      0   2003      0    885      0     78      0     43      0      1
    Recheck              5    651      0    451      0     52      0      0      0      0      0      0
    Short                0    784     27    394      7    930      9     62      3     51      2      4
    eolKeepOut           0   4971      0    765      0   2363      0    231      0    105      0      3

End-of-line keep-outs on M2 are still the largest group, so cell spacing is not their cause. Pin
access on the 22,161 scan flops, which now sit in rows with 11,793 hold buffers, and the M2
reserve of global routing are the next suspects. Neither was tested in this run.

Finish, GDS and clock report
----------------------------

The finish stage took 6:58 and 6.1 GB and streamed a GDS of 349 MB with the routing violations in
it. On its own extracted parasitics (platform rules, one set for both corners)::

    final    ss  setup  WNS    -663.3 ps  TNS   -3162834.2 ps
    final    ss  hold   WNS     -64.1 ps  TNS      -3392.7 ps
    final    ff  setup  WNS     -96.0 ps  TNS      -3058.2 ps
    final    ff  hold   WNS     -68.8 ps  TNS      -8322.9 ps

Hold lost 44.6 ps at FF between the clock tree (placement estimate) and extraction, and no stage
after the clock tree repairs it. The clock report (``scripts/clock_report.tcl`` on the final
database and its parasitics) gives the clock-pin arrivals in ps::

    clock     sinks     edge    count      min     mean      max   spread
    clk       registers late    22103    416.7    448.4    538.2    121.5
    clk       registers early   22103    222.7    239.7    298.1     75.5
    clk       macros    late       25    432.2    462.5    482.8     50.6
    clk       macros    early      25    235.1    252.9    266.0     30.9
    apb_pclk  registers late       58     71.6     72.4     73.1      1.5
    apb_pclk  registers early      58     36.0     36.7     37.3      1.3

``make four_state`` passed on the RTL of this run (three resets, no control output unknown).

The scan shift simulation (``scripts/scan_shift.sh`` on the final netlist) flushed every chain with
no wrong bit::

    chain 14:  1473 flops,   258 bits checked, 0 wrong
    chain 15:    58 flops,  1673 bits checked, 0 wrong
    PASS scan_shift: 16 chains

The floorplan check on the globally routed database passed every item: utilization 55.6% of
75,583 um2 after repair, aspect ratio 2.000, SLVT share 3.9% (6,918 of 178,597 cells) and 16
chains. On the final database it counts the filler cells and fails utilization (95.9%), so it is
read on the routed database before fill.

Sign-off
--------

The whole ``signoff run signoff/castine_inj.toml -j 14`` was made on the final database and GDS,
with the working tree at commit 247a2ab (testbench with the power-up and mutant changes). It was
stopped after 1:48 at the end of the working session, while the routing check was in its third
tile pass and the functional-mode timing audit was running, so the routing, macros, grid, power,
IR, constrained and exceptions checks did not report and the run has no verdict. The function and
logic checks pass::

    PASS  bench        12 of 12 items passed, 122 s
    PASS  coverage     3 of 3 items passed, 339 s
    PASS  gatesim      16 of 16 items passed, 637 s
    PASS  mutants      2 of 2 items passed, 741 s
    PASS  equiv        6 of 6 items passed, 253 s
    PASS  rtl          7 of 7 items passed, 1557 s
    PASS  structure    7 of 7 items passed, 86 s
    PASS  placement    4 of 4 items passed, 225 s
    PASS  corners      11 of 11 items passed, 2976 s

The rtl check is not a full proof: 18 of 70,003 compare points (the status snapshot) rest on
20,000 random cycles. The mutants left three survivors (18, 21 and 22, as before). Before this run
the gate-level bench failed all 16 items from the all-ones start: the core's synchronizer starts at
1, the core sends a garbage flit in cycle 1, and the testbench counted it. The testbench now judges
nothing until each reset has been sampled low at two edges, which the specification's Resets
section now states as the power-up rule. From the all-ones start, mutants 4 and 106 then survived,
and the retry and review runs were extended until both were caught.

The layout and timing checks fail::

    FAIL  drc          3 of 17 items passed, 1154 s
            fail rule/M4.AUX.3: 444 of 'M4 may not bend' ...; stock blocks have none
            fail rule/M4.S.2: 413 of 'Min. horizontal spacing between M4 : 40nm' ...; stock blocks have none
            note: the deck ran on 160 of the die's 800 windows; --seed draws others
    FAIL  lvs          6 of 7 items passed, 1753 s
            fail shorts: 964 shorts: VDD to VSS to _000279_ to _000435_, ...
    FAIL  crossings    10 of 11 items passed, 1320 s
            fail other/apb_presetn: apb_presetn: matches no crossing that an earlier entry has not taken
    FAIL  parasitics   0 of 3 items passed, 2972 s
            fail SS: 512 of 172498 loaded nets have no or partial parasitics (unrouted or open?): wso_data[128], ...
    FAIL  electrical   1 of 13 items passed, 2972 s
            fail slew/func/SS: 1365 pins over; worst u_ws_pipe.stage1_data[50]/D 0.9225 ns (at most 0.32)
            fail capacitance/func/SS: 1 pins over; worst _220111_/Y 27.12 fF (at most 23.04)
    FAIL  slack        25 of 36 items passed, 2976 s
            fail setup/func/SS: -0.66334 ns (at least 0), u_retry.match_index[6]/QN to u_retry.slot_age[873]/D; 9789 of 46670 endpoints miss
            fail output_setup/func/SS: -0.28927 ns (at least 0), u_core_reset.stage2/QN to rt_crc[5]; 359 of 948 endpoints miss
            fail hold/func/FF: -0.062236 ns (at least 0), u_link_tx.seq_written_value[3]/QN to u_retry.g_engine[2].held_flit[192]/SI; 654 of 46661 endpoints miss

DRC and LVS fail on what detailed routing left. The crossings failure is an entry of the
configuration: it lists the resets that ``test_mode`` passes around the synchronizers in shift
mode, which a trial on the unscanned netlist asked for, but on the scanned netlist sign-off does not
search shift mode, so the entry matches nothing.

The ``wso_data`` parasitics are lost through names. Synthesis named each weight-stream stage-2 flop
after the output it drives, so ``wso_data[128]`` is both a flop and a net. Sign-off's SPEF is
complete for these nets, but its timing run reads the internal nodes (``wso_data[128]:18``) as pins
of the flop and drops them (STA-1652, "pin wso_data[128]:18 not found"). Renaming those flops in
synthesis is the fix for the next run.

The clocks and sdc checks also failed before the run was stopped::

    FAIL  clocks       13 of 16 items passed, 6118 s
            fail port_skew/func/SS/clk: 0.08109 ns (at most 0.05), u_retry.g_engine[1].held_flit[7]/CLK at 0.5011, mean 0.42; 1 of 4912 port registers over
    FAIL  sdc          19 of 21 items passed, 6120 s
            fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 12 more: no [[timing.port]] gives input_ns ...

The hand-off views (abstract LEF and a Liberty model per corner, each corner in a run of its own)
were written from the final database. They were not read back or compared with anything.

Whole sign-off run to its verdict
---------------------------------

The whole ``signoff run`` was made again on the same final database and GDS, with the configuration
of commit 2243982 (the shift-mode reset crossing dropped, the scan ports budgeted in ``func``), on
10 cores. It took 2:42:24 and ended with a verdict::

    SIGNOFF FAIL castine_inj (not signed off): 17 passed; failed: crossings, routing, power, ir,
    sdc, record; open: drc, lvs, parasitics, slack, clocks, electrical; not applicable: frozen,
    antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - lock, size, structure, design, bench, equiv, coverage, gatesim, mutants, rtl, grid,
       placement, corners, exceptions, constrained, macros, goals
     - pass
     -
   * - crossings, sdc
     - every item passes; each fails only because its pending row now covers nothing
     - the configuration fixes of 2243982
   * - routing
     - 16,632 rule violations in 36 rules, no open net (3 of 40 items pass)
     - detailed routing stopped after two iterations
   * - drc, lvs
     - 14 rules that stock blocks keep (160 of 800 windows); 964 shorts
     - the same routing violations
   * - power, ir
     - error: "the parasitics do not fit the layout (pin wso_data[128]:18 not found)"
     - the port-named stage-2 flops, renamed in synthesis since 2243982
   * - parasitics
     - 512 ``wso_data`` nets without parasitics
     - the same names
   * - slack
     - setup -663 ps at SS, outputs -289 ps, hold -62 ps at FF (654 endpoints) in both modes
     - no setup repair; no hold repair after the clock tree
   * - electrical
     - 1,365 slews and one capacitance miss at SS
     - the two block-wide tie nets and nets that the placement estimate rates at half their
       extracted slew
   * - clocks
     - one port register 81 ps from the mean arrival at SS
     - ``u_retry.g_engine[1].held_flit[7]``
   * - record
     - error: ``runs/signoff.csv`` has no row
     - figures are not recorded while the run is this far from clean

Routing violations by rule, from the report::

    rules/Lef58EolKeepOut/M2 4971    rules/Lef58EolKeepOut/M4 2364    rules/Metal_Spacing/M3 1870
    rules/Lef58SpacingEndOfLine/M2 1169    rules/Short/M4 930    rules/Short/M2 783
    rules/Lef58EolKeepOut/M3 765    rules/Metal_Spacing/M4 665    rules/Lef58CutSpacingTable/V3 564

Figures of the run (report.json): 142,039 cells at synthesis and 178,597 placed, core 75,583 um2
(388.8 x 194.4 um), cell area 24,083 um2 and 56.0% utilization, wire length 2.33 m, line coverage
99.3% and branch coverage 98.9%, mutants 90% caught (control 100%), the bench's runs 39.7 s in all,
clock arrival 420 ps at SS with 111 ps of skew, setup slack -0.663 ns, hold slack -0.062 ns.
