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

The design is not signed off. Commit 19b29e5 changed the RTL, the reference model, the documents
and the testbench for nine defects seen at the ports: the drain now stops acceptance at packet
boundaries and IDLE waits for the staging, the resync list is kept through a core reset, an
abandonment also retires a head granted to its destination in the same cycle, a notice to a tile
that the running search has read restarts the search and RETRY resets to 7, each path-table bank
serves waiting lookups by round robin, stepping B's guard counts from the moment a slot waits, the
search is breadth-first by segment count (every tile with a route of at most seven segments is
reached; at most 8,529 cycles), the status snapshot is not reset by the core reset, and notices
lost in a core reset's later cycles are counted. Each defect has a testbench section that fails on
the RTL before the change and passes after it (the new run `drain_reset`, and sections in `retry`,
`recompute` and `review`; stepping B's in its `guard` run).

That RTL is laid out as run `route20` (run record route20), from an empty build folder with the
flow of 19b29e5: 148,756 cells at synthesis, -3.1 ps at SS after placement repair, -100.2 ps at the
clock tree, no overflow in any global routing, and detailed routing clean after 17 iterations (0
violations, 0 antenna violations). It was finished from the detailed route without the ECO stage
(`make final FLOW_ECO=0`): the flow's extraction reads -151.0 ps at SS (TNS -23.41 ns) and +5.6 ps of
hold at FF. The worst paths run from the input `ce_tc` through the lookup's new per-bank round
robin to the address pins of the path tables at the east end of the upper macro row (-151 ps),
then through the link's CRC (-102 ps) and the retry unit's resync and engine state (-97 ps); these
are the causes for the next closure step.

A whole `signoff run --record` on route20's final database and GDS ran from commit 0b80281
(its console; the run had not ended when this commit was made, so its verdict and its lines in
`runs/signoff.csv` are not in it, and the routing check and those after it had not reported). Passed: size, design, bench (15 of 15), equiv, coverage,
gatesim (22 of 22), rtl, crossings, mutants, DRC (168 of 840 windows drawn), LVS (metal traced to
the cells' pins; the kit has no device deck), grid, power, parasitics, corners, exceptions,
constrained, SDC, placement, IR (VDD 1.92%, VSS 1.81%) and macros. Open under their pending rows: setup at SS, -136.9 ps over 1,024 of
49,122 endpoints (21.93 ns), worst from `ce_tc[1]` to `u_table_b2`'s address; setup at TT, -15.2 ps
on 2 endpoints; hold at FF, -2.5 ps on one weight-stream input (`wsi_data[158]`); and slew, 166
pins over 0.32 ns at SS (worst 0.4445 ns on a clock-gate copy's test-mode SE pin). The clocks check
passed every clock item and failed only on its pending row, left from route18 and now removed.

Stepping B exists as patches in `eco/` with its bench, its sign-off configuration
(`signoff/castine_inj_b.toml`, with the [frozen] table against the base's final database and the
ECO size goal) and its ECO script. Its guard counts new grants while any slot waits and, at 15,
holds new heads while a class with replay work has credit (Castine-INJ interface, Stepping B); its
bench passes 16 of 16 items (`make test_b` at 0b80281). On route20's final database the ECO of that
patch adds 229 cells and moves none, but reads -380.1 ps at SS after global routing, at
`u_grant.grant_class[0]`, because its held picks read the arbiter's late replay pick (run record
route20). The held picks now read flops and early terms only, and the patch adds 4 flops
and 122 gates to the grant unit against the limit of 300; no ECO has been run with it. Stepping B
has not been detailed-routed, finished or signed off on any database of the current RTL.

RTL freeze was declared at commit 249b33a (step 13). Measured at its floorplan: cells 18,449 um2,
macros 17,939 um2; at 48% utilization and 2:1, rounded up to the 2.16 um grid, the core is
393.12 x 196.56 um (77,272 um2, 47.1% at the floorplan) and the die 397.44 x 200.88 um, now held by
the floorplan as the frozen outline; `STAGE_DEPTH` is 2. Since then the RTL changed for reasons that
reports, reviews and failing tests gave, each recorded with its commit: the router-link outputs are
masked by registered copies of the valid instead of the core reset's copy (route11's output miss,
408dc48), the configuration words reach the core only through toggle-qualified mirrors (the CREDIT
crossing's admitted fault, 408dc48), a resync distance drops and reports heads that design review M8
showed would be lost silently (53c4c07), the set select is copied per bank (route18's worst paths,
b035ff0), and the nine port defects above (19b29e5).

Rows whose commit is 53c4c07 or earlier measure the RTL before the port-defect change.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| link throughput, four classes | 1 flit per cycle | 1.0000 | testbench `workload` | 61170c6 |
| idle head latency | at most 6 cycles | 5 | testbench `latency` | 61170c6 |
| full recompute | under 12,000 cycles | 4,423 fault-free in the testbench, 8,529 bound (interface, Path recompute) | testbench, all runs | 19b29e5 |
| testbench against the model | identical port traces | 15 of 15 items, eleven runs in 70 s (against 40 s) | sign-off bench check, `make test` | 19b29e5 |
| equivalence and RTL check | RTL and netlists agree | both pass; 10 of 72,085 RTL-check points rest on 20,000 random cycles | sign-off equiv and rtl checks, `route11` | 249b33a |
| mutants | at least 26 of 30 and 14 of 20 control | 27 of 30, survivors 18, 21 and 22; 20 of 20 control | sign-off mutants check, `make test` | 19b29e5 |
| gate-level bench | passes on both netlists | 16 of 16 items (synthesized and final netlists of `route11`) | sign-off gatesim check | 249b33a |
| coverage | 90% of lines and branches | 99.50% of lines (1,386 of 1,393), 98.90% of branches (632 of 639) | sign-off coverage check, `make test` | 19b29e5 |
| no control output unknown after each reset | none unknown | none unknown (three resets) | `make four_state` | 249b33a |
| core clock at SS, 0.63 V, 100 C, OCV, placed | within about 50 ps of 1.0 ns | WNS -348 ps, TNS -568 ns, no setup repair | `place14` | 61170c6 |
| same, with setup repair at placement | within about 50 ps of 1.0 ns | WNS -16 ps, TNS -0.14 ns (-144 ps and -110 ns before repair); -33.5 ps and -4.0 ns with scan flops | `place18` | f3e6425, flow b2b0e74 |
| same, step 13, after setup repair at placement and at global routing | within about 50 ps of 1.0 ns | -47.5 ps and -12.4 ns placed, -69.2 ps with scan flops, -133.2 ps at the clock tree, -67.7 ps and -48.3 ns at global routing | `place21` | 249b33a, flow 2d6176f |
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

- Setup at SS on `route20` (current RTL): -151.0 ps and 23.41 ns on the flow's extraction (run
  record route20). The worst paths start at the input `ce_tc` (400 ps budget) and pass the lookup's
  new per-bank round robin, which decides from the arriving class whether the head takes its bank,
  to the address pins of `u_table_b2` and `u_table_b3` at the east end of the upper macro row: 11
  gates, then a 216 um wire of 200 ps. A later clock on those tables is no cure, since the paths out
  of them have 0.8 ps or less. The next families are the link's CRC slices (-102 ps), the retry
  unit's resync compare and engine state (-97 ps) and the staging grant release (-93 ps). The ECO
  stage (Vt swaps, delayed capture clocks, hold buffers, then a full routing pass) has not completed
  with its routing on any database: route17's attempt stopped at DRT-1231 in the router's
  incremental mode, route18's on a clock gate in its capture-clock step (fixed since), and on
  route20 it was not run, because it needs the memory of a routing pass and about two hours more.
- A core reset finds its first cycle with a flop of the recompute unit, which clears NOTICES_LOST
  and NOTICE_LOST. If that flop and the reset synchronizer all power up in the reset state, the
  first reset after power-up does not clear them, so they keep their power-up values until a later
  reset (about 1 in 16 random starts). The testbench starts from zeros, except in the `drain_reset`
  run of its build with the bound checks (`tb/inj_retry_checks.sv`), which sets that flop and both
  registers at power-up and fails on this. The four-state check is not affected.
- The testbench's exact model of the search (`compute_routes`, which gives each search's length)
  was written with the new search RTL. The reachability rule of the search is checked
  independently (`compute_reach`, a search over tile and direction states), and every head's route
  is walked through the fault map.
- Stepping B: no check at the ports fails when the guard holds a cycle while every class with
  replay work lacks credit; the guard run only reports such a case as not reached. The base
  `retry` run passes under stepping B, but its check on class 0 slots 8 and 40 depends on where
  earlier sections leave the slot pointers, and failed under a first version of the guard for that
  reason alone.
- Electrical: 166 pins over the 0.32 ns slew limit at SS on route20 (82 at TT, 78 at FF, both
  modes), worst 0.4445 ns on `u_retry.g_slot[209].u_late_gate.u_cell_1/SE`: the test-mode SE pins
  of the clock-gate copies, as on route18 (45 pins there). The ECO stage's electrical repair with
  margins has not completed with its routing on any database.
- Hold at FF misses by 2.5 ps in route20's sign-off on one input path (`wsi_data[158]` to
  `u_ws_pipe.stage1_data[158]`), in both modes; the flow's own extraction read +5.6 ps.
- Stepping B: on route20's final database its ECO adds 229 cells and moves none (limit 300): the
  guard's four count flops, one gate at each of 16 changed register inputs under the guard's
  select, a copy of `retransmit_waiting`'s cone, and the held picks built where the base has no net
  of their function. After global routing it reads -380.1 ps at SS (`u_grant.grant_class[0]`;
  `u_retry.g_engine[0..2].granted` -293 to -335 ps), because those held picks read the replay pick,
  which the lookup's arbitration reaches through the engines' next state. The patch now builds them
  from flops and early terms (Castine-INJ specification, Stepping B), and the ECO has not been run
  with it. The equivalence recipe of `make stepping_b_equiv`, run on route20's ECO, proves 138 of
  152 register points and leaves 14 of the 16 inputs patched under the guard's select unproven, so
  that ECO is not shown equal to stepping B's RTL: its values under the select were chosen on 489
  random patterns, partly through nets matched by function within a support. `flow/eco_b.tcl` takes
  a value that is 0 on all of those patterns as the constant 0, and a held body pick is that rare
  whatever form the held picks have, so the script can still take 0 for the staging releases. Its
  detailed routing, finish and sign-off have not been run (run record route20). That ECO run named
  its added cells `u_grant._cell_N` through a reused script variable, fixed since.
- The formal harnesses for mutants 18, 21 and 22 (`make mutant_proofs`, run record mutant_proofs)
  prove six of nine unit tasks; the retry, recompute and falling-edge link tasks were undecided at
  20 minutes in their last versions, so no mutant is proved and none has a test. Each harness fails
  on its visible change (`make mutant_proofs_bad`, nine of nine).
- The integration notes' timing figures (clock latencies, port budgets' slack) are still
  `route17`'s; their pin, supply-pin and macro tables agree with route20's final database and
  their scan chain lengths are route20's.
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
