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

**Release 1.6** has the design of release 1.5 and corrects two timing rules
of the interface to what that design does: a pop is the clk_sample cycle in
which the loader takes a remap, so pops fall in phases 2 to 26 of a switch
frame, and after a slip out_valid falls 48 cycles after the deviating input,
also within a frame. Its RTL differs from release 1.5's in two comment lines
only, and its constraints, flow and sign-off configuration are the same.
Release 1.5 was a full-layer spin of release 1.4 with three faults of the
remap path mended and the same clocks, outline and pins: a fabric reset
halts the remap FIFO's read side at the fall of rst_fabric_n, a
realignment right after a regular frame boundary no longer loses a queued
batch, and the floorplan check's chain and layer rules judge the stitched
and routed databases in `make signoff`. Release 1.6 is commit f7d4c13. Its
`make signoff` from an empty build in a clean clone with an empty HOME gave
SIGNOFF PASS in the modes func, shift and capture (30 checks, lock and
record among them), and every own check passed; a build of release 1.5 made
beside it gave all 33 files equal (SPEF and GDS but for their dates), so
the database and views are release 1.5's (`runs/signoff_1_6.rst`). The views of `make handoff` at that commit
are the ones handed to the chip (`doc/release.rst`). Commits after it change
only run records and documents.

| Release | Commit | What it was |
|---|---|---|
| 1.0 | 4477ac4 | first signed-off hand-off (setup +0.115 ns) |
| 1.1 | c34804c | more setup margin on the same RTL (+0.291 ns) |
| 1.2 | 08277e4 | 64 spare islands for metal-only fixes (+0.325 ns) |
| 1.3 | 78efbe1 | the 1.2 layout with ECO 1, a fix in metal only (remaps at the fall of rst_sample_n) |
| 1.4 | d033f76 | full-layer spin: ECO 1 in the RTL, power from 119.2 to 99.6 mW |
| 1.5 | cd2f58f | full-layer spin: remaps at a fabric reset and at a realignment, chain rules of the floorplan check |
| 1.6 | f7d4c13 | release 1.5's design; the interface's pop window and output after a slip corrected |

Release 1.3 still builds from its commit: `git checkout 78efbe1` and `make
signoff` there rebuild the 1.2 database, apply ECO 1 and sign off both. The
ECO's scripts and patch stay in `eco/` for reference, outside the build and
CI; they run at that commit.

![layout](doc/images/signoff_routed.png)

Signal routing of the release 1.5 and 1.6 database (supply grid hidden; the
six SRAM macros are the dark blocks), drawn by flow/route_images.tcl from the
build of run release_1_5; the build of run signoff_1_6 draws the same file.

## Status

**SIGNOFF PASS** for release 1.6 at commit f7d4c13 in the modes func, shift
and capture, with nothing pending: `make signoff` from an empty build in a
clean clone (30 checks, lock, goals and record among them, and every own
check) and `--release` on that build (30 checks), run signoff_1_6. Its
database and views equal release 1.5's, which passed the same
way at commit cd2f58f (run signoff_1_5) and in the working area with
`--record` (29 checks) and `--release` (30 checks, run release_1_5). The
table gives the specification's targets against the measured results of
that database; the figures of run signoff_1_6 are the same.

| Target | Limit | Measured (release 1.5) | Run | State |
|---|---|---|---|---|
| clk_sample setup, slow corner, extracted | 7.35 ns, 5% OCV; at least release 1.4's +0.321 ns | +0.342 ns (func), u_tap_history.read_data[93] to the filter's product_i[3][25] | release_1_5 | met |
| Hold, every corner, modes func, shift and capture | 0 ns; at least release 1.4's +0.084 ns | +0.094 ns (fast corner), in_frame to u_sample_input.frame_phase[0] | release_1_5 | met |
| Scan shift and capture (25 MHz) | timed, the shift budgets | shift setup +2.516 ns, capture setup +5.600 ns, hold +0.094 ns | release_1_5 | met |
| Power at typical, workload run | at most 107.0 mW (goal of release 1.4) | 99.35 mW (release 1.4: 99.61) | release_1_5 | met |
| Remap in the FIFO at the fall of rst_fabric_n | lost, unless popped in the clk_sample cycle of the fall | lost at 15 falls from 0.2 ns after its write to 1 ns before its pop cycle, and all eight lost where eight were queued (three falls); three remaps popped in the cycle of the fall applied (fabric_fall). Release 1.4 applied 16 of the 18 that must be lost | release_1_5 | met |
| Word never sent, at a fabric reset with skewed arrival | never taken | none of 378 runs (21 clk_sample phases, three fall times, skewed and equal arrival); release 1.4 took one in 24 runs | release_1_5 | met |
| Remaps queued at a realignment | all applied | all 9 applied at four realignments (slip_batch); release 1.4 lost 4 | release_1_5 | met |
| Remap after the fall of rst_sample_n | dropped with evt_config_drop | every remap from the fall to the second edge after the rise dropped with its pulse, at 23 sample resets, twelve of them at the minimum low time | release_1_5 | met |
| Crossings | every crossing verified | both resets reach the other domain through a reset_sync of that domain (u_sample_reset_fabric, u_fabric_reset_sample; scheme reset, verified in func); in capture the reset ports' bypass stays listed with its reason, as since release 1.0 | release_1_5 | met in func |
| Latency, last sample to first slot | at most 88 cycles, same every frame | 50 cycles in every bench run, spread 0 | release_1_5 | met |
| Throughput | one frame per 32 cycles | 32.0 cycles per frame | release_1_5 | met |
| Pass-through bus | exactly 2 fabric cycles | 2 in every run | release_1_5 | met |
| Cells | about 31,000 planned; the limits carry 62,000 | 45,883 logic cells and 6,584 registers in the netlist; 60,727 placed cells, 1,152 of them spares | release_1_5 | planned size corrected |
| Outline and pins | equal to release 1.4; 1.5:1, 53% at the floorplan | 2004.00 x 1334.34 um; 53.6% from the netlist, 58.0% routed | release_1_5 | met |
| Static IR drop per rail | 3% | 0.08% (0.99 mV) | release_1_5 | met |
| Routing | no marker, Metal1 to Metal5 | 0 router markers, antennas pass | release_1_5 | met |
| Clock slew at typical | 150 ps | 67.3 ps | release_1_5 | met |
| Port-register skew | 500 ps of the mean | 289 ps (clk_sample), 213 ps (clk_fabric), slow corner (release 1.4: 264 and 226) | release_1_5 | met |
| Electrical | fanout 8, Liberty slew and capacitance | every pin within its limits in every mode and corner | release_1_5 | met |
| Floorplan and scan targets (own check) | chains on their clocks, no chain ending on a first stage, signal wires up to Metal5 | met on 08_scan_chains.odb and final.odb, eight chains; fails as it must on a chain cut after a first stage and on a TopMetal1 wire | release_1_5, chain_rules | met |
| Scan shift (own check) | every chain flushes | 8 chains of 907, 907, 907, 907, 907, 906, 572 and 571 flip-flops (6,584) | release_1_5 | met |
| Four-state reset (own check) | no unknown control output after reset | none in the 400 cycles after reset, final netlist | release_1_5 | met |
| Latency on the final netlist (own check) | at most 88 cycles | 50 cycles in the fullscale and slip runs | release_1_5 | met |
| frame_phase / bin_index loads (own check) | at most 16 in the routed database | at most 13, 411 copies | release_1_5 | met |
| Gate simulation, equivalence, crossings, LVS | pass | all pass | release_1_5 | met |
| DRC, the kit's main rules | no marker | pass | release_1_5 | met |
| DRC, the kit's extra rules | no marker | 0 markers from the main and extra decks, run once outside `make signoff` | release_1_5 | met |
| DRC, density | no marker | every metal layer under its minimum and the global Activ density (AFil.g) under 35%, since the block carries no fill (13 rules, as in release 1.4) | release_1_5 | open, fill left to the chip |
| Line and branch coverage | 90% | 99.55% lines, 98.32% branches (sign-off's twelve runs) | release_1_5 | met |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 (3 drawn mutants proved equivalent by sign-off and redrawn, 1 set aside) | release_1_5 | met |

## Power

| Class (mW) | Release 1.3 | Release 1.4 | Release 1.5 |
|---|---|---|---|
| clock | 30.82 | 13.67 | 13.47 |
| sequential | 33.41 | 29.96 | 30.01 |
| combinational | 20.75 | 21.76 | 21.65 |
| macro | 34.22 | 34.22 | 34.22 |
| leakage (within the classes) | 0.01 | 0.01 | 0.01 |
| total | 119.19 | 99.61 | 99.35 |

Release 1.3's figures are from run power_1_3, release 1.4's from run
release_1_4 (by unit and kind in `runs/power_1_4.rst`) and release 1.5's
from run release_1_5, all sign-off's power check on the workload run at the
typical corner. The measures of release 1.4 and their figures before and
after are in `runs/power_measures.rst` and in the specification (Power).

## Open items

`signoff/pending` is empty. Left open or unchecked:

- Sign-off's bench takes twelve runs at most, all taken, so the cases
  fabric_fall and slip_batch run beside it (`make rtl-cases`, in CI and in
  `make signoff`), with the same testbench. Gate simulation, coverage and
  mutants do not include them, and the coverage figures above are those of
  the twelve runs.
- The testbench does not check the 48 cycles from a deviating input to
  out_valid low (interface, Warm-up); they were read with a probe of the
  bench at RTL (run timing_probe). After a slip the bench fails only a fall
  of out_valid before the deviating input's cycle and a frame whose input
  frame was not complete before the slip.
- The testbench and the crossing check with reset arrival skew
  (tests/crossing_skew) are RTL simulations without gate delays. A fall of
  rst_fabric_n less than 2.5 ns before a clk_sample edge can count for the
  next cycle in silicon (specification, Resets), which they do not show.
  Metastability at the synchronizers is not simulated either.
- Release 1.4's design review saw, in an own Icarus run, the FIFO take a
  remap first 16.1 fabric cycles after the rise of a second sample reset at
  the minimum low time. Counted from the end of that reset, as the interface
  now defines the reopening bounds, that is at most 15.4 cycles, within the
  bound of 16. No bench case covers two resets that close together.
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
- The ECO stage routes the whole block again after its repair, and that
  took 0.17 ns of setup from the filter's worst path in both builds of
  release 1.5; the repair targets allow for it (`runs/eco_margins_1_5.rst`).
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
  they take over half an hour on this die. They are run once on the GDS of
  each release (run release_1_5 for this one; the GDS of release 1.6 is the
  same layout): no marker from the main and extra rules, and only density
  rules fail.
- The block carries no metal fill, and each metal layer is under the kit's
  minimum density; from release 1.4 the global Activ density is under its
  35% too (AFil.g), most likely because the smaller clock buffers hold less Activ (not measured). Fill is left to the chip, for the reasons in the
  specification (Metal fill and density).
- No mutant of the sign-off draw survives. The stuck bit in the halving
  saturation of transform stage 3's imaginary sum (fft_sum_overflow), which
  no case reaches and which survived in release 1.4, was proved equivalent
  by sign-off itself this time. `tests/mutant_proofs` keeps its own proof of
  it and that of tag_row_clock (the inverted clock at a tag row's gate, a
  survivor of release 1.3's draw), which holds under stated assumptions
  only.
- Four arms of the remap crossing's flush logic stay unreached by
  sign-off's twelve runs: one needs a nonzero read pointer copy after a
  flush, which only a random start gives, and one is a default that no state
  reaches. The other two (read_running waiting for the stop request, and a
  stop request met with a nonzero read pointer) were reached in release 1.4
  and can no longer be, as far as we can reason from the RTL: every stop
  request now follows a sample reset or a fabric reset, and both clear
  read_running and the read pointer before it arrives. They stay as they
  were. The reset synchronizer's scan arm is
  reached only in test mode.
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
lock,design,bench,coverage,mutants`, the bench cases fabric_fall and
slip_batch and the crossing check with reset arrival skew (`make
rtl-cases`), the proofs of the surviving mutants (`make mutant-proofs`, SBY
with Yices), the flow through global placement with its checks, `signoff
run --early` on the placed database, the floorplan check and the four-state
reset check. At commit f7d4c13, `.ci/run` passed in a clean clone with an
empty HOME in 7 minutes, beside a sign-off run (`runs/signoff_1_6.rst`).

`make signoff` rebuilds everything from a clean checkout to GDS and the
hand-off views, runs the whole sign-off, the project's own checks on the
final database (the floorplan check also on the stitched one) and `make
rtl-cases`, and fails if any part fails. In the clean clone of release 1.6
it took 57 minutes from an empty build (`runs/signoff_1_6.rst`).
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
| `make check-floorplan-bad` | the floorplan check on a chain cut after a synchronizer's first stage and on a TopMetal1 wire, where it must fail |
| `make pin-margins` | pins above 90% of their slew or capacitance limit, every corner, on sign-off's parasitics |
| `scripts/power_estimate.sh DB.odb` | the flow's power estimate of a placed or routed database on the workload run |
| `scripts/power_units.tcl`, `scripts/power_breakdown.py` | sign-off's power per instance summed by unit and kind |
| `$PYTHON_EXE scripts/compare_builds.py A B` | two build folders compared stage by stage through GDS and views |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| model/ | the bit-exact reference model, the table generator and the case generator |
| tb/, tests/ | the self-checking testbench, its SRAM model, its generated cases, the crossing check with reset arrival skew, the floorplan check's bad inputs and the proofs of the surviving mutants |
| eco/ | ECO 1 of release 1.3, kept for reference; it runs at commit 78efbe1 |
| constraints/ | SDC for the modes func, shift and capture, and the flow's own |
| flow/ | synthesis settings and our own OpenROAD stages |
| scripts/ | the project's own checks and the power estimate |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, design review, integration notes, release notes |
| runs/ | the table of runs and a record of each run that decided something |
