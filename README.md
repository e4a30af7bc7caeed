# Castine-INJ

Castine-INJ is the source-routed mesh injection port of one tile of a 32 x 32 wafer-scale inference
array. It takes 256-bit flits from the tile's compute engine, looks up a source route for each
packet, and sends one flit per cycle on the tile router's injection link with an end-to-end CRC-32.
It keeps every packet until its destination acknowledges it, replays in order on a nack or a
timeout, and recomputes the route to all 1,024 tiles by breadth-first search when the fabric reports
a link fault. A 512-bit weight-stream bus passes through it with two register stages. The block is
one flat level, `castine_inj`, in ASAP7 at 1.0 GHz with 23 SRAM macros.

![Layout of run route5](runs/route5_layout.png)

Macros are brown, cell density is in three shades of blue, the weight-stream register columns are
green and the grant cells red (final database of run `route5`, RTL of commit f6246aa).

## Status

The design is not signed off. The whole `signoff run` was started once, in both modes, on the
final database and GDS of run `route5`, which `make` built from an empty build folder. It was
stopped after 1 hour 48 minutes at the end of the working session, before its routing, macros,
power, IR, constrained and exceptions checks had reported, so it gave no verdict. Every check that
failed stands in `signoff/pending` with its figure. The RTL, the
cycle-accurate model and the self-checking testbench are complete at full size, and the function
checks pass in that run: the bench against the model, the bench on the synthesized and final
netlists from random and all-ones starts, coverage, mutants, equivalence and the RTL check. The
layout does not close: setup misses 1.0 GHz by 663 ps at SS with no setup repair, hold misses by
62 ps at FF, detailed routing stopped after two iterations with 18,257 violations, so DRC and LVS
(964 shorts) fail. RTL freeze has not been declared, because the timing still calls for RTL
changes.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| link throughput, four classes | 1 flit per cycle | 1.0000 | testbench `workload` | 586bbbf |
| idle head latency | at most 6 cycles | 5 | testbench `latency` | 586bbbf |
| full recompute | under 12,000 cycles | 4,354 to 4,866 in the testbench, 6,402 bound | testbench, all runs | 586bbbf |
| testbench against the model | identical port traces | 12 of 12 items pass, 43 s under load | `route5` sign-off | 247a2ab |
| gate-level bench | passes on both netlists | 16 of 16 items, random and all-ones starts | `route5` sign-off | 247a2ab |
| coverage | 90% of lines and branches | passes (3 of 3 items) | `route5` sign-off | 247a2ab |
| mutants | at least 26 of 30 and 14 of 20 control | 47 of 50 caught, survivors 18, 21 and 22 | `route5` sign-off | 247a2ab |
| no control output unknown after each reset | none unknown | none unknown (three resets) | `make four_state` | 247a2ab |
| core clock at SS, 0.63 V, 100 C, OCV | 1.0 ns, WNS >= 0 | WNS -663 ps, 9,789 of 46,670 endpoints, extracted, no setup repair | `route5` sign-off | f6246aa |
| hold at FF | >= 0 | -62.2 ps, 654 endpoints, extracted | `route5` sign-off | f6246aa |
| grant loop | closes in one cycle | -195 ps between grant registers, -372 ps into the loop | `place11` | f6246aa |
| cells | about 48,000 | 142,062 (synthesis) | `route5` | f6246aa |
| SLVT share | at most 28% of cells | 3.9% (globally routed database) | `route5` | b7d89e8 |
| outline | 2:1, 48% starting utilization | 388.80 x 194.40 um core, 55.6% after repair | `route5` | b7d89e8 |
| scan chains | by location, one clock domain each | 15 chains of 1,473 or 1,474 on `clk`, one of 58 on `apb_pclk`; shift simulation passes | `route5` | b7d89e8 |
| clock tree | built, skew measured | register clock pins 417 to 538 ps at SS, 223 to 298 ps at FF, extracted | `route5` | b7d89e8 |
| global routing | no overflow | none, after 17 congestion iterations | `route5` | b7d89e8 |
| detailed routing | no violation | 18,257 after two iterations (79,313 after the first) | `route5` | b7d89e8 |
| GDS | from the final database | streamed, 349 MB, with the routing violations | `route5` | b7d89e8 |
| DRC | no class of error beyond a stock block's | 14 rules broken that stock blocks keep (160 of 800 windows) | `route5` sign-off | b7d89e8 |
| LVS | every pin on its net | 964 shorts, among them VDD to VSS | `route5` sign-off | b7d89e8 |
| static IR drop, power | 3% per rail | not reported: the run was stopped first | `route5` sign-off | b7d89e8 |

The design is flat, so there is no hierarchy to time flat. Figures of the `route5` sign-off come
from the stopped `signoff run` of the working tree at commit 247a2ab (run record route5).

## Open items

- Timing: -663 ps at SS on extracted parasitics, with no setup repair in any stage. The worst
  endpoints are the retry unit's slot state, from the sequence-table read through the replay-window
  compare; shortening them needs a specification change (a slot joins a trigger's chain from its
  second cycle, or the sequence number is assigned a cycle earlier), worth about 350 to 450 ps by
  logic-only timing. The grant loop is at -195 ps and -372 ps into it at placement, and the grant
  cells sit in two groups (run record place11, Grant-loop restructuring). Outputs miss by 289 ps
  from the core reset's second synchronizer stage to `rt_crc`.
- Hold: -62 ps at FF after extraction. Hold repair at the clock tree reached -24.2 ps on placement
  estimates, and no later stage repairs hold; an ECO stage on the routed database is not written yet.
- Routing: detailed routing needs about 49 GB and went into swap; it was stopped after two
  iterations. One free site beside every cell did not reduce the M2 end-of-line keep-outs (run
  record route5). DRC and LVS fail on the router's remaining violations.
- Parasitics: the 512 `wso_data` nets lose their parasitics in sign-off's timing, because the
  weight-stream stage-2 flops carry the port names (`wso_data[128]` is a flop and a net), so the
  SPEF's internal nodes `wso_data[128]:18` read as pins of the flop. Renaming those flops in
  synthesis is the fix; it is not made yet.
- Electrical: 1,365 pins over the slew limit at SS, the worst on the weight-stream stage-1 inputs
  (0.92 ns), and one capacitance miss.
- Crossings: the shift-mode entry for the bypassed resets matches nothing on the scanned netlist,
  where sign-off does not search shift mode; it was added after a trial on the unscanned netlist
  and fails as unused.
- Size: 142,062 cells against about 48,000 planned; `STAGE_DEPTH` moves it by 4% per step
  (Synthesis at each staging depth) and stays at 2.
- Mutants 18, 21 and 22 survive (a path-table enable, a clock-gate inversion, the reset term of the
  core start); they were judged not visible at the ports in zero-delay RTL simulation, which is
  reasoning, not a test.
- Protocol: back-to-back abandoned sync packets can leave a destination unsynchronised, and after
  RESYNC_LOST the registers give software no command to resynchronise a destination
  (Castine-INJ interface, Retry; Design review, M8).
- The testbench's runs take 43 s together under the load of a routing run, over the 40 s that
  sign-off asks for; no run on an idle machine has been recorded.
- CREDIT is listed as a static crossing, taken on its reason and not verified.
- Sign-off not reached: the routing, macros, grid, power, IR, constrained and exceptions checks of
  the whole run (stopped); the clocks check fails on one port register 81 ps from the mean arrival,
  and the sdc check on scan-port delays in the functional mode that the configuration does not
  budget. The grid's own tool log showed both supplies connected, which is not the check's verdict.
- `make signoff` as one command has not been run from a clean checkout; `route5` ran the same
  targets stage by stage from an empty build folder.

## Use

| command | what it does |
|---|---|
| `make test` | sign-off's lock, design, bench and mutants checks (the test command CI runs) |
| `make ci` | `make test`, the flow through global placement with the floorplan check, and `signoff run --early` |
| `make place` | synthesis, floorplan, power grid, global and detailed placement in `build/flow/main` |
| `make picture` | the placement picture |
| `make model` | the Murphi models of the retry protocol and pipeline (outside CI) |
| `make four_state` | the four-state reset check in Icarus |
| `make final` | scan, clock tree, routing and finish after `make place` |
| `make signoff` | every stage to GDS, the whole `signoff run`, the scan shift simulation, the clock report and the four-state check |

`build/` may be a link to a cache folder; every result is rebuilt from the committed files.

## Documents

| document | contents |
|---|---|
| `doc/interface.rst` | ports, formats, cycle behaviour, registers: the reference for verification |
| `doc/specification.rst` | units, pipeline, memories, clocks, resets, test, size, floorplan, power |
| `doc/design_review.rst` | review cases with their fixes and covering runs |
| `doc/restructuring.rst` | grant-loop restructuring steps with their slack |
| `runs/runs.rst` | run table and run records |
| `model/murphi/README.rst` | what the Murphi models check and leave out |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` is
signed off. It also needs Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout with
its Python module, and rumur (Debian package) for the Murphi models, with the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.
