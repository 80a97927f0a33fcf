Channelizer design review
=========================

Before design work the plan was checked against the requirements by working
concrete cases through it and recomputing its budgets. Only faults that could
be shown with a failing case were kept. The plan was fixed for every finding
but one, and "Uplink channelizer specification" describes the fixed design.

.. list-table:: Findings on the plan
   :header-rows: 1
   :widths: 4 36 10 34 16

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - At about 29,000 cells for four taps and about 2,000 per extra tap, the
       sizing rule "nearest 31,000 cells" chose five taps, which needs seven
       macros against the six required and the four history sites.
     - serious
     - The size is both the cells and the six macros, and only four taps give
       six macros, so TAPS stays at 4. Where the cell count is off, the
       planned size is corrected, never padded.
     - first synthesis
   * - 2
     - Five or six back-to-back remaps for one beam, 10 ns apart. A four-entry
       FIFO and a loader that took one packet per frame dropped the fifth or
       sixth, although no packet spacing was required.
     - serious
     - Eight FIFO entries, a loader that expands one fragment per cycle, and
       every expanded packet applied at the next frame boundary. The accepted
       burst is specified, and evt_config_drop flags a remap beyond it.
     - burst
   * - 3
     - A carrier on bins 8 to 11 with fragments at delays 0 and 4, moved to
       slots 20 to 23 at input frame M, mixed old and new slots in output
       frames M to M+3. Lowering bins 10 to 13 from slots 4 to 7 at delay 3 to
       slots 5 to 8 at delay 0 left slot 4 from the old map in frame M.
     - serious
     - One delay for the whole packet, and the new entries of a lowered delay
       held back until the old ones end. The common start (second table,
       cases 2 and 3) has since replaced the per-bin hold-off.
     - delays
   * - 4
     - Just after a sample reset a remap sets bin 3 to delay 14. Input frames
       1 to 6, computed from history never written, landed in output frames
       15 to 20, and out_valid rose near frame 17.
     - serious
     - No bin is written until the history holds a whole window (frame 7),
       and out_valid waits until the reader has cleared every entry once
       (frame 16).
     - reset_sample, and the testbench on the netlist
   * - 5
     - The latency figure came from the workload run alone, so a run at 89
       cycles, or frames alternating between 60 and 61, passed. The two-cycle
       bus had no goal.
     - serious
     - The goals bound the largest interval between frames and the largest
       latency over all runs, hold the latency to one value, and hold the bus
       to exactly two cycles. The testbench fails a run whose latency exceeds
       88 or differs between frames.
     - every run, on the RTL and on the netlist
   * - 6
     - 32767 and -32768 at a stage 1 butterfly give a halved difference of
       32767.5, which rounds to 32768 and wrapped to -32768. Only the twiddle
       product and the negation were saturated.
     - serious at full scale
     - Every rounding step saturates to its output width, and the
       specification lists the steps that can overflow.
     - fullscale
   * - 7
     - Bin 31 at delay 1 and bin 0 at delay 0 both map to slot 5. Bin 31 of
       frame m and bin 0 of frame m+1 land on one entry, the hardware keeps
       bin 0, and the written rule named bin 31.
     - minor
     - The write from the later input frame is kept, and within one input
       frame the later one in bit-reversed order.
     - collision
   * - 8
     - A fragment with delay 15 writes the entry that the reader drains in the
       same frame, so the bin came out 15 frames early or met the read on one
       edge, which the macro leaves undefined.
     - minor
     - A remap with delay 15 is rejected and evt_config_drop pulses.
     - delays
   * - 9
     - A frame_phase copy planned for 16 loads also drives the next
       flip-flop's scan input after stitching, so the routed database shows
       17.
     - minor
     - Each copy is planned for at most 15 functional loads, and the fanout
       check counts scan inputs.
     - routed fanout check
   * - 10
     - About 4,000 flip-flops at 63.5 um2 take 254,000 um2, which left 7.7 um2
       for each other cell. At about 10 um2 a cell the stated outline came to
       56% instead of 53%.
     - minor
     - The outline is derived from the raised estimate (near 1,780 x
       1,190 um), and the first synthesis sets the exact figure.
     - floorplan utilization report
   * - 11
     - The cell figure of 62,000 with the size ratio of 1.5 lets a netlist of
       93,000 cells pass, three times the planned 31,000.
     - minor
     - Not changed. Synthesis settings alone move the count by half, so the
       figure is a ceiling against runaway growth, not the target. The count
       against 31,000 is reported from every synthesis.
     - first synthesis

Six more cases were then worked through the corrected plan, mostly around
remaps, resets and the sign correction. Every one of them failed on the plan,
and the design now handles each as below.

.. list-table:: Further cases
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - No.
     - Case
     - Held for the plan
     - Fix
     - Covered by
   * - 1
     - A carrier rebuilt from bins 4 and 5 in slots 4 and 5 (shift 0) and bins
       9 and 10 in slots 6 and 7 (an odd shift) had a 180-degree step at the
       seam at every odd delay, because the reader negated tagged entries on
       odd output frames.
     - yes
     - The tag is set when the shift is odd and the input frame is odd, and
       the reader negates every tagged entry.
     - split_rebuild
   * - 2
     - The per-bin hold-off let frames carry half a carrier. Bins 0 to 3 at
       delay 0 and bins 4 to 7 at delay 10, joined into one carrier at delay
       0, gave ten frames with half the carrier. A carrier at delay 14, moved
       to delay 0 at frame 100 and moved again a frame later, started its new
       entries while the old ones ran to frame 113.
     - yes
     - The common start, from per-bin records of the output frames already
       queued. All bins of a packet start together after the last old entry.
     - common_start
   * - 3
     - Carrier A at delay 10 left slots 0 to 3 while carrier B at delay 0
       moved into slots 2 and 3 in the same batch, and B overwrote the frames
       that A had already queued there.
     - yes
     - Records per slot as well, so the common start also waits for the
       target slots to drain.
     - common_start
   * - 4
     - A fabric reset alone with the FIFO pointers at 5 (Gray 0111). The
       asynchronously cleared write pointer reached the sample side before
       the reset copy, and the loader applied an old remap packet.
     - yes
     - No asynchronous reset on the FIFO pointers. A stop request and its
       acknowledge come first, then the synchronous clears in the order the
       specification gives.
     - reset_fabric
   * - 5
     - Odd and even frames had no reference outside the block, since the
       frame parity depended on which strobe first followed reset.
     - yes
     - in_frame marks the first sample of every even frame, every 32
       samples, and a strobe anywhere else is a slip.
     - reset_parity (two resets ending 16 samples apart give the same
       output), slip
   * - 6
     - A remap sent just after a sample reset could be lost without a drop
       event.
     - yes
     - A remap for this beam that arrives while the FIFO's write side is
       flushing is dropped and evt_config_drop pulses. That logic is in the
       fabric domain, outside the sample reset.
     - reset_sample

A later change to the architecture is checked the same way and added here.

Spare cells and scan capture
----------------------------

Release 1.2 adds spare cells for a metal-only fix and times scan capture as a
third mode. The change was read against the requirements in the same way,
from the specification's sections "Scan" and "Spare cells", the integration
notes' sections "Test" and "Spare cells", and the capture constraints.

.. list-table:: Findings on the spare cells and the capture mode
   :header-rows: 1
   :widths: 4 36 10 34 16

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The integration notes said that a fix routes only the changed nets.
       On this block the flow's ECO stage cannot do that: rerouting only the
       changed nets stopped on off-grid pin wires (DRT-1010), so the stage
       destroys every signal wire, routes the block again and repairs
       antennas with new diodes, which moves cells and fill. A fix made with
       that stage changes the base layers.
     - serious
     - The notes now say that a metal-only fix is a script of its own, which
       reroutes only the changed nets with the others held, repairs antennas
       by layer changes alone and is judged by sign-off's frozen check on the
       base layers. The islands carry no spare antenna diodes, which is left
       open.
     - the next metal-only fix
   * - 2
     - The spare gates and their tie nets are dont_touch, and OpenROAD
       refuses to reconnect a pin of a dont_touch cell or net, so a fix
       script that rewires a spare input stops.
     - minor
     - The notes state that the fix clears dont_touch on the cells and nets
       that it uses.
     - the next metal-only fix
   * - 3
     - A fix that needs a clk_fabric register moves the spare flip-flop's
       clock pin to a clk_fabric leaf, but leaves are built with eight loads
       and the kit's fanout limit of 8 holds on clock nets, so the nearest
       leaf is usually full.
     - minor
     - The notes say that the fix takes a leaf with a free load or splits one
       with the island's buf_4. The hand-off does not list free leaves.
     - not covered
   * - 4
     - In capture, asserting rst_sample_n sets read_halted at once, which
       feeds a clk_fabric synchronizer with its hold check cut. A pattern
       that pulses only clk_fabric while it changes rst_sample_n lets that
       first stage race.
     - minor
     - The ATPG rule in the integration notes now says that a capture cycle
       that changes a reset port pulses only that reset's clock, or treats
       the other domain's synchronizer first stages as unknown.
     - integration notes, section "Test"
   * - 5
     - The reach of 136 um is a straight line. Along the routing grid the
       farthest register is 192 um from an island (west core edge, near
       island c00_r02).
     - minor
     - The specification gives both figures. The extra 56 um of wire is
       about 40 fF and does not decide a fix's timing.
     - floorplan check
   * - 6
     - The six south islands beside the queues sit on the row where the
       queues' read capture registers are placed, so nine of those
       registers are legalized a few um away from their pins.
     - minor
     - Left as placed, because the move is a few um. In the release's
       sign-off no SRAM read path is among the five worst setup paths of
       clk_sample, which start at +0.325 ns.
     - sign-off, slack (run release_08277e4)

ECO 1: remaps at the start of a sample reset
--------------------------------------------

A functional reading of release 1.2 against the interface found one fault,
which ECO 1 fixes in metal only. The fix and its contract were then read
against the requirements before any layout work: the RTL patch, the spare
mapping, the new constraint and crossing entry, and the new text of the
interface and the specification. The reading simulated the patched
remap_crossing, passthrough_bus, bit_sync and reset_sync in Icarus with a
remap on bus_in at every fabric edge, 4,000 reset events per seed over 8
seeds, pulses from 0.05 to 200 ns, fabric resets in both orders and a second
sample reset inside the flush. Release 1.2 lost about 3,100 remaps per seed
there, and the fix lost none, never locked up and reopened the FIFO at most
15 fabric edges after the port rose.

.. list-table:: The fault and the findings on ECO 1
   :header-rows: 1
   :widths: 4 36 10 34 16

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - rst_sample_n falls. read_halted is set at once, but the write side
       sees it only through a two-stage bit_sync, and fifo_ready falls one
       fabric edge after that. A remap for this beam on bus_in in the first
       two or three fabric cycles after the fall is pushed with
       evt_config_drop low and then discarded by the flush, so it is lost
       without an event. In release 1.2 the remaps at offsets 0 and 1 are
       lost at every phase tried.
     - serious
     - ECO 1: a clk_fabric register write_open, cleared by the synchronized
       sample reset and set again by read_halted_seen, closes the FIFO from
       the fall itself (fifo_open = fifo_ready and write_open). It is built
       from the spare island next to the fifo_ready register, in metal only.
     - bench run reset_sample with its ECO case (ten resets at several
       phases of both clocks); three faults of the new logic
   * - 2
     - The ECO's constraint and crossing entry name write_open through the
       RTL's names, but the spare flip-flop keeps its own instance name, so
       in the ECO database nothing matches them.
     - serious
     - The stage names the flip-flop's output net
       u_remap_crossing.write_open and the gate's output fifo_open, the
       names that synthesis gives the patched RTL, and the constraint finds
       the register through that net.
     - sign-off of the ECO (crossings, timing)
   * - 3
     - The stage rerouted whole every net whose pins changed. The spare
       flip-flop's old clock net is a clk_sample trunk with Metal4 and
       Metal5 wires, so its new route changed masks that the fix does not
       need and moved the clock under two leaves.
     - serious
     - A net that only loses pins keeps its wire, and the branch of the
       freed pins is cut at Metal3, so the clock trunk keeps its route and a
       stub above Metal3 stays on it. A net that gains a pin is still routed
       again whole, so the reset and scan enable nets are chosen among those
       routed on Metal3 and below. Via3 to TopMetal2 stay as released.
     - sign-off's frozen check (14 of 14), the own clock check on the ECO
       database
   * - 4
     - The base cases never place a remap within a few fabric cycles of a
       sample reset's fall (the case generator refuses them), so the 1.2
       RTL passes the whole bench.
     - medium
     - The ECO's reset_sample case adds ten resets with a remap at every
       fabric edge from two before to six after the fall and at the first
       edges after the rise.
     - bench run reset_sample (ECO case)
   * - 5
     - The contract holds only if the fall of rst_sample_n reaches the
       write pointer, the word clock gates and evt_config_drop through
       write_open within one fabric period. OpenSTA does not time the
       clear-to-Q arcs by default, so no check bounds that path.
     - minor
     - The ECO stage reports the path with the clear arcs enabled. The
       latest fabric register is reached 5.585 ns after the port at the slow
       corner.
     - ECO stage report (run eco1_route)
   * - 6
     - A runt on rst_sample_n can clear write_open on one branch of the
       sample reset tree and miss read_halted on another. write_open then
       stays low and every remap is dropped until the next sample reset.
     - minor
     - The interface now asks each reset port to be held low for at least
       one period of its own clock.
     - not covered
   * - 7
     - The new text promised an event for every remap after the fall, also
       while the bus stages are held in a fabric reset, which lasts until
       two clk_fabric edges after rst_fabric_n rises. No bound was given for
       reopening after overlapping resets.
     - minor
     - The text now limits the drop to a fabric side out of reset, and the
       latency table gives at most 16 fabric cycles after the later reset.
     - not covered by a bench case
   * - 8
     - The hand-off's spare list of the ECO database still offered the cells
       that ECO 1 uses as free.
     - minor
     - The list now marks each spare free or used.
     - make eco1-handoff
   * - 9
     - The stage's own timing report read the functional constraints
       without the ECO's exception and left capture out.
     - minor
     - The report reads the ECO's constraints in every mode, capture
       included.
     - ECO stage report

Cases worked through without a fault: the spare gates equal the RTL; every
changed net keeps a fanout of 8 or less; write_open never opens while
fifo_ready is still high from before the reset, since every edge that sees
read_halted_seen high also loads fifo_ready low; a metastable release of
write_open is masked by that low fifo_ready; a metastable assertion can upset
the write pointer and one word, which the flush clears before the read side
resumes; evt_config_drop can go metastable only for the remap at the last
edge before the fall, where either outcome is allowed; a fabric reset leaves
write_open alone; power-up with both resets leaves no unknown control output;
and scan counts the used spare flip-flop on its chain.

Release 1.4: ECO 1 in the RTL and the power measures
----------------------------------------------------

Release 1.4 moves ECO 1 into the RTL, with write_open now cleared through a
reset synchronizer of rst_sample_n in the clk_fabric domain
(u_sample_reset_fabric), and adds clock gating for power. The delay lines of
transform stages 1 and 2 became gated rings, the stage counts were trimmed,
and the fragment queue's capture registers are clocked only after a read of
their own macro. The change was read against the requirements, the
specification (sections "Resets", "Transform", "Clocking" and "Scan"), the
interface (sections "Remap packets" and "Resets" and the timing constants),
the integration notes, the constraints of all three modes and the crossing
entries of the sign-off configuration.

Three cases were simulated in a scratch area, and the databases of the first
release 1.4 trial flow (before the clock tree was resized) were read in
OpenROAD.

* Crossing, in Icarus. remap_crossing, passthrough_bus, bit_sync and
  reset_sync were wired as in channelizer, with a remap for this beam on
  bus_in at every clk_fabric edge and a sample side that popped at random.
  Each seed ran 2,000 reset episodes at random phases of both clocks, chosen
  from six kinds. These were a sample reset held low for exactly 7.35 ns, lows
  of 7.35 to 32 ns and of 30 to 300 ns, a fabric reset overlapping a sample
  reset in either order, a second sample reset up to 200 ns after the first
  one rose, and a fabric reset alone. Eight seeds were run with the RTL
  synchronizers, and eight with synchronizers whose first stage resolves at
  random when its input changed within 0.15 ns before the edge. The bench
  checked the drop event of every word from the fall up to the second
  clk_fabric edge after the rise, that every pushed word is popped once and
  in order unless a reset fell in between, that no word pushed before a
  sample reset is popped after it, and the time to reopen. As a check of the
  bench, the same run without write_open (the release 1.2 structure) missed
  2,992 of 11,889 words on one seed.
* Transform, in Verilator. streaming_fft of release 1.4 ran in lockstep with
  that of release 1.3 (the shift-register delay lines, as at commit 066c40c) for
  300,000 cycles on each of four seeds. The stimulus had sample resets of 1
  to 40 cycles, a first strobe 0 to 40 cycles after each, one frame in ten
  cut short by a restart, and full-scale values in one input of eight. A copy
  with a ring one word too short was run as a check of the bench and
  differed in every valid bin.
* Clock gates and timing, in OpenROAD. The databases 09_clock_tree.odb
  (placement parasitics) and 10_global_route.odb (global routing parasitics)
  of the release 1.4 flow were loaded as flow/common.tcl does, with the
  functional constraints, and read at the slow and fast corners.

The bench runs, the four-state reset check and sign-off's crossing check were
not run here. The crossing check needs the final netlist, and the flow had
not reached final.odb. 11_detail_route.odb appeared at the end of the review
and was not read.

.. list-table:: Findings on release 1.4
   :header-rows: 1
   :widths: 4 36 10 34 16

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Two sample resets at the minimum low time, 71 ns apart. The second
       falls just after the write side has cleared its pointer, so the flush
       takes a second stop request round. The first remap that the FIFO took
       afterwards was on bus_in 16.1 fabric cycles after the second rise (the
       17th clk_fabric edge), against the interface's bound of 16 cycles for
       a sample reset alone. This happened with the RTL synchronizers (seed
       2), and at up to 16.1 cycles in four of eight seeds with random
       resolution. Such remaps are dropped with an event, so none is lost
       silently, but a monitor built on the stated bound would fail.
     - minor
     - Closed in release 1.5, with no change to the design. The interface
       now counts the bound from the end of the reset, the second clk_sample
       edge after the rise, which lies at least 7.35 ns after it. Counted
       so, the remap came at most 15.4 fabric cycles after the end, within
       the bound of 16.
     - not covered (own Icarus run only)
   * - 2
     - rst_fabric_n rises within the setup window of a clk_fabric edge and
       the first stage of u_fabric_reset resolves late. The bus stages then
       leave reset at the third edge after the rise, and the remap on bus_in
       at that edge is neither taken nor dropped and has no evt_config_drop.
       The interface says two edges after the rise. This happened 15 times
       over eight seeds with random resolution.
     - minor
     - Closed in release 1.5 in the interface (sections "Resets" and
       "Timing constants"), which states two edges after the rise, or three
       when the rise meets an edge.
     - not covered (own Icarus run only)
   * - 3
     - A fabric reset alone with remaps in the FIFO. The read side keeps
       popping until it sees the stop request, so remaps that were in the
       FIFO when rst_fabric_n fell were still popped and applied, up to 31 ns
       after the fall (1,217 of them at 696 fabric resets on one seed). The
       interface says these remaps are lost.
     - minor
     - Fixed in release 1.5. The fabric reset halts the read side from the
       first clk_sample edge after the fall (u_fabric_reset_sample), so only
       a pop in the cycle of the fall still takes its remap, as the
       interface now says.
     - fabric_fall
   * - 4
     - Scan capture with test_mode at 1. rst_sample_n reaches write_open and
       both stages of u_sample_reset_fabric, which are clocked by clk_fabric.
       The capture crossing entry gives as its reason that each port reaches
       the reset pins of its own domain. The integration notes let a pattern
       change rst_sample_n while it pulses clk_fabric, and then name only
       read_halted's synchronizer as unknown. A release of rst_sample_n in
       such a cycle can capture either value in write_open, and through
       fifo_open in the write pointer, write_gray, the FIFO word gates and
       evt_config_drop. capture.sdc times recovery and removal at these
       registers against clk_fabric from an input delay on clk_sample, as if
       the two 25 MHz clocks were in phase.
     - minor
     - The integration notes (section "Test") and the reason of the
       capture crossing entry now name write_open and u_sample_reset_fabric
       and say that a capture cycle changing rst_sample_n pulses clk_sample
       alone.
     - not covered (read from the RTL and capture.sdc)
   * - 5
     - The documents still describe the crossing of release 1.3. The
       integration notes (section "Clocks and resets") list the sample
       reset's path to write_open among the crossings bounded by
       set_max_delay, and the README says that sign-off takes that crossing on
       its reason. In release 1.4 the path runs inside clk_fabric after
       u_sample_reset_fabric, which the specification's crossing table does
       not list.
     - minor
     - The specification's crossing table lists u_sample_reset_fabric, and
       the integration notes and the README describe it in place of the old
       crossing.
     - not covered (documents)
   * - 6
     - The specification does not record the power changes. The table of
       changes after the RTL freeze has no row for the rings, the trimmed
       counts or the gated capture registers. Section "Clocking" lists the
       gated state without the 18 ring words and the two capture registers.
       Section "Transform" does not say that the ring address is reset,
       although that changes what the transform emits in invalid cycles after
       a sample reset (case 4 below).
     - minor
     - The specification has the row with its reason, the new gated state
       in "Clocking", the ring in "Transform" and a section "Power".
     - not covered (documents)

Cases worked through without a fault:

1. Drop window. With the RTL synchronizers, 95,502 remaps fell between a
   fall of rst_sample_n and the second clk_fabric edge after its rise (15,974
   sample resets and 5,370 fabric resets over eight seeds). Every one of
   them had its own evt_config_drop, unless the fabric side was itself in
   reset. None of the 15,966 remaps at the last edge before a fall was pushed,
   because in a simulation without delays write_open falls before the next
   edge. With random resolution, 95,151 remaps were judged and the only
   misses were those of finding 2. A pop on one seed was recorded in the
   same picosecond as a sample reset's fall, a tie that the bench cannot
   order.

2. Reopening. The write side reopened after every episode, and no pushed
   word was lost without a reset between its push and its pop. write_open
   cannot open while fifo_ready is still high. It is set only at an edge
   that sees read_halted_seen high, and at that edge the write state goes
   to or stays in a flush state, so fifo_ready is loaded low. Both
   registers take the same synchronizer output, so a late resolution at
   read_halted's bit_sync moves both by one edge together.

3. Release of u_sample_reset_fabric. A late resolution releases write_open
   one edge later, which only adds drops. write_open is then still set,
   because it needs read_halted high at the first fabric edge that sees
   rst_sample_n high. That edge comes at most 10 ns (plus the resolution
   window) after the rise, and read_halted clears no earlier than the third
   clk_sample edge after it, 14.7 ns later, so the margin is about 4.7 ns.
   An early resolution is masked by fifo_ready, which is already low.

4. Rings after reset and restart. Over 1.08 million valid bins the two
   transforms gave the same bits at every cycle with bin_valid high. They
   differed in 14,580 to 15,930 cycles per seed, all with bin_valid low and
   within 48 cycles of a reset release. During a reset the ring keeps
   writing word 0, so for the first 13 (stage 1) or 5 (stage 2) cycles after
   the release it returns words from before the reset, where the shift
   register returned words from during it. These reach only the lower
   outputs of the group before the first frame, and the switch does not
   write frames 0 to 6 in any case. A restart leaves the ring address
   running, so the ring equals the shift register there. The same run
   covers the trimmed frame_phase, since only the half select bit was ever
   read.

5. Queue capture. The reader takes each macro's data only in the cycle after
   a read of that macro, which is the cycle in which the gated register now
   loads, so the slot stream is unchanged. This was reasoned from the RTL and
   not simulated here.

6. Crossing scheme. In func, rst_sample_n reaches only the stages of
   u_sample_reset and u_sample_reset_fabric, and sample_reset_fabric_n
   clears only write_open, so the path is a reset released in its own
   domain. Scan stitching keeps 14 synchronizers in order in release 1.4,
   against 13 in release 1.3, the new one being u_sample_reset_fabric. The
   crossing check itself was not run.

7. Stage 1 timing. Delay place 13, which the ring's read mux loads, is the
   twiddle multiplier's data register, so the mux ends at a register and
   does not lengthen the multiplier's paths. The tightest new path is the
   write data fanout instead. It runs from the filter's output register
   through the halving difference and the store mux (an a22oi_1 driving six
   buffers with a 1.10 ns slew) to the 13 ring words, whose gated clock
   arrives 0.23 ns before the launching register's. The RTL comment that
   "only the ring's read mux is added" leaves this out. The path has
   positive slack.

   .. list-table:: Worst setup slack at the slow corner (ns)
      :header-rows: 1

      * - Endpoints
        - 09_clock_tree
        - 10_global_route
      * - stage 1 ring words
        - +1.254
        - +0.737
      * - stage 1 twiddle multiplier
        - +1.299
        - +1.086
      * - stage 1 places behind the ring (read register included)
        - not read
        - +2.124
      * - stage 1 output register
        - +2.028
        - +1.640
      * - stage 2 ring words
        - +1.698
        - +1.479
      * - stage 2 twiddle multiplier
        - +0.721
        - +0.786

   At global route the block's worst clk_sample setup slack is -0.054 ns,
   from the tap history into the filter (the flow's own log), which the ring
   does not touch.

8. New clock gates. All 20 were found (13 in stage 1, 5 in stage 2 and two
   in the fragment queue). Each gate drives a single buffer, and no net in
   the trees below them drives more than 4 loads. The trees use 11 to 15
   buffers for the 32 registers of each gate. Hold and arrival at the fast
   corner for the registers behind them are as follows.

   .. list-table:: Registers behind the new gates, fast corner (ns)
      :header-rows: 1

      * - Database
        - Worst hold slack
        - Clock arrival behind the gates
        - Arrival at all clk_sample registers (mean, 95th percentile)
      * - 09_clock_tree
        - +0.145 (stage 2 ring)
        - 1.116 to 1.181
        - 1.010 to 1.303 (1.116, 1.169)
      * - 10_global_route
        - +0.199 (stage 2 ring)
        - 1.047 to 1.106
        - 0.933 to 1.242 (1.050, 1.098)

   The queue capture registers keep more than 1.8 ns of hold slack behind
   the macros' read data. final.odb was not yet built, so these figures come
   from estimated parasitics and are not sign-off figures.
