# Castine-INJ

Castine-INJ is the source-routed mesh injection port of one tile of a 32 x 32 wafer-scale inference
array. It takes 256-bit flits from the tile's compute engine, looks up a source route for each
packet, and sends one flit per cycle on the tile router's injection link with an end-to-end CRC-32.
It keeps every packet until its destination acknowledges it, replays in order on a nack or a
timeout, and recomputes the route to all 1,024 tiles by breadth-first search when the fabric reports
a link fault. A 512-bit weight-stream bus passes through it with two register stages. The block is
one flat level, `castine_inj`, in ASAP7 at 1.0 GHz with 23 SRAM macros.

![Layout of run route25](runs/route25_layout.png)

Macros are brown, cell density is in three shades of blue, the weight-stream register columns are
green and the grant cells red (final database of run `route25`, RTL of commit 7ea5cde). The
weight-stream band runs between the two macro rows.

## Status

The design is not signed off. The current RTL (commit 7ea5cde) was last laid out twice with the
same flow from an empty folder. Run `route24` (flow of d60776e) reached GDS and a sign-off run open
on slack (-44.6 ps at SS over 78 of 49,251 endpoints) and electrical (3 slew pins at SS); its
clocks, macros, routing, IR, SDC, constrained and exceptions checks never reported, and its
databases are gone from the machine. Run `route25` rebuilt the same RTL and flow because stepping
B needs the base's routed database: it repeated route24 to the tenth of a picosecond through the
clock tree and differed from global routing on (run record route25). route25 is the base's
database now, with its views written and all 16 scan chains flushed in the shift simulation. Its
whole `signoff run --record`, when this was written, passed lock, size, structure, design, equiv,
bench, placement, coverage, rtl, gatesim, grid, crossings, LVS, DRC, mutants, parasitics, corners
and macros (antenna and frozen N/A), and was open on slack and electrical: setup at SS misses by
46.1 ps over 137 of 49,251 endpoints (1.19 ns in all), while setup at TT and hold at every corner
pass, and 9 pins break the slew limit at SS (worst 0.3654 ns). Power, IR, clocks, routing,
SDC, constrained, exceptions, goals and record had not reported, so none of them is passed on
route25. Its grant loop reads -32.0 ps at `u_grant.grant_class` on the final SPEF
(`make grant_loop`). On setup at SS (1.5 ps), slew (9 pins against 3) and the grant loop (3.7 ps)
route25 misses the figures stated for route24.

Stepping B's ECO on route25's final database (run record eco_b8) added 151 cells, removed 6, moved
none and read -67.6 ps at SS after its global routing; its detailed routing stopped 26 minutes into
its first iteration with DRT-1231, no access point on a scan-enable pin of a register outside the
ECO's cones (`u_retry.g_slot[35].dest[7]/SE`), and make deleted the ECO's global-routing database.
The ECO removes and routes again only the wires of its own 291 nets. On route24 (run record eco_b7)
the same ECO was proven equal to stepping B's synthesized netlist on 152 of 152 register points;
the proof has not been run on route25's ECO. The flow now follows stepping B's detailed routing with
Vt swaps on the routed ECO database (`make stepping_b_vt`, the base's own ECO stage), which has not
yet run on any database.

The last finished layout of each stepping: the base is `route25` (RTL 7ea5cde, flow of commit
251e144, run record route25), which lacks a sign-off verdict until its power, IR, clocks,
routing, SDC, constrained and exceptions checks report, and misses slack and electrical. Stepping B
has no finished layout of any RTL: every ECO of it so far (run records eco_b1 to eco_b8) stopped at
or before its detailed routing, so no GDS of stepping B carries its guard or the two mends of its
patches.

`make test` on the current RTL (7ea5cde) and testbench (f47e3a6) passes lock, design, bench (15 of
15 items, every run identical to the model cycle for cycle, the runs taking 78 s), coverage (99.5%
of lines, 98.9% of branches) and mutants (27 of 30, survivors 18, 21 and 22; 100% of control
mutants), and `make test_b` passes stepping B's design (14 of 14) and bench (16 of 16) checks. The
testbench's `resets` run reads SEARCH_CYCLES after a drained core reset and after both resets
together, before the first commit (STATUS.ROUTES read after it still 0), and fails unless it reads
0; with the core reset value of the recompute unit's search length changed from 0 to 1 it fails
both reads, on the model comparison and on its own check, while every other run passes.

The current RTL bounds what fault notices can do to a path recompute by a notice budget that
follows the cycles a search request has used. A restart is allowed only in the 2,048 cycles after a
request's first start, and a notice waits for the commit only where taking it could make the
request commit 12,000 or more cycles after its first start, counted with the search at its worst
length, so every request commits within 11,999 cycles (Castine-INJ interface, Path recompute). The
testbench's `recompute` run checks a whole fault map after INIT, one sent 2,100 cycles after a
first start (304 notices lost under the earlier fixed limit of 704, none now), 1,000 notices after
a restart, 542 notices at one per four cycles, and the first commit under a notice every 3,000
cycles and under one every two cycles. The port defects that the RTL changes since 19b29e5 mend,
and the runs that show each, are given in design review rows P1 to P3 and B1 to B4
(Castine-INJ design review) and in the run records.

Against the figures stated before the port-defect repairs (route18's sign-off: -87.1 ps at SS,
grant loop -47.2 ps, setup at TT and hold at FF met, 45 slew pins), route24's sign-off is better on every one: -44.6 ps at SS,
setup at TT and hold at every corner met, and 3 slew pins, with a grant loop of -28.3 ps on the
flow's final SPEF. Stepping B has no layout to compare.

Stepping B exists as patches in `eco/` with its bench, its sign-off configuration
(`signoff/castine_inj_b.toml`) and its ECO script. Its guard counts new grants while any slot
waits and, at 15, holds new heads while a class with replay work has credit; a held cycle looks
only at engines that were in READY in the cycle before, so every value that the guard selects
reads flops and early terms (Castine-INJ specification, Stepping B). The patch adds 4 flops and
about 122 gates to the grant unit (`make stepping_b_cells`).

RTL freeze was declared at commit 249b33a (step 13). Measured at its floorplan: cells 18,449 um2,
macros 17,939 um2; at 48% utilization and 2:1, rounded up to the 2.16 um grid, the core is
393.12 x 196.56 um (77,272 um2, 47.1% at the floorplan) and the die 397.44 x 200.88 um, now held by
the floorplan as the frozen outline; `STAGE_DEPTH` is 2. Since then the RTL changed for reasons that
reports, reviews and failing tests gave, each recorded with its commit: the router-link outputs are
masked by registered copies of the valid instead of the core reset's copy (route11's output miss,
408dc48), the configuration words reach the core only through toggle-qualified mirrors (the CREDIT
crossing's admitted fault, 408dc48), a resync distance drops and reports heads that design review M8
showed would be lost silently (53c4c07), the set select is copied per bank (route18's worst paths,
b035ff0), nine port defects (19b29e5), the second port-defect change with the lookup's and replay
engines' restructuring (82157bc), the first notice budget and the replay age flops (b046b34), and
the notice budget that follows the cycles a request has used (7ea5cde).

Rows whose commit is 53c4c07 or earlier measure the RTL before the port-defect change.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| link throughput, four classes | 1 flit per cycle | 1.0000 | testbench `workload` | 61170c6 |
| idle head latency | at most 6 cycles | 5 | testbench `latency` | 61170c6 |
| full recompute | under 12,000 cycles | 4,423 fault-free in the testbench; bound 8,529 without notices, 11,999 from a request's first start to its commit under any notices (interface, Path recompute) | testbench, all runs | 7ea5cde |
| testbench against the model | identical port traces | 15 of 15 items, eleven runs in 78 s (against 40 s) | sign-off bench check, `make test` | 7ea5cde, testbench f47e3a6 |
| equivalence and RTL check | RTL and netlists agree | both pass on route24 (final netlist against the synthesized one and against the RTL, with scan_en and test_mode at 0) | sign-off equiv and rtl checks, `route24` | 7ea5cde, flow d60776e |
| mutants | at least 26 of 30 and 14 of 20 control | 27 of 30, survivors 18, 21 and 22; 100% of control mutants | sign-off mutants check, `make test` | 7ea5cde, testbench f47e3a6 |
| gate-level bench | passes on both netlists | 22 of 22 items (synthesized and final netlists of `route24`, testbench of 7ea5cde) | sign-off gatesim check | 7ea5cde, flow d60776e |
| coverage | 90% of lines and branches | 99.5% of lines, 98.9% of branches by the design's own bench | sign-off coverage check, `make test` | 7ea5cde, testbench f47e3a6 |
| no control output unknown after each reset | none unknown | fails: Icarus Verilog 13 does not compile the lookup's arrival loop of 82157bc (24 elaboration errors), so the check has not run on the current RTL; none unknown at 249b33a (three resets) | `make four_state` | 451f185, 249b33a |
| core clock at SS, 0.63 V, 100 C, OCV, placed | within about 50 ps of 1.0 ns | WNS -348 ps, TNS -568 ns, no setup repair | `place14` | 61170c6 |
| same, with setup repair at placement | within about 50 ps of 1.0 ns | WNS -16 ps, TNS -0.14 ns (-144 ps and -110 ns before repair); -33.5 ps and -4.0 ns with scan flops | `place18` | f3e6425, flow b2b0e74 |
| same, step 13, after setup repair at placement and at global routing | within about 50 ps of 1.0 ns | -47.5 ps and -12.4 ns placed, -69.2 ps with scan flops, -133.2 ps at the clock tree, -67.7 ps and -48.3 ns at global routing | `place21` | 249b33a, flow 2d6176f |
| core clock at SS, placed, current RTL | within about 50 ps of 1.0 ns | -1.3 ps and -0.002 ns after placement repair, -27.4 ps with scan flops, -105.2 ps at the clock tree, -67.5 ps after global routing | `route24` | 7ea5cde, flow d60776e |
| core clock at SS, extracted, current database | 1.0 ns, WNS >= 0 | not met: -46.1 ps over 137 of 49,251 endpoints (1.19 ns in all), worst `u_recompute.writer_valid` to `u_recompute.table_write_enable[0]`; setup at TT and hold at every corner met; 9 slew pins at SS (worst 0.3654 ns) | `route25` sign-off | 7ea5cde |
| grant loop, current database | closes in one cycle | not met, -32.0 ps at `u_grant.grant_class`, -13.6 ps at `grant_valid`, -7.4 ps at `grant_replay`, each from `ce_tc[1]`, on the flow's final SPEF | `route25`, `make grant_loop` | 7ea5cde |
| sign-off, current database | SIGNOFF PASS | not reached: 18 checks pass (lock, size, structure, design, equiv, bench, placement, coverage, rtl, gatesim, grid, crossings, LVS, DRC, mutants, parasitics, corners, macros), slack and electrical open, power, IR, clocks, routing, SDC, constrained, exceptions, goals and record not reported | `route25` sign-off | 7ea5cde |
| core clock at SS, extracted | 1.0 ns, WNS >= 0 | not met: WNS -44.6 ps, 78 of 49,251 endpoints (0.85 ns in all), worst `u_recompute.writer_valid` to `u_recompute.table_write_enable[0]`; setup at TT met (route23: -95.0 ps at SS) | `route24` sign-off | 7ea5cde, flow d60776e |
| hold at FF | >= 0 | met at FF, TT and SS, both modes (route23: -14.3 ps at FF) | `route24` sign-off | 7ea5cde, flow d60776e |
| grant loop | closes in one cycle | not met, -28.3 ps at `u_grant.grant_class`, -1.5 ps at `grant_valid`, +2.8 ps at `grant_replay`, each from the `ce_tc` inputs, on the flow's final SPEF (route22: -58.4 ps, route18: -47.2 ps) | `route24`, `make grant_loop` | 7ea5cde, flow d60776e |
| cells | about 146,000 planned (corrected from 48,000), at most 292,000 | 148,745 (synthesis), 169,306 instances in the final database without taps and fill (23 macros among them) | `route22` | 82157bc |
| SLVT share | at most 28% of cells | 9.0% of the routed database (15,265 of 169,283 cells) | `route22` floorplan check | 82157bc, flow c810514 |
| outline | 2:1, 48% starting utilization; die 79,000 to 80,500 um2, frozen | core 393.12 x 196.56 um, die 397.44 x 200.88 um; 47.4% at the floorplan, 53.8% routed; the project's floorplan check passes on the routed database | `route22` floorplan check | 82157bc |
| scan chains | by location, one clock domain each | 15 chains of 1,521 or 1,522 on `clk`, one of 58 on `apb_pclk`; the shift simulation flushed all 16 on route24's final netlist with no bit wrong | `route24` | 7ea5cde |
| clock tree | built, skew measured | register clock pins 410.7 to 488.6 ps at SS (mean 435.5), 224.2 to 260.5 ps at FF; macros 391.7 to 443.5 ps at SS; extracted (`make clock_report`); sign-off's clocks check had not reported | `route24` | 7ea5cde, flow d60776e |
| global routing | no overflow | none in any of the stage's five routings | `route24` | 7ea5cde |
| detailed routing | no violation | none after 18 iterations (1:19 on 12 threads, 48.9 GB) | `route24` | 7ea5cde |
| GDS | from the final database | streamed, 324 MB | `route24` | 7ea5cde, flow d60776e |
| DRC | no class of error beyond a stock block's | passes | `route24` sign-off | 7ea5cde, flow d60776e |
| LVS | every pin on its net | passes (7 of 7 items) | `route24` sign-off | 7ea5cde, flow d60776e |
| static IR drop, power | 3% per rail | IR check passes: VDD 1.92%, VSS 1.81% (static, fed over the 73 M6 pin shapes of each rail); power check passes | `route23` sign-off | b046b34, flow c810514 |

The design is flat, so there is no hierarchy to time flat. Sign-off figures of route22 come from the
console report of its `signoff run --record --only` (run record route22), those of earlier runs from
their records; placed figures from `scripts/timing_families.tcl` (run record place13) and the stage
reports of each run.

## Open items

- Timing, current database: route25 signs off at -46.1 ps at SS over 137 endpoints (1.19 ns in
  all), 1.5 ps worse than route24, on the same worst path; its grant loop reads -32.0 ps.
  The rebuild repeated route24 through the clock tree; global routing came out differently
  (-40.5 ps against -67.5 ps), detailed routing read -82.0 ps, and 1,176 Vt swaps left -46.1 ps.
  Global routing is the first stage that does not repeat at a fixed thread count here.
- Timing, route24 (databases gone): signed off at -44.6 ps at SS over 78 of 49,251 endpoints (0.85 ns in all), with
  setup at TT and hold at every corner met, worst from the recompute unit's `writer_valid` to its table write
  enable, through a 43-load buffer whose wire takes 125 ps, launched about 59 ps later on the clock
  tree than it is captured. The grant loop reads -28.3 ps at `u_grant.grant_class` from the `ce_tc`
  inputs. Global routing ended at -67.5 ps, detailed routing read -95.8 ps on the extraction, and
  the ECO stage's 1,031 Vt swaps brought it to -44.6 ps. The ECO stage's full round (electrical
  repair, delayed capture clocks, hold buffers and a routing pass, `FLOW_ECO_EDITS=all`) has not
  completed on any database: route17's attempt stopped at DRT-1231 in the router's incremental
  mode, route18's (flow of e08d116) on a clock gate in its capture-clock step (fixed since), and it
  was not run on route20 or later.
- On route24's extracted tree the register clock pins lie at 410.7 to 488.6 ps at SS (spread 77.9
  ps) and the macros at 391.7 to 443.5 ps, so some registers are clocked well after the registers
  and macros whose data they capture. The tree's structure was not changed.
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
- Electrical, current database: route25's sign-off finds 9 pins over the slew limit at SS in both
  modes (worst 0.3654 ns on `place35602/A`, then `u_retry.g_engine[0].held_flit[182]/D` at 0.3503
  ns) against route24's 3, a miss against route24's stated figure; TT passes.
- Electrical, route24: 3 pins over the 0.32 ns slew limit at SS in route24's sign-off, both modes (worst
  0.3647 ns on `u_retry.g_engine[2].held_flit[93]/D`, then `place37290/A` at 0.3304 ns), and 1 at
  TT (route23: 77 at SS). Global routing now repairs slew with a 30% margin after each
  setup repair and on its final routes, and the ECO stage, which makes Vt swaps only, does not
  repair slew.
- Stepping B: the ECO's detailed routing on route25 stopped with DRT-1231 on a scan-enable pin
  outside its nets (run record eco_b8). `signoff help closing` (ECOs) gives the remedy
  for this error, removing the wires of the nets that the router names and routing again; the ECO
  script does not do that yet.
- Stepping B: the ECO on route24 (run record eco_b7: 151 cells added, 6 removed, none moved)
  leaves its patched register inputs 20 to 39 ps worse than the base after global routing (worst
  `u_grant.grant_class[1]`, -61.8 ps), as on route23 (20 to 48 ps); 152 of 152 register points
  are proven. Stepping B has no finished layout: its detailed routing on route24 was stopped in
  its first iteration (run record eco_b7). Its select is still chosen from random patterns, and
  its equality with the old input where the select is low is shown only by the equivalence run for
  the registers it lists. The guard run's armed-guard replayed heads reach the link 15 cycles after
  their nack, at the check's limit of 15.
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
- The testbench's runs took 75 s in all in `make test` at 7ea5cde, against the 40 s that sign-off
  asks for.
- The configuration words (TILE, CREDIT, TIMEOUT, RETRY) now reach the core only through loads
  qualified by the synchronized write toggle, into core-side mirrors that cycle 0 reads (408dc48).
  The bench's `credit_reset` run writes CREDIT at eleven offsets around cycle 0 and checks that every
  class loads one whole word; no run makes a TILE, TIMEOUT or RETRY toggle change fall in cycle 0.
  The crossings check passes on `route17`'s layout of this RTL.
- `make signoff` as one command has not been run from a clean checkout. `route25`, like `route24`, ran the base's
  stages with one `make final` from an empty build folder, then the clock report, grant loop, scan
  shift simulation and a `signoff run --record --only` by hand; the four-state check was not run
  on it (it does not compile the current RTL). `make signoff` also builds and signs stepping B,
  whose routing has not run to its end on any base database.
- The per-stage time of a whole rebuild makes one `make signoff` of both steppings longer than a
  working session. `route25` from an empty folder on 12 threads: synthesis 4 minutes, global
  placement 40, detailed placement 7, scan 3, clock tree 11, global routing 125, detailed routing 90
  (48.9 GB, with swap in use), ECO stage 16 (Vt swaps only), finish 6; a whole sign-off run took
  about 2.5 hours on route18.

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
| `make stepping_b_final` | stepping B's ECO on the base's final database with its routing, Vt swaps on the routed ECO database (`make stepping_b_vt`), and the finish |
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
