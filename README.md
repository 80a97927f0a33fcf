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

**Release 1.1** is commit c34804c. Its `make signoff` from an empty build
gave SIGNOFF PASS, and the views of `make handoff` at that commit are the
ones handed to the chip (`doc/release.rst`). Release 1.0 was commit 4477ac4.

![layout](doc/images/signoff_routed.png)

Signal routing of the final database of commit c34804c (supply grid hidden;
the six SRAM macros are the dark blocks), drawn by flow/route_images.tcl,
the script of `make route-images`.

## Status

**SIGNOFF PASS** at commit c34804c, release 1.1. `make signoff` ran in a
clean checkout from an empty build folder (2 h 2 min to the hand-off views,
then the whole `signoff run signoff/channelizer.toml`, in modes func and shift
at the slow, typical and fast corners): 28 checks passed with nothing
pending, and the project's own checks passed on the same database
(`runs/signoff_c34804c.rst`). A second clone built the same commit side by
side. Of the 29 files compared, every stage database but one, the GDS and the
views were equal. The global-route databases differ only in how the router
numbered the pin access of 12 antenna diodes, which no later stage reads
(`runs/repeat_c34804c.rst`). The same results, judged again in the working
area where the locked limits' reference lies, passed with lock, goals and
record among the checks, and so did `signoff run --release`
(`runs/release_c34804c.rst`). Frozen, rebuilt, levels and faults have nothing
to judge in this configuration. RTL changes after the freeze are listed in
the specification (RTL freeze). The table gives the specification's targets
against the measured results, with the run that gave each figure.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| clk_sample setup, slow corner, extracted | 7.35 ns, 5% OCV | +0.291 ns (worst of func and shift, every corner), a multiplier path of the filter; every SRAM read path +0.92 ns or more | signoff_c34804c | met |
| Hold, every corner, both modes | 0 ns | +0.033 ns (scan_in[5] to the head of chain 5, fast corner) | signoff_c34804c | met |
| clk_fabric setup, slow corner | 10.0 ns | +1.868 ns | signoff_c34804c | met |
| Latency, last sample to first slot | at most 88 cycles, same every frame | 50 cycles in every bench run; 50 on the final netlist in the fullscale and slip runs (own check) | signoff_c34804c | met |
| Throughput | one frame per 32 cycles | 32.0 cycles per frame | signoff_c34804c | met |
| Pass-through bus | exactly 2 fabric cycles | 2 in every run | signoff_c34804c | met |
| Cells | about 31,000 planned; the limits carry 62,000 and the size check allows 1.5 times that | 44,489 logic cells and 6,580 registers at synthesis, buffers and ties aside as the size check counts them (0.72 of 62,000). With the 46,946 buffers and ties of ABC's mapping, which the floorplan stage removes, the netlist has 91,435 cells (1.47 of 62,000). 58,028 placed cells after scan, tree and repair | signoff_c34804c | planned size corrected |
| Outline | 1.5:1, 53% at the floorplan; die at most 2,675,000 um2 | 2004.00 x 1334.34 um (2,674,017 um2); 53.1% at the floorplan, 58.6% routed | signoff_c34804c | met |
| Static IR drop per rail | 3% | 0.16% (1.91 mV, VSS), fed from the TopMetal1 pins | signoff_c34804c | met |
| Power | none | 118.2 mW at typical, workload run | signoff_c34804c | recorded |
| Routing | no marker, Metal1 to Metal5 | 0 router markers, antennas pass | signoff_c34804c | met |
| Clock slew at typical | 150 ps | 71.7 ps | signoff_c34804c | met |
| Port-register skew | 500 ps of the mean (block with macros) | 178 ps | signoff_c34804c | met |
| Electrical | fanout 8, Liberty slew and capacitance | every pin within its limits, none above 90% of its slew or capacitance limit at any corner (`make pin-margins`) | signoff_c34804c | met |
| Scan shift (own check) | every chain flushes | 8 chains of 907, 907, 906, 907, 907, 906 (clk_sample) and 570, 570 (clk_fabric) flip-flops | signoff_c34804c | met |
| Four-state reset (own check) | no unknown control output after reset | none in the 400 cycles after reset, final netlist | signoff_c34804c | met |
| frame_phase / bin_index loads (own check) | at most 16 in the routed database | at most 13, 421 copies | signoff_c34804c | met |
| Clock insertion and skew (own check) | none | insertion at most 2.26 ns (clk_sample, slow corner), port registers within 0.314 ns of each other | signoff_c34804c | recorded |
| Gate simulation, equivalence, crossings, LVS | pass | all pass on the final netlist and GDS | signoff_c34804c | met |
| DRC, the kit's main rules | no marker | 3 of 3 items pass | signoff_c34804c | met |
| DRC, the kit's extra rules | no marker | 0 markers from 862 rules, run once on the release GDS outside `make signoff` | drc_extra_c34804c | met |
| DRC, density | no marker | every metal layer under its minimum (Metal1 27.4%, Metal2 14.4%, Metal3 17.9%, Metal4 12.2%, Metal5 13.3% against 35%; TopMetal1 10.4%, TopMetal2 0% against 25%), since the block carries no metal fill; Activ 35.3% and GatPoly 23.1% pass | drc_extra_c34804c | open, fill left to the chip |
| Two builds from empty folders | equal | 28 of 29 files equal, GDS equal as layouts; the global-route databases differ in the pin-access numbering of 12 antenna diodes, which no later stage reads | repeat_c34804c | open |
| Line and branch coverage | 90% | 99.41% lines, 97.92% branches | signoff_c34804c | met |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20; the three survivors proved equivalent by k-induction, two under stated assumptions | signoff_c34804c | met |

## Open items

`signoff/pending` is empty. Left open or unchecked:

- Hold is +0.033 ns, down from +0.063 ns in 4477ac4. The worst endpoint is
  the scan input of u_tap_history.read_data[35], the head of chain 5, from
  scan_in[5]. The ECO's hold repair stopped there at +0.078 ns, short of its
  0.10 ns margin, and the reroute after it left +0.033 ns. Why repair added
  no delay on this input path, which has 0.97 ns of setup slack, was not
  found (`runs/signoff_c34804c.rst`). The estimates before routing use one
  wire RC for both corners, which is the likely reason the first route loses
  about 0.1 ns of hold at the fast corner; a per-corner estimate was not
  tried. In a trial of the ECO stage, a delay cell at each register input
  that the hold repair leaves under its margin raised hold to +0.089 ns
  with setup unchanged (`runs/hold_trial_c34804c.rst`). It is not in the
  flow, since it would change the released build.
- Two builds differ in the global-route database: the router numbers the pin
  access of the antenna diodes that the stage inserts in the order its
  threads finish. Nothing later reads it, and every later database, the GDS
  and the views were equal. In trials of the stage, two runs as committed
  differed and two runs with one thread for that step were equal. That fix
  is not in the flow, since it would change the released build
  (`runs/repeat_c34804c.rst`).
- The comment above the read-capture step in flow/detail_place.tcl says
  that seven read nets had wire buffers; there were fourteen. It is left as
  built, so that the script matches the released build.
- The Liberty models are nominal: write_timing_model does not apply the 5%
  derate. They lie within 4.3% of the port budgets of flat timing
  (`runs/views_c34804c.rst`).
- DRC with the kit's extra rules and the density rules is not part of
  `make signoff` or of a release run of a block over 10,000 cells, because
  they take over an hour on this die. Run once on the release GDS
  (`runs/drc_extra_c34804c.rst`), the main and extra rules gave no marker.
- The block carries no metal fill, and each metal layer is under the kit's
  minimum density. Fill is left to the chip, for the reasons in the
  specification (Metal fill and density); the densities are in the
  integration notes.
- The lock check is not applicable in a clone outside the working area that
  holds the locked limits' reference, so `make signoff` in a clean checkout
  does not compare the lock. The passing results were judged a second time in
  the working area, where lock, goals and record passed.
- `make signoff` has run only with the working account's HOME; CI runs with
  an empty one.
- Three mutants survive the testbench (`runs/function.rst`). Each is proved
  equivalent at the ports by `tests/mutant_proofs/run_proofs.sh`, two of
  them under stated assumptions, and one (history_write stuck at 1) only
  under the behavioral SRAM model, since it makes a read-write collision
  that the macro does not define.
- The lines of the remap crossing's flush corners are not reached by the
  top-level testbench (coverage still passes at 99.4%).
- Only the modes func and shift are constrained; a capture cycle (test_mode
  at 1, scan_en at 0) has not been timed.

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
check and the four-state reset check. From a clean clone of commit 58813e9
with an empty HOME, `.ci/run` passed in 684 s.

`make signoff` rebuilds everything from a clean checkout to GDS, writes the
hand-off views, runs the whole sign-off and the project's own checks, and
fails if either fails. From an empty build of commit c34804c it took
2 h 2 min to the views, with a second build beside it, then 30 min
for sign-off and the own checks (`runs/signoff_c34804c.rst`).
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
| `make handoff` | the flow to GDS and the eleven hand-off views in build/handoff |
| `make views-readback` | reads the views back: LEF against GDS, database and floorplan; netlist and SPEF in plain OpenSTA against sign-off's slacks; Liberty models against flat timing |
| `make pin-margins` | pins above 90% of their slew or capacitance limit, every corner, on sign-off's parasitics |
| `$PYTHON_EXE scripts/compare_builds.py A B` | two build folders compared stage by stage through GDS and views |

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
