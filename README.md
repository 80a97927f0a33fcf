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

![layout](doc/images/routed.png)

## Status

The design is **not signed off**. It is routed to GDS at commit 06d6e31 (RTL
frozen at 42773c1). A whole `signoff run` was made on the routed database,
and its layout and timing groups were run again once the router's patches
were written back (record `runs/route.rst`, run "route, sign-off"). The
function and logic groups and LVS were run again on the final database and
GDS (record `runs/final_checks.rst`), and all pass. DRC of the final GDS
passed the kit's main rules; its extra rules have not completed (two of six
decks ran clean before their run was stopped). The table gives
the targets of the specification against the latest measured results, with
the run that gave each figure.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| clk_sample setup, slow corner, extracted | 7.35 ns, 5% OCV | -0.081 ns on one endpoint (reader to tag stage) | route, sign-off | open |
| Hold, fast corner | 0 ns | -0.072 ns on 10 endpoints (history macros' A_DIN) | route, sign-off | open |
| clk_fabric setup, slow corner | 10.0 ns | +2.10 ns | route | met |
| Shift mode setup and hold | 40 ns | +3.31 ns setup, -0.0002 ns hold at fast | route, sign-off | open (hold) |
| Latency, last sample to first slot | at most 88 cycles, same every frame | 50 cycles in every run | function | met at RTL |
| Throughput | one frame per 32 cycles | 32.0 cycles per frame | function | met at RTL |
| Pass-through bus | exactly 2 fabric cycles | 2 in every run | function | met at RTL |
| Cells | about 31,000 planned, ceiling 62,000 | 45,004 logic cells and 6,562 flip-flops at synthesis; 58,596 placed cells after scan, tree and repair | first_placement, route, sign-off | planned size corrected |
| Outline | 1.5:1, 53% at the floorplan | 2007.84 x 1338.12 um (2,686,731 um2); 53.0% at the floorplan, 58.2% routed | route, sign-off | met |
| Static IR drop per rail | 3% | 0.14% (1.66 mV) at the workload's activity, fed from the TopMetal1 pins | route, sign-off | met |
| Power | none | 118.3 mW at typical, workload run | route, sign-off | recorded |
| Routing | no marker, Metal1 to Metal5 | 0 router violations, 0 antenna violations | route, sign-off | met |
| Clock slew at typical | 150 ps | 216 ps on 2 of 6,578 clock pins | route, sign-off | open |
| Port-register skew | 300 ps of the mean | 271 ps | route, sign-off | met |
| Electrical | fanout 8, Liberty capacitance | one clock buffer at 16; 8 SRAM read pins up to 89 fF against 64 fF | route, sign-off | open |
| Latency on the final netlist (own check) | at most 88 cycles | 50 cycles in the fullscale and slip runs | final_checks | met |
| Scan shift (own check) | every chain flushes | 8 chains of 906/907 (clk_sample) and 570 (clk_fabric) flip-flops, each pattern out after exactly its length | final_checks | met |
| Four-state reset (own check) | no unknown control output after reset | none in 400 cycles, synthesized and final netlists | final_checks | met |
| Gate simulation, equivalence, crossings, LVS | pass | all pass on the final netlist and GDS | final_checks, route, sign-off | met |
| DRC, the kit's main rules | no marker | 3 of 3 items pass on the final GDS | final_checks | met |
| DRC, the kit's extra rules | no marker | 2 of 6 decks ran clean; 4 not completed | final_checks | open |
| frame_phase / bin_index loads | at most 16 in the routed database | 24 on u_remap_loader.bin_index_scan_member[0]; 420 other copies within | own fanout check | open |
| Clock insertion and skew (own check) | none | clk_sample 1.72 to 2.35 ns at slow, skew 0.62 ns; port registers 0.42 ns | own clocks check | recorded |
| Line and branch coverage | 90% | 99.4% lines, 97.9% branches | function | met |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20; three survivors reasoned to be unobservable | function | met, survivors listed |

## Open items

Each miss of a sign-off check stands in `signoff/pending` with its figure and
cause. In short:

- Setup misses by 0.081 ns on one path and hold by up to 0.072 ns at the
  history macros' write data. The ECO stage repaired both on the extracted
  database, but the incremental route failed (DRT-1010 on off-grid macro and
  port pin wires, then 338,823 markers), so the final database is the routed
  one without the repair (`runs/route.rst`).
- Two clock pins exceed the 150 ps slew limit, one gated clock root drives 16
  sinks, and eight SRAM read data pins carry more than their 64 fF limit
  because their capture registers sit behind wire buffers.
- The fanout check fails on one copy: synthesis merged registers with the
  same input into the kept copy `u_remap_loader.bin_index_scan_member[0]`, so
  it drives 24 loads. The fix is in the RTL and needs a new run.
- `make signoff` from a clean checkout has not been run yet; the sign-off
  results above come from the stages built in the working area, and no single
  whole run covers every group on the final database.
- DRC with the kit's extra rules has not completed on the final GDS; each of
  its six decks takes over 20 minutes on this die.
- Three mutants survive (see `runs/function.rst`); each was reasoned to be
  unobservable, none was proved.
- The lines of the remap crossing's flush corners are not reached by the
  top-level testbench (coverage still passes at 99.4%).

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
and the four-state reset check. From a clean checkout it takes about 20
minutes with four threads.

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
