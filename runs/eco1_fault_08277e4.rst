Remaps lost at the fall of a sample reset (release 1.2)
=======================================================

This run is the reason for ECO 1. In release 1.2 (commit 08277e4), a remap
for this beam that is on bus_in at one of the first two clk_fabric edges after
rst_sample_n falls still goes into the remap FIFO. evt_config_drop stays low,
and the flush that follows the reset throws the word away, so the remap is
lost and nothing at the ports shows it. The interface asks for a drop with
evt_config_drop ("Channelizer interface", sections "Acceptance" and
"Resets"). None of the twelve runs of the release could see it, because the
case generator keeps remaps out of the window from about one fabric cycle
before a fall to 40 ns after it.

The run
-------

A bench has twelve runs at most, so the window checks extend the run
reset_sample of the ECO's testbench (``+test=reset_sample +cases=eco/cases``,
from eco/channelizer_eco1.patch), and every other run is unchanged. Its case,
written by eco/make_cases_eco1.py on the reference model, starts with the
base reset_sample exactly and adds ten sample resets in mid-traffic. Around
each fall a remap goes on bus_in at every fabric edge from offset -2 to 6
(offset 0 is the first clk_fabric edge after the fall), and two more at the
first edges after the rise. The falls come 0.46 to 9.54 ns after a clk_fabric
edge and 0.46 to 6.89 ns after a clk_sample edge, five with the FIFO empty and
five with two remaps waiting. Each new epoch also carries a recovery remap,
which must be applied after the flush.

.. list-table:: Expected outcome
   :header-rows: 1

   * - Remap on bus_in
     - Expected
   * - two or more edges before the fall
     - taken, no evt_config_drop
   * - at the last edge before the fall
     - dropped with evt_config_drop or taken and lost, never applied
   * - at any edge after the fall, up to the second edge after the rise
     - dropped, evt_config_drop high for one cycle two cycles later
   * - anywhere
     - never applied (checked at the slot output)

Results
-------

Verilator 5.046 (``--binary --timing --build-jobs 4``), run from the project
root with ``+period_ns=7.35``. The RTL runs were repeated with the random
starts ``+verilator+rand+reset+1`` and ``+2``, with the same verdicts. The
netlist is the release's final netlist (written from its routed database by
scripts/write_netlist.tcl), with cell models from the typical Liberty, as
scripts/check_latency.sh builds it.

.. list-table::
   :header-rows: 1

   * - Run
     - 1.2 RTL
     - 1.2 final netlist
     - ECO 1 RTL
     - ECO 1 RTL, write_open reset to 1
   * - reset_sample, ECO case
     - FAIL, 20 remaps lost at 10 resets
     - FAIL, 20 remaps lost at 10 resets
     - PASS
     - FAIL, 20 remaps lost
   * - the other eleven runs
     - PASS
     - not run
     - PASS
     - PASS

The remaps at offsets 0 and 1 are lost at every one of the ten resets, with
the FIFO empty or holding remaps, at every phase. The remap at offset -1 is
taken without an event, which the interface allows. The slot output matched
the model in every frame, so no lost remap was applied. From the 1.2 final
netlist::

     20700.00 ns LOST fabric cycle 2069: remap of bus entry 14 (offset 0, rst_sample_n fell at 20675.55 ns, 0.54 ns after a clk_fabric edge and 3.67 ns after a clk_sample edge, remaps in the cycles before: 1), no evt_config_drop
     20710.00 ns LOST fabric cycle 2070: remap of bus entry 15 (offset 1, rst_sample_n fell at 20675.55 ns, 0.54 ns after a clk_fabric edge and 3.67 ns after a clk_sample edge, remaps in the cycles before: 1), no evt_config_drop
     35020.00 ns LOST fabric cycle 3501: remap of bus entry 40 (offset 0, rst_sample_n fell at 34997.48 ns, 2.47 ns after a clk_fabric edge and 0.46 ns after a clk_sample edge, remaps in the cycles before: 1), no evt_config_drop
    BENCH FAIL 10 errors in run reset_sample

On the ECO 1 RTL every window remap is dropped with its pulse, the one at
offset -1 included, all ten recovery remaps are applied, and the run passes.

A standalone form of the same checks (run reset_window, ten resets at the
same fabric phases, the clk_sample phase fixed) failed the same way on the 1.2
RTL and the 1.2 final netlist before the checks were folded into
reset_sample.

Not checked here
----------------

The fall moves within one clk_sample period, but the rise of rst_sample_n and
rst_fabric_n are not moved. The rule that requires a drop up to the second
edge after the rise rests on the release timing of "Resets": the sample side
releases two clk_sample edges after the rise, and its answer must then cross
a synchronizer, so the flush cannot end sooner. The ECO's runs on its own
netlists are in the ECO's sign-off record.
