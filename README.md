# Castine-INJ

Castine-INJ is the source-routed mesh injection port of one tile of a 32 x 32 wafer-scale inference
array. It takes 256-bit flits from the tile's compute engine, looks up a source route for each
packet, and sends one flit per cycle on the tile router's injection link with an end-to-end CRC-32.
It keeps every packet until its destination acknowledges it, replays in order on a nack or a
timeout, and recomputes the route to all 1,024 tiles by breadth-first search when the fabric reports
a link fault. A 512-bit weight-stream bus passes through it with two register stages. The block is
one flat level, `castine_inj`, in ASAP7 at 1.0 GHz with 23 SRAM macros.

## Status

The design is not signed off. The RTL, the reference model and the testbench are being brought up;
the figures below will name the run and commit that produced them.

## Documents

| document | contents |
|---|---|
| `doc/interface.rst` | ports, formats, cycle behaviour, registers: the reference for verification |
| `doc/specification.rst` | units, pipeline, memories, clocks, resets, test, floorplan, power |
| `doc/design_review.rst` | review cases with their fixes and covering runs |

## Tools

The project needs the installed `signoff` command (its sign-off), Yosys with read_slang, OpenROAD,
Verilator 5, Icarus Verilog, KLayout and rumur, with the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`.
