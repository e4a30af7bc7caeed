# Castine-INJ

Castine-INJ is the source-routed mesh injection port of one tile of a 32 x 32 wafer-scale inference
array. It takes 256-bit flits from the tile's compute engine, looks up a source route for each
packet, and sends one flit per cycle on the tile router's injection link with an end-to-end CRC-32.
It keeps every packet until its destination acknowledges it, replays in order on a nack or a
timeout, and recomputes the route to all 1,024 tiles by breadth-first search when the fabric reports
a link fault. A 512-bit weight-stream bus passes through it with two register stages. The block is
one flat level, `castine_inj`, in ASAP7 at 1.0 GHz with 23 SRAM macros.

![Layout of run route23](runs/route23_layout.png)

Macros are brown, cell density is in three shades of blue, the weight-stream register columns are
green and the grant cells red (final database of run `route23`, RTL of commit b046b34). The
weight-stream band runs between the two macro rows.

## Status

The design is not signed off, and neither stepping of the current RTL has a finished layout. The
current RTL changes the recompute unit's notice budget (below), and its layout, run `route24`, had
not finished when this was written. The last finished layout of the base stepping is `route23`, of
the RTL of b046b34 with the testbench of 451f185 and the flow of c810514: detailed routing clean, the ECO stage's
1,590 Vt swaps, and on the flow's extraction -95.0 ps at SS (TNS -1.68 ns over 84 endpoints), hold
-14.3 ps at FF and -0.4 ps at SS, and 78 slew violations. Its sign-off run (every check but lock,
design, bench, coverage and mutants, which `make test` passed on this RTL and testbench) passes
size, structure, equiv, crossings, gatesim, LVS, rtl, DRC, grid, power, placement, parasitics,
corners and IR, and is open on slack and electrical: setup at SS misses by 95.0 ps over 100 of 49,150
endpoints (1.79 ns), hold at FF by 14.3 ps on four scan inputs (at TT by 3.3 ps on one), and 77 pins
break the slew limit at SS. The checks macros, routing, clocks, SDC, constrained and exceptions
had not reported when this was written. Stepping B's ECO on route23 (run
record eco_b6) adds 129 cells, moves none and reads -96.5 ps at SS after its global routing; `make
stepping_b_equiv` proves 152 of 152 register points; its detailed routing, finish and sign-off
had not run.
The layout before it, `route22` on the previous RTL (82157bc), missed setup at SS by 173.4 ps, hold
at SS by 0.5 ps on one scan path, and 157 pins broke the slew limit. Figures below
name their run and commit.

Commit 19b29e5 changed the RTL, the reference model, the documents and the testbench for nine
defects seen at the ports: the drain stops acceptance at packet boundaries and IDLE waits for the
staging, the resync list is kept through a core reset, an abandonment also retires a head granted
to its destination in the same cycle, a notice to a tile that the running search has read
restarts the search and RETRY resets to 7, each path-table bank serves waiting lookups by round
robin, stepping B's guard counts from the moment a slot waits, the search is breadth-first by
segment count (every tile with a route of at most seven segments is reached), the status snapshot
is not reset by the core reset, and notices lost in a core reset's later cycles are counted.

The second port-defect change (82157bc) added to that: a search request allows restarts only in the
2,048 cycles after its first start; INIT clears NOTICES_LOST and NOTICE_LOST, so neither keeps a
power-up value; the lookup forms its arrival claim from flops ahead of the `ce_tc` select, and the
replay engines take their epoch and valid flags from compares made at each path-table macro, as the
staging fronts do (neither changes a port trace); and the compute-engine control pins stand at the
middle of the north edge.

RTL b046b34 changed two rules of that change. Notices that start in a search
request's restart window are not limited, and after the window the request takes at most 704
notices until its commit, so a whole fault map of 1,024 notices at one per two cycles loses none and
every request still commits within 11,986 cycles of its first start (Castine-INJ interface, Path
recompute); the earlier limit of 256 notices from the first start lost 752 of such a map. The replay
age flops record every entry to READY, so stepping B's held pick no longer takes an engine whose
slot was retired in its entry cycle for the oldest. The testbench's `recompute` run checks the
whole map after INIT, 542 notices at one per four cycles, the first commit under a notice every
3,000 cycles and under one every two cycles; its `drain_reset` run, in the build with
`tb/inj_retry_checks.sv`, checks the loss registers after a power-up with set values; stepping B's
`guard` run checks the held cycle after such an entry. Each of these fails on the RTL before its
change. `make test` on that RTL and testbench (commit 451f185) passed lock, design, bench (15 of 15
items, every run identical to the model cycle for cycle), coverage (99.5% of lines, 98.9% of
branches) and mutants (27 of 30, survivors 18, 21 and 22; 100% of control mutants), and `make
test_b` passed stepping B's design (14 of 14) and bench (16 of 16) checks.

The current RTL replaces that notice limit with a budget that follows the cycles a request has
used. A notice waits for the commit only where taking it could make the request commit 12,000 or
more cycles after its first start, counted with the search at its worst length, and every request
commits within 11,999 cycles of its first start (Castine-INJ interface, Path recompute). Under the
limit of 704 a whole fault map sent 2,100 cycles after a first start, without restart, lost 304
notices. The `recompute` run now also sends such a map, which loses none and commits 6,390 cycles
after the first start, and 1,000 notices after a restart 1,600 cycles after the first start, of
which 49 are lost as the budget gives (280 under the limit of 704).

`route23` (run record route23) placed the current RTL from an empty folder: 149,476 cells at
synthesis, -58.0 ps at SS after placement repair (1,189 endpoints, against 13 in route22), -75.0 ps
with scan flops, -129.5 ps at the clock tree and -57.2 ps after global routing, with FF hold at
-20.8 ps on three scan inputs after the last legalization. Global routing took 2:03 on 8 threads,
detailed routing 1:54 on 12 (20 iterations to no violation, 48.9 GB with swap in use), the ECO
stage 17 minutes (1,590 Vt swaps, -130.6 to -95.0 ps at SS, TNS -17.7 to -1.68 ns) and the finish
6 minutes, to a GDS of 326 MB. The routed database reads 38 ps worse than the global route
(route22: 64 to 72 ps).

`route22` is the layout of the previous RTL (run record route22), built from an empty folder:
148,745 cells at synthesis, -25.0 ps at SS after placement repair, -133.7 ps at the clock tree,
-109.0 ps after global routing's two repairs (route20: -161.1 ps), detailed routing clean after 17
iterations (1:24 on 12 threads, 48.5 GB), the ECO stage's 1,472 Vt swaps, which change no wire
(-180.6 to -173.4 ps at SS and TNS -19.8 to -2.9 ns on the flow's extraction), and the finish to
GDS. The routed database reads 64 to 72 ps worse than the global route. Its worst paths run from
the slots' record selects to the ack match (`u_retry.match_fields`), and about 81 ps of the worst
one is clock skew (launch at 448.5 ps, capture at 367.3 ps). The grant loop reads -58.4 ps at
`u_grant.grant_class[0]` on the flow's final SPEF.

`signoff run --record --only` on route22 (every check but design, bench, coverage and mutants, which
judge the RTL and testbench and passed on this RTL and testbench in `make test` and in a whole run stopped on the first finished database, run record route22):
passed size, structure, equiv, rtl, gatesim, grid, parasitics, drc, corners, power; open (failed, with a pending row) electrical, slack; failed without a pending row none; N/A antenna (the kit has no antenna rules). The checks crossings, placement, macros, routing, ir, lvs, clocks, sdc, constrained, exceptions had not reported when this was recorded, after 104 minutes of the run, so they are not passed.

Against the figures stated before the port-defect change (route18's sign-off: -87.1 ps at SS,
grant loop -47.2 ps, setup at TT and hold at FF met, 45 slew pins), route22 is worse on setup at SS
(-173.4 ps), the grant loop (-58.4 ps) and slew (157 pins), and adds a hold miss at SS of 0.5 ps;
setup at TT and hold at FF are met as they were. The port-defect repairs are therefore not yet laid
out at or above the earlier figures.

Stepping B exists as patches in `eco/` with its bench, its sign-off configuration
(`signoff/castine_inj_b.toml`) and its ECO script. Its guard counts new grants while any slot
waits and, at 15, holds new heads while a class with replay work has credit; a held cycle looks
only at engines that were in READY in the cycle before, so every value that the guard selects
reads flops and early terms (Castine-INJ specification, Stepping B). Its design and bench checks
pass on the RTL of 82157bc (`make test_b`: 14 of 14 and 16 of 16 items), and the patch adds 4 flops
and about 122 gates to the grant unit (`make stepping_b_cells`). On route22's final database (run
record eco_b5, stepping B synthesized from the current RTL) the ECO adds 129 cells and moves none,
and `make stepping_b_equiv` proves 152 of 152 register points. After its global routing the patched
register inputs read -113.2 to -179.3 ps at SS (worst `u_grant.grant_replay`, -38.3 ps on the base),
80 to 180 ps worse than the base. Stepping B has not been detailed-routed, finished or signed off on
route22: its routing needs the memory of a whole routing pass.

RTL freeze was declared at commit 249b33a (step 13). Measured at its floorplan: cells 18,449 um2,
macros 17,939 um2; at 48% utilization and 2:1, rounded up to the 2.16 um grid, the core is
393.12 x 196.56 um (77,272 um2, 47.1% at the floorplan) and the die 397.44 x 200.88 um, now held by
the floorplan as the frozen outline; `STAGE_DEPTH` is 2. Since then the RTL changed for reasons that
reports, reviews and failing tests gave, each recorded with its commit: the router-link outputs are
masked by registered copies of the valid instead of the core reset's copy (route11's output miss,
408dc48), the configuration words reach the core only through toggle-qualified mirrors (the CREDIT
crossing's admitted fault, 408dc48), a resync distance drops and reports heads that design review M8
showed would be lost silently (53c4c07), the set select is copied per bank (route18's worst paths,
b035ff0), the nine port defects above (19b29e5), the second port-defect change with the lookup's
and replay engines' restructuring (82157bc), and the notice budget and age flops above (b046b34).

Rows whose commit is 53c4c07 or earlier measure the RTL before the port-defect change.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| link throughput, four classes | 1 flit per cycle | 1.0000 | testbench `workload` | 61170c6 |
| idle head latency | at most 6 cycles | 5 | testbench `latency` | 61170c6 |
| full recompute | under 12,000 cycles | 4,423 fault-free in the testbench; bound 8,529 without notices, 11,999 from a request's first start to its commit under any notices (interface, Path recompute) | testbench, all runs | 7ea5cde |
| testbench against the model | identical port traces | 15 of 15 items, eleven runs in 68 s (against 40 s); again 15 of 15 with the set B lookup case | sign-off bench check, `make test` | 82157bc, 477ff38 |
| equivalence and RTL check | RTL and netlists agree | both pass on route22 (final netlist against the synthesized one and against the RTL, with scan_en and test_mode at 0) | sign-off equiv and rtl checks, `route22` | 82157bc, flow c810514 |
| mutants | at least 26 of 30 and 14 of 20 control | 27 of 30, survivors 18, 21 and 22; 20 of 20 control (a survivor in the lookup's set B refusal term after the lookup change got a testbench case, which kills it) | sign-off mutants check | 477ff38 |
| gate-level bench | passes on both netlists | 22 of 22 items (synthesized and final netlists of `route22`) | sign-off gatesim check | 82157bc, flow c810514 |
| coverage | 90% of lines and branches | 99.5% of lines, 98.9% of branches by the design's own bench | sign-off coverage check, `make test` | 82157bc |
| no control output unknown after each reset | none unknown | fails: Icarus Verilog 13 does not compile the lookup's arrival loop of 82157bc (24 elaboration errors), so the check has not run on the current RTL; none unknown at 249b33a (three resets) | `make four_state` | 451f185, 249b33a |
| core clock at SS, 0.63 V, 100 C, OCV, placed | within about 50 ps of 1.0 ns | WNS -348 ps, TNS -568 ns, no setup repair | `place14` | 61170c6 |
| same, with setup repair at placement | within about 50 ps of 1.0 ns | WNS -16 ps, TNS -0.14 ns (-144 ps and -110 ns before repair); -33.5 ps and -4.0 ns with scan flops | `place18` | f3e6425, flow b2b0e74 |
| same, step 13, after setup repair at placement and at global routing | within about 50 ps of 1.0 ns | -47.5 ps and -12.4 ns placed, -69.2 ps with scan flops, -133.2 ps at the clock tree, -67.7 ps and -48.3 ns at global routing | `place21` | 249b33a, flow 2d6176f |
| core clock at SS, placed, current RTL | within about 50 ps of 1.0 ns | -25.0 ps and -0.085 ns after placement repair (13 endpoints); route21 without the replay engines' flags: -103.8 ps placed, -177.5 ps at the clock tree | `route22`, `route21` | 82157bc, 2eb0ead |
| core clock at SS, extracted | 1.0 ns, WNS >= 0 | WNS -95.0 ps, 100 of 49,150 endpoints (1.79 ns in all), worst `u_retry.slot_failed[102]` to `u_retry.resync_hit_q[0]`; route22 (previous RTL): -173.4 ps over 162 endpoints | `route23` sign-off | b046b34, flow c810514 |
| hold at FF | >= 0 | not met: -14.3 ps at FF over 4 endpoints and -3.3 ps at TT over 1, all scan inputs of `u_retry.g_engine[2].held_flit`, both modes (route22: met at FF, -0.5 ps at SS) | `route23` sign-off | b046b34, flow c810514 |
| grant loop | closes in one cycle | not met, -58.4 ps at `u_grant.grant_class[0]`, -48.5 ps at `grant_class[1]`, -23.0 ps at `grant_replay` and -24.6 ps at `grant_valid` on the final SPEF (route18: -47.2 ps) | `route22` | 82157bc, flow c810514 |
| cells | about 146,000 planned (corrected from 48,000), at most 292,000 | 148,745 (synthesis), 169,306 instances in the final database without taps and fill (23 macros among them) | `route22` | 82157bc |
| SLVT share | at most 28% of cells | 9.0% of the routed database (15,265 of 169,283 cells) | `route22` floorplan check | 82157bc, flow c810514 |
| outline | 2:1, 48% starting utilization; die 79,000 to 80,500 um2, frozen | core 393.12 x 196.56 um, die 397.44 x 200.88 um; 47.4% at the floorplan, 53.8% routed; the project's floorplan check passes on the routed database | `route22` floorplan check | 82157bc |
| scan chains | by location, one clock domain each | 15 chains of 1,521 or 1,522 on `clk`, one of 58 on `apb_pclk`; the shift simulation flushed all 16 on route23's final netlist with no bit wrong | `route23` | b046b34 |
| clock tree | built, skew measured | register clock pins 401.6 to 478.7 ps at SS (mean 431.5), 220.0 to 269.0 ps at FF; macros 386.4 to 426.7 ps at SS; extracted (`make clock_report`); sign-off's clock items: not reported in route22's run when this was recorded (route20: all pass) | `route22` | 82157bc, flow c810514 |
| global routing | no overflow | none in any of the stage's three routings | `route23` | b046b34 |
| detailed routing | no violation | none after 20 iterations (1:54 on 12 threads, 48.9 GB) | `route23` | b046b34 |
| GDS | from the final database | streamed, 326 MB | `route23` | b046b34, flow c810514 |
| DRC | no class of error beyond a stock block's | passes | `route23` sign-off | b046b34, flow c810514 |
| LVS | every pin on its net | passes (7 of 7 items) | `route23` sign-off | b046b34, flow c810514 |
| static IR drop, power | 3% per rail | IR check passes: VDD 1.92%, VSS 1.81% (static, fed over the 73 M6 pin shapes of each rail); power check passes | `route23` sign-off | b046b34, flow c810514 |

The design is flat, so there is no hierarchy to time flat. Sign-off figures of route22 come from the
console report of its `signoff run --record --only` (run record route22), those of earlier runs from
their records; placed figures from `scripts/timing_families.tcl` (run record place13) and the stage
reports of each run.

## Open items

- Timing: route23 signs off at -95.0 ps at SS over 100 of 49,150 endpoints (1.79 ns in all),
  worst from a slot's failed flag to the resync compare (`u_retry.slot_failed[102]` to
  `u_retry.resync_hit_q[0]`), against -87.1 ps on route18 (earlier RTL). Global routing ended at
  -57.2 ps, detailed routing read -130.6 ps on the extraction, and the ECO stage's 1,590 Vt swaps
  brought it to -95.0 ps. The grant loop was not measured on route23's final SPEF (route22: -58.4 ps,
  route18: -47.2 ps). The ECO stage's full round (electrical repair, delayed capture clocks, hold
  buffers and a routing pass, `FLOW_ECO_EDITS=all`) has not completed on any database: route17's
  attempt stopped at DRT-1231 in the router's incremental mode, route18's (flow of e08d116) on a
  clock gate in its capture-clock step (fixed since), and it was not run on route20, route22 or
  route23.
- The clock tree took 54.5 ps of setup at SS from the scan stage's slack in route23 (route22: 84.4
  ps). On the extracted tree the register clock pins lie at 401.2 to 479.2 ps at SS (spread 78.0
  ps) and the macros at 382.9 to 417.7 ps, so some registers are clocked well after the macros whose
  data they capture. The tree's structure was not changed.
- A core reset finds its first cycle with a flop of the recompute unit that has no reset, so the
  first core reset after power-up can leave NOTICES_LOST and NOTICE_LOST at their power-up values;
  INIT, which software must issue after power-up, clears both. The `drain_reset` run of the build
  with the bound checks (`tb/inj_retry_checks.sv`) sets that flop and both registers at power-up and
  checks that they read 0 after INIT; the design's own bench starts from zeros and cannot show it.
- Notices are taken without loss at up to one per two cycles while the running search request's
  notice budget allows them to start: up to 1,735 after a first start without restart, and after a
  restart k cycles after the first start up to (3,470 - k) / 2, at least 711. A stream that holds
  the map longer fills the 16-entry FIFO until the commit, and the notices that find it full are
  lost and counted in NOTICES_LOST (in the `recompute` run, one notice every two cycles from cycle
  40 after a core reset until the commit loses 2,058 of 3,858). A periodic status broadcast on the
  `an_` stream would do the same.
- The testbench's exact model of the search (`compute_routes`, which gives each search's length)
  was written with the new search RTL. The reachability rule of the search is checked
  independently (`compute_reach`, a search over tile and direction states), and every head's route
  is walked through the fault map.
- Stepping B's held cycles are slower than the figures first stated for them, a miss against
  those figures. The interface once gave a replayed head of a class with credit and no new packet
  in progress at most 7 cycles from the later of the first held cycle and the cycle in which its
  slot is set waiting, and the body flits that end a class's new packet one per cycle with
  `STAGE_DEPTH` 2. Stepping B now meets 8 cycles and grants such body flits every other cycle,
  because a held cycle looks only at engines that were in READY in the cycle before and at body
  flits that were their class's front then (Castine-INJ specification, Stepping B). The earlier
  rule took its held values from the replay pick, the lookup's arbitration and the round-robin
  order, 19 to 24 gate levels deep, and the ECO's copy of them left the patched grant registers at
  -380 ps after global routing on route20's database (run record eco_b4). The guard's requirement,
  the next grant to the oldest waiting retransmission once 15 new grants have passed, still holds.
- Stepping B: no check at the ports fails when the guard holds a cycle while every class with
  replay work lacks credit; the guard run only reports such a case as not reached. The base
  `retry` run passes under stepping B, but its check on class 0 slots 8 and 40 depends on where
  earlier sections leave the slot pointers, and failed under a first version of the guard for that
  reason alone.
- Electrical: 77 pins over the 0.32 ns slew limit at SS in route23's sign-off (20 at TT, 18 at
  FF), worst 0.5564 ns on `place33071/A` and 0.5282 ns on `u_link_tx.crc_flit[241]/D`, against 45
  on route18. Global routing's repair keeps a 20% slew margin and the ECO stage, which makes Vt swaps
  only, does not repair slew.
- Hold at FF misses by 14.3 ps on four scan inputs of `u_retry.g_engine[2].held_flit` in route23's
  sign-off (worst from `u_retry.g_engine[3].held_flit[195]`), and at TT by 3.3 ps on one. Global
  routing's hold repair had passed them before its last legalization and routing, and the swap-only
  ECO stage does not repair hold.
- Stepping B: the ECO on route23 (run record eco_b6: 129 cells, none moved, 152 of 152 register
  points proven) leaves its patched register inputs 20 to 48 ps worse than the base after global
  routing (worst `u_retry.g_engine[0].granted`, -96.5 ps), as on route20 (20 to 37 ps); on route22
  the loss was 80 to 180 ps, and its reason was not traced. Stepping B has not been
  detailed-routed, finished or signed off on route23. Its select is still chosen from random
  patterns, and its equality with the old input where the select is low is shown only by the
  equivalence run for the registers it lists. The guard run's armed-guard replayed heads reach the
  link 15 cycles after their nack, at the check's limit of 15.
- `make four_state` fails on the current RTL: Icarus Verilog 13 rejects the lookup's arrival loop
  (`rtl/inj_lookup.sv`, `set_a_open[b][ce_tc]` in an `always_comb` loop over `b`, since 82157bc)
  with 24 elaboration errors, so no control output has been checked for unknowns after reset since
  249b33a. The RTL compiles in Verilator and Yosys, and sign-off's gatesim and rtl checks pass.
- The formal harnesses for mutants 18, 21 and 22 (`make mutant_proofs`, run record mutant_proofs)
  prove six of nine unit tasks; the retry, recompute and falling-edge link tasks were undecided at
  20 minutes in their last versions, so no mutant is proved and none has a test. Each harness fails
  on its visible change (`make mutant_proofs_bad`, nine of nine).
- The integration notes' timing figures (clock latencies, port budgets' slack) are still
  `route17`'s; their pin, supply-pin and macro tables agree with route20's final database, apart
  from the compute-engine control pins, which route22's floorplan moved to the middle of their group
  (stated there), and their scan chain lengths are route20's (route22: 15 chains of 1,521 or 1,522
  flops on `clk`, one of 58 on `apb_pclk`).
- Step 12's replay engines check an abandonment against their own destination, which must equal
  their slot's while the slot stays live. A bound check (`tb/inj_retry_checks.sv`) asserts it in every
  cycle of the coverage check's runs, and it failed on a forced destination. It cannot run in the
  design's own bench, which sign-off keeps free of hierarchical references, nor on the flat netlist
  of the mutants check.
- Step 11 computes each slot's fields for both outcomes of the late window compare. The bench's
  retry run now drives, in each class, a nack whose replay trigger meets a timeout tick at TIMEOUT 1
  on the slot granted in the cycle before, and checks the replay at the ports (4 of 4). It fails on
  the failed-flag select of that copy mutated by hand and passes on the RTL. The other fields of the
  copy (waiting, retry count, list, age) were not mutated that way, and no run abandons such a slot.
- Protocol: RESYNC_LOST is set by an abandonment that finds the resync list full, or by sync
  packets abandoned until the sequence would leave the receiver's window, after which the port drops
  every head to that destination until a core reset. Either way the registers give software no
  command to resynchronise the destination (Castine-INJ interface, Retry).
- The testbench's runs took 95 s in all in `make test` at 451f185 (49 s in the `route11` sign-off
  run), against the 40 s that sign-off asks for.
- The configuration words (TILE, CREDIT, TIMEOUT, RETRY) now reach the core only through loads
  qualified by the synchronized write toggle, into core-side mirrors that cycle 0 reads (408dc48).
  The bench's `credit_reset` run writes CREDIT at eleven offsets around cycle 0 and checks that every
  class loads one whole word; no run makes a TILE, TIMEOUT or RETRY toggle change fall in cycle 0.
  The crossings check passes on `route17`'s layout of this RTL.
- `make signoff` as one command has not been run from a clean checkout. `route22` ran its stages
  with make in one build folder over two sessions (global routing was run again after the first
  session ended in it), with the ECO stage's first run redone after its faults were fixed, and ran
  the clock report, floorplan check and a `signoff run --record --only` by hand; the scan shift
  simulation and four-state check were not run on it. `make signoff` also builds and signs stepping
  B, whose routing and sign-off have not run on a database of the current RTL.
- The testbench's runs and the per-stage time of a whole rebuild make one `make signoff` of both
  steppings longer than a working session. `route22` from an empty folder: synthesis 4 minutes,
  global placement 38, detailed placement 9, scan 5, clock tree 15, global routing 81, detailed
  routing 84 (48.5 GB, with swap in use), ECO stage 9 (Vt swaps only), finish 4; the sign-off
  checks on the database took about more than 104 minutes, and a whole sign-off run about 2.5 hours
  on route18.

## Use

| command | what it does |
|---|---|
| `make test` | sign-off's lock, design, bench, mutants and coverage checks (the test command CI runs) |
| `make ci` | `make test`, the flow through global placement with the floorplan check, and `signoff run --early` |
| `make place` | synthesis, floorplan, power grid, global and detailed placement in `build/flow/main` |
| `make picture` | the placement picture |
| `make model` | the Murphi models of the retry protocol and pipeline (outside CI) |
| `make four_state` | the four-state reset check in Icarus |
| `make final` | scan, clock tree, routing, the ECO stage and finish after `make place`; the ECO stage makes Vt swaps only, which change no wire (`FLOW_ECO_EDITS=all` adds electrical, capture-clock and hold repair and a routing pass, which has not completed on any database); `FLOW_ECO=0` finishes from the detailed route |
| `make signoff` | both steppings to GDS (stepping B by its ECO on the base's routed database), the whole `signoff run --record` on each, the scan shift simulation, clock report and four-state check of each, and stepping B's macro-place check |
| `make views` | the hand-off views of the base (`make stepping_b_views` for stepping B) |
| `make test_b` | stepping B's design and bench checks on the patched copy |
| `make mutant_proofs` | the formal harnesses for the surviving mutants (`make mutant_proofs_bad` on visible changes) |

`build/` may be a link to a cache folder; every result is rebuilt from the committed files.

## Documents

| document | contents |
|---|---|
| `doc/interface.rst` | ports, formats, cycle behaviour, registers: the reference for verification |
| `doc/specification.rst` | units, pipeline, memories, clocks, resets, test, size, floorplan, power |
| `doc/integration.rst` | pins, clocks, resets, port budgets, power pins and macros for placing the block in the tile, and the firmware rules |
| `doc/design_review.rst` | review cases with their fixes and covering runs |
| `doc/restructuring.rst` | grant-loop restructuring steps with their slack |
| `runs/runs.rst` | run table and run records |
| `model/murphi/README.rst` | what the Murphi models check and leave out |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` is
signed off. It also needs Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout with
its Python module, and rumur (Debian package) for the Murphi models, with the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.
