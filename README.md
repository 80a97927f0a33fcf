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

Signal routing of the final database of commit 26d8651 (supply grid hidden;
the six SRAM macros are the dark blocks), drawn by `make route-images`.

## Status

**SIGNOFF PASS** at commit 26d8651. The whole `signoff run
signoff/channelizer.toml`, in modes func and shift at the slow, typical and
fast corners, passed 28 checks with nothing pending, and the project's own
checks passed on the same database (`runs/signoff_26d8651.rst`). That run
came from `make signoff` in a clean checkout. Its stages up to detailed
placement were built from an empty folder for the run of commit 127dc32,
which also passed (2 h 21 min, `runs/signoff_127dc32.rst`), and 26d8651
reran from scan stitching, whose register order it makes repeatable. The
results of both runs, judged again in the working area where the locked
limits' reference lies, passed 30 checks, the lock and the record among
them. Frozen, rebuilt, levels and faults have nothing to judge in this
configuration. RTL changes after the freeze are listed in the specification
(RTL freeze). The table gives the specification's targets against the
measured results, with the run that gave each figure.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| clk_sample setup, slow corner, extracted | 7.35 ns, 5% OCV | +0.279 ns (worst of func and shift, every corner) | signoff_26d8651 | met |
| Hold, every corner, both modes | 0 ns | +0.047 ns | signoff_26d8651 | met |
| clk_fabric setup, slow corner | 10.0 ns | +2.053 ns | signoff_26d8651 | met |
| Latency, last sample to first slot | at most 88 cycles, same every frame | 50 cycles in every bench run; 50 on the final netlist in the fullscale and slip runs (own check) | signoff_26d8651 | met |
| Throughput | one frame per 32 cycles | 32.0 cycles per frame | signoff_26d8651 | met |
| Pass-through bus | exactly 2 fabric cycles | 2 in every run | signoff_26d8651 | met |
| Cells | about 31,000 planned, ceiling 62,000 | 44,489 logic cells and 6,580 registers at synthesis; 58,000 placed cells after scan, tree and repair | signoff_26d8651 | planned size corrected |
| Outline | 1.5:1, 53% at the floorplan | 2004.00 x 1334.34 um (2,674,017 um2); 53.1% at the floorplan, 58.6% routed | signoff_26d8651 | met |
| Static IR drop per rail | 3% | 0.10% (1.22 mV), fed from the TopMetal1 pins | signoff_26d8651 | met |
| Power | none | 118.7 mW at typical, workload run | signoff_26d8651 | recorded |
| Routing | no marker, Metal1 to Metal5 | 0 router markers, antennas pass | signoff_26d8651 | met |
| Clock slew at typical | 150 ps | 77.3 ps | signoff_26d8651 | met |
| Port-register skew | 500 ps of the mean (block with macros) | 215 ps | signoff_26d8651 | met |
| Electrical | fanout 8, Liberty slew and capacitance | every pin within its limits; SRAM A_DIN[21] at 0.594 of 0.595 ns slew | signoff_26d8651 | met |
| Scan shift (own check) | every chain flushes | 8 chains of 906/907 (clk_sample) and 570 (clk_fabric) flip-flops | signoff_26d8651 | met |
| Four-state reset (own check) | no unknown control output after reset | none in 400 cycles, final netlist | signoff_26d8651 | met |
| frame_phase / bin_index loads (own check) | at most 16 in the routed database | at most 13, 421 copies | signoff_26d8651 | met |
| Clock insertion and skew (own check) | none | insertion at most 2.42 ns, port registers within 0.319 ns | signoff_26d8651 | recorded |
| Gate simulation, equivalence, crossings, LVS | pass | all pass on the final netlist and GDS | signoff_26d8651 | met |
| DRC, the kit's main rules | no marker | 3 of 3 items pass | signoff_26d8651 | met |
| DRC, the kit's extra rules | no marker | 0 markers, run once outside `make signoff` | drc_extra_127dc32 | met |
| DRC, density | no marker | every metal layer under its minimum (Metal2 14.4% against 35%), since no metal fill is inserted; Activ and GatPoly pass | drc_extra_127dc32 | open |
| Line and branch coverage | 90% | 99.41% lines, 97.92% branches | signoff_26d8651 | met |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20; the three survivors proved equivalent by k-induction, two under stated assumptions | signoff_26d8651 | met |

## Open items

`signoff/pending` is empty. Left open or unchecked:

- DRC with the kit's extra rules and the density rules is not part of
  `make signoff`. The configuration leaves them out, as a release of a block
  over 10,000 cells does, because they take over an hour on this die.
  Sign-off says so in a note on every run. Run once on the GDS of 127dc32
  (`runs/drc_extra_127dc32.rst`), the extra rules gave no marker, and the
  density rules failed on every metal layer, Metal1 to TopMetal2, because
  the flow inserts no metal fill. Metal fill has not been added.
- The lock check is not applicable in a clone outside the working area that
  holds the locked limits' reference, so `make signoff` in a clean checkout
  does not compare the lock. The passing results were judged a second time in
  the working area, where lock and record passed.
- Up to commit 127dc32 the flow was not bit-exact from one empty build to
  the next. A second build of 127dc32 matched the first through detailed
  placement and differed from scan stitching on, because the stitching
  ordered registers of equal x by their odb handles, whose text holds a
  memory address (`runs/repeat_127dc32.rst`). Commit 26d8651 orders them by
  name, and two builds then agreed through global route. Detailed route and
  the later stages were not compared between two builds.
- The passing run of 26d8651 reran from scan stitching in the checkout of
  127dc32. A `make signoff` of 26d8651 from an empty build has not been run.
- Two margins are thin. Hold is +0.047 ns after the ECO's reroute, against
  0.05 ns of repair margin. The slew on A_DIN[21] of the odd fragment-queue
  macro is 0.594 ns at the slow corner against its limit of 0.595 ns,
  because the ECO repairs capacitance with a margin but slew only to the
  limit.
- The detailed placement stage moves SRAM capture registers to their pins
  only where the register is the pin's direct load. Twelve read pins drive a
  wire buffer from global placement's repair, which the ECO stage moves
  beside the pin.
- Three mutants survive the testbench (`runs/function.rst`). Each is proved
  equivalent at the ports by `tests/mutant_proofs/run_proofs.sh`, two of
  them under stated assumptions, and one (history_write stuck at 1) only
  under the behavioral SRAM model, since it makes a read-write collision
  that the macro does not define.
- The lines of the remap crossing's flush corners are not reached by the
  top-level testbench (coverage still passes at 99.4%).

## Using it

Tools: the `signoff` command (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts ($FLOW_HOME), Yosys with read_slang, SBY with Yices,
Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit ($PDK_ROOT). Python 3 with NumPy runs
the model and the case generator.

The test command, which CI runs, is:

    make ci

It runs the testbench, coverage and mutants through `signoff run --only
lock,design,bench,coverage,mutants`, the proofs of the surviving mutants
(`make mutant-proofs`, SBY with Yices), the flow through global placement
with its checks, `signoff run --early` on the placed database, the floorplan
check and the four-state reset check. From a clean clone of commit c081bd1
with an empty HOME, `.ci/run` passed in 927 s.

`make signoff` rebuilds everything from a clean checkout to GDS, writes the
hand-off views, runs the whole sign-off and the project's own checks, and
fails if either fails. From a clean checkout of commit 127dc32 it took
2 h 21 min (`runs/signoff_127dc32.rst`), and 1 h 46 min from scan
stitching on (`runs/signoff_26d8651.rst`). `make signoff SIGNOFF_ARGS=--record`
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
