Channelizer release 1.4
=======================

Release 1.4 is the fifth hand-off of the uplink channelizer, one beam's 32-bin
polyphase channelizer with its subchannel switch, as a flat hard block in IHP
SG13G2 (level ``channelizer``). It has six two-port 256x32 SRAM macros and
runs at 136 MHz on clk_sample and 100 MHz on clk_fabric. The processor places
eight copies, one per uplink beam. Release 1.4 is a full-layer spin of
release 1.3 with the same function, clocks, outline, pins, macro places and
supply grid, with ECO 1 designed into the RTL and less power. It is built
from commit d033f76, and its views come from that commit's build, judged in runs release_1_4 and
signoff_1_4.

Changes from release 1.3
------------------------

- ECO 1 is part of the RTL. write_open in remap_crossing is cleared through
  a reset synchronizer of rst_sample_n in the clk_fabric domain
  (u_sample_reset_fabric), asserted with the port and released on
  clk_fabric, in place of the clk_sample domain's synchronized reset. Both
  resets now reach each domain only through that domain's reset_sync, and no
  crossing rests on a written reason alone. The contract in "Channelizer
  interface" (sections "Remap packets" and "Resets") is that of release 1.3.
- The bench run reset_sample has the ten resets of ECO 1's case and twelve
  more held low for exactly one clk_sample period, the interface's minimum
  low time, at phases over the whole clk_fabric period. The case generator
  writes it. A runt shorter than that minimum is outside the interface,
  because it can clear write_open and miss read_halted.
- Power fell from 119.2 to 99.6 mW at the typical corner on the workload
  run (table below). The clock trees use sg13g2_buf_4 leaves and a
  sg13g2_buf_8 trunk every 200 um, without the tree builder's balancing
  loads, in place of sg13g2_buf_16 everywhere and a trunk buffer every
  100 um. The transform's delay lines of stages 1 and 2 are gated rings,
  each stage's frame_phase lost its unused bits, the queue's capture
  registers are clocked only after a read.
- The ECO stage repairs slew and capacitance once more after its hold
  repair, on placement estimates, so that a hold delay cell never drives a
  long net alone (run candidate_3583176).
- The floorplan keeps the core of release 1.3 (1988.64 by 1319.22 um) as a
  setting instead of sizing it from the netlist. The LEF's outline and pins
  equal those of release 1.3; the whole LEF is equal byte for byte.
- The metal-only stage of ECO 1, its configuration channelizer-eco1 and its
  make targets are gone. Release 1.3 builds from commit 78efbe1.

.. list-table:: Power by class at the typical corner, workload run (mW)
   :header-rows: 1

   * - Class
     - Release 1.3
     - Release 1.4
   * - clock
     - 30.82
     - 13.67
   * - sequential
     - 33.41
     - 29.96
   * - combinational
     - 20.75
     - 21.76
   * - macro
     - 34.22
     - 34.22
   * - total (leakage 0.01 within the classes)
     - 119.19
     - 99.61

Contents
--------

.. list-table::
   :header-rows: 1

   * - Part
     - Folder
   * - RTL in SystemVerilog, one module per file, with the changes listed in
       "Uplink channelizer specification", section "RTL freeze"
     - rtl/
   * - bit-exact reference model, table generator and case generator
     - model/
   * - self-checking testbench, its cases, the SRAM model it runs with and
       the proofs of the surviving mutants
     - tb/, tests/
   * - constraints for the modes func, shift and capture
     - constraints/
   * - synthesis settings and the OpenROAD stages from floorplan to GDS and
       the hand-off views
     - flow/
   * - the project's own checks (scan flush, fanout, clocks, latency,
       four-state reset, floorplan and spares) and the power estimate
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

The chip team receives the views below, together with "Channelizer
integration notes", which describes their contents and how eight copies are
put together (section "Hand-off views").

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - GDS
     - channelizer.gds
   * - LEF, outline and pins equal to those of release 1.3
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
   * - spare cells, all free
     - channelizer_spares.txt

``make handoff`` runs the flow as far as it needs to and writes the views
into build/handoff. ``make signoff`` rebuilds all stages from a clean
checkout to GDS, writes the views, runs the whole sign-off
(signoff/channelizer.toml) and the project's own checks, and fails if any
part fails. In a clean clone with an empty HOME it gave SIGNOFF PASS at
commit d033f76 (run signoff_1_4), on a build that began empty at commit
34fe7b3 and whose ECO stage ran again at c7a2daa; the commits in between
change no other input of the flow. Each stage reruns only when the content of its
inputs changes.

The tools are the ``signoff`` command, OpenROAD, OpenROAD-flow-scripts, Yosys
with read_slang, SBY with Yices, Verilator, Icarus Verilog, KLayout, Python 3
with NumPy, and the IHP SG13G2 kit.

Figures
-------

The database passed the whole sign-off in the working area that holds the
reference of the locked limits, lock and goals among the checks: 29 checks
with ``--record`` and 30 in a release run (run release_1_4), and in
``make signoff`` in a clean clone (29 checks, run signoff_1_4), where every
own check passed too. The table gives release 1.4 against
release 1.3.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.3
     - Release 1.4
   * - setup slack, worst of all modes and corners
     - 0 ns at 7.35 ns, 5% OCV
     - +0.325 ns
     - +0.321 ns
   * - hold slack, all corners, modes func, shift and capture
     - 0 ns
     - +0.096 ns
     - +0.084 ns
   * - power at typical, workload run
     - at most 107.0 mW (goal of release 1.4)
     - 119.19 mW
     - 99.61 mW
   * - latency, last sample to first slot
     - at most 88 cycles, the same in every frame
     - 50 cycles
     - 50 cycles
   * - throughput, pass-through bus
     - 32 cycles a frame, exactly 2 fabric cycles
     - 32, 2
     - 32, 2
   * - cells
     - at most 62,000
     - 44,426 logic cells, 6,581 registers
     - 45,774 logic cells, 6,582 registers, 60,180 placed
   * - outline, utilization
     - 1.5:1, 53% at the floorplan
     - 2004.00 x 1334.34 um, 59.2% routed
     - the same outline, 53.6% from the netlist, 57.8% routed
   * - static IR drop per rail
     - 3%
     - 0.26% (3.09 mV)
     - 0.10% (1.22 mV)
   * - clock slew at typical, port-register skew in func
     - 150 ps, 500 ps
     - 77.7 ps, 171 ps
     - 88.2 ps, 264 ps
   * - routing, antennas, DRC with the main rules, LVS
     - no marker, pass
     - all pass
     - all pass
   * - line and branch coverage
     - 90%
     - 99.77%, 98.97%
     - 99.77%, 98.98%
   * - mutants killed
     - 26 of 30, 14 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

Open items
----------

``signoff/pending`` is empty. The following are left open or were not checked.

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
