# munnar-chn: uplink channelizer

One beam's uplink channelizer for a satellite on-board processor: a 32-bin,
2x oversampled polyphase channelizer with a subchannel switch, as a flat hard
block in IHP SG13G2. It takes a 68 Msps complex stream (12-bit I/Q), filters
it with a 128-tap prototype (four taps per branch), transforms it with a
32-point streaming FFT and writes every 2.125 MHz subchannel into any of 32
output slots, 0 to 14 frames later. Remap packets for the beam are copied off
a 136-bit pass-through bus and applied at a single frame boundary, so a
carrier can be split across gaps or rebuilt from fragments without a phase
step. The block runs at 136 MHz (clk_sample) and 100 MHz (clk_fabric), with
six two-port 256x32 SRAM macros.

![layout](doc/images/layout.png)

## Status

The design is **not signed off**. The table gives the targets of the
specification against the latest measured results; the commit and run that
gave each figure are named under it.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| clk_sample setup, slow corner | 7.35 ns | not measured yet | | open |
| clk_fabric setup, slow corner | 10.0 ns | not measured yet | | open |
| Latency, last sample to first slot | at most 88 cycles, same every frame | 50 cycles, every run | bench | met |
| Throughput | one frame per 32 cycles | 32.0 cycles per frame | bench | met |
| Pass-through bus | exactly 2 fabric cycles | 2 | bench | met |
| Cells | about 31,000 planned, ceiling 62,000 | not measured yet | first synthesis | open |
| Static IR drop per rail | 3% | not measured yet | | open |
| frame_phase / bin_index loads | at most 16 in the routed database | not measured yet | | open |
| Line and branch coverage | 90% | not measured yet | | open |

## Open items

Each miss of a sign-off check stands in `signoff/pending` with its figure and
cause.

## Using it

Tools: the `signoff` command (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts ($FLOW_HOME), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout and the IHP SG13G2 kit ($PDK_ROOT). Python 3 with NumPy runs
the model and the case generator.

The test command, which CI runs, is:

    make ci

It runs the testbench and mutants through `signoff run --only
lock,design,bench,mutants`, the flow through global placement with its
checks, `signoff run --early` on the placed database, the floorplan check and
the four-state reset check.

`make signoff` rebuilds everything from a clean checkout to GDS, runs the
whole sign-off and the project's own checks. It takes hours.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| model/ | the bit-exact reference model, the table generator and the case generator |
| tb/, tests/ | the self-checking testbench and its generated cases |
| constraints/ | SDC for the modes func and shift |
| flow/ | synthesis settings and our own OpenROAD stages |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | the table of runs and a record of each run that decided something |
