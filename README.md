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

**Release 1.4** is commit d033f76: a full-layer spin with the same function,
clocks, outline and pins as release 1.3, ECO 1 designed into the RTL, and
99.6 mW at the typical corner on the workload run, against 119.2 mW for
release 1.3 (16.4% less, goal at most 107.0). Its `make signoff` in a
clean clone with an empty HOME gave SIGNOFF PASS in the modes func, shift
and capture (29 checks, record 19 of 19), and every own check passed. The
build in that clone began empty, but at commit 34fe7b3, and the ECO stage
ran again at c7a2daa before the release commit; the commits in between
change no other input of the flow, so `make signoff` at d033f76 rebuilt
nothing (`runs/signoff_1_4.rst` gives each step). The views of
`make handoff` at that commit are the ones handed to the chip
(`doc/release.rst`). Commits after it change only run records and documents.

| Release | Commit | What it was |
|---|---|---|
| 1.0 | 4477ac4 | first signed-off hand-off (setup +0.115 ns) |
| 1.1 | c34804c | more setup margin on the same RTL (+0.291 ns) |
| 1.2 | 08277e4 | 64 spare islands for metal-only fixes (+0.325 ns) |
| 1.3 | 78efbe1 | the 1.2 layout with ECO 1, a fix in metal only (remaps at the fall of rst_sample_n) |
| 1.4 | d033f76 | full-layer spin: ECO 1 in the RTL, power from 119.2 to 99.6 mW |

Release 1.3 still builds from its commit: `git checkout 78efbe1` and `make
signoff` there rebuild the 1.2 database, apply ECO 1 and sign off both.

![layout](doc/images/signoff_routed.png)

Signal routing of the release 1.4 database (supply grid hidden; the six
SRAM macros are the dark blocks), drawn by flow/route_images.tcl from the
build of run release_1_4.

## Status

**SIGNOFF PASS** for release 1.4 at commit d033f76 in the modes func,
shift and capture, with nothing pending: `make signoff` in the clean clone
(29 checks, lock not applicable there, `runs/signoff_1_4.rst`), and in the
working area where the locked limits' reference lies, on the same build,
with `--record` (29 checks) and with `--release` (30 checks, lock, goals and
record among them, run release_1_4). power_mw is 99.61 against the goal of
at most 107.0. The table gives the specification's targets against the
measured results.

| Target | Limit | Measured (release 1.4) | Run | State |
|---|---|---|---|---|
| clk_sample setup, slow corner, extracted | 7.35 ns, 5% OCV | +0.321 ns (func), u_tap_history.read_data[55] to the filter's product_q[2][24] | release_1_4 | met |
| Hold, every corner, modes func, shift and capture | 0 ns | +0.084 ns (fast corner), scan_in[1] to a filter coefficient register's scan input | release_1_4 | met |
| Scan shift and capture (25 MHz) | timed, the shift budgets | shift setup +3.236 ns, capture setup +5.724 ns, hold +0.084 ns | release_1_4 | met |
| Power at typical, workload run | at most 107.0 mW (goal) | 99.61 mW (release 1.3: 119.19) | release_1_4 | met |
| Remap after the fall of rst_sample_n | dropped with evt_config_drop | every remap from the fall to the second edge after the rise dropped with its pulse, at 23 sample resets, twelve of them at the minimum low time | release_1_4 | met |
| Crossings | every crossing verified | the sample reset reaches write_open through u_sample_reset_fabric (scheme reset, verified in func); in capture the reset ports' bypass stays listed with its reason, as since release 1.0 | release_1_4 | met in func |
| Latency, last sample to first slot | at most 88 cycles, same every frame | 50 cycles in every bench run, spread 0 | release_1_4 | met |
| Throughput | one frame per 32 cycles | 32.0 cycles per frame | release_1_4 | met |
| Pass-through bus | exactly 2 fabric cycles | 2 in every run | release_1_4 | met |
| Cells | about 31,000 planned; the limits carry 62,000 | 45,774 logic cells and 6,582 registers in the netlist; 60,180 placed cells, 1,152 of them spares | release_1_4 | planned size corrected |
| Outline and pins | equal to release 1.3; 1.5:1, 53% at the floorplan | 2004.00 x 1334.34 um, LEF equal to release 1.3's byte for byte; 53.6% from the netlist, 57.8% routed | release_1_4 | met |
| Static IR drop per rail | 3% | 0.10% (1.22 mV) on VSS, 0.08% on VDD | release_1_4 | met |
| Routing | no marker, Metal1 to Metal5 | 0 router markers, antennas pass | release_1_4 | met |
| Clock slew at typical | 150 ps | 88.2 ps | release_1_4 | met |
| Port-register skew | 500 ps of the mean | 264 ps (clk_sample), 226 ps (clk_fabric), slow corner | release_1_4 | met |
| Electrical | fanout 8, Liberty slew and capacitance | every pin within its limits in every mode and corner | release_1_4 | met |
| Scan shift (own check) | every chain flushes | 8 chains of 907, 906, 907, 906, 907, 906, 572 and 571 flip-flops (6,582) | release_1_4 | met |
| Four-state reset (own check) | no unknown control output after reset | none in the 400 cycles after reset, final netlist | release_1_4 | met |
| Latency on the final netlist (own check) | at most 88 cycles | 50 cycles in the fullscale and slip runs | release_1_4 | met |
| frame_phase / bin_index loads (own check) | at most 16 in the routed database | at most 13, 411 copies | release_1_4 | met |
| Gate simulation, equivalence, crossings, LVS | pass | all pass | release_1_4 | met |
| DRC, the kit's main rules | no marker | pass | release_1_4 | met |
| DRC, the kit's extra rules | no marker | 0 markers from the main and extra decks, run once outside `make signoff` | release_1_4 | met |
| DRC, density | no marker | every metal layer under its minimum, since the block carries no metal fill, and the global Activ density (AFil.g) under 35%, which 1.3 met | release_1_4 | open, fill left to the chip |
| Line and branch coverage | 90% | 99.77% lines, 98.98% branches | release_1_4 | met |
| Mutants | 26 of 30, 14 of 20 | 29 of 30 (2 more proved equivalent by sign-off, 1 set aside), 20 of 20; the survivor is proved equivalent by the project's proof | release_1_4 | met |

## Power

| Class (mW) | Release 1.3 | Release 1.4 |
|---|---|---|
| clock | 30.82 | 13.67 |
| sequential | 33.41 | 29.96 |
| combinational | 20.75 | 21.76 |
| macro | 34.22 | 34.22 |
| leakage (within the classes) | 0.01 | 0.01 |
| total | 119.19 | 99.61 |

Release 1.3's figures are from run power_1_3, release 1.4's from run
release_1_4, where `runs/power_1_4.rst` also sums them by unit and kind; both are sign-off's power check on the workload run at the
typical corner. The measures and their figures before and after are in
`runs/power_measures.rst` and in the specification (Power). The clock tree
was sized for its loads (sg13g2_buf_4 leaves, sg13g2_buf_8 trunk every
200 um, no balancing loads), the transform's delay lines of stages 1 and 2
became gated rings, each stage's frame_phase lost its unused bits, and the
queue's capture registers are clocked only after a read. Power recovery in
the ECO stage was tried and dropped (run candidate_3583176).

## Open items

`signoff/pending` is empty. Left open or unchecked:

- The interface keeps the contract of release 1.3, and three minor findings
  of the design review on it stay open ("Channelizer design review",
  section "Release 1.4", findings 1 to 3): after two sample resets at the
  minimum low time 71 ns apart, an own Icarus run saw the FIFO take a remap
  first 16.1 fabric cycles after the second rise, against the stated 16
  (those remaps are dropped with an event); a late release of
  u_fabric_reset can move the bus out of reset one edge later than stated;
  remaps in the FIFO at the fall of rst_fabric_n can still be applied,
  where the interface says they are lost. No bench case covers them.
- A runt on rst_sample_n shorter than the interface's minimum low time can
  clear write_open and miss read_halted, which would leave the write side
  closed until the next sample reset. The bench runs the minimum itself
  (twelve resets in reset_sample); a runt is outside the interface, and RTL
  simulation cannot show the hazard, since its asynchronous clears act on a
  pulse of any width.
- Two measures that the power table supports were tried and not taken: the
  history macros interleaved by address (about -6.8 mW, but 2.2% more area
  and 0.39 ns off the filter's product paths) and a valid bit per queue
  entry in place of the clear writes (about -4.5 mW, but 55.7% starting
  utilization against 53% +-1.5). Power recovery in the ECO stage gains
  little (about 650 cells resized, -0.1% of area).
- The islands carry no spare antenna diodes. Along the routing grid the
  farthest register is 192 um from an island, against 136 um in a straight
  line. The hand-off does not list clock leaves with a free load.
- The six south islands sit on the row of the queues' read capture
  registers, so some of those registers are placed a few um from their pins.
- The first route still loses hold at the SRAM inputs against the global
  route estimate, which the ECO's repair on extracted parasitics covers
  (`runs/hold_cause_c34804c.rst`).
- The Liberty models are nominal: write_timing_model does not apply the 5%
  derate (`runs/views_08277e4.rst`).
- DRC with the kit's extra rules and the density rules is not part of
  `make signoff` or of a release run of a block over 10,000 cells, because
  they take over half an hour on this die. They were run once on the GDS of each release (run release_1_4 for this one): no marker from the main and extra rules, and only density rules fail.
- The block carries no metal fill, and each metal layer is under the kit's
  minimum density; from release 1.4 the global Activ density is under its
  35% too (AFil.g), most likely because the smaller clock buffers hold less Activ (not measured). Fill is left to the chip, for the reasons in the
  specification (Metal fill and density).
- The lock check is not applicable in a clone outside the working area that
  holds the locked limits' reference, so `make signoff` in a clean clone
  does not compare the lock. The release's results were judged again in the
  working area, where lock and goals passed.
- One mutant of the sign-off draw survives the testbench: the stuck bit in
  the halving saturation of transform stage 3's imaginary sum
  (fft_sum_overflow), which no case reaches. `tests/mutant_proofs` proves it
  equivalent, and keeps the proof of tag_row_clock (the inverted clock at a
  tag row's gate, a survivor of release 1.3's draw), which holds under
  stated assumptions only.
- Two arms of the remap crossing's flush logic stay unreached: one needs a
  nonzero read pointer copy after a flush, which only a random start gives,
  and one is a default that no state reaches. The reset synchronizer's scan
  arm is reached only in test mode.
- The SRAM model that the testbench runs with is the project's own (the
  kit's behaviour and a port collision check); the project's scan flush,
  latency and reset scripts still use the kit's model.
- ATPG for the capture mode must keep the rules in the integration notes
  (Test), among them that a capture cycle changing rst_sample_n pulses
  clk_sample alone; the block does not enforce them.

## Using it

Tools: the `signoff` command (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts ($FLOW_HOME), Yosys with read_slang, SBY with Yices,
Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit ($PDK_ROOT).
Python 3 with NumPy runs the model and the case generator.

The test command, which CI runs, is:

    make ci

It runs the testbench, coverage and mutants through `signoff run --only
lock,design,bench,coverage,mutants`, the proofs of the surviving mutants
(`make mutant-proofs`, SBY with Yices), the flow through global placement
with its checks, `signoff run --early` on the placed database, the floorplan
check and the four-state reset check. With the CI inputs of commit 604f52a, `.ci/run` passed in a clean clone with an empty HOME in 13 minutes (22:26 to 22:39), beside two flows.

`make signoff` rebuilds everything from a clean checkout to GDS and the
hand-off views, runs the whole sign-off and the project's own checks on the
final database, and fails if any part fails. In the clean clone of release
1.4 the sign-off and the own checks took 32 minutes, and the flow about 75
minutes from an empty build on a busy machine (`runs/signoff_1_4.rst`).
`make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`, against
which sign-off's `record` check holds later runs. Each stage reruns only when
the content of its inputs changes, so after a change to one stage only that
stage and the ones after it run. The thread count is one of those inputs
(4 up to detailed placement, 8 after): a make target run with another
NUM_CORES rebuilds the flow.

Records of the closure work use more targets and scripts, none of them part
of `make signoff`:

| Command | What it does |
|---|---|
| `make handoff` | the flow to GDS and the fourteen hand-off views in build/handoff, the list of spare cells among them |
| `make views-readback` | reads the views back: LEF against GDS, database and floorplan; netlist and SPEF in plain OpenSTA against sign-off's slacks; Liberty models against flat timing |
| `make pin-margins` | pins above 90% of their slew or capacitance limit, every corner, on sign-off's parasitics |
| `scripts/power_estimate.sh DB.odb` | the flow's power estimate of a placed or routed database on the workload run |
| `scripts/power_units.tcl`, `scripts/power_breakdown.py` | sign-off's power per instance summed by unit and kind |
| `$PYTHON_EXE scripts/compare_builds.py A B` | two build folders compared stage by stage through GDS and views |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| model/ | the bit-exact reference model, the table generator and the case generator |
| tb/, tests/ | the self-checking testbench, its SRAM model, its generated cases and the proofs of the surviving mutants |
| constraints/ | SDC for the modes func, shift and capture, and the flow's own |
| flow/ | synthesis settings and our own OpenROAD stages |
| scripts/ | the project's own checks and the power estimate |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, design review, integration notes, release notes |
| runs/ | the table of runs and a record of each run that decided something |
