Power measures of release 1.4 (power_measures)
==============================================

Each measure was judged before a full run with the flow's own estimate,
``scripts/power_estimate.sh DATABASE.odb``. It writes the database's
netlist, runs the testbench's workload run on it in Verilator with the kit's
cell models, dumps a SAIF of the block over the whole run and reads it in
OpenROAD at the typical corner with placement parasitics (extracted ones on a
routed database). The clocks are taken off before power is computed, since
OpenSTA would otherwise give every clock pin the full clock rate and hide
gating. It fails when fewer than 90% of the pins get an activity; 99.7% got
one in every run below. On the routed database of release 1.3 it gave
120.63 mW against sign-off's 119.19 (1.2% high), and on its clock-tree
database 121.94 mW.

Clock tree
----------

The tree builder of release 1.3 took sg13g2_buf_16 for every buffer (782
leaf, 942 trunk, 48 delay, 2 root and 33 repair buffers) and added 563
balancing loads. Leaves drove 5.4 sinks on average, the clk_sample tree was
14 to 15 buffers deep and the clock nets held about 181 mm of wire. Each
trial ran the clock-tree stage from release 1.3's 08_scan_chains.odb at
four threads; the unchanged rerun gave release 1.3's log exactly.

.. list-table:: Clock-tree stage from the placement of release 1.3
   :header-rows: 1

   * - Trial
     - Clock mW
     - Total mW
     - Tree cells
     - Port-register skew, clk_sample slow (ns)
     - Clock-pin slew, typical (ps)
     - Setup after repair (ns)
     - Hold buffers
   * - release 1.3
     - 31.57
     - 121.94
     - 1,807 + 563 loads
     - 0.399
     - 110.1
     - +0.124
     - 436
   * - gates first moved to their registers' centre
     - 31.57
     - 121.94
     - same
     - same
     - 110.1
     - +0.124
     - 436
   * - buf_4 leaves, buf_8 trunk, buf_16 root, 100 um
     - 16.73
     - 106.94
     - 1,812 + 564 loads
     - 0.527
     - 113.5
     - +0.208
     -
   * - the same at 200 um
     - 17.20
     - 107.34
     - 1,636 + 589 loads
     - 0.393
     - 96.4
     - +0.227
     -
   * - buf_8 root, 200 um (kept)
     - 14.70
     - 104.84
     - 1,638 + 589 loads
     - 0.272
     - 97.3
     - +0.210
     - 364
   * - the same without balancing loads (kept)
     - 13.18
     - 103.33
     - 1,637
     - 0.261
     - 95.7
     - +0.210
     - 391

Keeping buf_16 at the root cost 0.5 mW, because the builder then used it for
592 trunk buffers as well. The tree builder already puts each clock gate at
the centre of its registers (25 um from it on average after the tree,
against 182 um before), so moving the gates there first changed nothing and
was dropped. Without the balancing loads the register arrivals spread
0.05 ns more and hold took 27 more buffers. Every trial kept setup, slew,
capacitance and fanout clean in the stage's report.

RTL measures
------------

The transform's rings, the trimmed frame_phase counts and the gated queue
capture registers (commits 1ce0afb, e07473d, a601db7) took the flip-flops
clocked each cycle from 3,355 on free clocks to 2,714, with 20 more clock
gates. The 421 frame-phase and bin-index copies became 411; every other
copy's bits each reach a load of its own. In the streaming FFT, the marker
delay (108 flip-flops read at nine places) and the stages 3 to 5 were left,
and so were the switch's bin-record rings (already gated to 16 of 32
cycles) and the filter's flags, each too short to gain.

.. list-table:: RTL measures, release 1.3 tree settings
   :header-rows: 1

   * - Database
     - Clock
     - Sequential
     - Combinational
     - Macro
     - Total (mW)
   * - release 1.3, clock tree, estimate
     - 31.57
     - 33.71
     - 22.46
     - 34.19
     - 121.94
   * - with the RTL measures (commit d012b04), clock tree, estimate
     - 31.94
     - 30.27
     - 23.54
     - 34.19
     - 119.94
   * - release 1.3, sign-off
     - 30.82
     - 33.41
     - 20.75
     - 34.22
     - 119.19
   * - with the RTL measures and power recovery (commit 066c40c flow), sign-off
     - 31.33
     - 30.04
     - 21.62
     - 34.22
     - 117.21

The trial's routed database was signed off for power alone (``signoff run
--only power``, 117.21 mW). The transform fell from 39.62 to 35.87 mW, its
flip-flops from 18.05 to 14.78, while the read multiplexers added about
0.8 mW of logic. The clock class hardly moved, since the same buf_16 tree
still drove every gated branch.

Power recovery in the ECO stage resized 655 cells for -0.1% of area in that
trial and left the worst setup slack at +0.150 ns before the stage's
reroute; its own share is below the estimate's resolution. In the first
release candidate it took the sign-off setup slack down to +0.005 ns (run
candidate_3583176), so it was taken out again.

Trials not taken
----------------

Two RTL trials passed the testbench but were not taken:

- History macros interleaved by address, each sample written once
  (expected -6.8 mW): 2.2% more area, and the filter's product paths 0.39 ns
  slower before layout, because every multiplier then sees every tap's
  coefficient and synthesis can no longer narrow it.
- A valid bit per queue entry in place of the clear writes (expected
  -4.5 mW): its 512 flip-flops raise the starting utilization from 53.6% to
  55.7%, beyond the floorplan's 53% +-1.5.

Both combined
-------------

With the RTL measures and the resized tree, the clock-tree database of the
release candidate (commit 3583176) gave by the estimate:

::

    Power clock            13.97 mW    1913 cells
    Power sequential       30.15 mW    6646 cells
    Power combinational    23.42 mW   51129 cells
    Power macro            34.19 mW       6 cells
    Power total           101.74 mW

against 121.94 mW for release 1.3 at the same stage. Sign-off's figure of
the released database is in runs/signoff_1_4.rst.

The breakdown scripts were seen to fail on a bad input:
``scripts/power_breakdown.py`` with ``--total 100`` against the trial's
instances stopped with "instances sum to 117.21 mW, sign-off gives 100.00".
