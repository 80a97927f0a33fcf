Channelizer release 1.2
=======================

Release 1.2 is the third hand-off of the uplink channelizer, one beam's 32-bin
polyphase channelizer with its subchannel switch, as a flat hard block in IHP
SG13G2 (level ``channelizer``). It has six two-port 256x32 SRAM macros and
runs at 136 MHz on clk_sample and 100 MHz on clk_fabric. The processor places
eight copies, one per uplink beam. The release is built from commit 08277e4,
and its views come from that commit's build, judged in run release_08277e4.

Changes from release 1.1
------------------------

Release 1.1 was built from commit c34804c. The RTL, the outline and the pins
are unchanged in 1.2, and the hand-off gains the capture SDCs and the list
of spare cells. The base layers are ready
for a fix that changes metal only, scan capture is timed, and the open items
of 1.1 that would have changed the released build are fixed.

- The block carries 64 islands of spare cells (1,152 cells, 16,141 um2), on a
  grid of about 199 by 188 um over the core, placed before global placement
  and held through every later stage. Each island has two inverters, two
  NAND2, two NOR2, an AOI21, an OAI21, a MUX2, an XOR2, a buf_4, a hold delay
  cell and a scan flip-flop, with tie cells for their inputs. The hand-off
  lists them in channelizer_spares.txt, and "Channelizer integration notes",
  section "Spare cells", says how a metal-only fix connects one.
- Scan capture (test_mode 1, scan_en 0, both clocks at 25 MHz) is a third
  mode, signed off at every corner and handed off as
  channelizer_capture_slow.sdc and channelizer_capture_fast.sdc. Capture
  makes reset removal from the ports a real check, which the flow now
  repairs.
- Hold is +0.096 ns, where 1.1 had +0.033 ns. The ECO stage puts a delay
  cell beside each register input that its hold repair leaves under the
  margin, because the repair charges its own cell with the driver's whole
  wire and inserted none at the head of chain 5. The estimates before
  routing use wire RC per corner (run hold_cause_c34804c). The ECO's rule
  that moves a cell beside its SRAM pin no longer hands a long wire to a
  delay cell (run signoff_9be778f).
- Two builds from empty folders are equal in every stage database, the GDS
  and every view, since the antenna repair at global route runs on one
  thread (run repeat_08277e4).
- The testbench has a twelfth run that resets each domain at each step of
  the remap crossing's flush handshake, and an own model of the SRAM macro
  that stops a run in which both ports meet on one address while one
  writes. The mutant that 1.1 proved only under the kit's model is now
  caught in simulation.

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
   * - self-checking testbench, its cases and the SRAM model it runs with
     - tb/, tests/
   * - constraints for the modes func, shift and capture
     - constraints/
   * - synthesis settings and the OpenROAD stages from floorplan to GDS and
       the hand-off views
     - flow/
   * - the project's own checks (scan flush, fanout, clocks, latency,
       four-state reset, floorplan and spares)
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
   * - SDC, modes func, shift and capture, slow and fast corners
     - channelizer_func_slow.sdc, channelizer_func_fast.sdc,
       channelizer_shift_slow.sdc, channelizer_shift_fast.sdc,
       channelizer_capture_slow.sdc, channelizer_capture_fast.sdc
   * - spare cells
     - channelizer_spares.txt

``make handoff`` runs the flow as far as it needs to and writes the views into
build/handoff. ``make signoff`` rebuilds all stages from a clean checkout to
GDS, writes the views, runs the whole sign-off (``signoff run
signoff/channelizer.toml``) and the project's own checks, and fails if either
fails. From an empty build of commit 08277e4 it took 2 h 10 min to the views in run
signoff_08277e4, beside other runs, and the whole sign-off passed 29 checks
in 21 minutes. A second build of the commit gave every stage database, the
GDS and every view equal (run repeat_08277e4). Each stage reruns only when the content of its inputs changes.

The tools are the ``signoff`` command, OpenROAD, OpenROAD-flow-scripts, Yosys
with read_slang, SBY with Yices, Verilator, Icarus Verilog, KLayout, Python 3
with NumPy, and the IHP SG13G2 kit.

Figures
-------

The results of commit 08277e4 passed the whole sign-off with 29 checks in the
working area that holds the reference of the locked limits, lock and goals
among them, both in an ordinary run with ``--record`` and in a release run
(run release_08277e4). The project's own checks passed on the same database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Result
     - Run
   * - setup slack, clk_sample, worst of all modes and corners
     - 0 ns at 7.35 ns, 5% OCV
     - +0.325 ns
     - release_08277e4
   * - setup slack, clk_fabric, slow corner
     - 0 ns at 10.0 ns
     - +2.165 ns
     - release_08277e4
   * - hold slack, all corners, modes func, shift and capture
     - 0 ns
     - +0.096 ns
     - release_08277e4
   * - capture, setup and hold
     - 0 ns at 40 ns
     - +5.680 ns, +0.096 ns
     - release_08277e4
   * - latency, last sample to first slot, delays at zero
     - at most 88 cycles, the same in every frame
     - 50 cycles in every bench run, and on the final netlist in the
       fullscale and slip runs
     - release_08277e4
   * - throughput
     - one frame per 32 cycles
     - 32.0 cycles per frame
     - release_08277e4
   * - pass-through bus
     - exactly 2 fabric cycles
     - 2 in all runs
     - release_08277e4
   * - cells
     - about 31,000 planned, at most 62,000
     - 44,489 logic cells and 6,580 registers at synthesis, 59,225 placed,
       1,152 of them spares
     - release_08277e4
   * - spare cells
     - about 1 to 2% of the cell area
     - 64 islands, 16,141 um2, 1.66% of the routed cell area
     - spares_08277e4
   * - outline and utilization
     - 1.5:1, 53% at the floorplan
     - 2004.00 x 1334.34 um, 59.2% routed (58.6% without the spares)
     - release_08277e4
   * - static IR drop per rail
     - 3%
     - 0.26% (3.09 mV)
     - release_08277e4
   * - power at typical, workload run
     - none
     - 119.2 mW
     - release_08277e4
   * - clock slew at typical, port-register skew in func
     - 150 ps, 500 ps
     - 77.7 ps, 171 ps
     - release_08277e4
   * - frame_phase and bin_index loads
     - at most 16
     - at most 13, over 421 copies
     - release_08277e4
   * - scan chains
     - each chain flushes
     - 8 chains, 6,580 flip-flops, the spare flip-flops on none
     - release_08277e4
   * - routing, antennas, DRC with the main rules, LVS
     - no marker, pass
     - 0 router markers, all pass
     - release_08277e4
   * - DRC with the extra rules
     - no marker
     - 0 markers
     - drc_extra_08277e4
   * - DRC, density
     - no marker
     - each metal layer under its minimum, open
     - drc_extra_08277e4
   * - line and branch coverage
     - 90%
     - 99.76%, 98.96%
     - release_08277e4
   * - mutants killed
     - 26 of 30, 14 of 20
     - 28 of 30, 20 of 20
     - release_08277e4

Open items
----------

``signoff/pending`` is empty. The following are left open or were not checked.

Metal-only fixes
  The islands carry no spare antenna diodes, and the flow has no script for
  a fix that changes metal only. The flow's ECO stage reroutes the whole
  block and repairs antennas with new diodes, so it changes the base layers.
  The hand-off does not list the clock leaves that still have a free load.
  See "Channelizer integration notes", section "Spare cells", and
  "Channelizer design review", section "Spare cells and scan capture".

Hold at the first route
  The first detailed route still loses hold at the SRAM inputs against the
  global-route estimate. Wire RC per corner covers about a third of it. The
  rest comes from the estimate's high capacitance on short clock branch
  nets, which the extra hold uncertainty at the macro clock pins and the
  ECO's repair on extracted parasitics cover (run hold_cause_c34804c).

DRC with the kit's extra rules
  The configuration leaves the extra rules out of the whole runs, because on
  this die their decks took over an hour, and a release run of sign-off
  leaves them out as well for a block over 10,000 cells. They were run once
  on the GDS of this release (run drc_extra_08277e4).

Density
  The block carries no metal fill, so every metal layer fails the kit's
  density rules. Fill is left to the chip, for the reasons in "Uplink
  channelizer specification", section "Metal fill and density".

Lock in a clean checkout
  The lock check needs the working area that holds the reference of the
  locked limits, so ``make signoff`` in a clean checkout does not compare
  the lock. The release's results were judged again in the working area,
  where lock and goals passed.

Timing models
  The Liberty views are nominal, because write_timing_model does not apply
  the 5% derate. The chip must apply the derate to them (run
  views_08277e4).

Surviving mutants
  Two mutants survive the testbench. Each is proved equivalent at the ports
  by k-induction, one of them under stated assumptions.

Scan capture
  The capture constraints rely on the ATPG rules in "Channelizer integration
  notes", section "Test". The block does not enforce them.
