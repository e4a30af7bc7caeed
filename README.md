# Castine-INJ

Castine-INJ is the source-routed mesh injection port of one tile of a 32 x 32 wafer-scale inference
array. It takes 256-bit flits from the tile's compute engine, looks up a source route for each
packet, and sends one flit per cycle on the tile router's injection link with an end-to-end CRC-32.
It keeps every packet until its destination acknowledges it, replays in order on a nack or a
timeout, and recomputes the route to all 1,024 tiles by breadth-first search when the fabric reports
a link fault. A 512-bit weight-stream bus passes through it with two register stages. The block is
one flat level, `castine_inj`, in ASAP7 at 1.0 GHz with 23 SRAM macros.

![Layout of run route20](runs/route20_layout.png)

Macros are brown, cell density is in three shades of blue, the weight-stream register columns are
green and the grant cells red (final database of run `route20`, RTL of commit 19b29e5). The
weight-stream band runs between the two macro rows.

## Status

The design is not signed off, and the current RTL has not been routed.

Commit 19b29e5 changed the RTL, the reference model, the documents and the testbench for nine
defects seen at the ports: the drain stops acceptance at packet boundaries and IDLE waits for the
staging, the resync list is kept through a core reset, an abandonment also retires a head granted
to its destination in the same cycle, a notice to a tile that the running search has read
restarts the search and RETRY resets to 7, each path-table bank serves waiting lookups by round
robin, stepping B's guard counts from the moment a slot waits, the search is breadth-first by
segment count (every tile with a route of at most seven segments is reached), the status snapshot
is not reset by the core reset, and notices lost in a core reset's later cycles are counted.

The current RTL adds to that: a search request allows restarts only in the 2,048 cycles after its
first start and takes at most 256 notices until its commit, so it commits within 11,087 cycles
whatever the notices (Castine-INJ interface, Path recompute); INIT clears NOTICES_LOST and
NOTICE_LOST, so neither keeps a power-up value; the lookup forms its arrival claim from flops ahead
of the `ce_tc` select, and the replay engines take their epoch and valid flags from compares made
at each path-table macro, as the staging fronts do (neither changes a port trace); and the
compute-engine control pins stand at the middle of the north edge. The testbench's `recompute` run
checks the first commit under a notice every 3,000 cycles and under one every two cycles, and its
`drain_reset` run, in the build with `tb/inj_retry_checks.sv`, the loss registers after a power-up
with set values; both fail on the RTL before the change. Every base run passes (bench and model
identical cycle for cycle).

Layouts of the current RTL's parts (run record route21): `trial21` (the lookup and pin change
alone) reached -8.5 ps at SS after placement repair. `route21` (also the recompute change) came
out at -103.8 ps placed and -177.5 ps at the clock tree, its worst paths from the west-end path
table through the replay engines' epoch compare into the retry unit's slot state, and was stopped
during global routing's setup repair. The engines' per-macro flags are the change made for those
paths. `route22`, the layout of the current RTL (run record route22), reached -25.0 ps at SS after
placement repair with 13 failing endpoints (the ack match of the slot sequence numbers), the path
tables' paths into the slot state down to -0.4 ps, then -133.7 ps at the clock tree (route18:
-132.2 ps, route20: -100.2 ps); its global routing was running when this was written, and it has
not been routed or signed off.

The last routed layout is `route20`, of the RTL of 19b29e5 (run record route20): 148,756 cells,
-3.1 ps at SS after placement repair, -100.2 ps at the clock tree, detailed routing clean after 17
iterations, finished without the ECO stage. A whole `signoff run --record` from 0b80281 on it had
not ended when that work was recorded (the routing check and those after it had not reported).
Passed: size, design, bench, equiv, coverage, gatesim, rtl, crossings, mutants, DRC, LVS, grid,
power, parasitics, corners, exceptions, constrained, SDC, placement, IR (VDD 1.92%, VSS 1.81%) and
macros. Open: setup at SS, -136.9 ps over 1,024 of 49,122 endpoints (21.93 ns), worst from
`ce_tc[1]` to `u_table_b2`'s address; setup at TT, -15.2 ps on 2 endpoints; hold at FF, -2.5 ps on
`wsi_data[158]`; slew, 166 pins over 0.32 ns at SS (clock-gate copies' test-mode SE pins).

Stepping B exists as patches in `eco/` with its bench, its sign-off configuration
(`signoff/castine_inj_b.toml`) and its ECO script. Its guard counts new grants while any slot
waits and, at 15, holds new heads while a class with replay work has credit; a held cycle looks
only at engines that were in READY in the cycle before, so every value that the guard selects
reads flops and early terms (Castine-INJ specification, Stepping B). Its design and bench checks
pass on the RTL of 82157bc (`make test_b`: 14 of 14 and 16 of 16 items), and the patch adds 4 flops
and about 122 gates to the grant unit (`make stepping_b_cells`). The ECO script builds each value
under the guard's select from the net that stepping B keeps for it, reusing database nets only where
their structural function matches or Yosys proves them equal. On route20's final database (run
record eco_b4, stepping B synthesized from route20's RTL) it adds 164 cells and moves none, `make
stepping_b_equiv`'s recipe proves 152 of 152 register points, and the ECO's worst register input
reads -105.3 ps at SS after global routing (-72.9 ps on the base). Stepping B has not been
detailed-routed, finished or signed off on any database of the current RTL.

RTL freeze was declared at commit 249b33a (step 13). Measured at its floorplan: cells 18,449 um2,
macros 17,939 um2; at 48% utilization and 2:1, rounded up to the 2.16 um grid, the core is
393.12 x 196.56 um (77,272 um2, 47.1% at the floorplan) and the die 397.44 x 200.88 um, now held by
the floorplan as the frozen outline; `STAGE_DEPTH` is 2. Since then the RTL changed for reasons that
reports, reviews and failing tests gave, each recorded with its commit: the router-link outputs are
masked by registered copies of the valid instead of the core reset's copy (route11's output miss,
408dc48), the configuration words reach the core only through toggle-qualified mirrors (the CREDIT
crossing's admitted fault, 408dc48), a resync distance drops and reports heads that design review M8
showed would be lost silently (53c4c07), the set select is copied per bank (route18's worst paths,
b035ff0), the nine port defects above (19b29e5), and the second port-defect change with the lookup's
and replay engines' restructuring (82157bc).

Rows whose commit is 53c4c07 or earlier measure the RTL before the port-defect change.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| link throughput, four classes | 1 flit per cycle | 1.0000 | testbench `workload` | 61170c6 |
| idle head latency | at most 6 cycles | 5 | testbench `latency` | 61170c6 |
| full recompute | under 12,000 cycles | 4,423 fault-free in the testbench; bound 8,529 without notices, 11,087 from a request to its commit under any notices (interface, Path recompute) | testbench, all runs | 82157bc |
| testbench against the model | identical port traces | 15 of 15 items, eleven runs in 68 s (against 40 s); again 15 of 15 with the set B lookup case | sign-off bench check, `make test` | 82157bc, 477ff38 |
| equivalence and RTL check | RTL and netlists agree | both pass; 10 of 72,085 RTL-check points rest on 20,000 random cycles | sign-off equiv and rtl checks, `route11` | 249b33a |
| mutants | at least 26 of 30 and 14 of 20 control | 27 of 30, survivors 18, 21 and 22; 20 of 20 control (a survivor in the lookup's set B refusal term after the lookup change got a testbench case, which kills it) | sign-off mutants check | 477ff38 |
| gate-level bench | passes on both netlists | 16 of 16 items (synthesized and final netlists of `route11`) | sign-off gatesim check | 249b33a |
| coverage | 90% of lines and branches | 99.5% of lines, 98.9% of branches by the design's own bench | sign-off coverage check, `make test` | 82157bc |
| no control output unknown after each reset | none unknown | none unknown (three resets) | `make four_state` | 249b33a |
| core clock at SS, 0.63 V, 100 C, OCV, placed | within about 50 ps of 1.0 ns | WNS -348 ps, TNS -568 ns, no setup repair | `place14` | 61170c6 |
| same, with setup repair at placement | within about 50 ps of 1.0 ns | WNS -16 ps, TNS -0.14 ns (-144 ps and -110 ns before repair); -33.5 ps and -4.0 ns with scan flops | `place18` | f3e6425, flow b2b0e74 |
| same, step 13, after setup repair at placement and at global routing | within about 50 ps of 1.0 ns | -47.5 ps and -12.4 ns placed, -69.2 ps with scan flops, -133.2 ps at the clock tree, -67.7 ps and -48.3 ns at global routing | `place21` | 249b33a, flow 2d6176f |
| core clock at SS, placed, current RTL | within about 50 ps of 1.0 ns | -25.0 ps and -0.085 ns after placement repair (13 endpoints); route21 without the replay engines' flags: -103.8 ps placed, -177.5 ps at the clock tree | `route22`, `route21` | 82157bc, 2eb0ead |
| core clock at SS, extracted | 1.0 ns, WNS >= 0 | WNS -136.9 ps, 1,024 of 49,122 endpoints (21.93 ns in all), worst at path-table addresses; -151.0 ps on the flow's extraction (route18's sign-off: -87.1 ps, 1,949 endpoints) | `route20` sign-off | 19b29e5 |
| hold at FF | >= 0 | not met: -2.5 ps on one input path in sign-off; +5.6 ps on the flow's extraction (route18's sign-off: +3.6 ps) | `route20` sign-off | 19b29e5 |
| grant loop | closes in one cycle | not met, -82.4 ps at `u_grant.grant_class[0]`, -65.8 ps at `grant_replay` and -50.0 ps at `grant_valid` on the final SPEF (route18: -47.2 and -37.6 ps) | `route20` | 19b29e5 |
| cells | about 146,000 planned (corrected from 48,000), at most 292,000 | 148,756 (synthesis), 168,430 instances in the final netlist (no taps or fill, 23 macros) | `route20` | 19b29e5 |
| SLVT share | at most 28% of cells | 8.4% of the routed database (14,129 of 168,407 cells) | `route20` floorplan check | 19b29e5 |
| outline | 2:1, 48% starting utilization; die 79,000 to 80,500 um2, frozen | core 393.12 x 196.56 um, die 397.44 x 200.88 um; 47.4% at the floorplan, 53.7% routed; the project's floorplan check passes on the routed database | `route20` floorplan check | 19b29e5 |
| scan chains | by location, one clock domain each | 15 chains of 1,519 or 1,520 on `clk`, one of 58 on `apb_pclk`; shift simulation on the final netlist passes (`make scan_shift`, 16 chains, no bit wrong) | `route20` | 19b29e5 |
| clock tree | built, skew measured | register clock pins 393.2 to 472.5 ps at SS (mean 426.6), 213.9 to 260.1 ps at FF; macros 382.2 to 416.3 ps at SS; extracted (`make clock_report`); sign-off's clock items all pass | `route20` | 19b29e5 |
| global routing | no overflow | none in any of the stage's three routings | `route20` | 19b29e5 |
| detailed routing | no violation | none after 17 iterations (2:01:00 on 12 threads, 48.9 GB), no antenna violation | `route20` | 19b29e5 |
| GDS | from the final database | streamed, 324 MB | `route20` | 19b29e5 |
| DRC | no class of error beyond a stock block's | passes (168 of 840 windows drawn) | `route20` sign-off | 19b29e5 |
| LVS | every pin on its net | passes | `route20` sign-off | 19b29e5 |
| static IR drop, power | 3% per rail | VDD 1.92%, VSS 1.81% (from the run's IR logs), power check passes (its figure not read here; route18: 176.4 mW on the workload at TT) | `route20` sign-off | 19b29e5 |

The design is flat, so there is no hierarchy to time flat. Sign-off figures come from the console report of
the whole run on `route11` (run record route11, where it says why its report.json is gone); placed figures from `scripts/timing_families.tcl`
(run record place13) and the stage reports of each run.

## Open items

- Timing: no layout of the current RTL has reached routing. route21 (run record route21) missed
  by -103.8 ps after placement repair and -177.5 ps at the clock tree, against route20's -3.1 and
  -100.2 ps, with its worst paths from `u_table_a0` through the replay engines into the slot state;
  the trial of the lookup change alone reached -8.5 ps placed, so the placement result swings by
  about 100 ps between netlists that differ by a few dozen cells. The paths from `ce_tc` into the
  east path tables still read -70 to -78 ps placed in route21 (the port's wire to its first buffer,
  96 ps, and the tables' address muxes placed 230 um from their pins). On route20 (previous RTL)
  sign-off read -136.9 ps at SS, then the link's CRC slices (-102 ps), the retry unit's resync
  compare and engine state (-97 ps) and the staging grant release (-93 ps). The ECO stage (Vt swaps,
  delayed capture clocks, hold buffers, then a full routing pass) has not completed with its routing
  on any database: route17's attempt stopped at DRT-1231 in the router's incremental mode, route18's
  on a clock gate in its capture-clock step (fixed since), and on route20 it was not run.
- The clock tree clocks the path tables late against the registers that their data reaches
  (route21 at the clock tree: `u_table_a0` at 446.7 ps, `u_retry.slot_retry[436]` at 352.1 ps on the
  placement estimate), which took 95 ps of route21's worst path; the tree's macro feed was not
  changed.
- A core reset finds its first cycle with a flop of the recompute unit that has no reset, so the
  first core reset after power-up can leave NOTICES_LOST and NOTICE_LOST at their power-up values;
  INIT, which software must issue after power-up, clears both. The `drain_reset` run of the build
  with the bound checks (`tb/inj_retry_checks.sv`) sets that flop and both registers at power-up and
  checks that they read 0 after INIT; the design's own bench starts from zeros and cannot show it.
- Under a sustained stream of fault notices, a search request takes 256 of them and the rest wait
  in the 16-entry FIFO until its commit, so a stream faster than one notice per search length loses
  notices and sets NOTICE_LOST (one notice every two cycles from cycle 300 to 16,300 lost 6,960 of
  them in a directed run). A periodic status broadcast on the `an_` stream would do the same.
- The testbench's exact model of the search (`compute_routes`, which gives each search's length)
  was written with the new search RTL. The reachability rule of the search is checked
  independently (`compute_reach`, a search over tile and direction states), and every head's route
  is walked through the fault map.
- Stepping B: no check at the ports fails when the guard holds a cycle while every class with
  replay work lacks credit; the guard run only reports such a case as not reached. The base
  `retry` run passes under stepping B, but its check on class 0 slots 8 and 40 depends on where
  earlier sections leave the slot pointers, and failed under a first version of the guard for that
  reason alone.
- Electrical: 166 pins over the 0.32 ns slew limit at SS on route20, of the previous RTL (82 at TT, 78 at FF, both
  modes), worst 0.4445 ns on `u_retry.g_slot[209].u_late_gate.u_cell_1/SE`: the test-mode SE pins
  of the clock-gate copies, as on route18 (45 pins there). The ECO stage's electrical repair with
  margins has not completed with its routing on any database.
- Hold at FF misses by 2.5 ps in route20's sign-off (previous RTL) on one input path (`wsi_data[158]` to
  `u_ws_pipe.stage1_data[158]`), in both modes; the flow's own extraction read +5.6 ps.
- Stepping B: the ECO with the registered held picks has run only on route20's database, with
  stepping B synthesized from route20's RTL (run record eco_b4: 164 cells, 152 of 152 register points
  proven, detailed routing left out). Its select is still chosen from random patterns, and its
  equality with the old input where the select is low is shown only by the equivalence run for the
  registers it lists. The guard run's armed-guard replayed heads now reach the link 15 cycles after
  their nack, at the check's limit of 15.
- The formal harnesses for mutants 18, 21 and 22 (`make mutant_proofs`, run record mutant_proofs)
  prove six of nine unit tasks; the retry, recompute and falling-edge link tasks were undecided at
  20 minutes in their last versions, so no mutant is proved and none has a test. Each harness fails
  on its visible change (`make mutant_proofs_bad`, nine of nine).
- The integration notes' timing figures (clock latencies, port budgets' slack) are still
  `route17`'s; their pin, supply-pin and macro tables agree with route20's final database, apart
  from the compute-engine control pins, which route22's floorplan moved to the middle of their group
  (stated there), and their scan chain lengths are route20's.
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
- The testbench's runs took 49 s in the `route11` sign-off run and 57 to 66 s under the load of
  placement runs, against the 40 s that sign-off asks for.
- The configuration words (TILE, CREDIT, TIMEOUT, RETRY) now reach the core only through loads
  qualified by the synchronized write toggle, into core-side mirrors that cycle 0 reads (408dc48).
  The bench's `credit_reset` run writes CREDIT at eleven offsets around cycle 0 and checks that every
  class loads one whole word; no run makes a TILE, TIMEOUT or RETRY toggle change fall in cycle 0.
  The crossings check passes on `route17`'s layout of this RTL.
- `make signoff` as one command has not been run from a clean checkout. `route20` ran its stages
  with make in one build folder (synthesis to detailed placement in one session, the rest in the
  next), finished with `make final FLOW_ECO=0`, and ran the scan shift simulation, clock report and
  the whole `signoff run --record` by hand. The committed flow runs the ECO stage by default, which
  no run has completed, and `make signoff` also builds and signs stepping B.
- The testbench's runs and the per-stage time of a whole rebuild make one `make signoff` of both
  steppings longer than a working session. `route20` from an empty folder: synthesis 6 minutes,
  power grid 5, global placement 51, detailed placement 17, scan 5, clock tree 16, global routing
  113, detailed routing 121 (48.9 GB, with up to 12 GB of swap), finish 7; the ECO stage routes
  the whole design again (about as long as detailed routing), and a whole sign-off run took about
  2.5 hours on route18.

## Use

| command | what it does |
|---|---|
| `make test` | sign-off's lock, design, bench, mutants and coverage checks (the test command CI runs) |
| `make ci` | `make test`, the flow through global placement with the floorplan check, and `signoff run --early` |
| `make place` | synthesis, floorplan, power grid, global and detailed placement in `build/flow/main` |
| `make picture` | the placement picture |
| `make model` | the Murphi models of the retry protocol and pipeline (outside CI) |
| `make four_state` | the four-state reset check in Icarus |
| `make final` | scan, clock tree, routing, the ECO stage and finish after `make place`; `FLOW_ECO=0` finishes from the detailed route |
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
