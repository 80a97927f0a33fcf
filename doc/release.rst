Channelizer release 1.0
=======================

Release 1.0 is the first hand-off of the uplink channelizer, one beam's 32-bin
polyphase channelizer with its subchannel switch, as a flat hard block in IHP
SG13G2 (level ``channelizer``). It has six two-port 256x32 SRAM macros and
runs at 136 MHz on clk_sample and 100 MHz on clk_fabric. The processor places
eight copies, one per uplink beam. The release is built from commit 4477ac4,
and its views come from run signoff_4477ac4.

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
   * - SDC, modes func and shift
     - channelizer_func.sdc, channelizer_shift.sdc

``make handoff`` runs the flow as far as it needs to and writes the views into
build/handoff. ``make signoff`` rebuilds all stages from a clean checkout to
GDS, writes the views, runs the whole sign-off (``signoff run
signoff/channelizer.toml``) and the project's own checks, and fails if either
fails. From an empty build it took 3 h 2 min in run signoff_4477ac4, while a
second build of the same commit shared the machine up to the views. The two
builds gave the same stage databases, and the same GDS and views apart from
the dates written into them. Each stage reruns only when the content of its
inputs changes.

The tools are the ``signoff`` command, OpenROAD, OpenROAD-flow-scripts, Yosys
with read_slang, SBY with Yices, Verilator, Icarus Verilog, KLayout, Python 3
with NumPy, and the IHP SG13G2 kit.

Figures
-------

Run signoff_4477ac4, a ``make signoff`` of commit 4477ac4 from an empty build,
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
     - +0.115 ns
     - signoff_4477ac4
   * - setup slack, clk_fabric, slow corner
     - 0 ns at 10.0 ns
     - +1.947 ns
     - signoff_4477ac4
   * - hold slack, all corners, both modes
     - 0 ns
     - +0.063 ns
     - signoff_4477ac4
   * - latency, last sample to first slot, delays at zero
     - at most 88 cycles, the same in every frame
     - 50 cycles in every bench run, and on the final netlist in the
       fullscale and slip runs
     - signoff_4477ac4
   * - throughput
     - one frame per 32 cycles
     - 32.0 cycles per frame
     - signoff_4477ac4
   * - pass-through bus
     - exactly 2 fabric cycles
     - 2 in all runs
     - signoff_4477ac4
   * - cells
     - about 31,000 planned, at most 62,000
     - 44,489 logic cells and 6,580 registers at synthesis, 58,045 placed
     - signoff_4477ac4
   * - outline and utilization
     - 1.5:1, 53% at the floorplan
     - 2004.00 x 1334.34 um, 58.6% routed
     - signoff_4477ac4
   * - static IR drop per rail
     - 3%
     - 0.13% (1.61 mV) on VSS, 0.09% (1.07 mV) on VDD
     - signoff_4477ac4
   * - power at typical, workload run
     - none
     - 118.3 mW
     - signoff_4477ac4
   * - clock slew at typical, port-register skew
     - 150 ps, 500 ps
     - 73.4 ps, 197 ps
     - signoff_4477ac4
   * - frame_phase and bin_index loads
     - at most 16
     - at most 13, over 421 copies
     - signoff_4477ac4
   * - scan chains
     - each chain flushes
     - 8 chains, 6,580 flip-flops
     - signoff_4477ac4
   * - routing, antennas, DRC with the main rules, LVS
     - no marker, pass
     - 0 router markers, all pass
     - signoff_4477ac4
   * - DRC with the extra rules
     - no marker
     - 0 markers
     - drc_extra_4477ac4
   * - DRC, density
     - no marker
     - each metal layer under its minimum, open
     - drc_extra_4477ac4
   * - line and branch coverage
     - 90%
     - 99.41%, 97.92%
     - signoff_4477ac4
   * - mutants killed
     - 26 of 30, 14 of 20
     - 28 of 30, 19 of 20
     - signoff_4477ac4

Open items
----------

``signoff/pending`` is empty. The following are left open or were not checked.

DRC with the kit's extra rules
  The configuration leaves the extra rules out of the whole runs, because on
  this die each of their six decks took over 20 minutes and a whole run did
  not complete them. A release run of sign-off leaves them out as well for a
  block over 10,000 cells. Run once on the GDS of this release (run
  drc_extra_4477ac4, 83 minutes), they gave no marker.

Density
  The block carries no metal fill, so every metal layer from Metal1 to
  TopMetal2 fails the kit's density rules (run drc_extra_4477ac4). Fill is
  left to the chip, for the reasons in "Uplink channelizer specification",
  section "Metal fill and density".

Lock in a clean checkout
  The lock check needs the working area that holds the reference of the
  locked limits, so ``make signoff`` in a clean checkout does not compare
  the lock. The results of run signoff_4477ac4 were judged a second time in
  the working area, where lock and record passed.

Setup margin
  Setup at clk_sample fell from +0.279 ns in run signoff_26d8651 to
  +0.115 ns in run signoff_4477ac4, so the +0.2 ns that we aim to keep is
  missed. The worst path runs from B_DOUT[22] of the odd queue macro to its
  capture register, odd_read_data[22]. The ECO stage's repair_design put a
  buf_1 on the net of this read pin, and after timing repair the ECO's pin
  rule moved that buffer beside the pin. The path thereby gained a stage that
  drives a long wire, and no repair ran after the move. Placing each capture
  register beside its pin also where a buffer stands between them, and
  running the pin rule before timing repair, would remove the stage. Neither
  is in this release.

Hold margin
  Hold is +0.063 ns at the fast corner, from scan_in[5] to the scan input of
  a filter coefficient register. The ECO stage repairs hold to 0.10 ns, but
  it stopped short of that on scan inputs. The flow's constraints leave
  scan_en free, so more hold on those pins would have cost setup on the same
  pins.

SRAM read pins
  Detailed placement moves an SRAM capture register to its pin only where the
  register is the direct load of the pin. In run signoff_4477ac4 fourteen
  read pins drive a wire buffer instead, which the ECO stage moves beside the
  pin. One of them is the read pin of the setup margin above.

Constraints view at the fast corner
  Each mode's SDC view is written in the slow corner's session, so its input
  delays refer to the register that sign-off picks at the slow corner. Read
  with the netlist and the fast SPEF in a plain OpenSTA session, it gave hold
  at scan_in[5] 7 ps better than sign-off (+0.0705 against +0.0633 ns, run
  views_4477ac4). The chip should allow for this at the block's inputs. An
  SDC view per corner is not in this release.

Timing models
  The Liberty views are nominal, because write_timing_model does not apply
  the 5% derate. Against flat timing they lie within 4.4% of the port
  budgets (run views_4477ac4). The chip must apply the derate to them.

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
