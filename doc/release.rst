Channelizer release 1.1
=======================

Release 1.1 is the second hand-off of the uplink channelizer, one beam's 32-bin
polyphase channelizer with its subchannel switch, as a flat hard block in IHP
SG13G2 (level ``channelizer``). It has six two-port 256x32 SRAM macros and
runs at 136 MHz on clk_sample and 100 MHz on clk_fabric. The processor places
eight copies, one per uplink beam. The release is built from commit c34804c,
and its views come from run signoff_c34804c.

Changes from release 1.0
------------------------

Release 1.0 was built from commit 4477ac4. Its RTL, outline, pins and
constraints are unchanged in 1.1. The layout and the views changed as
follows.

- Setup at clk_sample is +0.291 ns, where 1.0 had +0.115 ns. Every SRAM
  capture register now sits beside its read pin, also where global
  placement's repair had put wire buffers between them, and the ECO stage
  moves a lone buffer on a read net before its timing repair, not after it.
- Hold is +0.033 ns, where 1.0 had +0.063 ns (see "Open items").
- The constraints are handed off as one SDC per mode and corner. The single
  SDC per mode of 1.0 read fast-corner input hold 7 ps optimistic.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Part
     - Folder
   * - RTL in SystemVerilog, one module per file, frozen at commit 42773c1
       with the change listed in "Uplink channelizer specification",
       section "RTL freeze"
     - rtl/
   * - bit-exact reference model, table generator and case generator
     - model/
   * - self-checking testbench and its cases
     - tb/, tests/
   * - constraints for the modes func and shift
     - constraints/
   * - synthesis settings and the OpenROAD stages from floorplan to GDS and
       the hand-off views
     - flow/
   * - the project's own checks (scan flush, fanout, clocks, latency,
       four-state reset, floorplan)
     - scripts/
   * - sign-off configuration, locked limits and pending items
     - signoff/
   * - "Uplink channelizer specification", "Channelizer interface",
       "Channelizer integration notes", "Channelizer design review" and
       these notes
     - doc/
   * - the table of runs and a record of each run that decided something
     - runs/

Views
-----

The chip team receives the views below, together with "Channelizer integration
notes", which describes their contents and how eight copies are put together
(section "Hand-off views").

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - GDS
     - channelizer.gds
   * - LEF
     - channelizer.lef
   * - gate netlist
     - channelizer.v
   * - SPEF, slow and fast corners
     - channelizer_slow.spef, channelizer_fast.spef
   * - Liberty, slow and fast corners
     - channelizer_slow.lib, channelizer_fast.lib
   * - SDC, modes func and shift, slow and fast corners
     - channelizer_func_slow.sdc, channelizer_func_fast.sdc,
       channelizer_shift_slow.sdc, channelizer_shift_fast.sdc

``make handoff`` runs the flow as far as it needs to and writes the views into
build/handoff. ``make signoff`` rebuilds all stages from a clean checkout to
GDS, writes the views, runs the whole sign-off (``signoff run
signoff/channelizer.toml``) and the project's own checks, and fails if either
fails. From an empty build it took 2 h 32 min in run signoff_c34804c, while a
second build of the same commit shared the machine up to the views. The two
builds gave the same stage databases but one, and the same GDS and views
apart from the dates written into them. The global-route databases differ
only in the numbering of the pin access of 12 antenna diodes, which no later
stage reads (run repeat_c34804c). Each stage reruns only when the content of its
inputs changes.

The tools are the ``signoff`` command, OpenROAD, OpenROAD-flow-scripts, Yosys
with read_slang, SBY with Yices, Verilator, Icarus Verilog, KLayout, Python 3
with NumPy, and the IHP SG13G2 kit.

Figures
-------

Run signoff_c34804c, a ``make signoff`` of commit c34804c from an empty build,
passed the whole sign-off with 28 checks (SIGNOFF PASS). The same results,
judged again in the working area that holds the reference of the locked
limits, passed 30, lock and record among them, both in an ordinary and in a
release run of sign-off. The project's checks passed on the same database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Result
     - Run
   * - setup slack, clk_sample, worst of func and shift at all corners
     - 0 ns at 7.35 ns, 5% OCV
     - +0.291 ns
     - signoff_c34804c
   * - setup slack, clk_fabric, slow corner
     - 0 ns at 10.0 ns
     - +1.868 ns
     - signoff_c34804c
   * - hold slack, all corners, both modes
     - 0 ns
     - +0.033 ns
     - signoff_c34804c
   * - latency, last sample to first slot, delays at zero
     - at most 88 cycles, the same in every frame
     - 50 cycles in every bench run, and on the final netlist in the
       fullscale and slip runs
     - signoff_c34804c
   * - throughput
     - one frame per 32 cycles
     - 32.0 cycles per frame
     - signoff_c34804c
   * - pass-through bus
     - exactly 2 fabric cycles
     - 2 in all runs
     - signoff_c34804c
   * - cells
     - about 31,000 planned, at most 62,000
     - 44,489 logic cells and 6,580 registers at synthesis, 58,028 placed
     - signoff_c34804c
   * - outline and utilization
     - 1.5:1, 53% at the floorplan
     - 2004.00 x 1334.34 um, 58.6% routed
     - signoff_c34804c
   * - static IR drop per rail
     - 3%
     - 0.16% (1.91 mV) on VSS, 0.09% (1.14 mV) on VDD
     - signoff_c34804c
   * - power at typical, workload run
     - none
     - 118.2 mW
     - signoff_c34804c
   * - clock slew at typical, port-register skew
     - 150 ps, 500 ps
     - 71.7 ps, 178 ps
     - signoff_c34804c
   * - frame_phase and bin_index loads
     - at most 16
     - at most 13, over 421 copies
     - signoff_c34804c
   * - scan chains
     - each chain flushes
     - 8 chains, 6,580 flip-flops
     - signoff_c34804c
   * - routing, antennas, DRC with the main rules, LVS
     - no marker, pass
     - 0 router markers, all pass
     - signoff_c34804c
   * - DRC with the extra rules
     - no marker
     - 0 markers
     - drc_extra_c34804c
   * - DRC, density
     - no marker
     - each metal layer under its minimum, open
     - drc_extra_c34804c
   * - line and branch coverage
     - 90%
     - 99.41%, 97.92%
     - signoff_c34804c
   * - mutants killed
     - 26 of 30, 14 of 20
     - 28 of 30, 19 of 20
     - signoff_c34804c

Open items
----------

``signoff/pending`` is empty. The following are left open or were not checked.

DRC with the kit's extra rules
  The configuration leaves the extra rules out of the whole runs, because on
  this die each of their six decks took over 20 minutes and a whole run did
  not complete them. A release run of sign-off leaves them out as well for a
  block over 10,000 cells. Run once on the GDS of this release (run
  drc_extra_c34804c), they gave no marker.

Density
  The block carries no metal fill, so every metal layer from Metal1 to
  TopMetal2 fails the kit's density rules (run drc_extra_c34804c). Fill is
  left to the chip, for the reasons in "Uplink channelizer specification",
  section "Metal fill and density".

Lock in a clean checkout
  The lock check needs the working area that holds the reference of the
  locked limits, so ``make signoff`` in a clean checkout does not compare
  the lock. The results of run signoff_c34804c were judged a second time in
  the working area, where lock and record passed.

Hold margin
  Hold is +0.033 ns at the fast corner, from scan_in[5] to the scan input of
  u_tap_history.read_data[35], the head of chain 5. The ECO stage repairs
  hold to 0.10 ns, but it stopped at +0.078 ns on this endpoint, and the
  complete reroute after it left +0.033 ns. Why repair added no more delay
  on this input path, which has 0.97 ns of setup slack, was not found. The
  estimates before routing also use one wire RC for both corners, which is
  the likely reason the first route loses about 0.1 ns of hold at the fast
  corner; a per-corner estimate was not tried. In a trial of the ECO stage,
  a delay cell at each register input that the hold repair leaves under its
  margin raised hold to +0.089 ns with setup unchanged (run
  hold_trial_c34804c). It is not in this release.

Repeatable global route
  The global-route stage numbers the pin access of the antenna diodes that
  it inserts in the order its threads finish, so two builds can differ in
  that database, though in nothing that a later stage reads (run
  repeat_c34804c). In trials of the stage, two runs as released differed
  and two runs with one thread for that step were equal. That fix is not in
  this release.

Timing models
  The Liberty views are nominal, because write_timing_model does not apply
  the 5% derate. Against flat timing they lie within 4.3% of the port
  budgets (run views_c34804c). The chip must apply the derate to them.

Surviving mutants
  Three mutants survive the testbench. Each is proved equivalent at the ports
  by k-induction, two of them under stated assumptions, and one (history
  write stuck at 1) only under the behavioral SRAM model, because it makes a
  read-write collision that the macro does not define.

Flush corners
  The lines of the flush corners of the remap crossing are not reached by the
  top-level testbench. Coverage still passes, at 99.41% of lines.

Scan capture
  Only the modes func and shift are constrained. A capture cycle (test_mode
  at 1, scan_en at 0) has not been timed.

Empty HOME
  ``make signoff`` has run only with the working account's HOME. CI runs
  with an empty HOME, but covers only the lock, design, bench, coverage and
  mutant checks, the mutant proofs, the early checks, the reset check on the
  synthesized netlist and the flow through global placement.
