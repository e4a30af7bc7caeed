# Castine-INJ

Castine-INJ is the source-routed mesh injection port of one tile of a 32 x 32 wafer-scale inference
array. It takes 256-bit flits from the tile's compute engine, looks up a source route for each
packet, and sends one flit per cycle on the tile router's injection link with an end-to-end CRC-32.
It keeps every packet until its destination acknowledges it, replays in order on a nack or a
timeout, and recomputes the route to all 1,024 tiles by breadth-first search when the fabric reports
a link fault. A 512-bit weight-stream bus passes through it with two register stages. The block is
one flat level, `castine_inj`, in ASAP7 at 1.0 GHz with 23 SRAM macros.

![Placement of run place3](runs/place3_layout.png)

Macros are brown, cell density is in three shades of blue, the weight-stream register columns are
green and the grant cells red (run `place3`).

## Status

The design is not signed off, and no whole `signoff` run has been made yet. The RTL, the
cycle-accurate model and the self-checking testbench are complete at full size. The testbench
matches the model on every port in every cycle of its eight runs, and sign-off's bench, coverage
and mutants checks pass. The design is placed on its planned floorplan but misses timing at 1.0 GHz,
and it is about 2.8 times the planned cell count. The scan, clock-tree, routing and finish stages
are written and were run on a small bring-up design, but not yet to a routed database of this one.
RTL freeze has not been declared.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| link throughput, four classes | 1 flit per cycle | 1.0000 | testbench `workload` | c96f652 |
| idle head latency | at most 6 cycles | 5 | testbench `latency` | c96f652 |
| full recompute | under 12,000 cycles | 4,866 worst seen, 6,402 bound | testbench `recompute` | c96f652 |
| testbench against the model | identical port traces | 12 of 12 items pass | `signoff --only lock,design,bench,coverage,mutants` | c96f652 |
| coverage | 90% of lines and branches | passes | same run | c96f652 |
| mutants | 26 of 30, 14 of 20 control | 26 of 30, 17 of 20 | same run | c96f652 |
| core clock at SS, 0.63 V, 100 C, OCV | 1.0 ns, WNS >= 0 | WNS -910 ps (placed) | `place3` | 4e91a0b |
| hold at FF | >= 0 | -16.6 ps (placed, before hold repair) | `place3` | 4e91a0b |
| grant loop | closes in one cycle | -487 ps (placed; -235 ps at step 1) | `place3` | 4e91a0b |
| cells | about 48,000 | 133,659 (synthesis) | `place3` | 4e91a0b |
| SLVT share | at most 28% of cells | 6.2% (global placement) | `place2` | d4acbd5 |
| outline | 2:1, 48% starting utilization | 384.48 x 192.24 um core | `place3` | 4e91a0b |
| static IR drop | 3% per rail | not analysed | | |
| scan, clock tree, routing, DRC, LVS | clean | not built for this design | | |

The design is flat, so there is no hierarchy to time flat.

## Open items

- Timing: -910 ps at SS after placement. The worst paths are the sequence-table read address and
  the fanout of the granted destination into about 2,000 slot flops, and the grant loop misses by
  487 ps; the restructuring steps and their slack are in doc/restructuring.rst and runs/.
- Size: 133,659 cells against about 48,000 planned; `STAGE_DEPTH` moves it by 4% per step
  (runs/synth_depth.rst) and stays at 2.
- Scan chains, clock tree, routing, GDS and the whole sign-off run; `signoff/pending` lists the scan
  chains for the project's floorplan check.
- Protocol: back-to-back abandoned sync packets can leave a destination unsynchronised, and after
  RESYNC_LOST the registers give software no command to resynchronise a destination
  (doc/interface.rst, Retry; doc/design_review.rst, M8).
- The testbench's eight runs take about 53 s together, over the 40 s that sign-off asks for.

## Use

| command | what it does |
|---|---|
| `make test` | sign-off's lock, design, bench and mutants checks (the test command CI runs) |
| `make ci` | `make test`, the flow through global placement with the floorplan check, and `signoff run --early` |
| `make place` | synthesis, floorplan, power grid, global and detailed placement in `build/flow/main` |
| `make picture` | the placement picture |
| `make model` | the Murphi models of the retry protocol and pipeline (outside CI) |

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
