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

**Release 1.3** is commit 78efbe1: the layout of release 1.2 with ECO 1, a
fix that changes the masks Metal1, Via1, Metal2, Via2 and Metal3 only. Its
`make signoff` from an empty build gave SIGNOFF PASS for both
configurations, channelizer (the rebuilt 1.2 database) and channelizer-eco1
(the ECO 1 database), in the modes func, shift and capture, and every own
check passed on both databases. The views of `make eco1-handoff` at that
commit are the ones handed to the chip (`doc/release.rst`). Commits after it
change documents and run records, and one own check's output path (45684d1). Release 1.2 was commit 08277e4, and
release 1.1 commit c34804c.

**Erratum of release 1.2.** A remap for this beam that arrives on bus_in in
the first two or three clk_fabric cycles after rst_sample_n falls is taken
into the remap FIFO without evt_config_drop and then discarded by the flush,
so it is lost without an event. The extended reset_sample run of ECO 1 loses
20 remaps at 10 resets on the 1.2 RTL and on the 1.2 final netlist
(`runs/eco1_fault_08277e4.rst`). Release 1.3 fixes it.

![layout](doc/images/signoff_routed.png)

Signal routing of the ECO 1 database of commit 78efbe1 (supply grid hidden;
the six SRAM macros are the dark blocks), drawn by flow/route_images.tcl.
The shapes that ECO 1 changed, drawn from the XOR of the two GDS files over
a box of 143 by 138 um round the island, are in
[doc/images/eco1_xor.png](doc/images/eco1_xor.png) (`make eco1-xor-image`).

## Status

**SIGNOFF PASS** at commit 78efbe1, release 1.3, for channelizer (29
checks) and channelizer-eco1 (31 checks, frozen, goals and the three faults
of the new logic among them), with nothing pending: `make signoff` from an
empty build in a clean clone with an empty HOME, in one run of 86 minutes,
and every own check passed on both databases (`runs/signoff_1_3.rst`). The
same results, built from empty in the working area where the locked limits'
reference lies, passed with lock and goals among the checks, with `--record`
and with `--release` (30 and 32 checks, `runs/release_1_3.rst`); the two
builds are equal file for file but for dates and source paths. Commit
45684d1, after the release, fixes the own clock check's SPEF path, which
only broke `make eco1-checks` run alone. The RTL in rtl/ is that of release 1.2, and
ECO 1 changes it through the patch in eco/. The table gives the
specification's targets against the measured results of release 1.3, with
the run that gave each figure.

| Target | Limit | Measured (release 1.3, ECO 1) | Run | State |
|---|---|---|---|---|
| clk_sample setup, slow corner, extracted | 7.35 ns, 5% OCV | +0.325 ns (func), from scan_in[4] to the scan input of chain 4's head, as in 1.2 | release_1_3 | met |
| Hold, every corner, modes func, shift and capture | 0 ns | +0.096 ns (fast corner), as in 1.2 | release_1_3 | met |
| clk_fabric setup, slow corner | 10.0 ns | +2.165 ns | release_1_3 | met |
| Scan capture (test_mode 1, scan_en 0, 25 MHz) | timed, the shift budgets | setup +5.680 ns, hold +0.096 ns, reset removal included | release_1_3 | met |
| Remap after the fall of rst_sample_n | dropped with evt_config_drop | every remap after the fall dropped with its pulse at 10 resets (extended reset_sample run); the 1.2 RTL and netlist lose 20 | release_1_3, eco1_fault_08277e4 | met in 1.3 |
| write_open | the sample reset's path bounded by 7.35 ns; its fall within a fabric period | recovery +4.942 ns; latest arrival at a fabric register 5.585 ns (ECO stage report) | eco1_route | met |
| Metal-only change | no cell added, removed, resized or moved; at most 16 nets rerouted; base layers held | 0, 0, 0, 0; 16; frozen 14 of 14, with Via3 to TopMetal2 held | release_1_3 | met |
| Changed masks | few | Metal1 8, Via1 26, Metal2 412, Via2 94, Metal3 197 differing shapes; every other layer unchanged (strmxor) | eco1_route | recorded |
| Latency, last sample to first slot | at most 88 cycles, same every frame | 50 cycles in every bench run; 50 on the final netlist in the fullscale and slip runs (own check) | release_1_3 | met |
| Throughput | one frame per 32 cycles | 32.0 cycles per frame | release_1_3 | met |
| Pass-through bus | exactly 2 fabric cycles | 2 in every run | release_1_3 | met |
| Cells | about 31,000 planned; the limits carry 62,000 and the size check allows 1.5 times that | 44,426 logic cells and 6,581 registers in the patched RTL's netlist (0.72 of 62,000); 59,225 placed cells, 1,152 of them spares, 5 of those used by ECO 1 | release_1_3 | planned size corrected |
| Outline | 1.5:1, 53% at the floorplan; die at most 2,675,000 um2 | 2004.00 x 1334.34 um (2,674,017 um2), 59.2% routed | release_1_3 | met |
| Static IR drop per rail | 3% | 0.26% (3.09 mV) | release_1_3 | met |
| Power | none | 119.2 mW at typical, workload run | release_1_3 | recorded |
| Routing | no marker, Metal1 to Metal5 | 0 router markers, antennas pass | release_1_3 | met |
| Clock slew at typical | 150 ps | 77.7 ps | release_1_3 | met |
| Port-register skew | 500 ps of the mean in func, 1.2 ns at 25 MHz | 171 ps in func, 243 ps in capture | release_1_3 | met |
| Electrical | fanout 8, Liberty slew and capacitance | every pin within its limits in every mode and corner | release_1_3 | met |
| Scan shift (own check) | every chain flushes | 8 chains of 907, 907, 906, 907, 907, 906, 570 and 571 flip-flops; write_open is on chain 7 | release_1_3 | met |
| Four-state reset (own check) | no unknown control output after reset | none in the 400 cycles after reset, ECO netlist | release_1_3 | met |
| frame_phase / bin_index loads (own check) | at most 16 in the routed database | at most 13, 421 copies | release_1_3 | met |
| Gate simulation, equivalence, crossings, LVS | pass | all pass on the ECO netlist and GDS, against the patched RTL's netlist | release_1_3 | met |
| DRC, the kit's main rules | no marker | 3 of 3 items pass | release_1_3 | met |
| DRC, the kit's extra rules | no marker | 0 markers from the main and extra decks on the ECO 1 GDS, run once outside `make signoff` | release_1_3 | met |
| DRC, density | no marker | every metal layer under its minimum, since the block carries no metal fill | release_1_3 | open, fill left to the chip |
| Line and branch coverage, patched RTL | 90% | 99.77% lines, 98.97% branches | release_1_3 | met |
| Mutants, patched RTL | 26 of 30, 14 of 20 | 29 of 30 (3 more proved equivalent by sign-off, 1 set aside), 20 of 20; the three faults of the new logic each fail the testbench | release_1_3 | met |

The base configuration (signoff/channelizer.toml) judges the rebuilt 1.2
database, with the figures of release 1.2 (`runs/release_08277e4.rst`).

## Open items

`signoff/pending` is empty. Left open or unchecked:

- ECO 1 routes the four old nets that gain a pin (the read_halted_seen net,
  a clk_fabric leaf, a reset net and a scan enable net) again whole, on
  Metal2 and Metal3, because appending a branch to an old wire did not work
  (`runs/eco1_route.rst`); the reset and scan enable nets were chosen among
  those routed on Metal3 and below for that reason. The freed branch of the
  spare flip-flop's old clock net is cut at Metal3, so a stub of Via3,
  Metal4, Via4 and Metal5 stays on that net, unconnected below.
- The crossing from the sample reset to write_open is taken by sign-off on
  its written reason alone (scheme other, not verified). Its release is
  masked by fifo_ready, as the specification (Resets) and the design review
  (ECO 1) argue; the testbench covers the function in zero-delay runs only.
- No mutant of the random draw fell in ECO 1's logic; the three faults of
  the ECO's configuration (write_open out of reset high, never set again,
  left out of fifo_open) each fail the testbench instead.
- The islands carry no spare antenna diodes; ECO 1 needed none (0 antenna
  violations). The hand-off does not list clock leaves with a free load;
  the ECO stage finds one by query. Along the routing grid the farthest
  register is 192 um from an island, against 136 um in a straight line.
- The extended reset_sample run moves the fall of rst_sample_n against both
  clocks, but not its rise or rst_fabric_n. A runt on rst_sample_n shorter
  than the interface's minimum low time can leave write_open low until the
  next sample reset (design review, ECO 1 finding 6); no test covers it.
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
  they take over an hour on this die. They were run once on the GDS of each
  release (`runs/drc_extra_08277e4.rst`, `runs/release_1_3.rst`).
- The block carries no metal fill, and each metal layer is under the kit's
  minimum density. Fill is left to the chip, for the reasons in the
  specification (Metal fill and density).
- The lock check is not applicable in a clone outside the working area that
  holds the locked limits' reference, so `make signoff` in a clean clone
  does not compare the lock. The release's results were judged again in the
  working area, where lock and goals passed.
- One mutant of the release runs' draw survives the testbench: the inverted
  clock at a fragment queue tag row's gate (tag_row_clock). Sign-off proved
  three others equivalent. tag_row_clock is proved equivalent at the ports by
  `tests/mutant_proofs/run_proofs.sh` under stated assumptions only
  (`runs/function.rst`, `tests/mutant_proofs/README.md`).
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
Verilator, Icarus Verilog, KLayout with strmxor, GNU patch and the IHP
SG13G2 kit ($PDK_ROOT). Python 3 with NumPy runs
the model and the case generator.

The test command, which CI runs, is:

    make ci

It first applies ECO 1's patch to a copy (`make eco1-src`) and runs the
ECO configuration's lock, design, testbench, coverage and mutants, so that a
broken patch fails early. Then it runs the base testbench, coverage and
mutants through `signoff run --only lock,design,bench,coverage,mutants`, the
proofs of the surviving mutants
(`make mutant-proofs`, SBY with Yices), the flow through global placement
with its checks, `signoff run --early` on the placed database, the floorplan
check and the four-state reset check. With the CI inputs of commit 78efbe1,
`.ci/run` passed in a clean clone with an empty HOME in 12 min 9 s (14:22
to 14:34), beside a flow and two sign-off runs. At
commit 9be778f, without the ECO and on a quieter machine, it took 552 s.

`make signoff` rebuilds everything from a clean checkout to GDS, applies
ECO 1 (the patched sources, their synthesis, the metal-only stage and its
views), runs the whole sign-off of both configurations side by side and the
project's own checks on both databases, and fails if any part fails. In the
clean clone of release 1.3 it took 86 minutes: the 1.2 database with its
views 51 minutes, ECO 1 with its views 5, both sign-off runs 20 and the own
checks on both databases 9 (`runs/signoff_1_3.rst`, beside other runs).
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
| `make handoff` | the flow to GDS and the fourteen hand-off views of the 1.2 database in build/handoff, the list of spare cells among them |
| `make eco1-handoff` | the same, then ECO 1 and the fourteen views of release 1.3 in build/eco1/handoff; fails if the LEF differs from the 1.2 one |
| `make eco1-xor` | KLayout's strmxor of the 1.2 GDS and the ECO 1 GDS, the differing shapes of each layer |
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
| eco/ | ECO 1: the RTL and testbench patch, its case, the metal-only stage, its constraint and make targets |
| runs/ | the table of runs and a record of each run that decided something |
