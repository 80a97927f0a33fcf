Remap FIFO crossing at a skewed fabric reset
============================================

We ran ``tests/crossing_skew/run.sh`` of commit 90ba6d8 on two RTL folders.
One held the RTL of release 1.4 (commit 50f9db5, written out file by file
with ``git show 50f9db5:rtl/FILE``). The other was ``rtl/`` of commit 29b63d2,
where the read side of the remap FIFO halts at the fall of rst_fabric_n.
Icarus Verilog 13.0 built the harness both times, and each folder got all
378 runs of the sweep.

The harness holds the project's passthrough_bus, remap_crossing, bit_sync,
reset_sync and clock_gate (with the testbench's model of sg13g2_slgcp_1),
wired as channelizer wires them, with a 10 ns clk_fabric and a 7.35 ns
clk_sample. The sample side pops like the idle loader. Its pop is decided a
cycle ahead from remap_valid, a pop takes the word only where remap_valid is
still high, and every word taken keeps it busy for eight cycles.

How the skew is modelled
------------------------

Two copies of passthrough_bus see the same bus_in. The first-slot bits of
fragment 0 in fifo_payload come from the copy whose reset arrives straight
from u_fabric_reset. fifo_push, the rest of the payload and the write side of
remap_crossing see that reset 0.6 ns later. u_fabric_reset_sample takes
rst_fabric_n from the port with no delay. On release 1.4 the harness leaves
fabric_reset_sample_n out, since that crossing has no such port.

A remap for this beam with fragment 0 at 0x870 (used, length 4, first slot
16) sits in stage one. rst_fabric_n falls 0.1, 0.3 or 0.5 ns before the
clk_fabric edge at 605 ns that would push it, and is held low for 25 ns. The
first clk_sample edge is swept over 21 phases, at 25 ps plus multiples of
0.35 ns, so no sample edge meets a fabric edge or the fall. Every setting is
run with no remap queued ahead, with two remaps pushed 20 and 10 ns before
that edge, and with two pushed 30 and 20 ns before it. The whole sweep is
then repeated with equal arrival everywhere.

A run fails when the sample side takes a word that was never on bus_in, or
takes any word after the clk_sample cycle in which rst_fabric_n falls and
before the FIFO has reopened. A pop at the first clk_sample edge after the
fall may still take its remap. A run also fails when a fresh remap, sent once
the FIFO has reopened, is not taken whole, so a crossing that simply stops
cannot pass.

Cause and fix
-------------

In release 1.4 the read side stops only when stop_request_seen arrives. With
the skew, the write side's reset lands just after the push edge, so that edge
still pushes the remap with its first slot already cleared and advances
write_gray. stop_request rises one fabric cycle later. When the first
clk_sample edge after the push comes within 2.65 ns of it (the fabric period
less the sample period), the write pointer gets through its synchronizer one
sample edge ahead of the stop request. The word is then loaded and taken
about 30 ns after the fall. That held for 8 of our 21 phases at all three
fall times, so 24 of 63 runs took 0x860 in place of 0x870, which would move a
fragment onto slot 0. With equal arrival the snoop flag is cleared before the
edge and nothing is pushed.

The queued remaps show that release 1.4 also hands over remaps that were in
the FIFO at the fall and should be lost. With the two pushed 20 and 10 ns
ahead, the first is taken one or two cycles after the fall cycle in every
run, with either arrival.

At 29b63d2, u_fabric_reset_sample halts the read side from the first
clk_sample edge after the fall. A word pushed at or after the fall shows in
write_gray_seen two sample edges later at the earliest, so it is never
loaded. All 378 runs pass. With the queue pushed 30 and 20 ns ahead, 59 of
63 runs of each arrival take the first remap at the edge that ends the fall
cycle, on both RTLs, and the other 4 take it before the fall. So the pop that
is still allowed is exercised too.

Lines from the two runs, release 1.4 first:

::

    skew 600 ps, queued 0, gap 1, phase 2475 ps, fall 100 ps ahead: FAIL took a word never sent 29.68 ns after the fall: first bin 9, fragment 0 0x860 (first slot 0) in place of 0x870 (first slot 16)
    skew 0 ps, queued 2, gap 1, phase 1075 ps, fall 100 ps ahead: FAIL took first bin 1 13.58 ns after the fall, in fall cycle + 1, written 19.90 ns before the fall
    CROSSING SKEW FAIL: of 378 runs, 24 took a word never sent, 150 took a word after the fall cycle, 0 did not take the remap sent after the reset, 0 saw an unknown push or pop

::

    CROSSING SKEW PASS: 378 runs, none took a word never sent or a word after the fall cycle, all 378 took the remap sent after the reset

Results
-------

Each row is 63 runs (21 phases and three fall times). The counts are runs
that took a word never sent, and runs that took a word after the fall cycle.

.. list-table::
   :header-rows: 1

   * - Arrival
     - Queued ahead of the edge
     - 1.4, never sent
     - 1.4, after the fall cycle
     - 29b63d2, never sent
     - 29b63d2, after the fall cycle
   * - skewed by 0.6 ns
     - none
     - 24
     - 24
     - 0
     - 0
   * - skewed by 0.6 ns
     - 20 and 10 ns
     - 0
     - 63
     - 0
     - 0
   * - skewed by 0.6 ns
     - 30 and 20 ns
     - 0
     - 0
     - 0
     - 0
   * - equal
     - none
     - 0
     - 0
     - 0
     - 0
   * - equal
     - 20 and 10 ns
     - 0
     - 63
     - 0
     - 0
   * - equal
     - 30 and 20 ns
     - 0
     - 0
     - 0
     - 0

On both RTLs every run took the fresh remap whole after the reset, and no run
saw an unknown push or pop.

What the check leaves out
-------------------------

The skew is one figure, 0.6 ns, on one group of bits. It is not taken from
the reset tree of a routed database, and the harness was not run on a
netlist, so real gate and wire delays are not covered. The synchronizers are
the ideal two-flop RTL, and the phases keep every sample edge away from the
fall, the release and the fabric edges, so metastability and the order of
coincident edges are not simulated either. u_fabric_reset_sample always sees
the port on time, and skews other than 0.6 ns are not part of the sweep. The
sample side is the idle loader only (its shadow never full, no frame phase
limit), rst_sample_n stays high, scan mode is off, and the fabric reset is
held for 25 ns only. The top-level testbench and sign-off were not run for
this record.
