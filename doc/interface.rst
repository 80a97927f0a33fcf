Channelizer interface
=====================

The channelizer has one sample stream in, one slot stream out, and a
pass-through bus on which its remap packets arrive. None of them has a
handshake. The block takes every sample, emits a slot sample in every cycle
and never holds the bus. The arithmetic behind the slot samples is in
"Uplink channelizer specification".

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - clk_sample
     - in
     - 1
     -
     - north
     - sample clock, 136 MHz
   * - rst_sample_n
     - in
     - 1
     - async
     - north
     - sample-domain reset, active low
   * - in_valid
     - in
     - 1
     - clk_sample
     - north
     - a sample is on in_i and in_q
   * - in_frame
     - in
     - 1
     - clk_sample
     - north
     - with in_valid: first sample of an even frame
   * - in_i, in_q
     - in
     - 12 each
     - clk_sample
     - north
     - sample, two's complement
   * - out_valid
     - out
     - 1
     - clk_sample
     - south
     - the slot sample on out_i and out_q is part of a valid frame
   * - out_frame
     - out
     - 1
     - clk_sample
     - south
     - with out_valid: slot 0 of a frame
   * - out_slot
     - out
     - 5
     - clk_sample
     - south
     - slot number of the sample
   * - out_i, out_q
     - out
     - 16 each
     - clk_sample
     - south
     - slot sample, two's complement
   * - evt_frame_slip
     - out
     - 1
     - clk_sample
     - south
     - one-cycle pulse on a loss of frame alignment
   * - clk_fabric
     - in
     - 1
     -
     - west
     - fabric clock, 100 MHz, asynchronous to clk_sample
   * - rst_fabric_n
     - in
     - 1
     - async
     - west
     - fabric-domain reset, active low
   * - bus_in
     - in
     - 136
     - clk_fabric
     - west
     - pass-through bus from the demodulators
   * - bus_out
     - out
     - 136
     - clk_fabric
     - east
     - pass-through bus to the router
   * - beam_id
     - in
     - 3
     - clk_fabric
     - west
     - this block's beam number, a static strap
   * - evt_config_drop
     - out
     - 1
     - clk_fabric
     - east
     - one-cycle pulse for each remap packet dropped or rejected
   * - scan_en
     - in
     - 1
     -
     - north
     - scan shift enable, 0 in functional use
   * - test_mode
     - in
     - 1
     -
     - north
     - test mode, 0 in functional use
   * - scan_in
     - in
     - 8
     -
     - north
     - scan chain inputs (chains 0 to 5 on clk_sample, 6 and 7 on clk_fabric)
   * - scan_out
     - out
     - 8
     -
     - north
     - scan chain outputs

Every input is expected to be driven like an sg13g2_buf_4 and every output
to see 20 fF. The budgets in functional mode are an input delay of 2.9 ns on
in_*, an output delay of 3.3 ns on out_* and the event outputs, and 5.0 ns on
bus_in, bus_out and beam_id, each against its own clock.

Sample input
------------

One sample arrives in every second cycle of clk_sample, with in_valid high.
in_frame is high together with in_valid on the first sample of every even
frame, so on every 32nd sample. A frame is 16 samples. Counting samples from a
strobe (sample 0), frame ``m`` holds samples ``16m`` to ``16m + 15``, and
frames that start with a strobe are even.

After a reset the block hunts for a strobe. The first sample with in_valid and
in_frame becomes sample 0 and the block is aligned. From then on it expects a
sample in exactly every second cycle, on the same cycle parity as sample 0,
and a strobe on exactly every 32nd sample. Any deviation is a slip, and
evt_frame_slip pulses high for one cycle:

* A strobe where none is expected (on another sample, or on the wrong cycle
  parity) realigns the block at once, and that sample becomes sample 0.
* A sample in an unexpected cycle, a missing sample, or a missing strobe makes
  the block hunt again. No further slip is reported while it hunts, and the
  next strobe aligns it.

Either way the warm-up starts again, so the output stream stops and resumes
after a fixed time (see "Warm-up" below). The active map is kept, and so are
remaps that are expanded but not yet applied (a batch cut short by the slip
applies one frame later). The records and hold-off counts are cleared, since
the queue is drained during the warm-up anyway.

Slot output
-----------

The block emits one slot sample in every cycle of clk_sample, never stalled.
An output frame is 32 consecutive cycles with out_slot running from 0 to 31
and out_frame high with slot 0. Output frame ``f`` contains, in slot ``s``,
the bin that the active map sends to slot ``s`` with delay ``d`` from input
frame ``f - d``, negated where the bin was moved by an odd number of slots
and ``f - d`` is odd. A slot that no bin wrote carries zero. When two bins are
mapped to one entry, the later input frame wins, and within one input frame
the bin that comes later in bit-reversed order (0, 16, 8, 24, 4 and so on).

While out_valid is low, out_frame, out_slot, out_i and out_q are all zero.

Warm-up
  After a sample reset or a realignment, out_valid stays low until output
  frame 16 counted from the aligning strobe's frame 0. From then on it stays
  high until a sample reset or a slip. After a slip, out_* carry the old
  alignment's slots until out_valid falls 48 cycles after the deviating input
  was on in_*, also within a frame. Input frames 0 to 6 never reach the
  output, because their windows reach back before sample 0.

Latency
  With all delays at zero, slot 0 of output frame ``m`` is on the outputs a
  fixed number of cycles after sample ``16m + 15`` was on the inputs. The
  number is the same for every frame and at most 88 cycles. The testbench
  measures it in every run.

Pass-through bus
----------------

Every word on bus_in appears unchanged on bus_out exactly two clk_fabric
cycles later. The block never holds, drops or alters a bus word. While
rst_fabric_n is low both stages are cleared, so bus_out is zero until two
words have passed after the reset ends.

Remap packets
-------------

The block copies off the bus every word that is a remap for its beam:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 135
     - valid
   * - 134:132
     - beam, compared with beam_id
   * - 131:128
     - type, 1 for a remap
   * - 127:123
     - first bin of the carrier
   * - 122:119
     - delay in frames, 0 to 14
   * - 118:96
     - not used
   * - 95:0
     - fragments 0 to 7, fragment ``k`` in bits ``12k + 11`` to ``12k``

.. list-table:: Fragment
   :header-rows: 1

   * - Bits
     - Field
   * - 11
     - used
   * - 10
     - drop
   * - 9:5
     - length minus one
   * - 4:0
     - first slot

The fragments are taken in order. Each used fragment covers the next
``length`` bins, counted modulo 32, starting at the first bin for fragment 0
and after the bins of the previous used fragment otherwise. An unused fragment
covers nothing. Bin ``first + i`` of a fragment goes to slot
``first slot + i`` modulo 32, with the packet's delay. A drop fragment
disables its bins. A bin covered twice takes the later fragment, and a bin
covered by two packets applied together takes the later packet. Bins that a
packet does not cover keep their mapping.

Example: first bin 9, delay 0, fragment 0 used with length 2 and first slot
6, fragment 1 used with length 3 and first slot 20, the rest unused. Bins 9
and 10 go to slots 6 and 7 (an odd shift, so they are negated on odd frames)
and bins 11 to 13 go to slots 20 to 22 (also an odd shift).

Acceptance
  A word is a remap for this beam when valid is 1, beam equals beam_id and
  type is 1. Other words are ignored. A remap with delay 15 is rejected. A
  remap that arrives while the FIFO is full, or while the FIFO is being
  flushed after a reset of either domain, is dropped. After a sample reset
  this starts at the fall of rst_sample_n itself (see "Resets"). A rejected or
  dropped remap makes evt_config_drop pulse high for one clk_fabric cycle, two
  cycles after the word was on bus_in. Each rejected or dropped remap has its
  own pulse, so remaps dropped in consecutive cycles hold evt_config_drop high
  for as many cycles, and a monitor counts the high cycles.

Rate
  The FIFO holds eight packets and the block expands four per frame (32
  sample cycles). From an empty FIFO it takes eight back-to-back remaps.
  Later remaps find room only as the loader takes remaps out, at most four a
  frame, so a burst of eight in every 64 fabric cycles, or one remap in every
  eight, is never dropped.

Apply time
  Each remap is applied at one input-frame boundary, the same for all its
  bins. Phase 0 of switch frame ``n`` is the clk_sample cycle that begins five
  cycles before slot 0 of output frame ``n - 1`` is on out_*. The map for
  input frame ``n`` is loaded at the edge that ends it. A pop is the
  clk_sample cycle in which the loader takes a remap out of the FIFO; the
  remap's entry is freed at the edge that ends it. Pops fall only in phases 2
  to 26 of a switch frame, at most one every eight cycles, and the loader
  spends eight cycles expanding each remap. A remap popped during switch
  frame ``n`` is applied at the boundary of input frame ``n + 2``. While the
  block hunts, and from a slip to the first boundary of the new alignment,
  the time of a pop is free. Every remap popped then applies no later than
  input frame 7, the first one written. The cycle counts behind this rule are
  in the table under "Timing constants".

Two remaps in one batch
  A bin covered by two remaps that apply at the same boundary takes the later
  remap's slot, delay and start. It still counts in the common start of the
  earlier remap, so the earlier carrier waits for that bin's queued frames
  too, and the slot that the earlier remap gives that bin counts among its
  target slots.

Common start
  A carrier moves at one boundary of the output frames. For a remap applied
  at input frame ``M`` with delay ``d``, all its bins write their new entries
  from output frame ``F = M + max(d, R)`` on. ``R`` is the number of output
  frames from ``M`` up to and including the last one that already holds an
  entry written by one of the remap's bins or written into one of its target
  slots (0 when there is none). Frames between carry nothing from these
  bins. So a raised delay leaves a gap, a lowered delay
  holds the new entries back until the old ones have been read, and a carrier
  moving into slots that another carrier is leaving waits until those slots
  are drained.

Example: bins 0 to 3 at delay 0 and bins 4 to 7 at delay 10, with slots 8
to 15 empty for the last 14 frames. One remap at frame 100 makes bins 0 to 7
one carrier in slots 8 to 15 at delay 0. All eight bins appear in slots 8 to
15 from output frame 110. Bins 0 to 3 are in their old slots up to frame 99,
and bins 4 to 7 up to frame 109.

Timing constants
----------------

The figures below hold in every run of the testbench at RTL. A clk_sample
cycle is 7.35 ns and a clk_fabric cycle 10 ns.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - sample ``16m + 15`` on in_* to slot 0 of output frame ``m`` on out_*, all delays zero
     - 50 cycles
   * - start of phase 0 of switch frame ``m + 1`` (the cycle whose last edge loads the map for input frame ``m + 1``) to slot 0 of output frame ``m`` on out_*
     - 5 cycles
   * - remap on bus_in to the word in the FIFO
     - 2 fabric edges (stage one, then the FIFO)
   * - clk_fabric edge that writes a word into the FIFO to the first pop that can take it
     - the pop begins at the fourth clk_sample edge after it, the fifth when a synchronizer resolves late
   * - pop to the first remap that can take its FIFO entry
     - the remap taken into stage one at the third clk_fabric edge after the edge that ends the pop, the fourth when a synchronizer resolves late
   * - loader's pop window
     - phases 2 to 26 of the switch frame, one pop every 8 cycles
   * - pop in switch frame ``n`` to the boundary that applies it
     - the boundary of input frame ``n + 2``
   * - bus_in to bus_out
     - exactly 2 fabric cycles
   * - remap on bus_in to evt_config_drop for a dropped or rejected remap
     - 2 fabric cycles
   * - deviating input on in_* (a strobe or a sample out of turn, a missing sample or strobe) to evt_frame_slip
     - 1 cycle
   * - deviating input on in_* to out_valid low
     - 48 cycles
   * - end of a fabric reset alone to the FIFO taking remaps again
     - at most 13 fabric cycles
   * - end of a sample reset alone to the FIFO taking remaps again
     - at most 16 fabric cycles
   * - end of the later of two overlapping resets to the FIFO taking remaps
       again
     - at most 16 fabric cycles

The three reopening bounds are counted from the end of the reset to the
clk_fabric edge that takes the remap into stage one. A reset ends at the
second edge of its own clock after the port rises, or the third when the
rise meets an edge and the first stage of its synchronizer resolves late.

Resets
------

Both resets are asserted asynchronously and released synchronously in their
own domain, two clock edges after the port rises (three when the rise meets
an edge). Both clocks are expected to
run while a reset is asserted, and each reset port must be held low for at
least one period of its own clock. No port accepts a transfer while the logic
behind it is in reset.

Sample reset alone
  The data path, the active map (back to identity), any remap not yet applied
  and the alignment are cleared, and out_valid falls. The FIFO is flushed. The
  bus keeps passing words. Every remap for this beam that is on bus_in at a
  clk_fabric edge after rst_sample_n falls is dropped with evt_config_drop,
  and so is every one after that until the FIFO's write side has seen the end
  of the flush, at most 16 fabric cycles after the reset ends. This includes
  a remap in the first fabric cycle after the reset ends. A remap on bus_in at
  the last clk_fabric edge before the fall is either dropped with
  evt_config_drop or taken into the FIFO and lost in the flush, so it is never
  applied. In the first cycle after the reset ends, the block hunts for a
  strobe and accepts a sample with in_frame as sample 0.

Fabric reset alone
  Both bus stages are cleared and evt_config_drop is low. The FIFO is flushed,
  with its remaps lost. The loader's pops stop at the fall of rst_fabric_n. A
  pop in the clk_sample cycle in which rst_fabric_n falls still takes its
  remap, and from the next cycle on no pop takes one, so every remap still in
  the FIFO then is lost. A fall less than 2.5 ns before a clk_sample edge at
  the ports can count for the cycle after that edge. The active map, the data path and any remap that has
  already left the FIFO (even one still being expanded) are not touched, and
  the slot stream goes on. In the first fabric cycle
  after the reset ends, bus_in is taken into stage one. Remaps for this beam
  are dropped with evt_config_drop until the flush handshake has finished.

Both resets together
  From the fall of rst_fabric_n until two clk_fabric edges after it rises,
  the bus stages are held clear, so a remap on bus_in in that time is neither
  taken nor dropped and evt_config_drop stays low. After that, remaps for
  this beam are dropped with evt_config_drop until the flush handshake has
  finished, at most 16 fabric cycles after the later of the two resets ends.
  A fabric reset inside the window of a sample reset therefore changes only
  the cycles in which the fabric side itself is in reset.

Remap FIFO
  The FIFO pointers have no asynchronous reset. On a reset of either domain,
  pushes and pops stop (pops at the fall of either reset, as above), the read
  side clears its pointer and acknowledges,
  the write side then clears its pointer, and both resume once the resets
  have ended and each side has seen the other's pointer at zero. A reset in
  one domain therefore never lets the other domain pop a stale word or lose
  track of the pointers.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two bins on one queue entry (same slot and output frame)
     - the later input frame is kept, and within one frame the later bin in
       bit-reversed order, and its tag goes with it
   * - the reader's clear and a write on the same entry in the same cycle
     - the clear is dropped and the write stands
   * - a remap that becomes ready just as a boundary passes
     - it joins the batch of the following boundary
   * - several remaps in one batch covering the same bin
     - the later remap wins for that bin
   * - two carriers mapped to the same slot
     - both write it, and the collision rule above decides each entry
   * - a full FIFO
     - the remap is dropped and evt_config_drop pulses
   * - delay 15
     - the remap is rejected and evt_config_drop pulses
   * - a remap during a flush of the FIFO
     - the remap is dropped and evt_config_drop pulses
   * - a remap on bus_in at a clk_fabric edge after rst_sample_n falls
     - the remap is dropped and evt_config_drop pulses, also before the flush
       has started, unless the fabric side is itself in reset (see "Both
       resets together")
   * - a remap on bus_in at the last clk_fabric edge before rst_sample_n falls
     - it is dropped with evt_config_drop, or taken into the FIFO and lost in
       the flush. It is never applied
   * - a reset of either domain with remaps in the FIFO
     - they are lost, and remaps already taken out of the FIFO are applied
       after a fabric reset and dropped after a sample reset. A pop in the
       clk_sample cycle in which rst_fabric_n falls takes its remap
   * - a read and a write, or two writes, on one address of an SRAM macro in
       the same cycle
     - never happens, because the macros leave it undefined. The history
       reads a sample one cycle after its write at the earliest, the reader
       never reads a queue frame that the switch is writing, and a clear gives
       way to a write of the same entry. The macro model of the testbench
       stops a run in which it happens

Test ports
----------

In functional use scan_en and test_mode are held at 0. In scan shift both are
1, both clocks run at 25 MHz, the reset synchronizers pass the reset ports
through and every clock gate is open. There are eight chains, 0 to 5 on
clk_sample and 6 and 7 on clk_fabric, each from scan_in[n] to scan_out[n].
The SRAM macros are disabled while scan_en is high.
