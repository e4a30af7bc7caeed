# Castine-INJ

Castine-INJ is the source-routed mesh injection port of one tile of a 32 x 32 wafer-scale inference
array. It takes 256-bit flits from the tile's compute engine, looks up a source route for each
packet, and sends one flit per cycle on the tile router's injection link with an end-to-end CRC-32.
It keeps every packet until its destination acknowledges it, replays in order on a nack or a
timeout, and recomputes the route to all 1,024 tiles by breadth-first search when the fabric reports
a link fault. A 512-bit weight-stream bus passes through it with two register stages. The block is
one flat level, `castine_inj`, in ASAP7 at 1.0 GHz with 23 SRAM macros.

![Placement of run place10](runs/place10_layout.png)

Macros are brown, cell density is in three shades of blue, the weight-stream register columns are
green and the grant cells red (run `place10`, RTL of commit 27a33c3).

## Status

The design is not signed off, and no whole `signoff` run has been made: no routed database or GDS
of this design exists yet. The RTL, the cycle-accurate model and the self-checking testbench are
complete at full size, and the testbench matches the model on every port in every cycle of its eight
runs. The design is placed on its planned floorplan but misses timing at 1.0 GHz by 557 ps before
any setup repair (`place10`), and it is about 2.8 times the planned cell count. Scan, the clock tree and
global routing with no overflow have been run on `place7` (run `route2`). Its detailed routing
ended its first iteration with 104,424 violations and was stopped in the second, because the router
needed more memory than the machine has. RTL freeze has not been declared, because the timing runs
still call for RTL changes.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| link throughput, four classes | 1 flit per cycle | 1.0000 | testbench `workload` | 586bbbf |
| idle head latency | at most 6 cycles | 5 | testbench `latency` | 586bbbf |
| full recompute | under 12,000 cycles | 4,354 to 4,866 in the testbench, 6,402 bound | testbench, all runs | 586bbbf |
| testbench against the model | identical port traces | 12 of 12 items pass | `signoff --only bench,mutants` | 9dc6234 |
| coverage | 90% of lines and branches | 99.3% lines, 98.8% branches | `signoff --only coverage` | 27a33c3 |
| mutants | at least 85% of all, 70% of control | 27 of 30 (90%), 20 of 20 control | `signoff --only bench,mutants` | 9dc6234 |
| no control output unknown after each reset | none unknown | none unknown (three resets) | `make four_state` | 832b1ea |
| core clock at SS, 0.63 V, 100 C, OCV | 1.0 ns, WNS >= 0 | WNS -557 ps, TNS -1,221 ns, placed, no setup repair | `place10` | 27a33c3 |
| hold at FF | >= 0 | -12.6 ps after the clock tree, -38.7 ps after global routing, with hold repair | `route2` | 4fbc840 |
| grant loop | closes in one cycle | -313 ps between grant registers, -534 ps into the loop | `place10` | 27a33c3 |
| cells | about 48,000 | 134,948 (synthesis) | `place10` | 27a33c3 |
| SLVT share | at most 28% of cells | 7.0% (scanned database) | `route1` | 9def651 |
| outline | 2:1, 48% starting utilization | 384.48 x 192.24 um core | `place6` | 4fbc840 |
| scan chains | by location, one clock domain each | 15 chains of 1,367 or 1,368 on `clk`, one of 58 on `apb_pclk` | `route2` | 4fbc840 |
| clock tree | built, skew measured | register clock pins 382 to 450 ps late (SS), 202 to 250 ps early (FF), placement estimate | `route1` | 9def651 |
| global routing | no overflow | none, after 10 congestion iterations with M4 and M6 at a 0.10 reserve | `route2` | 4fbc840, e772f1d |
| detailed routing | no violation | 104,424 after the first iteration, stopped in the second (48,642 at 80%) | `route2` | 4fbc840 |
| static IR drop, DRC, LVS, GDS | 3% per rail, clean | not reached | | |

The design is flat, so there is no hierarchy to time flat.

## Open items

- Timing: -557 ps at SS after placement (`place10`), before any setup repair. The worst paths end
  in the grant loop and enter it late from the retry unit's slot, log and span flags and from the
  staging read pointer through the granted destination's fanout; the grant cells sit in two groups
  about 180 um apart. The retry unit's slot state carries most of the total negative slack, from
  the sequence-table read through the replay-window compare (run record place10, Grant-loop
  restructuring).
- Routing: global routing of `route2` (on `place7`) removed its overflow, but detailed routing
  needed 47.6 GB and swap at 8 threads and was stopped in its second iteration with 48,642
  violations left at 80% of it; no routed database exists (run record route2). Hold after global
  routing was -38.7 ps at FF, on scan paths into registers behind clock gates. On the current RTL
  the clock tree's hold repair stopped at -53.9 ps at FF on such a path (run record route3);
  routing has not been run on it.
- The reset synchronizer's unit copies had been merged into one flop by synthesis until commit
  cd3a7cf; runs before `place9` have a single core reset flop.
- Size: 134,948 cells against about 48,000 planned; `STAGE_DEPTH` moves it by 4% per step
  (Synthesis at each staging depth) and stays at 2.
- Not reached: a routed database, GDS, extraction, the hand-off views on a final database (`make
  views` has only been tried on a global-routing database), the whole sign-off run in both modes,
  IR drop, the scan shift simulation on the final netlist, RTL freeze.
- Mutants 18, 21 and 22 survive (a path-table enable, a clock-gate inversion, the reset term of the
  core start); they were judged not visible at the ports in zero-delay RTL simulation, which is
  reasoning, not a test.
- Protocol: back-to-back abandoned sync packets can leave a destination unsynchronised, and after
  RESYNC_LOST the registers give software no command to resynchronise a destination
  (Castine-INJ interface, Retry; Design review, M8).
- The testbench's eight runs take about 52 to 67 s together, over the 40 s that sign-off asks for.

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
