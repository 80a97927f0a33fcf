Channelizer release 1.6
=======================

Release 1.6 is the seventh hand-off of the uplink channelizer, one beam's
32-bin polyphase channelizer with its subchannel switch, as a flat hard block
in IHP SG13G2 (level ``channelizer``). It has six two-port 256x32 SRAM macros
and runs at 136 MHz on clk_sample and 100 MHz on clk_fabric. The processor
places eight copies, one per uplink beam. Release 1.6 has the design of
release 1.5 and corrects two timing rules of "Channelizer interface" to what
that design does. Release 1.5 was a full-layer spin of release 1.4 with the
same clocks, outline, pins, macro places and supply grid, which mended how
the remap path behaves at a fabric reset and at a realignment. Release 1.6
is built from commit f7d4c13, and its views come from that commit's build,
judged in run signoff_1_6. That build and a build of release 1.5 from empty
beside it gave every stage database and view equal, so the database and
views are release 1.5's.

Changes from release 1.5
------------------------

- "Channelizer interface", Apply time: a pop is the clk_sample cycle in which
  the loader takes a remap out of the FIFO, and its entry is freed at the
  edge that ends it. Pops fall in phases 2 to 26 of a switch frame. Release
  1.5's interface gave phases 1 to 25 and the third clk_sample edge after the
  write, which counted the cycle in which the loader decides, one before the
  pop that its rules on a fabric reset and on the freed entry count. A
  reader who timed the FIFO's fill or a fabric reset against that window was
  one cycle early. Timing constants now give the fourth clk_sample edge after
  the write, the fifth when a synchronizer resolves late, and count the freed
  entry from the edge that ends the pop.
- "Channelizer interface", Warm-up: after a slip, out_* carry the old
  alignment's slots until out_valid falls 48 cycles after the deviating
  input, also within a frame, and Timing constants has that row. Release
  1.5's interface said that every frame whose last sample came three cycles
  before the deviating input came out whole; the design, in releases 1.4 and
  1.5 alike, cuts that frame.
- The case generator and the case notes count phases as the interface does,
  and so do a comment of remap_loader.sv and one of the crossing check. The
  case files are the same byte for byte. Apart from those two comment lines
  the RTL, the constraints, the flow and the sign-off configuration are
  release 1.5's.

Changes from release 1.4, in release 1.5
----------------------------------------

- A fabric reset halts the remap FIFO's read side at the fall of
  rst_fabric_n. A reset synchronizer of rst_fabric_n in the clk_sample
  domain (u_fabric_reset_sample) sets read_halted, clears read_running and
  holds remap_valid low from the first clk_sample edge after the fall. A pop
  in the cycle of the fall still takes its remap, and every remap still in
  the FIFO after it is lost, as "Channelizer interface" (section "Resets")
  says. In release 1.4 the read side went on for up to about 30 ns, so a
  remap in the FIFO at a fabric reset was applied, and a word pushed at the
  fall with bus stage one partly cleared could reach the loader.
- The switch copies a batch only at a boundary that does not follow another
  one in the previous cycle. At a realignment whose first boundary came one
  cycle after a regular one, release 1.4 applied the batch twice and lost
  the batch formed in between without an event.
- New tests: the bench cases fabric_fall and slip_batch, beside sign-off's
  twelve runs, and a crossing check with reset arrival skew
  (tests/crossing_skew). All three fail on release 1.4's RTL. The reference
  model now carries a batch due after a slip's last input frame into the
  kept map.
- The floorplan check's chain rules work on stitched databases and its
  routing-layer rule on routed ones, and ``make signoff`` runs it on
  08_scan_chains.odb and final.odb. In release 1.4 neither part had judged
  anything.
- The ECO stage repairs setup to 0.50 ns and hold to 0.13 ns on extracted
  parasitics, up from 0.25 and 0.10 ns, to cover what the complete reroute
  after it takes away (run eco_margins_1_5).
- Documents: timing rules that a reader of the interface had to guess at are
  stated (phase 0 of a switch frame, when the loader can take a word and when
  a pop frees its entry, output after a slip, pops while hunting, the slip
  pulse, the traffic that is never dropped, where the reopening bounds are
  counted from), and the specification's definition of a batch is
  corrected. The ECO 1 files of release 1.3 are back in eco/, outside the
  build and CI.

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
   * - LEF, outline and pins equal to those of release 1.4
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
(signoff/channelizer.toml), the project's own checks and ``make rtl-cases``,
and fails if any part fails. In a clean clone with an empty HOME it gave
SIGNOFF PASS at commit f7d4c13 from an empty build, with 30 checks and every
own check passing, and ``--release`` on that build passed with 30 checks
(run signoff_1_6). Each stage reruns only when the content of its inputs
changes.

The tools are the ``signoff`` command, OpenROAD, OpenROAD-flow-scripts, Yosys
with read_slang, SBY with Yices, Verilator, Icarus Verilog, KLayout, Python 3
with NumPy, and the IHP SG13G2 kit.

Figures
-------

The database passed the whole sign-off in the working area that holds the
reference of the locked limits, lock and goals among the checks, with
``--record`` (29 checks) and ``--release`` (30 checks, run release_1_5), and
in ``make signoff`` from an empty build in a clean clone at commits cd2f58f
and f7d4c13 (30 checks, runs signoff_1_5 and signoff_1_6), where every own
check passed too. The table gives release 1.5, whose database release 1.6
keeps, against release 1.4.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.4
     - Release 1.5
   * - setup slack, worst of all modes and corners
     - 0 ns at 7.35 ns, 5% OCV
     - +0.321 ns
     - +0.342 ns
   * - hold slack, all corners, modes func, shift and capture
     - 0 ns
     - +0.084 ns
     - +0.094 ns
   * - power at typical, workload run
     - at most 107.0 mW (goal of release 1.4)
     - 99.61 mW
     - 99.35 mW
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
     - 45,774 logic cells, 6,582 registers, 60,180 placed
     - 45,883 logic cells, 6,584 registers, 60,727 placed
   * - outline, utilization
     - 1.5:1, 53% at the floorplan
     - 2004.00 x 1334.34 um, 53.6% from the netlist, 57.8% routed
     - the same outline, 53.6% from the netlist, 58.0% routed
   * - static IR drop per rail
     - 3%
     - 0.10% (1.22 mV)
     - 0.08% (0.99 mV)
   * - clock slew at typical, port-register skew in func
     - 150 ps, 500 ps
     - 88.2 ps, 264 ps
     - 67.3 ps, 289 ps
   * - routing, antennas, DRC with the main rules, LVS
     - no marker, pass
     - all pass
     - all pass
   * - line and branch coverage, sign-off's twelve runs
     - 90%
     - 99.77%, 98.98%
     - 99.55%, 98.32%
   * - mutants killed
     - 26 of 30, 14 of 20
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20

Open items
----------

``signoff/pending`` is empty. The following are left open or were not checked.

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
