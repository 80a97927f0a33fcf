Channelizer release 1.3
=======================

Release 1.3 is the fourth hand-off of the uplink channelizer, one beam's 32-bin
polyphase channelizer with its subchannel switch, as a flat hard block in IHP
SG13G2 (level ``channelizer``). It has six two-port 256x32 SRAM macros and
runs at 136 MHz on clk_sample and 100 MHz on clk_fabric. The processor places
eight copies, one per uplink beam. Release 1.3 is the layout of release 1.2
with ECO 1, a fix that changes five metal and via masks and nothing else. It
is built from commit 78efbe1, and its views come from that commit's build,
judged in run release_1_3.

Erratum of release 1.2
----------------------

In release 1.2 a remap for this beam that arrives on bus_in in the first two
or three clk_fabric cycles after rst_sample_n falls is taken into the remap
FIFO without evt_config_drop, and the flush that follows the reset discards
it. The remap is lost and no port shows it, against "Channelizer interface",
sections "Acceptance" and "Resets". The sample reset sets read_halted at
once, but the write side sees it only through a two-stage synchronizer, and
fifo_ready falls one edge after that. The extended reset_sample run loses 20
remaps at 10 resets on the release 1.2 RTL and on its final netlist (run
eco1_fault_08277e4). Release 1.2 stays buildable as it is, from commit
08277e4.

Changes from release 1.2
------------------------

The RTL of release 1.2, its flow stages, constraints and synthesis settings
are unchanged, so ``make`` rebuilds the 1.2 database. ECO 1 is applied to that
database as a stage of its own.

- ECO 1 adds a clk_fabric register, write_open, which the synchronized
  sample reset clears at once and read_halted_seen sets again. The FIFO
  takes a push only while fifo_ready and write_open are both high, so every
  remap that arrives after rst_sample_n falls is dropped with its own
  evt_config_drop pulse. The RTL and testbench change is the patch
  eco/channelizer_eco1.patch, which ``make`` applies to a copy under build/.
- The register and its three gates are spare cells of island spare_c01_r03.
  The stage eco/eco1.tcl connects them, routes only the 16 changed nets on
  Metal2 and Metal3 with every other wire held, and cuts the freed branch of
  the spare flip-flop's old clock net at Metal3. No cell is added, removed,
  resized or moved, and the flip-flop joins scan chain 7 (571 flip-flops).
- The changed masks are Metal1, Via1, Metal2, Via2 and Metal3, from a
  layer-by-layer XOR of the two GDS files (run eco1_route):

  .. list-table::
     :header-rows: 1

     * - Layer
       - Differing shapes
     * - Metal1 (8/0)
       - 8
     * - Via1 (19/0)
       - 26
     * - Metal2 (10/0)
       - 412
     * - Via2 (29/0)
       - 94
     * - Metal3 (30/0)
       - 197
     * - Via3 to TopMetal2, and every front-end layer
       - 0

- The interface states what happens to a remap in the cycle of the fall,
  what a fabric reset in the same window does, a bound after overlapping
  resets, and a minimum low time of one clock period for each reset port.
- The ECO has its own sign-off configuration, signoff/channelizer_eco1.toml,
  with the same limits, a frozen table that holds the base layers, the
  placement, the pins, the pin order, the outline, the ports and the layers
  Via3 to TopMetal2, and goals of no added, removed, resized or moved cell
  and at most 16 rerouted nets. Three faults of the new logic must fail the
  testbench. ``make signoff`` runs both configurations and the own checks on
  both databases.
- The spare list marks the five cells of ECO 1 as used. The LEF equals that
  of release 1.2.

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
   * - ECO 1: the RTL and testbench patch, the extended run's case and its
       generator, the metal-only stage, its constraint and make targets
     - eco/
   * - the table of runs and a record of each run that decided something
     - runs/

Views
-----

The chip team receives the views below, together with "Channelizer integration
notes", which describes their contents and how eight copies are put together
(sections "ECO 1" and "Hand-off views"). Every view of release 1.3 comes from
the ECO database.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - GDS
     - channelizer.gds
   * - LEF, equal to that of release 1.2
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
   * - spare cells, each marked free or used
     - channelizer_spares.txt

``make eco1-handoff`` runs the flow and ECO 1 as far as they need to and
writes the views of release 1.3 into build/eco1/handoff (``make handoff``
writes those of the 1.2 database into build/handoff). ``make signoff``
rebuilds all stages from a clean checkout to GDS, applies ECO 1, writes both
sets of views, runs the whole sign-off of both configurations
(signoff/channelizer.toml and signoff/channelizer_eco1.toml) and the
project's own checks on both databases, and fails if any part fails.
In a clean clone with an empty build and an empty HOME, the 1.2 database
and its views took 51 minutes (run signoff_1_3, beside other runs),
ECO 1 with its views 5 minutes, and the two sign-off runs side by side
20 minutes, with SIGNOFF PASS for both; the whole run took 86 minutes. Two builds gave every stage database
and the ECO's DEFs equal. Each stage reruns only when the content of its
inputs changes.

The tools are the ``signoff`` command, OpenROAD, OpenROAD-flow-scripts, Yosys
with read_slang, SBY with Yices, Verilator, Icarus Verilog, KLayout with its
strmxor, GNU patch, Python 3 with NumPy, and the IHP SG13G2 kit.

Figures
-------

The results of commit 78efbe1 passed the whole sign-off in the working area
that holds the reference of the locked limits, lock and goals among the
checks: signoff/channelizer_eco1.toml with 31 checks and
signoff/channelizer.toml with 29 (32 and 30 with the record compared), each in a run with ``--record`` and in a
release run (run release_1_3). The project's own checks passed on both
databases. The table gives the ECO 1 database, which is release 1.3; the
rebuilt 1.2 database keeps the figures of release 1.2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.3 (ECO 1)
   * - setup slack, clk_sample, worst of all modes and corners
     - 0 ns at 7.35 ns, 5% OCV
     - +0.325 ns, as in 1.2
   * - setup slack, clk_fabric, slow corner
     - 0 ns at 10.0 ns
     - +2.165 ns
   * - hold slack, all corners, modes func, shift and capture
     - 0 ns
     - +0.096 ns, as in 1.2
   * - capture, setup and hold
     - 0 ns at 40 ns
     - +5.680 ns, +0.096 ns
   * - write_open: recovery from the sample reset, and the fall of
       rst_sample_n through it to the fabric registers (ECO stage report)
     - 7.35 ns bound; within one clk_fabric period
     - +4.942 ns; latest arrival 5.585 ns at fifo_ready
   * - metal-only change
     - no cell added, removed, resized or moved; at most 16 nets rerouted
     - 0, 0, 0, 0; 16 nets; Via3 to TopMetal2 and the base layers unchanged
   * - latency, last sample to first slot, delays at zero
     - at most 88 cycles, the same in every frame
     - 50 cycles in every bench run, and on the final netlist in the
       fullscale and slip runs
   * - throughput
     - one frame per 32 cycles
     - 32.0 cycles per frame
   * - pass-through bus
     - exactly 2 fabric cycles
     - 2 in all runs
   * - cells
     - about 31,000 planned, at most 62,000
     - 44,426 logic cells and 6,581 registers in the patched RTL's netlist,
       59,225 placed, 1,152 of them spares (5 used by ECO 1)
   * - outline and utilization
     - 1.5:1, 53% at the floorplan
     - 2004.00 x 1334.34 um, 59.2% routed
   * - static IR drop per rail
     - 3%
     - 0.26% (3.09 mV)
   * - power at typical, workload run
     - none
     - 119.2 mW
   * - clock slew at typical, port-register skew in func
     - 150 ps, 500 ps
     - 77.7 ps, 171 ps
   * - scan chains
     - each chain flushes
     - 8 chains, 6,581 flip-flops; chain 7 has 571 with write_open
   * - routing, antennas, DRC with the main rules, LVS
     - no marker, pass
     - 0 router markers, all pass
   * - line and branch coverage, patched RTL
     - 90%
     - 99.77%, 98.97%
   * - mutants killed, patched RTL
     - 26 of 30, 14 of 20
     - 29 of 30 (3 more proved equivalent by sign-off, 1 set aside), 20 of
       20; the three faults of the new logic fail the testbench

Open items
----------

``signoff/pending`` is empty. The following are left open or were not checked.

ECO 1
  The four old nets that gain a pin in ECO 1 are routed again whole, on
  Metal2 and Metal3, since appending a branch to an old wire did not work
  (run eco1_route). The cut branch of the spare flip-flop's old clock net
  leaves a stub of Via3, Metal4, Via4 and Metal5 on that net. The islands
  carry no spare antenna diodes, and ECO 1 needed none. The hand-off does not
  list the clock leaves that still have a free load. The extended
  reset_sample run moves the fall of rst_sample_n against both clocks, but
  not its rise or rst_fabric_n, and no test covers a runt on rst_sample_n
  shorter than the interface's minimum low time ("Channelizer design
  review", section "ECO 1").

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
  on the GDS of release 1.2 (run drc_extra_08277e4) and once on the ECO 1
  GDS (run release_1_3).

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
  One mutant of the release runs' draw survives the testbench
  (tag_row_clock). It is proved equivalent at the ports by k-induction
  under stated assumptions only.

Scan capture
  The capture constraints rely on the ATPG rules in "Channelizer integration
  notes", section "Test". The block does not enforce them.
