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
specification against the latest measured results, with the run that gave
each figure; the runs are recorded in `runs/`.

| Target | Limit | Measured | Run (commit) | State |
|---|---|---|---|---|
| clk_sample setup, slow corner | 7.35 ns | +0.325 ns at detailed placement, ideal clocks | first_placement (58151de) | open until routed |
| clk_fabric setup, slow corner | 10.0 ns | +2.29 ns at detailed placement | first_placement (58151de) | open until routed |
| Latency, last sample to first slot | at most 88 cycles, same every frame | 50 cycles in every run | function (1af3077) | met at RTL |
| Throughput | one frame per 32 cycles | 32.0 cycles per frame | function (1af3077) | met at RTL |
| Pass-through bus | exactly 2 fabric cycles | 2 in every run | function (1af3077) | met at RTL |
| Cells | about 31,000 planned, ceiling 62,000 | 45,004 logic cells, 6,562 flip-flops (92,430 with ABC's buffers) | first_placement (58151de) | planned size corrected |
| Outline | 1.5:1, 53% | 2006.40 x 1338.12 um die, 53.0% at the floorplan | first_placement (58151de) | met |
| Static IR drop per rail | 3% | 1.92% VDD, 1.73% VSS at placement, default activity | first_placement (58151de) | open until the workload's activity |
| frame_phase / bin_index loads | at most 16 in the routed database | 26 on one copy after synthesis; split in 42773c1, not yet rerun | own fanout check | open |
| Line and branch coverage | 90% | 99.4% lines, 97.9% branches | function (1af3077) | met |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20; three survivors judged equivalent by hand | function (1af3077) | met, survivors listed |

## Open items

- No routed database yet, so no whole sign-off run: timing with the clock
  tree and extracted parasitics, hold, routing, DRC, LVS, power and IR drop
  with the workload's activity are not measured.
- The fanout of the `frame_phase*` and `bin_index*` copies is measured after
  synthesis only. One copy read 26 loads; it was split and must be measured
  again on the routed database.
- Three mutants survive (see `runs/function.rst`); each was reasoned to be
  unobservable, none was proved.
- The lines of the remap crossing's flush corners are not reached by the
  top-level testbench (coverage still passes at 99.4%).
- Each miss of a sign-off check will stand in `signoff/pending` with its
  figure and cause once the whole run has been made.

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
