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

**Release 1.2** is commit 08277e4. Its `make signoff` from an empty build
gave SIGNOFF PASS in the modes func, shift and capture, with 64 islands of
spare cells placed for a metal-only fix, and the views of `make handoff` at
that commit are the ones handed to the chip (`doc/release.rst`). Commits after
it change only documents and run records. Release 1.1 was commit c34804c.

![layout](doc/images/signoff_routed.png)

Signal routing of the final database of commit 08277e4 (supply grid hidden;
the six SRAM macros are the dark blocks), drawn by flow/route_images.tcl,
the script of `make route-images`.

## Status

**SIGNOFF PASS** at commit 08277e4, release 1.2. `make signoff` ran in a clean clone with an empty build folder and an empty
HOME (2 h 10 min to the hand-off views, then 21 min for the whole `signoff
run signoff/channelizer.toml` in the modes func, shift and capture at the
slow, typical and fast corners): 29 checks passed with nothing pending, and
the project's own checks passed on the same database
(`runs/signoff_08277e4.rst`). Before its sign-off step the clone was moved to
a later commit that adds only documents and the renewed `runs/signoff.csv`,
which no stage reads. The same results,
judged in the working area where the locked limits' reference lies, passed
with lock and goals among the 29 checks, renewed `runs/signoff.csv` with
`--record`, and passed `signoff run --release` (`runs/release_08277e4.rst`).
Two builds of the release commit gave every stage database, the GDS and every
view equal (`runs/repeat_08277e4.rst`). Frozen, rebuilt, levels and faults
have nothing to judge in this configuration. The RTL is unchanged since
release 1.1. The table gives the specification's targets against the measured
results, with the run that gave each figure.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| clk_sample setup, slow corner, extracted | 7.35 ns, 5% OCV | +0.325 ns (func), from scan_in[4] to the scan input of chain 4's head; the worst functional path, tap history to a filter product, +0.356 ns | release_08277e4 | met |
| Hold, every corner, modes func, shift and capture | 0 ns | +0.096 ns (bus_in[34] to stage_one[34], fast corner); the head of chain 5, +0.033 ns in 1.1, now above +0.096 | release_08277e4 | met |
| clk_fabric setup, slow corner | 10.0 ns | +2.165 ns | release_08277e4 | met |
| Scan capture (test_mode 1, scan_en 0, 25 MHz) | timed, the shift budgets | setup +5.680 ns, hold +0.096 ns, reset removal included | release_08277e4 | met |
| Latency, last sample to first slot | at most 88 cycles, same every frame | 50 cycles in every bench run; 50 on the final netlist in the fullscale and slip runs (own check) | release_08277e4 | met |
| Throughput | one frame per 32 cycles | 32.0 cycles per frame | release_08277e4 | met |
| Pass-through bus | exactly 2 fabric cycles | 2 in every run | release_08277e4 | met |
| Cells | about 31,000 planned; the limits carry 62,000 and the size check allows 1.5 times that | 44,489 logic cells and 6,580 registers at synthesis, buffers and ties aside as the size check counts them (0.72 of 62,000); 91,435 with ABC's buffers, which the floorplan stage removes (1.47 of 62,000). 59,225 placed cells after scan, tree and repair, 1,152 of them spares | release_08277e4 | planned size corrected |
| Spare cells | about 1 to 2% of the cell area, an island within about 150 um of every register | 64 islands of 18 cells, 16,141 um2 (1.66% of the routed cell area); farthest register 135.5 um from an island (own floorplan check) | spares_08277e4 | met |
| Outline | 1.5:1, 53% at the floorplan; die at most 2,675,000 um2 | 2004.00 x 1334.34 um (2,674,017 um2); 53.1% at the floorplan (53.7% with the spares), 59.2% routed (58.6% without the spares) | release_08277e4 | met |
| Static IR drop per rail | 3% | 0.26% (3.09 mV), fed from the TopMetal1 pins | release_08277e4 | met |
| Power | none | 119.2 mW at typical, workload run | release_08277e4 | recorded |
| Routing | no marker, Metal1 to Metal5 | 0 router markers, antennas pass | release_08277e4 | met |
| Clock slew at typical | 150 ps | 77.7 ps | release_08277e4 | met |
| Port-register skew | 500 ps of the mean in func (block with macros), 1.2 ns at 25 MHz | 171 ps in func; 243 ps in capture, where the reset ports are timed inputs and the 2,708 clk_sample registers that they reach count as port registers | release_08277e4 | met |
| Electrical | fanout 8, Liberty slew and capacitance | every pin within its limits in every mode and corner | release_08277e4 | met |
| Scan shift (own check) | every chain flushes | 8 chains of 907, 907, 906, 907, 907, 906 (clk_sample) and 570, 570 (clk_fabric) flip-flops; the 64 spare flip-flops on none | release_08277e4 | met |
| Four-state reset (own check) | no unknown control output after reset | none in the 400 cycles after reset, final netlist | release_08277e4 | met |
| frame_phase / bin_index loads (own check) | at most 16 in the routed database | at most 13, 421 copies | release_08277e4 | met |
| Clock insertion and skew (own check) | none | insertion at most 2.20 ns (clk_sample, slow corner), port registers within 0.322 ns of each other | release_08277e4 | recorded |
| Gate simulation, equivalence, crossings, LVS | pass | all pass on the final netlist and GDS, spares included | release_08277e4 | met |
| DRC, the kit's main rules | no marker | 3 of 3 items pass | release_08277e4 | met |
| DRC, the kit's extra rules | no marker | 0 markers from the main and extra decks, run once on the release GDS outside `make signoff` | drc_extra_08277e4 | met |
| DRC, density | no marker | every metal layer under its minimum, since the block carries no metal fill | drc_extra_08277e4 | open, fill left to the chip |
| Two builds from empty folders | equal | 33 of 33 files equal: every stage database, the global-route database included, the GDS and every view | repeat_08277e4 | met |
| Line and branch coverage | 90% | 99.76% lines, 98.96% branches | release_08277e4 | met |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20; the two survivors proved equivalent by k-induction, one under stated assumptions | release_08277e4 | met |

## Open items

`signoff/pending` is empty. Left open or unchecked:

- The islands carry no spare antenna diodes, and the flow has no metal-only
  ECO script yet. The ECO stage of the flow reroutes the whole block and adds
  diodes, so it changes the base layers; a metal-only fix needs a script of
  its own (integration notes, Spare cells; design review, spare cells
  finding 1).
- The hand-off does not list clock leaves with a free load, which a fix that
  needs a clk_fabric register must find itself (design review, finding 3).
  Along the routing grid the farthest register is 192 um from an island,
  against 136 um in a straight line.
- The six south islands sit on the row of the queues' read capture
  registers, so nine of those registers are placed a few um from their pins.
- The first route still loses hold at the SRAM inputs against the global
  route estimate. Wire RC per corner covers about a third of it; the rest is
  the estimate's high capacitance on short clock branch nets, which the
  extra hold uncertainty at the macro clock pins and the ECO's repair cover
  (`runs/hold_cause_c34804c.rst`).
- The Liberty models are nominal: write_timing_model does not apply the 5%
  derate (`runs/views_08277e4.rst`).
- DRC with the kit's extra rules and the density rules is not part of
  `make signoff` or of a release run of a block over 10,000 cells, because
  they take over an hour on this die. They were run once on the release GDS
  (`runs/drc_extra_08277e4.rst`).
- The block carries no metal fill, and each metal layer is under the kit's
  minimum density. Fill is left to the chip, for the reasons in the
  specification (Metal fill and density).
- The lock check is not applicable in a clone outside the working area that
  holds the locked limits' reference, so `make signoff` in a clean clone
  does not compare the lock. The release's results were judged again in the
  working area, where lock and goals passed.
- Two mutants survive the testbench (`runs/function.rst`). Both are proved
  equivalent at the ports by `tests/mutant_proofs/run_proofs.sh`, one under
  stated assumptions.
- Two arms of the remap crossing's flush logic stay unreached: one needs a
  nonzero read pointer copy after a flush, which only a random start gives,
  and one is a default that no state reaches. The reset synchronizer's scan
  arm is reached only in test mode.
- The SRAM model that the testbench runs with is the project's own (the
  kit's behaviour and a port collision check); the project's scan flush,
  latency and reset scripts still use the kit's model.
- ATPG for the capture mode must keep the rules in the integration notes
  (Test); the block does not enforce them.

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
check and the four-state reset check. From a clean clone of commit 9be778f
with an empty HOME, `.ci/run` passed in 552 s.

`make signoff` rebuilds everything from a clean checkout to GDS, writes the
hand-off views, runs the whole sign-off and the project's own checks, and
fails if either fails. From an empty build of commit 08277e4 it took
2 h 10 min to the views, beside other runs, then 21 min for sign-off and
9 min for the own checks, 2 h 42 min in all (`runs/signoff_08277e4.rst`).
`make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`, against
which sign-off's `record` check holds later runs. Each stage reruns only when
the content of its inputs changes, so after a change to one stage only that
stage and the ones after it run. The thread count is one of those inputs
(4 up to detailed placement, 8 after): a make target run with another
NUM_CORES rebuilds the flow.

Records of the closure work use three more targets and a script, none of
them part of `make signoff`:

| Command | What it does |
|---|---|
| `make handoff` | the flow to GDS and the fourteen hand-off views in build/handoff, the list of spare cells among them |
| `make views-readback` | reads the views back: LEF against GDS, database and floorplan; netlist and SPEF in plain OpenSTA against sign-off's slacks; Liberty models against flat timing |
| `make pin-margins` | pins above 90% of their slew or capacitance limit, every corner, on sign-off's parasitics |
| `$PYTHON_EXE scripts/compare_builds.py A B` | two build folders compared stage by stage through GDS and views |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| model/ | the bit-exact reference model, the table generator and the case generator |
| tb/, tests/ | the self-checking testbench, its SRAM model and its generated cases |
| constraints/ | SDC for the modes func, shift and capture, and the flow's own |
| flow/ | synthesis settings and our own OpenROAD stages |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | the table of runs and a record of each run that decided something |
