Bench cases fabric_fall and slip_batch on release 1.4 and on the mend
=====================================================================

Two faults of release 1.4 had no test that could see them. A remap that waits
in the remap FIFO when rst_fabric_n falls was still applied, although the
interface says that a fabric reset loses the FIFO's remaps ("Channelizer
interface", sections "Resets" and "Where requests meet"). In release 1.4 the
read side of remap_crossing stops only when the stop request of the write
side has crossed into clk_sample, up to about 30 ns after the fall, and the
loader goes on popping in that time. And a realignment whose restart comes one
cycle after a regular boundary lost a queued remap without evt_config_drop.
At the restart, subchannel_switch applied the batch of the regular boundary a
second time, because batch_ready falls only on frame_start, and the second
batch_taken cleared the batch that the loader had flipped in meanwhile.

Commit 29b63d2 mends both. A reset_sync of rst_fabric_n in the clk_sample
domain halts the read side from the first clk_sample edge after the fall, so
a pop whose cycle has begun at the fall still takes its remap and every later
one takes nothing. A batch now applies only at a boundary outside a cycle of
frame_start.

The runs
--------

We added two runs to the testbench, generated like the others by
model/make_cases.py from the reference model (see "Bench cases").
Both place their remaps against single clock edges of the bench's clocks. A
probe simulation that looked inside the design showed that a word written into
the FIFO at a clk_fabric edge W shows in the crossing's output register at the
third clk_sample edge after W, and that an idle loader pops it in the cycle
after that. The committed bench reads only the ports. The bus file got a third
entry kind for a fabric reset that falls a set time after the clk_fabric
rising edge, and the twelve existing cases are byte for byte the same after
regenerating.

fabric_fall keeps the block aligned with rst_sample_n high. Each test remap
disables a bin of its own, and each fabric reset is low for 1.1 to 3.3 fabric
periods.

.. list-table:: Falls of rst_fabric_n in fabric_fall
   :header-rows: 1

   * - Fall
     - Expected
   * - 0.2, 1.0, 2.5, 4.0, 6.0, 8.0, 10.7, 12.5, 14.0, 16.0, 18.0, 19.5, 22.0
       and 24.0 ns after W, and 1 ns before the pop cycle (25.22 ns after W)
     - remap lost, bin stays in its slot
   * - 1.0, 3.7 and 6.35 ns into the pop cycle (27.61, 30.72 and 33.76 ns
       after W)
     - remap taken and applied
   * - eight remaps queued behind one popped in phase 18 or 19, fall 0.2,
       12.26 and 19.11 ns after the last write (the last one 1 ns before the
       head's pop cycle)
     - all eight lost, the remap ahead of them applied

slip_batch first moves bins 0 to 15 to slots 0 to 15 and drops bins 16 to
31. Then the block realigns four times on a strobe where none is due. Each
time two or three remaps, each moving one bin to a free slot, come in
consecutive fabric cycles from phase 16, so that the loader pops the first in
phase 22 of a switch frame and the next ones in phases 1 and 9 of the
following frame. In the first, third and fourth slips the strobe is on the
other cycle parity, in the sample cycle that holds the clk_sample edge at
which the pop of the first remap begins, and the restart comes one cycle
after the boundary that applies it. The third slip has three remaps queued.
In the second slip the strobe comes one cycle earlier, on the regular parity,
and its restart falls on that boundary. Every remap must be applied, with no
evt_config_drop.

The reference model could not follow the slip rule either. Its epochs applied
only the batches of input frames up to their last one, so a batch whose
boundary still passed between the stray strobe and the restart never reached
the kept map. The case generator hid it by stopping on any remap that applies
across a slip. The model now applies such batches, and the generator carries
a batch due after the restart into the new epoch, one frame after the restart
when the slip cuts its scan short. In the generator only a reset empties the
FIFO, as before.

Results
-------

tests/run_cases.sh at commit 6425f8a builds the bench with Verilator 5.046
(``--binary --timing``, with the warning and start-value flags of sign-off)
and runs each case with ``+verilator+seed+1 +period_ns=7.35``. For release 1.4
we set RTL to a folder with the RTL files of 50f9db5. Each run takes well
under a second after a build of about 30 s. On release 1.4::

    5373.00 ns ERROR cycle 730: epoch 0 frame 20 slot 0: expected I -1616 Q -1269, got I 0 Q 0
    5608.00 ns ERROR cycle 762: epoch 0 frame 21 slot 0: expected I -1319 Q -1486, got I 0 Q 0
    BENCH FAIL 22 errors in run fabric_fall
    9945.00 ns ERROR cycle 1352: epoch 1 frame 16 slot 13: expected I 0 Q 0, got I 116 Q 4
    10062.00 ns ERROR cycle 1368: epoch 1 frame 16 slot 29: expected I 116 Q 4, got I 0 Q 0
    BENCH FAIL 24 errors in run slip_batch
    CASES FAIL

On the RTL of 29b63d2::

    fabric_fall: BENCH PASS
    slip_batch: BENCH PASS
    CASES PASS

The bench stops after 20 errors, so we also ran both cases on release 1.4 with
a scratch copy of the bench that counts every error. In fabric_fall, 16 of the
18 remaps that must be lost were applied. Only the falls 6.0 and 8.0 ns after
W lost their remap, and the head of the queue was applied at all three falls
with eight queued. In slip_batch the first slip lost bin 13's move to slot
29, the third lost the second and third remaps (bins 7 and 6), and the fourth
lost its second (bin 4). The second slip passed on release 1.4 too.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of 50f9db5 (release 1.4)
     - RTL of 29b63d2
   * - fabric_fall
     - FAIL, 16 of the 18 remaps that must be lost applied
     - PASS
   * - slip_batch
     - FAIL, 4 of 9 queued remaps lost, no evt_config_drop
     - PASS
   * - the twelve runs of design.json
     - PASS
     - PASS

On the RTL of 29b63d2, ``signoff run signoff/channelizer.toml --only
design,bench`` with the new bench gives ``PASS bench 16 of 16 items passed``
with every one of the twelve runs at BENCH PASS. With our own build of the
bench, the same twelve runs also pass on release 1.4. Both new cases keep their verdicts with the
seeds 2, 3, 7 and 12345 on both RTLs, and pass on the RTL of 29b63d2 with
Verilator 5.032 as well.

Not checked
-----------

The new cases ran on RTL only, not on a netlist or in Icarus. The second slip
of slip_batch does not show the fault, since its restart is a single
boundary. The frame at which a carried batch applies inside the warm-up cannot
be seen at the outputs, so only applied against not applied is checked there.
The generator leaves out restarts in the middle of a scan, since no documented
constant says when a scan ends. The outcome of a pop in the clk_sample cycle
in which rst_fabric_n falls is taken from the mend's rule, and the interface
does not state it yet. With Verilator 5.032, a real delay inside a forked task
loses its fraction. The new fabric reset entry avoids that construct, but the
existing late fall of rst_sample_n still uses it, so reset_sample probably
places its falls differently under 5.032. We did not measure that.
