# Castine-INJ

Castine-INJ is the source-routed mesh injection port of one tile of a 32 x 32 wafer-scale inference
array. It takes 256-bit flits from the tile's compute engine, looks up a source route for each
packet, and sends one flit per cycle on the tile router's injection link with an end-to-end CRC-32.
It keeps every packet until its destination acknowledges it, replays in order on a nack or a
timeout, and recomputes the route to all 1,024 tiles by breadth-first search when the fabric reports
a link fault. A 512-bit weight-stream bus passes through it with two register stages. The block is
one flat level, `castine_inj`, in ASAP7 at 1.0 GHz with 23 SRAM macros.

![Layout of run route18](runs/route18_layout.png)

Macros are brown, cell density is in three shades of blue, the weight-stream register columns are
green and the grant cells red (final database of run `route18`, RTL of commit 53c4c07, before the
port-defect change below). The weight-stream band runs between the two macro rows.

## Status

The design is not signed off, and the current RTL has no routed database. Commit 19b29e5 changed
the RTL, the reference model, the documents and the testbench for nine defects seen at the ports:
the drain now stops acceptance at packet boundaries and IDLE waits for the staging, the resync list
is kept through a core reset, an abandonment also retires a head granted to its destination in the
same cycle, a notice to a tile that the running search has read restarts the search and RETRY resets
to 7, each path-table bank serves waiting lookups by round robin, stepping B's guard counts from the
moment a slot waits, the search is breadth-first by segment count (every tile with a route of at
most seven segments is reached; at most 8,529 cycles), the status snapshot is not reset by the core
reset, and notices lost in a core reset's later cycles are counted. Each defect has a testbench
section that fails on the RTL before the change and passes after it (the new run `drain_reset`, and
sections in `retry`, `recompute` and `review`; stepping B's in its `guard` run). Commit b035ff0 before
it gave each path-table bank its own copy of the set select, which took the placed setup miss from
-35.5 to -21.6 ps on the previous RTL (run record place23).

The current RTL was laid out from an empty folder as far as global routing (run record route19). Run
`route19`, on 19b29e5 without its last search fix (a select in front of the search queue's head),
has 149,487 cells at synthesis and misses setup at SS by 28.0 ps after placement repair (5
endpoints; route18: -35.5 ps and 2.34 ns), -54.7 ps with scan flops and -92.4 ps at the clock tree;
at global routing, with no overflow in the first pass, setup repair took the miss from -139.1 ps
over 2,076 endpoints to -57.1 ps over 41 (0.88 ns), worst at a path-table macro's address, which the
new round robin of the lookup now drives (run record route19; route18: -38.7 ps and 8.54 ns). Its
hold repair and second routing were still running at this commit. Run `route20` repeats it on
19b29e5 itself and reached global placement. Detailed routing, the ECO stage, the finish and
sign-off of the current RTL have not been run.

The latest whole `signoff run`, recorded in `runs/signoff.csv`, is of the previous RTL: it ran in both
modes on the final database and GDS of run `route18` (RTL of commit 53c4c07, flow at e08d116, run
from commit 22ef465), finished from the detailed route without an ECO. It ended in `SIGNOFF FAIL`
after 2 hours 27 minutes: 25 checks pass, among them every function and logic check, routing, DRC,
LVS, placement, grid, the static drop (1.92% on VDD and 1.81% on VSS against 3%), power (176.4 mW on
the workload at TT), crossings, SDC and goals. Setup (-87.1 ps, 1,949 endpoints) and slew (45 pins)
stayed open under their pending rows, and the clocks check failed on one staging register's leaf
(54 ps from the mean, 64 ps of slew at TT), also under a pending row. These rows stand until the
current RTL is laid out and signed off, and their figures are route18's.

Stepping B exists as patches in `eco/` with its bench, its sign-off configuration
(`signoff/castine_inj_b.toml`, with the [frozen] table against the base's final database and the
ECO size goal) and its ECO script. Its guard counts new grants while any slot waits and, at 15, holds new heads while a class with
replay work has credit (Castine-INJ interface, Stepping B); its bench passes 16 of 16 items (`make
test_b` at 19b29e5), and its patch adds 4 flops and 108 gates to the grant unit against the limit
of 300. Stepping B has not been routed, finished or signed
off on any database of the current RTL; its earlier ECO attempts on route17 and route18 are in run
records eco_b2 and eco_b3.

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
| core clock at SS, extracted | 1.0 ns, WNS >= 0 | WNS -87.1 ps, 1,949 of 49,330 endpoints (47.87 ns in all); outputs met (route17: -86.1 ps, 1,065 endpoints) | `route18` sign-off | 53c4c07, flow e08d116 |
| hold at FF | >= 0 | met, +3.6 ps (sign-off), +1.1 ps on the flow's extraction | `route18` sign-off | 53c4c07, flow e08d116 |
| grant loop | closes in one cycle | not met, -47.2 ps at `u_grant.grant_replay` and -37.6 ps at `grant_class`, routed and extracted | `route18` | 53c4c07, flow e08d116 |
| cells | about 146,000 planned (corrected from 48,000), at most 292,000 | 146,395 (synthesis), 153,722 placed, 172,932 routed before fill | `place21`, `route11` | 249b33a, flow 2d6176f |
| SLVT share | at most 28% of cells | 6.7% of the routed database (11,543 of 172,932) | `route11` floorplan check | 249b33a, flow 2d6176f |
| outline | 2:1, 48% starting utilization; die 79,000 to 80,500 um2, frozen | core 393.12 x 196.56 um, die 397.44 x 200.88 um; 47.1% at the floorplan, 53.6% routed | `route11` floorplan check | 249b33a, flow 2d6176f |
| scan chains | by location, one clock domain each | 15 chains of 1,526 or 1,527 on `clk`, one of 58 on `apb_pclk`; shift simulation on the final netlist passes | `route17` | 53c4c07, flow be7867f |
| clock tree | built, skew measured | register clock pins 403.6 to 467.6 ps at SS, 219.4 to 256.8 ps at FF; macros 386.9 to 425.7 ps at SS; extracted (`scripts/clock_report.tcl`); sign-off clocks check passes | `route17` | 53c4c07, flow be7867f |
| global routing | no overflow | none in both routings of the stage (after 9 and 4 congestion iterations) | `place21` | 249b33a, flow 2d6176f |
| detailed routing | no violation | none after 17 iterations (1:09:51 on 12 threads); sign-off routing check passes | `route18` sign-off | 53c4c07, flow e08d116 |
| GDS | from the final database | streamed, 316 MB | `route17` | 53c4c07, flow be7867f |
| DRC | no class of error beyond a stock block's | passes | `route18` sign-off | 53c4c07, flow e08d116 |
| LVS | every pin on its net | passes | `route18` sign-off | 53c4c07, flow e08d116 |
| static IR drop, power | 3% per rail | VDD 1.92%, VSS 1.81% (route17: 3.28% and 3.19%); 176.4 mW on the workload at TT | `route18` sign-off | 53c4c07, flow e08d116 |

The design is flat, so there is no hierarchy to time flat. Sign-off figures come from the console report of
the whole run on `route11` (run record route11, where it says why its report.json is gone); placed figures from `scripts/timing_families.tcl`
(run record place13) and the stage reports of each run.

## Open items

- The current RTL has not been routed or signed off. Global routing of route19 is the furthest stage (run record route19). The stepping B ECO, its
  sign-off and the views wait for a routed base database of this RTL.
- A core reset finds its first cycle with a flop of the recompute unit, which clears NOTICES_LOST
  and NOTICE_LOST. If that flop and the reset synchronizer all power up in the reset state, the
  first reset after power-up does not clear them, so they keep their power-up values until a later
  reset (about 1 in 16 random starts). The testbench starts from zeros and the four-state check is
  not affected; a gate-level run with random initial values can show it.
- The testbench's exact model of the search (`compute_routes`, which gives each search's length)
  was written with the new search RTL. The reachability rule of the search is checked
  independently (`compute_reach`, a search over tile and direction states), and every head's route
  is walked through the fault map.
- Stepping B: no check at the ports fails when the guard holds a cycle while every class with
  replay work lacks credit; the guard run only reports such a case as not reached. The base
  `retry` run passes under stepping B, but its check on class 0 slots 8 and 40 depends on where
  earlier sections leave the slot pointers, and failed under a first version of the guard for that
  reason alone.
- The items below are of run `route18`, the previous RTL (53c4c07), and stand until the current RTL
  is signed off.
- Setup: -87.1 ps at SS on `route18` (1,949 endpoints, 47.87 ns; route17: -86.1 ps, 1,065
  endpoints). The two largest families, the retry unit's slot state, start at
  `u_lookup.active_set_read`, the A/B set select of every lookup header, whose buffer tree crosses
  the die; the select is now registered once for each bank (b035ff0), which took the placed miss
  on that RTL from -35.5 to -21.6 ps (run record place23). The ECO stage (Vt swaps, delayed capture clocks, hold buffers, then a full reroute) has
  not completed with its routing on any database: route17's attempt stopped at DRT-1231 in the
  router's incremental mode, route18's on a clock gate in the capture-clock step (fixed). Before
  routing, Vt swaps reach -40.8 ps on route18.
- Electrical: 45 pins over the 0.32 ns slew limit and 1 over the capacitance limit at SS on
  `route18` (25 and none on route17), mostly the test-mode SE pins of clock-gate copies; the ECO
  stage repairs with slew and capacitance margins, not yet through a routed result.
- Clocks: on `route18` 2 of 5,201 port registers are more than 50 ps from the mean arrival (54.0
  ps) and 2 clock pins have 64.1 ps of slew at TT, both at the staging register
  `g_stage[0].u_stage.g_entry[2].data[153]`; route17's tree from the same scripts passed.
- Hold is met in sign-off by only 3.6 ps (`route18`).
- Stepping B: on route17 the ECO patched each changed register input with one gate (93 cells added,
  none moved), but the first grant rule read -133.6 ps at global routing (run record eco_b3). On
  route18's final database the ECO's own check on fresh patterns stopped it, because random patterns
  set the guard's select too rarely to tell the values under it apart (run record eco_b3). The guard
  rule has changed since (it counts while any slot waits); its synthesis adds 112 cells to the grant
  unit and a one-gate output per class to the retry unit, and the ECO script has not been run on it.
- The formal harnesses for mutants 18, 21 and 22 (`make mutant_proofs`, run record mutant_proofs)
  prove six of nine unit tasks; the retry, recompute and falling-edge link tasks were undecided at
  20 minutes in their last versions, so no mutant is proved and none has a test. Each harness fails
  on its visible change (`make mutant_proofs_bad`, nine of nine).
- The integration notes' scan chain lengths are still `route12`'s; pins, supply pins and macros
  were read from `route17` (`scripts/integration_tables.tcl`).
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
- `make signoff` as one command has not been run from a clean checkout. `route17` ran detailed
  routing with `make final` on route16's global route (its stages up to global routing come from
  route14 and route16 in the same folder), then `make final FLOW_ECO=0` after the ECO stage was
  stopped, and the views, scan shift simulation, clock report, four-state check and the whole
  `signoff run --record` by hand. The committed flow now runs the rewritten ECO stage by default,
  which no run has completed, and `make signoff` also builds and signs stepping B.
- The testbench's runs and the per-stage time of a whole rebuild make one `make signoff` of both
  steppings longer than a working session. `route18` from an empty folder, beside other work:
  synthesis 3 minutes, power grid 2, global placement 40, detailed placement 19, scan 3, clock
  tree 11, global routing 86 (47 in route16), detailed routing 70 (48.4 GB), finish 4; the ECO
  stage routes the whole design again (about as long as detailed routing), and each whole sign-off
  run takes about 2 hours.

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
