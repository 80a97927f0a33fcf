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

![layout](doc/images/signoff_routed.png)

Signal routing of the final database of commit b598959 (supply grid hidden;
the six SRAM macros are the dark blocks), drawn by `make route-images`.

## Status

The design is **not signed off**. The latest whole sign-off run, of commit
b598959 (`runs/signoff_b598959.rst`), passed 27 checks, timing included,
and failed one: electrical, on two SRAM pins. The first whole run of
`make signoff` from a clean checkout, of commit ecc8548, took 2 h 1 min
(`runs/signoff_ecc8548.rst`); b598959 reran from the ECO stage in that
checkout. RTL changes after the freeze are listed in the specification
(RTL freeze). The table gives the specification's targets against the
measured results, with the run that gave each figure.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| clk_sample setup, slow corner, extracted | 7.35 ns, 5% OCV | +0.228 ns (worst of func and shift, every corner) | signoff_b598959 | met |
| Hold, every corner, both modes | 0 ns | +0.048 ns | signoff_b598959 | met |
| clk_fabric setup, slow corner | 10.0 ns | +2.046 ns | signoff_b598959 | met |
| Latency, last sample to first slot | at most 88 cycles, same every frame | 50 cycles in every bench run; 50 on the final netlist in the fullscale and slip runs (own check) | signoff_b598959 | met |
| Throughput | one frame per 32 cycles | 32.0 cycles per frame | signoff_b598959 | met |
| Pass-through bus | exactly 2 fabric cycles | 2 in every run | signoff_b598959 | met |
| Cells | about 31,000 planned, ceiling 62,000 | 44,489 logic cells and 6,580 registers at synthesis; 57,975 placed cells after scan, tree and repair | signoff_b598959 | planned size corrected |
| Outline | 1.5:1, 53% at the floorplan | 2004.00 x 1334.34 um (2,674,017 um2); 53.1% at the floorplan, 58.6% routed | signoff_b598959 | met |
| Static IR drop per rail | 3% | 0.10% (1.22 mV), fed from the TopMetal1 pins | signoff_b598959 | met |
| Power | none | 118.7 mW at typical, workload run | signoff_b598959 | recorded |
| Routing | no marker, Metal1 to Metal5 | 0 router markers, antennas pass | signoff_b598959 | met |
| Clock slew at typical | 150 ps | 67.9 ps | signoff_b598959 | met |
| Port-register skew | 300 ps of the mean | 226 ps | signoff_b598959 | met |
| Electrical | fanout 8, Liberty slew and capacitance | fanout met; 72.0 fF on one SRAM read pin (limit 64), 0.612 ns slew on one SRAM write pin (limit 0.595) | signoff_b598959 | open |
| Scan shift (own check) | every chain flushes | 8 chains of 906/907 (clk_sample) and 570 (clk_fabric) flip-flops | signoff_b598959 | met |
| Four-state reset (own check) | no unknown control output after reset | none in 400 cycles, final netlist | signoff_b598959 | met |
| frame_phase / bin_index loads (own check) | at most 16 in the routed database | at most 13, 421 copies | signoff_b598959 | met |
| Clock insertion and skew (own check) | none | insertion at most 2.39 ns, port registers within 0.339 ns | signoff_b598959 | recorded |
| Gate simulation, equivalence, crossings, LVS | pass | all pass on the final netlist and GDS | signoff_b598959 | met |
| DRC, the kit's main rules | no marker | 3 of 3 items pass | signoff_b598959 | met |
| DRC, the kit's extra rules and density | no marker | not run: left out by the configuration, as at a release over 10,000 cells | none | not checked |
| Line and branch coverage | 90% | 99.41% lines, 97.92% branches | signoff_b598959 | met |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20; three survivors reasoned to be unobservable | signoff_b598959 | met, survivors listed |

## Open items

Each miss of a sign-off check stands in `signoff/pending` with its figure and
cause. In short:

- Two SRAM pins break electrical limits (`runs/signoff_b598959.rst`): the odd
  queue macro's B_DOUT[20] drives 72 fF to a wire buffer 260 um away, and a
  hold delay cell 340 um away drives history macro 0's A_DIN[14] at 0.612 ns.
  Commit 3b8f141 moves such cells beside the pins in the ECO stage; its run
  is recorded below if it completed.
- DRC with the kit's extra rules and the density rules has not been run on
  this layout; the configuration leaves the extra rules out, as a release of
  a block over 10,000 cells does, because each of their decks took over 20
  minutes on this die.
- The detailed placement stage moves SRAM capture registers to their pins
  only where the register is the pin's direct load; twelve read pins drive a
  wire buffer from global placement's repair instead.
- Three mutants survive (see `runs/function.rst`); each was reasoned to be
  unobservable, none was proved.
- The lines of the remap crossing's flush corners are not reached by the
  top-level testbench (coverage still passes at 99.4%).
- The lock check is not applicable in a clone outside the working area that
  holds the locked limits' reference; in the working area it passes.

## Using it

Tools: the `signoff` command (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts ($FLOW_HOME), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout and the IHP SG13G2 kit ($PDK_ROOT). Python 3 with NumPy runs
the model and the case generator.

The test command, which CI runs, is:

    make ci

It runs the testbench, coverage and mutants through `signoff run --only
lock,design,bench,coverage,mutants`, the flow through global placement with
its checks, `signoff run --early` on the placed database, the floorplan check
and the four-state reset check. From a clean clone of commit b598959 with an
empty HOME, `.ci/run` passed in 716 s.

`make signoff` rebuilds everything from a clean checkout to GDS, writes the
hand-off views, runs the whole sign-off and the project's own checks, and
fails if either fails. From a clean checkout of commit ecc8548 it took
2 h 1 min (`runs/signoff_ecc8548.rst`). `make signoff SIGNOFF_ARGS=--record`
also renews `runs/signoff.csv`, against which sign-off's `record` check holds
later runs. Each stage reruns only when the content of its inputs changes,
so after a change to one stage only that stage and the ones after it run.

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
