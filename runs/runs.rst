Runs
====

Every run that decided something, newest last. Timing is at SS (0.63 V, 100 C) with 5% OCV and
30 ps setup uncertainty, and at FF for hold, with placement parasitics estimated by OpenROAD. Area
is the Liberty cell area of the synthesized netlist with the macros (17,939 um2 of it).

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 12 12 10 9 9 12

   * - run
     - stage reached
     - cells
     - SS WNS (ps)
     - SS TNS (ns)
     - FF hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
   * - ``synth_depth``
     - synthesis
     - 132,656 to 143,361
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 34,236 to 35,690
   * - ``place1``
     - detailed placement
     - 138,724
     - -4,452
     - -19,482
     - -18.3
     - not routed
     - not routed
     - 35,216

   * - ``place2``
     - detailed placement
     - 131,711
     - -943
     - -2,723
     - -18.4
     - not routed
     - not routed
     - 34,101

   * - ``place3``
     - detailed placement
     - 133,659
     - -910
     - -3,490
     - -16.6
     - not routed
     - not routed
     - 34,284

   * - ``place4``
     - detailed placement
     - 136,368
     - -633
     - -2,001
     - -18.9
     - not routed
     - not routed
     - 34,451

   * - ``place6``
     - detailed placement
     - 136,735
     - -787
     - -2,121
     - -18.3
     - not routed
     - not routed
     - 34,457

   * - ``route1``
     - clock tree; global routing stopped
     - 133,659 and 11,566 hold buffers
     - -1,136
     - -4,037
     - -36.1
     - 64,149 (M2, M4, M6)
     - not routed
     - 34,284 at synthesis

   * - ``place7``
     - detailed placement; one routing pass
     - 136,735
     - -770
     - -1,840
     - -18.1
     - 10,087 horizontal (markers)
     - not routed
     - 34,457

   * - ``place8``
     - detailed placement; one routing pass
     - 136,735
     - -735
     - -1,963
     - -17.8
     - 7,905 horizontal (markers)
     - not routed
     - 34,457

   * - ``place9``
     - detailed placement; one routing pass
     - 134,750
     - -839
     - -1,261
     - -17.4
     - 5,889 horizontal (markers)
     - not routed
     - 34,428

   * - ``place10``
     - detailed placement; one routing pass
     - 134,948
     - -557
     - -1,221
     - -18.7
     - 5,341 horizontal (markers)
     - not routed
     - 34,489

   * - ``route2``
     - detailed routing stopped in its second iteration
     - 136,735 and 14,844 hold buffers
     - -906 (global routing)
     - -2,961 (global routing)
     - -38.7 (global routing)
     - 0 after global routing
     - 104,424 after the first iteration
     - 34,457 at synthesis

   * - ``route3``
     - clock tree
     - 134,948 and 10,887 hold buffers
     - -628
     - -1,611
     - -53.9
     - not routed
     - not routed
     - 34,489 at synthesis
   * - ``place11``
     - detailed placement
     - 142,062
     - -512
     - -1,977
     - -16.7
     - not routed
     - not routed
     - 35,359 at synthesis
   * - ``route4``
     - GDS (detailed routing stopped after three iterations)
     - 134,948 and 11,089 repair buffers
     - -777 (extracted)
     - -2,418
     - -60.3 (extracted)
     - none
     - 13,853
     - 34,489 at synthesis
   * - ``route5``
     - GDS and sign-off run, stopped before its layout checks reported (detailed routing stopped after two iterations)
     - 142,062 and 11,793 hold buffers
     - -663 (extracted)
     - -3,163
     - -68.8 (extracted)
     - none
     - 18,257
     - 35,359 at synthesis
   * - ``place12``
     - detailed placement
     - 144,549
     - -481
     - -1,019
     - -17.9
     - not routed
     - not routed
     - 35,475 at synthesis
   * - ``place13``
     - detailed placement
     - 144,679
     - -403
     - -816
     - -17.0
     - not routed
     - not routed
     - 35,566 at synthesis
   * - ``place14``
     - detailed placement
     - 145,060
     - -348
     - -568
     - -14.3
     - not routed
     - not routed
     - 35,641 at synthesis
   * - ``place15``
     - detailed placement, before and after setup repair
     - 145,387
     - -398 before repair, -256 after
     - -913 before repair, -547 after
     - -15.7
     - not routed
     - not routed
     - 35,692 at synthesis
   * - ``route6``
     - GDS (detailed routing stopped after two iterations; ECO stage not run)
     - 144,679 and 11,853 hold buffers
     - -712 (extracted)
     - -1,969
     - -69.4 (extracted)
     - none
     - 15,899
     - 35,566 at synthesis

   * - ``place16``
     - detailed placement, before and after setup repair
     - 151,668
     - -354 before repair, -122 after
     - -756 before repair, -140 after
     - -18.4
     - not routed
     - not routed
     - 36,364 at synthesis
   * - ``place17``
     - detailed placement, before and after setup repair; scan stage
     - 150,868
     - -196 before repair, -38 after, -52.8 with scan flops
     - -209 before repair, -4.3 after, -17.6 with scan flops
     - -17.6
     - not routed
     - not routed
     - 36,305 at synthesis


   * - ``place18``
     - detailed placement, before and after setup repair; scan stage
     - 145,936
     - -144 before repair, -16 after, -33.5 with scan flops
     - -110 before repair, -0.14 after, -4.0 with scan flops
     - -11.0 with scan flops
     - not routed
     - not routed
     - 35,921 at synthesis

   * - ``place19``
     - detailed placement of a trial step, not taken
     - 147,773
     - -346 before repair, -235 after
     - -208 before repair, -35.6 after
     - -16.4
     - not routed
     - not routed
     - 36,043 at synthesis
   * - ``route7``
     - global routing stopped after 1:46 without converging
     - 150,868 at synthesis
     - -114.9 at the clock tree
     - -134 at the clock tree
     - -28.9 at the clock tree
     - not converged
     - not routed
     - 36,305 at synthesis
   * - ``route8``
     - global routing and its setup repair (stopped in repair)
     - 145,936 at synthesis
     - -399 at global routing before repair
     - -137 at global routing before repair
     - -52.4 at the clock tree
     - none
     - not routed
     - 35,921 at synthesis

   * - ``place20``
     - detailed placement of ``place18`` again, weight-stream columns moved (not taken); scan stage
     - 145,936 at synthesis
     - -144 before repair, -32 after, -98.3 with scan flops
     - -110 before repair, -3.5 after, -17.5 with scan flops
     - -11.0 with scan flops
     - not routed
     - not routed
     - 35,921 at synthesis

   * - ``route9``
     - clock tree of ``place18`` with electrical repair after the tree
     - 145,936 at synthesis
     - -293.9 at the clock tree
     - -109 at the clock tree
     - -52.4 at the clock tree
     - not routed
     - not routed
     - 35,921 at synthesis
   * - ``route10``
     - global routing of ``place18``'s global placement, weight-stream buffers removed
     - 145,936 at synthesis
     - -318.2 at the clock tree, -110.1 at global routing
     - -131 at the clock tree, -42.1 at global routing
     - -62.2 at global routing
     - none
     - not routed
     - 35,921 at synthesis
   * - ``place21``
     - global routing, RTL step 13
     - 146,395 at synthesis
     - -47.5 after repair at placement, -133.2 at the clock tree, -67.7 at global routing
     - -12.4 after repair, -165 at the clock tree, -48.3 at global routing
     - -48.0 at global routing
     - none
     - not routed
     - 35,963 at synthesis
   * - ``route11``
     - detailed routing, GDS and whole sign-off of ``place21``
     - 172,932 routed before fill
     - -106.8 extracted (sign-off)
     - -91.1 extracted (sign-off)
     - -54.2 extracted (sign-off)
     - none
     - 10,176 routing violations, 10 DRC rules beyond stock blocks
     - 35,963 at synthesis
   * - ``route12``
     - clock tree to GDS of ``place21``, macros fed one level up, early leaves delayed
     - 146,395 at synthesis
     - -109.4 at the clock tree, -54.7 at global routing, -79.8 extracted by the flow
     - -91.7 at the clock tree, -11.4 at global routing, -25.3 extracted by the flow
     - -42.8 at global routing, -45.9 extracted by the flow
     - none
     - 11,399 in the router's count
     - 35,963 at synthesis
   * - ``route13``
     - first detailed-routing iteration of ``route12``'s global route with M5 straps every 10.8 um, stopped at 80%
     - 146,395 at synthesis
     - not timed
     - not timed
     - not timed
     - none
     - 36,143 at 80% of the first iteration (route12: 41,301)
     - 35,963 at synthesis
   * - ``eco_b1``
     - stepping B's ECO on ``route12``'s routed database, to incremental global routing
     - 146,671 at synthesis (route12's RTL with the guard), 84 added, 41 removed
     - -183.9 at global routing (route12: -54.7)
     - -13.2 at global routing (route12: -11.3)
     - -42.6 at global routing (unchanged)
     - none reported
     - not routed in detail
     - not counted
   * - ``route14``
     - global routing of ``place22`` (RTL 53c4c07, flow 0eda260), from an empty folder
     - 146,966 at synthesis
     - -11.5 placed, -39.6 with scan flops, -93.2 at the clock tree, -47.5 at global routing
     - -0.16 placed, -3.7 with scan flops, -39.6 at the clock tree, -2.1 at global routing
     - -30.2 at global routing
     - none
     - 59,975 after the first detailed-routing iteration of a probe (route12: 64,996)
     - 36,016 at synthesis
   * - ``route15``
     - clock tree and global routing of ``place21``'s scan database, gate copies and hold repair until done (trial t4)
     - 146,395 at synthesis
     - -112.5 at the clock tree, -34.9 at global routing
     - -95.7 at the clock tree, -5.3 at global routing
     - +12.7 at the clock tree, +6.1 at global routing
     - none
     - not routed
     - 35,963 at synthesis
   * - ``route16``
     - clock tree and global routing of ``place22`` with gate copies and hold repair until done
     - 146,966 at synthesis
     - -97.6 at the clock tree, -31.6 at global routing
     - -46.5 at the clock tree, -1.6 at global routing
     - +12.5 at the clock tree, +7.3 at global routing
     - none
     - not routed
     - 36,016 at synthesis
   * - ``route17``
     - detailed routing of ``route16`` to convergence, finish without an ECO, whole sign-off (the ECO stage's run, stopped, made setup -143.3 ps and left 400 routing violations)
     - 146,966 at synthesis, 163,838 placed in the final database
     - -86.1 extracted (sign-off: -86.1)
     - -14.09 extracted (sign-off: -13.51 over 1,065 endpoints)
     - +4.4 extracted
     - none
     - 0 routing violations; sign-off DRC passes
     - 36,016 at synthesis
   * - ``eco_b2``
     - stepping B's ECO on ``route17``'s final database, to global routing
     - 147,083 in stepping B's synthesis; 101 cells added
     - -179.8 at global routing (base -31.4 on the same estimates)
     - -3.68 at global routing
     - -20.2 at global routing (base the same)
     - not judged
     - not routed
     - not measured
   * - ``eco_b3``
     - stepping B's ECO on ``route17``'s final database with kept select and value nets, to global routing
     - 146,959 in stepping B's synthesis; 93 cells added, none moved or removed
     - -133.6 at global routing (base -31.4 on the same estimates)
     - -3.38 at global routing
     - -20.2 at global routing (base the same)
     - not judged
     - not routed
     - not measured
   * - ``route18``
     - whole rebuild with the trackers' M5 pairs (flow e08d116), detailed routing to convergence, ECO stopped in its capture-clock step, finish from the detailed route, whole sign-off (SIGNOFF FAIL: 25 pass, drop 1.92% and 1.81%, clocks fail, slack and electrical open)
     - 146,966 at synthesis (same netlist as route17)
     - -35.5 placed, -132.2 at the clock tree, -38.7 at global routing, -87.1 extracted (sign-off: -87.1); -40.8 after the ECO's Vt swaps, not routed
     - -2.34 placed, -80.4 at the clock tree, -8.54 at global routing, -47.40 extracted (sign-off: -47.87 over 1,949 endpoints)
     - +1.1 extracted (sign-off: +3.6)
     - none
     - 0 routing violations after 17 iterations
     - 36,016 at synthesis
   * - ``place23``
     - detailed placement, the lookup's set select copied per bank (b035ff0)
     - 146,489
     - -148.2 after global placement, -21.6 placed
     - -113.2 after global placement, -0.67 placed
     - -13.8 placed (before the clock tree's repair)
     - not routed
     - not routed
     - 35,984 at synthesis
   * - ``route19``
     - port-defect RTL (19b29e5 without its queue-head fix) from an empty folder to global routing; global routing's setup repair done, hold repair running when recorded
     - 149,487
     - -248.3 after global placement, -28.0 placed, -54.7 with scan, -92.4 at the clock tree, -57.1 after the setup repair at global routing (41 endpoints)
     - -108.2 after global placement, -0.08 placed, -3.54 with scan, -34.3 at the clock tree, -0.88 over the failing endpoints after that repair
     - +8.2 at the clock tree, 636 FF endpoints before the hold repair at global routing
     - none in the first global routing
     - not routed
     - 36,333 at synthesis
   * - ``route20``
     - port-defect RTL (19b29e5) from an empty folder, detailed routing to convergence, finish from the detailed route without the ECO stage; whole sign-off, not ended when recorded: clocks failed only on route18's stale pending row, slack and electrical open, every other check that had reported passed
     - 148,756 at synthesis, 168,430 in the final netlist
     - -237.7 after global placement, -3.1 placed, -33.5 with scan, -100.2 at the clock tree, -96.5 after the setup repair at global routing and -161.1 at the stage's end, -151.0 extracted (sign-off: -136.9)
     - -98.4 after global placement, -0.004 placed, -9.90 with scan, -87.2 at the clock tree, -7.13 at global routing, -23.41 extracted (sign-off: -21.93 over 1,024 endpoints)
     - +11.7 at the clock tree, +10.0 at global routing, +5.6 extracted (sign-off: -2.5 on one input path)
     - none in three routings
     - 0 routing violations after 17 iterations, 0 antenna violations
     - 36,239 at synthesis

   * - ``trial21``
     - RTL 70ba7bf (lookup claim and pins), synthesis to detailed placement
     - 148,721
     - -214.8 after global placement, -8.5 placed
     - -72.0 after global placement, -0.07 placed
     - -16.8 placed (before the clock tree's repair)
     - not routed
     - not routed
     - 36,241 at synthesis
   * - ``route21``
     - RTL 2eb0ead to the clock tree; global routing's first setup repair stopped at -189.8 ps after 1,830 iterations
     - 149,385
     - -275.9 after global placement, -103.8 placed, -118.0 with scan, -177.5 at the clock tree, -304.4 at the start of global routing's repair
     - -222.6 after global placement, -80.4 placed, -109.5 with scan, -201.4 at the clock tree
     - +13.8 at the clock tree
     - not read
     - not routed
     - 36,339 at synthesis

   * - ``eco_b4``
     - stepping B's ECO on route20's final database (RTL 7240236 with the held picks from flops), script of c7b07b0, to global routing; equivalence of 152 register points proven
     - 164 cells added, 0 moved
     - -161.1 after global routing (the base's own path); -105.3 at the ECO's worst register input
     - -7.77
     - +5.7
     - none
     - not routed
     - not measured

   * - ``route22``
     - RTL 82157bc from an empty folder to GDS (flow of c810514, ECO stage Vt swaps only); signed off in part
     - 148,745
     - -255.7 after global placement, -25.0 placed, -49.3 with scan, -133.7 at the clock tree, -109.0 after global routing, -180.6 routed, -173.4 after the ECO; sign-off -173.4 (162 endpoints)
     - -98.7 after global placement, -0.085 placed, -10.70 with scan, -80.6 at the clock tree, -7.48 after global routing, -19.8 routed, -2.86 after the ECO; sign-off -3.07
     - +12.7 at the clock tree, +5.0 after global routing, -1.8 routed and after the ECO; sign-off met at FF, -0.5 at SS (one scan path)
     - none in three routings
     - 0 routing violations after 17 iterations, 0 antenna violations
     - 36,232 at synthesis
   * - ``eco_b5``
     - stepping B's ECO on route22's final database (RTL 82157bc), to global routing; equivalence of 152 register points proven
     - 129 cells added, 0 moved
     - -179.3 after global routing, at stepping B's ``grant_replay`` (-38.3 on the base)
     - -4.31
     - -9.0 at FF
     - none
     - not routed
     - not measured
   * - ``route23``
     - RTL b046b34 from an empty folder to GDS (flow of c810514, ECO stage Vt swaps only); sign-off not finished
     - 149,476
     - -218.8 after global placement, -58.0 placed, -75.0 with scan, -129.5 at the clock tree, -57.2 after global routing, -130.6 routed, -95.0 after the ECO
     - -160.8 after global placement, -22.5 placed, -46.6 with scan, -106.0 at the clock tree, -3.39 after global routing, -17.7 routed, -1.68 after the ECO
     - +12.6 at the clock tree, -20.8 after global routing, -14.3 routed and after the ECO
     - none in three routings
     - 0 routing violations after 20 iterations
     - 36,349 at synthesis
   * - ``eco_b6``
     - stepping B's ECO on route23's final database (RTL b046b34), to global routing; equivalence of 152 register points proven
     - 129 cells added, 0 moved
     - -96.5 after global routing, at stepping B's ``u_retry.g_engine[0].granted`` (-48.3 on the base)
     - -0.99
     - -20.8 at FF (the base's scan inputs)
     - none
     - not routed
     - not measured
   * - ``route24``
     - RTL 7ea5cde from an empty folder to GDS (flow of d60776e, ECO stage Vt swaps only)
     - 149,180
     - -254.4 after global placement, -1.3 placed, -27.4 with scan, -105.2 at the clock tree, -67.5 after global routing, -95.8 routed, -44.6 after the ECO
     - -104.6 after global placement, -0.002 placed, -6.00 with scan, -51.1 at the clock tree, -2.95 after global routing, -10.4 routed, -0.53 after the ECO
     - +13.2 at the clock tree, +6.4 after global routing, +4.5 routed and after the ECO
     - none in five routings
     - 0 routing violations after 18 iterations
     - 36,279 at synthesis
   * - ``eco_b7``
     - stepping B's ECO on route24's final database (RTL 7ea5cde); equivalence of 152 register points proven; detailed routing stopped in its first iteration
     - 151 cells added, 6 removed, 0 moved
     - -61.8 after global routing, at stepping B's ``u_grant.grant_class[1]`` (-37.2 on the base)
     - -0.76
     - -20.1 at FF (the base's own, on global-routing estimates)
     - none
     - stopped
     - not measured
   * - ``route25``
     - RTL 7ea5cde rebuilt from an empty folder to GDS (route24's flow); equal to route24 through the clock tree
     - 149,180
     - -254.4 after global placement, -1.3 placed, -27.4 with scan, -105.2 at the clock tree, -40.5 after global routing, -82.0 routed, -46.1 after the ECO
     - -104.6 after global placement, -0.002 placed, -6.00 with scan, -51.1 at the clock tree, -1.34 after global routing, -16.1 routed, -0.83 after the ECO
     - +13.2 at the clock tree, +7.8 after global routing, +3.5 routed and after the ECO
     - none in five routings
     - 0 routing violations after 18 iterations
     - 36,279 at synthesis
   * - ``eco_b8``
     - stepping B's ECO on route25's final database (RTL 7ea5cde); detailed routing stopped by DRT-1231 in its first iteration
     - 151 cells added, 6 removed, 0 moved
     - -67.6 after global routing, at stepping B's ``u_grant.grant_class[1]`` (-40.2 on the base)
     - -0.70
     - -11.8 at FF (the base's own, on global-routing estimates)
     - none
     - stopped (DRT-1231)
     - not measured

Records: ``synth_depth.rst`` (cell count at each staging depth), ``place1.rst`` (first placement of
the full RTL), ``place2.rst`` (after the first timing step), ``place3.rst`` (after the second), ``place4.rst`` (after the retry and sequence-table steps), ``place6.rst`` (reset copies), ``place7.rst`` (spine SRAMs moved), ``place8.rst`` (routing layers set for the placer's routability passes), ``place9.rst`` (retry-unit step), ``place10.rst`` (grant-loop step), ``route2.rst`` (scan, clock tree and routing of ``place7``), ``route3.rst`` (scan and clock tree of ``place10``), ``place11.rst`` (retry admission step), ``route4.rst`` (routing and GDS of ``place10``), ``route5.rst`` (whole run and sign-off of the RTL of f6246aa), ``place13.rst`` (``place12`` to ``place14``, restructuring steps 8 and 9), ``route6.rst`` (routing and GDS of ``place13``), ``place15.rst`` (restructuring step 10 and setup repair at placement), ``place17.rst`` (``place16`` and ``place17``, restructuring step 11 and logic mapped to LVT and SLVT), ``place18.rst`` (restructuring step 12), ``place19.rst`` (a trial step, not taken), ``route8.rst`` (scan, clock tree and global routing of ``place17`` and ``place18``, and the trial ``place20``), ``route10.rst`` (``route9`` and ``route10``, weight-stream and clock-tree fixes, global routing without incremental routing), ``place21.rst`` (restructuring step 13), ``route11.rst`` (detailed routing, GDS and whole sign-off of ``place21``, and the clock-tree trial ``route12``), ``route13.rst`` (routing markers of ``route12`` and the grid probe), ``eco_b1.rst`` (stepping B's ECO on ``route12``), ``route14.rst`` (``place22`` to global routing), ``route15.rst`` (clock-tree and hold trials on ``place21``), ``route16.rst`` (``place22`` through the new clock-tree and global-routing stages), ``route17.rst`` (detailed routing, ECO trial and whole sign-off of ``route16``), ``eco_b2.rst`` (stepping B's ECO on ``route17``), ``eco_b3.rst`` (stepping B's ECO with one gate at each changed register), ``route18.rst`` (the rebuild with the trackers' M5 pairs), ``place23.rst`` (the lookup's set select copied per bank), ``route19.rst`` (``route19`` and ``route20``, the port-defect RTL to global routing), ``route20.rst`` (``route20`` routed, finished and signed off, and stepping B's ECO on it), ``eco_b4.rst`` (stepping B's ECO with held picks from flops and values under the select from kept nets), ``route21.rst`` (``trial21`` and ``route21``, the second port-defect RTL to global routing, stopped), ``route22.rst`` (the RTL of 82157bc placed, routed, finished and signed off in part, with the swap-only ECO stage), ``eco_b5.rst`` (stepping B's ECO on ``route22``), ``route23.rst`` (the RTL of b046b34 placed, routed and finished), ``eco_b6.rst`` (stepping B's ECO on ``route23``), ``route24.rst`` (the notice-budget RTL placed, routed and finished), ``eco_b7.rst`` (stepping B's ECO on ``route24``), ``route25.rst`` (the current RTL rebuilt from an empty folder), ``eco_b8.rst`` (stepping B's ECO on ``route25``),
``route1.rst`` (scan, clock tree and global routing of ``place3``),
``four_state.rst`` (reset check), ``mutant_proofs.rst`` (proofs for the three surviving mutants), ``floorplan_check.rst`` (the project's
floorplan check on a bad input), ``ir_probe.rst`` (the retry trackers' M5 pairs judged by the flow's
drop estimate on route17's placement).
