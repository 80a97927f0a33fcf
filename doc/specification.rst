Uplink channelizer specification
================================

The channelizer takes one beam's 68 Msps complex stream, splits it into 32
overlapping subchannels of 2.125 MHz, and writes each subchannel into any of
32 output slots, up to 14 frames later. This is what lets the downlink pack
carriers without gaps. A carrier can be split across slots that are not
adjacent, or rebuilt from fragments, and there is no phase step at the seams.

The block is one flat hard block in IHP SG13G2 (level ``channelizer``),
clocked at 136 MHz, with six two-port 256x32 SRAM macros
(RM_IHPSG13_2P_256x32_c2_bm_bist) and about 31,000 cells. The processor
places eight copies, one per beam, so everything that differs between beams
arrives on ports.

Data runs north to south. Samples enter on the north edge, fill the tap
history, pass the polyphase filter and the 32-point transform in the middle of
the die, and leave through the fragment queues on the south edge. The
configuration bus crosses the die west to east, and the block only copies its
own remap packets off it. What is seen at the ports, with the packet format
and every case where requests meet, is specified in "Channelizer interface".

Number formats and rounding
---------------------------

All data are two's complement integers. Every rounding step is
round-to-nearest with ties to even, followed by saturation to the output
width. For an integer ``v`` and a shift ``s`` we write ``rne(v, s)`` for
``v / 2**s`` rounded to nearest, ties to even, and ``sat(v, w)`` for ``v``
clipped to ``[-2**(w-1), 2**(w-1) - 1]``. Four steps can overflow, and each is
marked where it is defined below: the filter's rounding to 16 bits, every
halving butterfly, the twiddle multiply and the reader's negation. The
reference model is the bit-exact statement of this arithmetic.

Frame timing
------------

A sample arrives on every second sample-clock cycle. Sixteen samples (one hop)
make one frame of 32 cycles, and the block emits one bin sample in every
cycle, never stalled. in_frame marks the first sample of every even frame, so
it is high on every 32nd sample. Samples are numbered from such a strobe
(sample 0), and frame ``m`` holds samples ``16m`` to ``16m + 15``. The parity
of ``m`` is therefore fixed by the outside world, not by the moment the block
left reset. This matters because the reader's sign correction depends on it.

A single frame-phase counter in the sample input, 64 cycles long, is aligned
to in_frame. Every unit runs at a fixed offset from it, so the latency is the
same for every frame. Copies of the counter and of the bin index feed the
coefficient, twiddle and map selects, which are spread across the die. Each
copy is a register named ``frame_phase*`` or ``bin_index*`` and is kept from
merging in synthesis. No copy may drive more than 16 cell inputs in the
routed database, counted through buffers and inverters. Scan stitching adds
the next flip-flop's scan input, so each copy is planned for at most 15
functional loads.

Tap history
-----------

The history holds the last 256 samples in each of its four macros, one macro
per tap. A word holds one sample, I in bits 23:12 and Q in bits 11:0, with
bits 31:24 written as zero. Every macro gets the same write on port A, at the
sample count modulo 256, in every second cycle. Port B of each macro reads the
sample that its tap needs for one branch in every cycle. The newest sample is
never read in the cycle in which it is written, because the macro leaves a
read of an address that is being written undefined.

The number of taps per branch (TAPS) is the parameter that moves the size
most. Three to six are accepted, and each tap adds one history macro and its
filter multipliers, while throughput and the schedule stay the same. TAPS is
4, because the block's size is both its cells and its six macros, and only
four taps give six macros.

Polyphase filter
----------------

The window of frame ``m`` is the 128 samples ``x[16m - 112]`` to
``x[16m + 15]``. Position ``j`` of the window (0 is the oldest) is multiplied
by the prototype coefficient ``c[j]``, and the 128 products fold into 32
branches:

``u[p] = sat(rne(sum over t = 0..3 of c[p + 32t] * x[16m - 112 + p + 32t], 9), 16)``

for ``p = 0 .. 31``, separately for I and Q. The products are 12 by 14 bits
and the sum is exact. The rounding can saturate at full-scale inputs. The
coefficients are a 128-tap windowed sinc (Kaiser window, beta 8) with its
-6 dB point at half the bin spacing, scaled so that its peak is 8191. A
full-scale input tone at a bin centre comes out of the transform near 16-bit
full scale.

The filter takes branches in the order ``p = 0 .. 31``, one per cycle. Branch
31 needs the newest sample of the window, so the filter can start long before
the window is complete and take branch 31 a fixed few cycles after that
sample is written. This is what keeps the latency well inside its bound.

Transform
---------

The 32-point transform computes ``X[k] = (1/32) sum over p of u[p] W**(pk)``,
``W = exp(-j 2 pi / 32)``, as five radix-2 decimation-in-frequency stages in a
single-path delay-feedback pipeline. Input is in natural order, output in
bit-reversed order. Stage ``s`` (1 to 5) pairs elements ``L = 32 / 2**s``
apart. For a pair ``(a, b)`` at offset ``j`` within its group of ``2L``:

* upper output ``h(a + b)``
* lower output ``r_s(h(a - b), j)``

where ``h(z) = sat(rne(z, 1), 16)`` on each part. This can overflow, because
32767 and -32768 give 32767.5, which rounds to 32768 and saturates to 32767.

The rotation ``r_s`` multiplies by ``W**(j * 2**(s-1))``. At ``j = 0`` it is
bypassed. In stages 1 to 3 every non-zero ``j`` is rotated with the twiddle
table. With the table entry ``(cr, ci)`` for the exponent ``e``,
``cr = round(2048 cos(2 pi e / 32))`` and
``ci = round(-2048 sin(2 pi e / 32))`` (12 bits, no entry reaches +2048),

``re = sat(rne(a_re * cr - a_im * ci, 11), 16)``,
``im = sat(rne(a_re * ci + a_im * cr, 11), 16)``.

Each of stages 1 to 3 has one twiddle multiplier. In stages 1 and 2 it is a
general complex multiplier fed from the table. Stage 3 only ever needs the
entries ``(c, -c)``, ``(0, -2048)`` and ``(-c, -c)`` with ``c = 1448``, so its
multiplier multiplies a sum or a difference of the two parts by the constant
1448 and does ``-j`` exactly. The result is the same, bit for bit, and it saves
about 2,200 cells.

In stage 4 the only rotation is by ``-j``, done exactly as
``(a_re + j a_im) -> (a_im - j a_re)`` with the negation saturated. Stage 5 has
no rotation. Output ``i`` (0 to 31) of a frame is bin ``k = bitrev5(i)``, so
bins leave in the order 0, 16, 8, 24, 4, 20 and so on.

No circular shift is applied to the window, so bin ``k`` of frame ``m``
carries the phase factor ``(-1)**(k m)`` against a time-aligned reference.
The reassembly reader undoes the difference for moved bins.

Each stage holds its ``L`` delayed elements in a delay line. In stages 1 and
2 (``L`` of 16 and 8) the first ``L - 3`` places are a ring of words, each
behind its own clock gate, and one word is written each cycle over the
oldest, which moves on into the last three places. Those stay a shift
register, because the rotation starts two cycles early and reads the third
place from the end. Stages 3 to 5 keep a plain shift register. The ring's
address is cleared by the sample reset, so for up to 13 cycles after the
reset ends the ring returns words from before the reset where a shift
register would return words written during it. These reach only outputs
that are marked invalid before the first frame ("Warm-up"), and every valid
output is the same.

Subchannel switch and the active map
------------------------------------

The active map holds, for each bin ``k``, a slot (5 bits), a delay in frames
(0 to 14), an enable bit and a hold-off count (4 bits). After a sample reset
the map is the identity: bin ``k`` to slot ``k``, delay 0, enabled, hold-off 0.

The switch takes the bins of input frame ``m`` in the transform's output
order. Bin ``k`` is written to the queue entry ``(slot, (m + delay) mod 16)``
if it is enabled, its hold-off count is zero and the frame is past warm-up.
The entry's tag is set when the slot and the bin differ in their lowest bit
(an odd shift) and ``m`` is odd, and cleared otherwise. At the end of each
input frame every non-zero hold-off count falls by one.

When two bins land on one entry, the write from the later input frame is
kept, and within one input frame the later write in bit-reversed order. The
tag follows the data that is kept.

Fragment queue and reassembly reader
------------------------------------

The queue is two macros, even slots in one and odd slots in the other, 16
slots by 16 frames each. An entry holds I in bits 31:16 and Q in bits 15:0.
Its address is ``{slot[4:1], frame[3:0]}``. Writes use port A. The reader uses
port B to read and, in the next cycle, to clear what it read, so the two
macros alternate between read and clear on port B. The 512 tags are flip-flops
beside the macros, one row of 16 per slot.

The reader drains output frame ``f`` slot by slot, 0 to 31, one slot per
cycle. It reads slot 0 of frame ``f`` in the cycle after the switch writes the
last bin of input frame ``f``. While it drains frame ``f``, the switch writes
input frame ``f + 1``, whose bins reach at most frame ``f + 15`` because the
largest delay is 14. The entries of frame ``f`` are next written for frame
``f + 16``, by input frame ``f + 2`` at the earliest. That ordering is what
lets delays of 0 to 14 share 16 entries. An entry that no bin wrote reads as
zero. A clear that meets a write to the same entry in the same cycle is
dropped, so the write stands.

A tagged entry is negated on its way out, with ``-(-32768)`` saturated to
32767. The reader negates every tagged entry, whatever the parity of the
output frame. Because the tag carries the parity of the input frame, a common
delay only moves whole frames in time and never changes the relative sign of
the fragments of one carrier.

For example, a carrier rebuilt from bins 4 and 5 in slots 4 and 5 (shift 0)
and bins 9 and 10 in slots 6 and 7 (an odd shift) keeps its phase across the
seam at slots 5 and 6 for every delay. If the reader negated tagged entries on
odd output frames instead, every odd delay would put a 180-degree step there.

Configuration
-------------

A remap packet is one bus word for this beam (format in "Channelizer
interface", section "Remap packets"). It is copied off the bus, crosses into
the sample domain through an eight-entry FIFO, and is applied at a single
input-frame boundary of the switch.

Expansion
  The loader pops one packet at a time and spends exactly eight cycles on it,
  one fragment per cycle, writing the new slot, delay and enable of each
  covered bin into a shadow map. A packet of eight cycles means at most four
  packets are finished in any frame.

Batches
  The packets taken out of the FIFO during switch frame ``M - 2`` form one
  batch. During frame ``M - 1`` the loader computes the common start of every
  packet of the batch (below), and at the boundary of frame ``M`` the batch is
  copied into the active map at once. Expansion of the next batch goes on
  meanwhile in a second shadow. A batch is copied only at a boundary that
  does not follow another one in the previous cycle. A restart one cycle
  after a regular boundary therefore leaves the batch that the loader has
  just formed for the next scan, and it applies one frame later.

Records
  For every bin and every slot the switch keeps a record of how far ahead
  entries are already queued. The record is the number of output frames,
  counted from the current input frame, up to and including the last frame
  that holds an entry written by the bin (for a bin) or written into the slot
  (for a slot). A write of input frame ``m`` at delay ``d`` makes the record at
  least ``d`` at the start of frame ``m + 1``, and every record falls by one
  per frame, down to zero.

Common start
  A packet applied at frame ``M`` with delay ``d`` gets the common start
  ``F = M + max(d, R)``, where ``R`` is the largest record, at the start of
  frame ``M``, among the packet's bins and the slots it maps bins to. Every bin
  of the packet gets the hold-off ``F - M - d`` and its new entries start in
  output frame ``F``. So all bins of a packet start together, after the last
  entry that any of them queued and after the last entry already queued in
  any of the target slots. A raised delay leaves empty frames between the old
  and the new entries. A lowered one holds the new entries back until the old
  ones have been read.

A drop fragment disables its bins, and they take part in the common start
like the others. The slots that a drop fragment names are not target slots,
because no bin is mapped to them. Bins that no packet of the batch touches keep their entries.

Two examples show why the start is common and why slots have records too.
Bins 0 to 3 at delay 0 and bins 4 to 7 at delay 10, joined into one carrier at
delay 0, would otherwise leave ten output frames with half the carrier in its
new slots. And if carrier A at delay 10 leaves slots 0 to 3 while carrier B at
delay 0 moves into slots 2 and 3 in the same batch, applied at frame 200, A's
entries in slots 2 and 3 run to output frame 209. The slot records are 10, so
B starts at frame 210 instead of overwriting them.

Latency
-------

Latency runs from the cycle in which the window's last sample (``16m + 15``)
is on in_i and in_q to the cycle in which slot 0 of output frame ``m`` is on
out_i and out_q, with all delays at zero. The bound is 88 cycles, and the
latency must be the same for every frame.

.. list-table::
   :header-rows: 1

   * - Step after the window's last sample
     - Budget (cycles)
   * - input register and history write
     - 2
   * - history read and capture at the macro pins
     - 2
   * - coefficient multiply, two stages
     - 2
   * - four-tap sum, rounding to 16 bits
     - 2
   * - transform pipeline to its first bin
     - 16
   * - remaining 31 bins of the frame
     - 31
   * - map lookup and queue write
     - 2
   * - queue read, capture, negate, output register
     - 3
   * - total, against a bound of 88
     - 60

That leaves 28 cycles for stages that timing closure may still need, mainly
in the multipliers. The measured figure goes into "Channelizer interface",
section "Timing constants".

Warm-up
-------

SRAM contents are unknown after reset. After a sample reset or a
realignment (see "Channelizer interface", section "Sample input") the block
waits for the next in_frame strobe, which becomes sample 0 of frame 0. The
switch writes no bin of frames 0 to 6, whose windows reach back before
sample 0, so frame 7 is the first one written. The reader starts with output
frame 0, drains and clears every entry, and keeps out_valid low with all
outputs zero until it has cleared every entry once. Output frame 16 is the
first valid one. Both counts are fixed, so the first valid frame comes at a
fixed time after the strobe.

Resets
------

rst_sample_n and rst_fabric_n are asserted asynchronously and released
through a two-stage synchronizer in their own domain. The clocks are expected
to run while a reset is asserted.

A sample reset clears the data path, restores the identity map, drops any
batch, clears the records and hold-off counts, and restarts the warm-up. The
bus keeps passing words. A fabric reset clears both bus stages, so bus_out is
zero until two words have passed, and leaves the map and the data path alone.

Either reset empties the remap FIFO on both sides through a flush handshake
("Channelizer interface", section "Resets"). Pushes and pops stop, the read
side clears its pointer and acknowledges, only then the write side clears its
pointer, and both sides resume once the other side's pointer is known to be
zero. The FIFO pointers have no asynchronous reset, so a reset can never
change a Gray pointer in the middle of the other domain's cycle. The order
matters. With both pointers at 5 (Gray 0111), an asynchronously cleared
write pointer can reach the sample side before the reset does, and the loader
then takes the difference for new entries and applies an old packet.

A fabric reset stops the read side at its fall in the same way. It reaches
the sample domain through a reset synchronizer of that domain
(u_fabric_reset_sample), whose output falls with rst_fabric_n and sets
read_halted, clears read_running and holds remap_valid low from the first
clk_sample edge after the fall. The loader can then take only a remap that
it pops in the cycle of the fall. In the release 1.5 layout at the slow
corner, the fall reaches those registers' inputs 4.12 ns after the port, and
with a setup time of 0.45 ns against a clock latency of 2.33 ns, a fall up
to 2.2 ns before an edge at the ports can miss that edge (0.8 ns at the fast
corner). The interface gives 2.5 ns. We act at the edge rather than through the
reset pins, because remap_valid reaches the loader's registers within the
cycle, and cleared at once it could be taken by some of them and not by
others. A word written at or after the fall shows in the synchronized write
pointer two clk_sample edges later at the earliest, so it is never loaded.
That matters because the fall reaches the flip-flops of bus stage one at
different times. A push at the edge right after the fall can therefore store
a word in which some bits are already cleared, and without the halt the read
side would have handed it to the loader.

A remap for this beam that arrives while the write side is flushing is
dropped, and evt_config_drop pulses. That logic sits in the fabric domain,
outside the sample reset. The sample reset sets read_halted at once, but the
write side sees it only through a two-stage synchronizer, and fifo_ready falls
one edge after that. To close that window, the write side has a register of
its own, write_open. The sample reset reaches it through a reset synchronizer
of the fabric domain (u_sample_reset_fabric, asserted with rst_sample_n and
released on the second clk_fabric edge after its rise), which clears
write_open asynchronously. The FIFO takes a push only while fifo_ready and
write_open are both high. write_open is set again at the first clk_fabric
edge after that release at which read_halted_seen is high, and from that
edge on fifo_ready is low until the flush has finished. Its release from
reset is therefore never the only thing that lets a push through. A remap
sent just after a sample reset is thus never lost without an event.

A remap already in stage one when the reset falls meets an asynchronous
change of write_open in the cycle before its push. It is either dropped with
an event or pushed and then lost in the flush, and the interface allows
either. Release 1.2 lacked write_open, so it lost the remaps of the first two
or three fabric cycles after the fall without an event. Release 1.3 added
the register from a spare island in metal only (ECO 1), cleared by the
sample domain's own synchronized reset, and release 1.4 has it in the RTL
with the fabric domain's synchronizer above, so both resets reach each
domain only through that domain's reset_sync.

write_open is set only while read_halted is seen, so it relies on both
synchronizers seeing the same reset. A low pulse on rst_sample_n shorter than
a flip-flop's minimum reset pulse could clear one and miss the other, and the
write side would then stay closed until the next sample reset. The interface
asks each reset port to be held low for at least one period of its own clock
(7.35 ns for rst_sample_n), far above the flip-flops' minimum, and the bench
run reset_minimum holds rst_sample_n low for exactly that long at several
phases of clk_fabric.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Job
     - Cells (estimate)
   * - channelizer
     - top level: units, reset synchronizers, clock gates
     -
   * - sample_input
     - registers in_*, keeps the frame phase, checks alignment, writes each
       sample to every history macro
     - 300
   * - tap_history
     - one macro per tap, written on port A, read on port B for that tap
     - 600
   * - polyphase_filter
     - four taps per branch against the constant prototype, rounded to 16 bits
     - 7,500
   * - streaming_fft
     - five halving radix-2 stages and their rotations
     - 14,000
   * - subchannel_switch
     - active map, records, hold-off counts, queue writes and tags
     - 1,500
   * - fragment_queue
     - the two queue macros and the tag array
     - 1,500
   * - reassembly_reader
     - drains and clears the queue, negates tagged entries, drives out_*
     - 400
   * - passthrough_bus
     - two fabric register stages, snoop of stage one, evt_config_drop
     - 500
   * - remap_crossing
     - eight-entry asynchronous FIFO with Gray pointers and its flush handshake
     - 1,800
   * - remap_loader
     - expansion into the shadow maps, batches and common starts
     - 1,800
   * - sram_2p_256x32, clock_gate, reset_sync, bit_sync
     - the only places where kit cells and macros are instantiated
     - 300
   * - scan_position
     - one copy of a one-hot scan position, used three times in the
       switch and three times in the loader
     - in the switch and loader figures

The estimates add up to about 30,000 cells before scan and the clock tree.
The first synthesis counts the cells. Where the count is far from 31,000, the
planned size is corrected, never padded or cut.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Drives
   * - clk_sample
     - 7.35 ns
     - 0.22 / 0.05 ns
     - the data path, the six macros, the read side of the remap FIFO
   * - clk_fabric
     - 10.0 ns
     - 0.30 / 0.05 ns
     - both bus stages, the packet snoop, the write side of the remap FIFO,
       evt_config_drop

The clocks are asynchronous to each other. Setup and hold are signed off at
the slow corner (1.08 V, 125 C) and at the fast corner, with 5% early and late
derates and extracted parasitics.

The only crossings are the remap FIFO, its flush handshake and each reset's
copy in the other domain. Each crossing is bounded by set_max_delay of one sample period
(7.35 ns) with the hold check removed, which keeps the skew between the bits
of a Gray pointer below one period of either clock.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Synchronizer
   * - FIFO write pointer, 4-bit Gray
     - clk_fabric, clk_sample
     - bit_sync on each bit
   * - FIFO read pointer, 4-bit Gray
     - clk_sample, clk_fabric
     - bit_sync on each bit
   * - FIFO payload words
     - clk_fabric, clk_sample
     - none, read only behind the synchronized write pointer and never after
       the fall of rst_fabric_n
   * - flush request and acknowledge
     - both ways
     - bit_sync
   * - read_halted, the read side's reset state
     - clk_sample, clk_fabric
     - bit_sync
   * - sample reset to write_open
     - rst_sample_n, clk_fabric
     - reset_sync (u_sample_reset_fabric), asserted at once, released on
       clk_fabric
   * - fabric reset to the FIFO's read side
     - rst_fabric_n, clk_sample
     - reset_sync (u_fabric_reset_sample), asserted at once, released on
       clk_sample

State that is held between frames is clocked through clock gates
(clock_gate, the kit's latch-based sg13g2_slgcp_1). These are the active map,
both shadow maps, the FIFO words, the loader's packet register and the tag
rows. The input stage loads in every second cycle and is gated too. From
release 1.4 the ring words of transform stages 1 and 2 (13 and 5 words, one
written a cycle) and the queue's two read capture registers (each loaded
in the cycle after a read of its own macro) are gated as well ("Power"). Each
macro's memory enable is low in every cycle without an access and while
scan_en is high. We gate from the first RTL because the clock tree and the
flip-flops dominate the power once combinational toggling is cut, as the
measurements in "An All-digital 8.6-nJ/Frame 65-nm Tsetlin Machine Image
Classification Accelerator" (Section V) show.

Each clock gets its own tree, built after placement with no buffer driving
more than eight sinks, which is the fanout limit the constraints set on every
net, clock nets included (the kit's limit, which sign-off holds on clocks
too). The macros' clock pins are sinks of the sample tree like any register,
and the clock gates sit inside the trees. Skew at the port registers is part
of sign-off, and the port budgets below are taken against the mean clock
arrival at those registers.

The trees are built with leaf clusters of at most eight sinks within 50 um,
each driven by a sg13g2_buf_4 (about 35 fF of pins and wire), and a
sg13g2_buf_8 every 200 um along the trunk and at the root, which drives
under 80 fF. The tree builder's balancing loads are left out ("Power").
Release 1.3 used sg13g2_buf_16 for every tree buffer and a trunk buffer every
100 um. In the routed block, with extracted
parasitics, the clock of release 1.2 and 1.3 arrived at the registers as
follows (ns, midpoint of early and late, from the project's clocks check in
the run release_08277e4). With the smaller tree of release 1.4, sign-off's
port-register skew at the slow corner is 0.264 ns on clk_sample and 0.226 ns
on clk_fabric, and the clock-pin slew at typical 88 ps (run release_1_4).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion, all registers
     - Skew, all registers
     - Skew, port registers
   * - clk_sample
     - slow
     - 1.742 to 2.196
     - 0.453
     - 0.322
   * - clk_sample
     - fast
     - 0.776 to 1.021
     - 0.246
     - 0.182
   * - clk_fabric
     - slow
     - 0.935 to 1.191
     - 0.256
     - 0.159
   * - clk_fabric
     - fast
     - 0.408 to 0.519
     - 0.111
     - 0.078

Every port register is within 0.18 ns of the mean arrival at the port
registers of its clock (sign-off's figure in the same run, 0.171 ns for
clk_sample at the slow corner), against the 500 ps that sign-off allows in a
block with macros. In capture, sign-off also counts the registers behind the
reset ports (2,708 on clk_sample) and measured 0.243 ns, against the 1.2 ns
that it allows in shift and capture.

Scan
----

The block has three modes. In ``func`` scan_en and test_mode are 0, and every
flip-flop works as a plain register, although each is a scan flip-flop
(sg13g2_sdfrbpq). In ``shift`` both clocks run at 25 MHz, scan_en and test_mode
are 1, the reset synchronizers pass the reset ports straight through, every
clock gate is open and the macros are disabled.

In ``capture`` both clocks again run at 25 MHz, with scan_en at 0 and
test_mode at 1. The flip-flops take their functional inputs. The clock gates
take their test enable from scan_en, so in capture each gate follows its own
enable as in ``func``, and the macros' memory enables follow the logic, so the
SRAMs read and write. What capture adds to the other two modes is the reset
bypass under functional clocking. rst_sample_n and rst_fabric_n reach the
reset pin of every flip-flop in their domain, and rst_sample_n also that of
write_open in the fabric domain, where in ``func`` they reach only the
reset_sync stages. We therefore give each reset port the same
input budget as the other ports (0 to 10 ns against its own clock) and time
recovery and removal at every flip-flop, together with the paths on which the
reset is used as data, for example into the clock gates' enables. The
crossings keep their ``func`` treatment (set_max_delay of 7.35 ns and no hold
check). This rests on a rule for the chip's patterns, which never launch in
one domain and capture in the other in the same cycle ("Channelizer
integration notes", section "Test").

There are eight chains, stitched by location so that each chain collects
neighbouring flip-flops. Chains 0 to 5 are on clk_sample and chains 6 and 7 on
clk_fabric, which holds far fewer flip-flops (mostly the two bus stages and
the FIFO words). A chain never leaves its clock domain, so no lockup latches
are needed. No chain ends on the first stage of a synchronizer, because that
stage can be metastable after a capture and would drive scan_out directly.
Chain n runs from scan_in[n] to scan_out[n], and both are on the north edge.

The chains are stitched after placement. Each domain is cut into vertical
strips that hold equal numbers of flip-flops, one strip a chain, and each
strip is walked in a serpentine from north to south in bands 20 um tall. A
synchronizer's first stage is always followed by its own second stage, so it
drives nothing but that flip-flop. scan_out[n] is buffered from the last
flip-flop of its chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops per chain
   * - 0 to 5
     - clk_sample
     - 906 or 907
   * - 6 and 7
     - clk_fabric
     - 570

A shift through the longest chain takes 907 cycles, or 36.3 us at 25 MHz.

RTL freeze
----------

The RTL was frozen at commit 42773c1, the source of the first routed
layout, whose die was 2,007.84 x 1,338.12 um (2,686,731 um2). From there on
an RTL change needs a reason from a report, a review or a failing test, and
is recorded with that reason below. With the one change below (commit
ecc8548), synthesis gives 18 more registers and fewer cells, and the die,
sized from them at the same utilization, is 2,004.00 x 1,334.34 um
(2,674,017 um2, the figure die_area_um2 of the whole sign-off run of that
commit), a rectangle at 1.50:1 with its long side east-west; the core is
1,988.64 x 1,319.22 um.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The first bit of each one-hot scan position (the loader's member,
       upper member and target copies, the switch's shift, delay and record
       copies) is a single-bit register of its own, in the new unit
       scan_position; the loader's frame_start_delayed and the switch's
       drain_start are registers of their own as well. The function is
       unchanged; the bench passes as before.
     - The project's fanout check on the first routed database: synthesis
       had merged the registers whose input is frame_start delayed by one
       cycle, so u_remap_loader.bin_index_scan_member[0] drove 24 loads
       against the limit of 16 (review finding 9). A keep on a multi-bit
       register does not stop the merge once synthesis splits it into bits.
   * - ECO 1, after release 1.2: the register write_open in remap_crossing
       and fifo_open = fifo_ready and write_open at the snoop ("Resets").
       In release 1.3 it was a patch applied to a copy of the RTL, and the
       layout got it from spare cells in metal only.
     - The failing run eco1_fault_08277e4: remaps on bus_in in the first
       fabric cycles after rst_sample_n falls were lost without an event.
   * - Release 1.4: ECO 1 in the RTL, with write_open cleared through the
       fabric domain's reset synchronizer of rst_sample_n
       (u_sample_reset_fabric) and the bench run reset_sample with its
       extended case in tests/cases.
     - In release 1.3 the clear came from the sample domain's synchronized
       reset, a crossing that sign-off accepted on its written reason alone.
   * - Release 1.4: the ring words of transform stages 1 and 2, trimmed
       frame_phase counts in the transform's stages 2 to 5, gated queue
       capture registers ("Power"). The function is unchanged; the bench
       passes as before.
     - The power goal of release 1.4, at most 107.0 mW in sign-off's power
       check, 10% under release 1.3.
   * - Release 1.5: u_fabric_reset_sample, which halts the remap FIFO's read
       side from the first clk_sample edge after the fall of rst_fabric_n
       ("Resets").
     - The bench run fabric_fall and the crossing check with reset arrival
       skew (tests/crossing_skew): a remap in the FIFO at a fabric reset was
       still taken and applied, and a word pushed at the fall with bus stage
       one partly cleared could be taken too.
   * - Release 1.5: the switch copies a batch only at a boundary outside a
       cycle of frame_start, and loads the hold-off counts on the same term
       ("Configuration").
     - The bench run slip_batch: at a restart one cycle after a regular
       boundary the batch was applied twice, and the batch formed in between
       was lost without an event.

Power
-----

Release 1.3 drew 119.2 mW at the typical corner in sign-off's power check on
the workload run ("Power of release 1.3" in runs/power_1_3.rst). The chip
carries eight blocks, and release 1.4 must draw at most 107.0 mW, 10% less,
with the same function, clocks, outline and pins. The 1.3 figure splits as
follows (mW):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.3
     - Main contributors
   * - clock
     - 30.8
     - 1,726 tree buffers, all sg13g2_buf_16, 563 balancing loads
   * - sequential
     - 33.4
     - 6,644 flip-flops at about 5 uW each, the transform's delay lines
       (992 flip-flops) at about 9 uW
   * - combinational
     - 20.7
     - the transform's butterflies and multipliers, the filter's products
   * - macro
     - 34.2
     - four history macros at 5.9 mW, two queue macros at 5.3 mW

The measures below were each judged with the flow's own estimate
(scripts/power_estimate.sh, the same workload on the netlist of a clock-tree
or routed database, 1.2% above sign-off on the 1.3 database) before a full
run. Their expected savings follow from the figures above.

Clock tree
  The tree builder took the largest buffer of its list for every buffer.
  A leaf drives at most eight clock pins within 50 um, about 35 fF, which a
  sg13g2_buf_4 drives with a slew of about 55 ps at typical, and with a
  trunk buffer every 200 um each trunk buffer drives under 80 fF, within the
  reach of a sg13g2_buf_8. The trunk loses five levels. The builder's
  balancing loads (about 3.6 pF that switch every cycle, 1.7 mW in release
  1.3) are left out, at the cost of 0.05 ns more spread of the register
  arrivals. Expected: the clock class from 31.6 to 13.2 mW by the estimate
  on the 1.3 placement, with the port-register skew at 0.26 ns (limit
  0.3 ns). The fanout limit stays 8 on clock nets as on data nets, the
  kit's limit.

Transform delay lines
  In stages 1 and 2 the delay line becomes a ring of words behind their own
  clock gates, of which one is written each cycle, and only the last three
  places stay a shift register so that the rotator's early tap and the
  butterfly read from flip-flops. 768 flip-flops clocked each cycle become
  256. At about 5 uW a flip-flop and 4 uW of its clock branch, less the
  read multiplexers, this should save 3 to 4 mW. Stages 3 to 5 are too short
  to gain.

Register widths and the queue capture
  Each stage's frame_phase is only as wide as the half select it feeds (ten
  flip-flops fewer), and each queue capture register is clocked only in the
  cycle after a read of its own macro (32 flip-flops fewer a cycle), together
  about 0.3 mW.

Clock gate placement
  The tree builder already places each gate at the centre of its registers
  (25 um from it on average after the tree), so placing them there first
  changed nothing and was dropped.

Power recovery
  After timing repair on the routed block, the ECO stage can size down cells
  on paths with slack (repair_timing -recover_power). Release 1.3 had
  21.6 mW in logic outside the flip-flops, and downsizing reaches only the
  cells off the critical paths, so the expected saving was below 1 mW. In
  the first candidate it resized 658 cells (-0.1% of area) and left the
  worst setup slack at +0.005 ns at sign-off, so it was dropped.

Two more measures follow from the table and were tried in the RTL but not
taken into release 1.4. Every sample is written into all four history
macros, one copy per tap, at 33.4 pJ a write. Interleaving the macros by
address writes each sample once and should save about 6.8 mW. The trial
passed the bench, but every filter multiplier then sees all four taps'
coefficients, so synthesis could no longer narrow them, which cost 2.2% of
area and 0.39 ns on the filter's product paths, the block's worst routed
paths. The queue clears each entry after its read by writing zeros, also at
33.4 pJ. A valid bit per entry in gated flip-flops should save about
4.5 mW, and its trial passed the bench too, but its 512 flip-flops raise the
starting utilization to 55.7%, beyond the 53% +-1.5 of the floorplan. Both
are left for a spin that can move the floorplan or rework the filter.

Floorplan
---------

Die size
~~~~~~~~

The die is a rectangle at 1.5:1, long side east-west, sized so that standard
cells and macros fill 53% of the core. From release 1.4 the core keeps the
size that the first synthesis gave (1988.64 by 1319.22 um), so that a spin
moves neither the outline nor the pins, and the netlist fills 53.6% of it. Flip-flops are counted at the size of
their scan twin (sg13g2_sdfrbpq_1, 63.5 um2), because they are swapped for it
before placement. From the estimate:

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area (um2)
   * - flip-flops at scan size, 63.5 um2
     - about 4,000
     - 254,000
   * - other cells, about 10 um2 each
     - about 27,000
     - 270,000
   * - SRAM macros, 702.83 x 136.97 um
     - 6
     - 577,600
   * - total
     -
     - 1,101,600
   * - core at 53%
     -
     - 2,078,500

At 1.5:1 this gives a core of about 1,769 x 1,176 um. The margin between die
and core is 7.68 um east-west and 7.56 um north-south (sixteen sites and two
rows), so the die is about 1,785 x 1,191 um. The core is rounded to whole
sites and rows.

The first synthesis sets the exact figure. The floorplan stage computes the
outline from the synthesized netlist in the same way. The synthesized design
is larger than the estimate: the eight 12x14 multipliers of the filter take
about 1,800 cells each, and the switch and loader hold about 2,000 flip-flops
of map, records, shadows and packet masks, against 3,300 cells planned for
both. So the planned size is corrected to these figures, not cut, and the
die grows with it.

.. list-table:: Outline from the first synthesis
   :header-rows: 1

   * - Figure
     - Estimate
     - First synthesis
   * - cells
     - 31,000
     - 45,004 (92,430 with ABC's buffers, removed at the floorplan)
   * - flip-flops
     - 4,000
     - 6,562
   * - cell area at scan size (um2)
     - 524,000
     - 817,852
   * - core (um)
     - 1,769 x 1,176
     - 1,991.04 x 1,323.00
   * - die (um)
     - 1,785 x 1,191
     - 2,006.40 x 1,338.12
   * - utilization of the core
     - 53%
     - 53.0% at the floorplan, 54.1% after placement

Macros
~~~~~~

.. list-table::
   :header-rows: 1

   * - Macro
     - Place
     - Orientation
   * - history 0 and 1
     - north-west and north-east corners, flush with the north edge
     - R0, pins facing south
   * - history 2 and 3
     - under history 0 and 1, across a 100 um interface channel
     - MX, pins facing north
   * - queue even and odd
     - south-west and south-east corners, flush with the south edge
     - MX, pins facing north

All pins of the macro lie on one long edge. The two macros of each history
stack face each other across the channel, 100 um tall, which holds their
interface registers, the read capture registers among them. With the channel, the history block is 374 um
tall. The queues face north into the band above them. Rows are cut 10 um
around every macro to keep its pins reachable.

Between the west and east macros there is a gap of about 364 um (the core
width less two macro widths), or about 344 um of rows inside the halos. At the
north it holds the input pins, the sample input and the filter's first
stages, and at the south the reader and the output pins.

The band between the history block and the queue row is about 665 um tall
(the core height less three macro heights and the channel), or about 645 um
of rows inside the halos. It holds the filter, the transform, the switch and
the remap logic.

The sample pins are on the north edge and the slot pins on the south edge,
both within the gap. The bus pins are on the west and east edges within the
band, with bus_in[k] and bus_out[k] at the same height. The bus therefore
never crosses a macro, and Metal5 over the macros is left to the supply
straps. Signals route on Metal1 to Metal5. The pin order and layers are
listed in "Channelizer integration notes", section "Pins".

SRAM read timing
~~~~~~~~~~~~~~~~

The macro's read data arrives 5.3 ns after the clock at the slow corner. That
leaves little of the 7.35 ns period:

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - clock period
     - 7.35
   * - setup uncertainty
     - -0.22
   * - read data after the clock, 5.3 ns with the 5% late derate
     - -5.57
   * - setup of the capture flip-flop (sg13g2_sdfrbpq_1, slow corner)
     - about -0.4
   * - left for the wire to the register and for clock skew
     - about 1.2

Each read data bit is therefore captured by a register beside its pin, with
no logic in between. The macro's delay also grows with its load, so nothing
else hangs on the read data. This holds for the history reads in the channel
and for the queue reads in the band. After routing, with extracted
parasitics, the worst read path in run release_08277e4 keeps 1.05 ns (history
macro 3), where run signoff_4477ac4 had kept 0.115 ns on the odd queue's
B_DOUT[22]. In that run fourteen read pins drove one or two wire buffers that
placement's repair had inserted before the capture registers were moved, and
the ECO added a weaker buffer ahead of one of them. Detailed placement now
removes such buffers and moves the register beside its pin in every case.
Where a capture register ended up several buffers from its pin, the read
data pin carries up to 0.09 pF against the macro's limit of 0.064 pF, so
those registers must be placed against the pins.

Port budgets
~~~~~~~~~~~~

What is left inside the block is the period less the external delay and the
setup uncertainty. For an input it covers the wire from the pin and the setup
of the first register, for an output the register's clock-to-output and the
wire to the pin, both with the 5% derate.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock, period (ns)
     - External delay (ns)
     - Uncertainty (ns)
     - Left inside (ns)
   * - in_valid, in_frame, in_i, in_q
     - clk_sample, 7.35
     - 2.9 input
     - 0.22
     - 4.23
   * - out_valid, out_frame, out_slot, out_i, out_q, evt_frame_slip
     - clk_sample, 7.35
     - 3.3 output
     - 0.22
     - 3.83
   * - bus_in, beam_id
     - clk_fabric, 10.0
     - 5.0 input
     - 0.30
     - 4.70
   * - bus_out
     - clk_fabric, 10.0
     - 5.0 output
     - 0.30
     - 4.70
   * - evt_config_drop
     - clk_fabric, 10.0
     - 3.3 output
     - 0.30
     - 6.40
   * - scan_in, scan_out in shift
     - both, 40.0
     - 10.0 each way
     - 0.30
     - 29.70

Every port goes straight to or from a register close to its pin. The sample
input register sits in the north gap and the output register in the south
gap. Bus stage one belongs beside the west pins and stage two beside the east
pins, so the crossing of the die, about 1,770 um, falls in the path between
the two stages, which has the full 9.7 ns. The reset ports are bounded by
set_max_delay of 7.35 ns, because they are asserted asynchronously.

Power grid
~~~~~~~~~~

The typical supply is 1.2 V, and the static drop budget is 3% on each rail.
That is 36 mV on VDD and 36 mV on VSS, from the block's supply pins to any
cell or macro. The grid has three layers:

* Metal1 rails along the standard-cell rows
* Metal5 straps east-west, crossing every macro's Metal4 supply bars over
  both its VDD and its VDDARRAY parts
* TopMetal1 stripes north-south, which are the block's supply pins

VDDARRAY is tied to VDD. TopMetal2 carries nothing and is left to the chip.
Metal5 is shared with signals in the band, where the bus and the north-south
data path also need it. The measured drop comes from run release_08277e4,
with the workload run's activity and each TopMetal1 stripe held at the
supply.

.. list-table:: Static drop, run release_08277e4
   :header-rows: 1

   * - Rail
     - Budget (mV)
     - Measured (mV)
   * - VDD
     - 36
     - 1.22 (0.10%)
   * - VSS
     - 36
     - 3.09 (0.26%)

Spare cells
~~~~~~~~~~~

After the processor's floorplan freeze only the metal layers of the block
can still change, so the base layers carry spare cells for a metal-only fix.
They are placed in islands before global placement, so that the logic is
placed around them, and they stay where they are through every later stage.

Each island holds the thirteen cells below, with four tie-low cells and one
tie-high cell for their inputs. The mix covers the usual fixes: an inverted
or missing term, a select, a parity bit, a weak driver, a hold miss and a
missing register.

.. list-table:: One island
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - sg13g2_inv_2
     - 2
     - inversion
   * - sg13g2_nand2_2, sg13g2_nor2_2
     - 2 each
     - a missing or extra term
   * - sg13g2_a21oi_2, sg13g2_o21ai_1
     - 1 each
     - an and-or or or-and term with inversion
   * - sg13g2_mux2_2
     - 1
     - a select
   * - sg13g2_xor2_1
     - 1
     - parity or a conditional inversion
   * - sg13g2_buf_4
     - 1
     - a stronger driver on a long net
   * - sg13g2_dlygate4sd3_1
     - 1
     - a hold delay
   * - sg13g2_sdfrbp_1
     - 1
     - a register, with Q and Q_N
   * - sg13g2_tielo, sg13g2_tiehi
     - 4 and 1
     - inputs held, eight at most on each

The islands sit on a grid over the core, ten columns by seven rows, so about
199 um apart east-west and 188 um north-south. A grid point that falls on a
macro or its halo moves to the nearest side of the keep-out, far enough for
a whole island. The points of a history stack then meet in the interface
channel, where each pair becomes one island at the channel's centre, because
the read capture registers there need spares as much as the band does. The
positions are derived in the stage from the core and the macros' placement
blockages. There are 64 islands, 1,152 cells and 16,141 um2, about 2% of the
standard-cell area at the floorplan and about 1.7% of the routed one. No
point of the rows lies more than 136 um from an island in a straight line, so
every register has one within about 150 um. Along the routing grid the worst
is 192 um, at the west edge of the core near island c00_r02, which adds about
40 fF of wire to a fix there.

Every input of a spare is tied, outputs are left open, and every spare is
placed with status FIRM and marked dont_touch, except the flip-flop. The
tree builder stops on a dont_touch clock sink (ODB-0370), so the flip-flop is
left free, and nothing else selects it: it has no timing path, and repair
does not size a register. Resizing, buffering and the removal of unloaded
buffers then leave the spares alone (remove_buffers only runs at the
floorplan, before they exist, and dont_touch protects them from it as well).
The spare flip-flop is clocked by clk_sample and held out of reset, with D,
SCD and SCE tied low. We chose a clocked register over one with its clock
tied off for two reasons. An unclocked register fails the timing checks as
unconstrained, and a fix that uses the spare then needs only its D and Q
reconnected, not a new branch of the clock tree. The cost is 64 more sinks on
the clk_sample tree. A fix in the clk_fabric domain connects the clock pin to
the nearest clk_fabric leaf instead. The spare flip-flops join no scan
chain; the stitching stage and the scan flush check leave them out by name.

Metal fill and density
~~~~~~~~~~~~~~~~~~~~~~

The block is delivered without metal fill, and fill is left to the chip. Up
to release 1.3 the filler cells kept Activ above its minimum global density.
In release 1.4 it is below the 35% of rule AFil.g, most likely because the smaller clock
buffers hold less Activ (not measured, run release_1_4), so the chip's fill must bring
Activ up as well. Every metal layer stays below the kit's minimum, so the kit's density rules are not
part of the block's sign-off. We leave fill to the chip because the kit's
fill script fills only inside a seal ring, which a block does not have, and
because TopMetal2 and the 800 x 800 um density windows belong to the chip
(one window can take in parts of two copies and the space between them).
Note that our timing sign-off carries no fill capacitance. Fill that the chip
places in the block's area adds coupling that the block's SPEF does not
contain, so the chip must time the block on parasitics extracted after fill.
The densities of the unfilled block are given in "Channelizer integration
notes", section "Metal fill and density".

Reference model and tables
--------------------------

``model/tables.py`` computes the prototype coefficients and the twiddles and
writes the RTL's constant package, ``rtl/channelizer_tables_pkg.sv``, which is
committed. It is run again only when TAPS, the window or a width changes. The
reference model takes its numbers from the same functions.

``model/channelizer_model.py`` is the reference model. It works frame by
frame, not cycle by cycle. Given the input samples with their strobes and the
remap packets with the input frame at which each batch applies, it gives every
output frame bit for bit, with the rounding, saturation, tags, records, common
starts and collisions of this specification and the warm-up after a reset or a
slip. The testbench compares the slot stream against it. Cycle timing (the
latency, the two bus cycles and the time from a packet to its boundary) is
not in the model and is checked by the testbench against "Channelizer
interface", section "Timing constants".
