Channelizer integration notes
=============================

The channelizer is a flat hard block in IHP SG13G2 (level ``channelizer``), a
rectangle of 2004.00 x 1334.34 um with its long side east-west. The outline
was frozen with the RTL and is that of run release_08277e4. The processor
places eight copies, one per uplink beam. Each copy takes its samples from the
adjacent digitizer on the north edge, gives its slots to the downlink
synthesizer on the south edge, and sits on the pass-through bus from the
demodulators (west) to the router (east). Everything that differs between the
copies arrives on ports, so all eight are instances of the same views.

Pins
----

The pins are spread evenly along the stretch of edge given below, in the order
listed (west to east on the north and south edges, south to north on the west
and east edges), and each is rounded to the 0.48 um (north, south) or 0.42 um
(west, east) track grid. Each pin is a 0.2 x 0.8 um rectangle that touches the
die edge. Coordinates count from the lower left corner of the die. The table
describes the views of run release_08277e4, and the LEF is the reference for
exact positions.

.. list-table::
   :header-rows: 1
   :widths: 8 8 24 8 52

   * - Edge
     - Layer
     - Stretch (um)
     - Places
     - Pins in order
   * - north
     - Metal2
     - x from 720.51 to 1283.49, between the two history stacks
     - 46
     - scan_in[0:7], scan_en, test_mode, rst_sample_n, in_valid, in_frame,
       in_i[0:11], clk_sample, in_q[0:11], scan_out[0:7]
   * - south
     - Metal2
     - x from 720.51 to 1283.49, between the two queue macros
     - 40
     - out_valid, out_frame, out_slot[0:4], out_i[0:15], out_q[0:15],
       evt_frame_slip
   * - west
     - Metal3
     - y from 154.53 to 942.84, between the queue row and the history block
     - 141
     - bus_in[0:67], clk_fabric, rst_fabric_n, beam_id[0:2], bus_in[68:135]
   * - east
     - Metal3
     - y from 154.53 to 942.84, between the queue row and the history block
     - 141
     - bus_out[0:67], one free place, evt_config_drop, three free places,
       bus_out[68:135]

The east edge has as many places as the west edge over the same stretch, so
bus_out[k] is at exactly the height of bus_in[k] for every bit, and the bus
runs straight through the block. evt_config_drop faces rst_fabric_n.

Inside the block each input pin drives one cell (a buffer, or a hold delay
cell on most bus_in bits and on the sample inputs), and each clock pin drives
two clock buffers. Each output is driven by a buffer. The LEF carries no
antenna figures, so a router at the chip level cannot see these gates. The
chip must check the nets into the block with the kit's antenna rules on the
merged GDS, or place an sg13g2_antennanp diode beside each input pin.

Port meanings are in "Channelizer interface", section "Ports", and the
external delays, driver and load that the block was signed off with are in
"Uplink channelizer specification", section "Port budgets".

Eight copies on the bus
-----------------------

The eight copies sit in a row from west to east, and the bus runs through them
in series. The demodulators drive bus_in of the westmost copy, bus_out of each
copy drives bus_in of its east neighbour, and bus_out of the eastmost copy
goes to the router.

Every word on bus_in appears unchanged on bus_out exactly two clk_fabric
cycles later, also during a sample reset and the warm-up. The block only
snoops the bus and never holds, drops or alters a word. A chain of N copies
therefore adds 2N clk_fabric cycles to the bus, as long as the chip puts no
register between two copies. Eight copies add 16 cycles, or 160 ns at 100 MHz.
Any register stage that the chip adds, for example where the bus turns from
the end of one row to the start of the next, adds one cycle each. A remap for
the copy at position p (0 for the westmost) reaches bus_in of that copy 2p
cycles after it enters the chain, and the rule in "Channelizer interface",
section "Remap packets", then gives the frame at which it applies.

Each copy acts only on remaps whose beam field equals its beam_id strap.
beam_id must be tied to a different constant, 0 to 7, on each copy, for
example the position of the copy in the row, and must never change in
operation. A tie cell at the chip level is enough. Two copies with the same
beam_id would both take the same remaps.

The copies cannot abut. The west edge also carries clk_fabric, rst_fabric_n
and beam_id, the east edge carries evt_config_drop, and the chip must reach
all of them. Abutted, evt_config_drop would also touch rst_fabric_n on the
west edge of the neighbour. A routing channel is left between neighbours instead. In it
the chip joins bus_out[k] to bus_in[k] with a straight Metal3 wire, since
both are at the same height. It also brings clk_fabric,
rst_fabric_n and beam_id[0:2] of the east copy and evt_config_drop of the west
copy in from the north or south end of the channel, crossing the bus on Metal2
or Metal4. That is about eight vertical tracks of 0.48 um, so a channel of
10 um leaves room to spare. It must be wider where the chip also places cells
in it (the beam_id tie cells or clk_fabric buffers). The LEF blocks Metal1 to
TopMetal1 over the whole outline, so nothing of the chip crosses a copy below
TopMetal2.

The hop from bus_out of one copy to bus_in of the next is timed at the chip
level. All copies must run on one fabric clock. The sample clock of each copy
belongs to its digitizer and synthesizer and needs no relation to the others.
From the Liberty views of run release_08277e4, taking the worst bit on each
side:

.. list-table::
   :header-rows: 1

   * - Arc
     - Slow corner (ns)
     - Fast corner (ns)
   * - clk_fabric to bus_out, 23 fF load
     - 2.09 to 3.38
     - 0.87 to 1.29
   * - bus_in setup to clk_fabric, largest
     - 1.09
     - 0.35
   * - bus_in hold after clk_fabric, largest
     - 0.45
     - 0.24

These figures are nominal. The block was signed off with a 5% OCV derate, but
write_timing_model does not apply it, so the Liberty views carry none. The
chip must apply the same 5% derate to the block's arcs.

With clk_fabric at the clock pins of both copies at the same time, a hop has
about 5.5 ns of setup slack at the slow corner and about 0.6 ns of hold margin
at the fast corner (clock to bus_out at 1 fF is at least 0.83 ns). Both
margins are nominal and come before the derate, the channel wire and the
uncertainty of the chip. The fabric clock may therefore reach the east
neighbour up to about 0.6 ns later than the west one, less the derate and the
hold uncertainty. A clock that is passed along the row in the direction of
the bus spends this margin at each hop.

While rst_fabric_n of a copy is low, its bus stages are held clear
("Channelizer interface", section "Pass-through bus"). Each copy east of it
and the router then see zero words until two words after that reset ends, and
remaps sent in that time are lost for them. A fabric reset of one copy thus
interrupts the bus for everything east of it. The chip should reset the fabric
domains of all copies together, or a single copy only while the bus carries
nothing that matters.

The demodulators may send a burst of up to eight remaps for one beam back to
back, and on average one every eight clk_fabric cycles. A remap beyond that is
dropped, one with delay 15 is rejected, and either way evt_config_drop of that
copy pulses for one clk_fabric cycle. evt_frame_slip pulses for one clk_sample
cycle on a loss of frame alignment. Both are plain pulses that the chip may
count or ignore.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - Frequency
     - Domain
   * - clk_sample
     - north
     - 136 MHz, 25 MHz in scan shift
     - sample input, data path, slot output, evt_frame_slip
   * - clk_fabric
     - west
     - 100 MHz, 25 MHz in scan shift
     - bus, beam_id, evt_config_drop
   * - rst_sample_n
     - north
     - asynchronous, active low
     - clk_sample
   * - rst_fabric_n
     - west
     - asynchronous, active low
     - clk_fabric

Each reset port must be held low for at least one period of its own clock.

The two clocks are asynchronous to each other, and the chip may run them from
unrelated sources. The only crossings are inside the block (the remap FIFO,
its flush handshake and the reset copies), each bounded by set_max_delay of
7.35 ns with the hold check removed, as written in channelizer_func_slow.sdc
and channelizer_func_fast.sdc. The Liberty views do not contain these paths.
Where the chip times a copy flat from the netlist and SPEF, it must apply the
same exceptions and -reference_pin options to each instance, with the
instance path put in front of each name. Note that a clock group between
clk_sample and clk_fabric would remove the bound.

From release 1.4 the sample reset reaches the write side's write_open
register through a reset synchronizer of its own in the clk_fabric domain
(u_sample_reset_fabric), asserted with rst_sample_n and released on
clk_fabric, so that path stays inside clk_fabric and needs no exception. In
release 1.3 write_open was cleared by the clk_sample domain's synchronized
reset, a crossing with an exception of its own. From release 1.5 the fabric
reset reaches the FIFO's read side in the same way, through
u_fabric_reset_sample in the clk_sample domain.

The clock arrives at the port registers as follows, in run release_08277e4
(functional mode, extracted parasitics). The arrival is the mean over the port
registers of the midpoint between early and late latency, counted from the
clock pin, and the skew is the largest distance of a port register from that
mean.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Port registers
     - Mean arrival (ns)
     - Skew (ns)
   * - clk_sample
     - slow
     - 85
     - 2.026
     - 0.171
   * - clk_sample
     - typical
     - 85
     - 1.293
     - 0.130
   * - clk_sample
     - fast
     - 85
     - 0.889
     - 0.110
   * - clk_fabric
     - slow
     - 274
     - 1.105
     - 0.154
   * - clk_fabric
     - typical
     - 274
     - 0.706
     - 0.101
   * - clk_fabric
     - fast
     - 274
     - 0.479
     - 0.064

The specification's limit for this skew is 500 ps in a block with macros. Over
all registers, the project's clocks check of the same run found insertion
delays of 1.742 to 2.196 ns for clk_sample and 0.935 to 1.191 ns for
clk_fabric at the slow corner. That check extracts at nominal RC for both
corners, so its figures at the slow corner are a little lower.

The port budgets count from the mean arrival at the port registers. A clock
tree at the chip level should therefore treat each clock pin as a sink with
the insertion delay above, so that the port registers of the block are clocked
together with the registers on the other side. The Liberty views carry the
clock tree of the block as the min_clock_tree_path and max_clock_tree_path
arcs of each clock pin.

Each reset is synchronized inside the block, so the chip may assert it at any
time and release it without regard to the clock. At power-up both clocks must
run, and both resets are held low together for at least eight clk_sample
cycles (about 60 ns). They can then be released in either order. This is the
sequence of the testbench and of the four-state reset check, which found no
unknown control output in the 400 cycles after reset on the final netlist of
run release_08277e4. Both clocks must also keep running while either reset is
asserted, because the remap FIFO is emptied by a handshake that needs both.
Either reset can be used alone, and "Channelizer interface", section "Resets",
says what each one does.

Supply
------

The block has one supply, VDD at 1.2 V typical, and its ground, VSS. The
macros' array supply (VDDARRAY) is tied to VDD inside the block. The supply
pins are the block's TopMetal1 stripes, which run north-south over the whole
height of the block. Each stripe is a pin shape, and VDD and VSS alternate
every 38.835 um. In the views of run release_08277e4:

.. list-table::
   :header-rows: 1

   * - Net
     - Stripes
     - Width (um)
     - West edge of the first stripe (um)
     - Pitch (um)
   * - VSS
     - 26
     - 4.0
     - 9.68
     - 77.67
   * - VDD
     - 26
     - 4.0
     - 48.515
     - 77.67

The pitch is the nominal 75.6 um of the grid, stretched so that 26 pairs fit
the core.

The chip must place TopMetal2 straps east-west over each copy, VDD and VSS
alternating, with one pair every 77.67 um or closer, and a TopVia2 array at
each crossing of a strap with a stripe of the same net. At the pitch of the
TopMetal1 stripes the two layers form a square mesh. The drop of the block was
computed with each stripe held at the supply over its whole length, and it is
the straps that make this true. Between two straps 77.67 um apart, the drop
along a stripe is about 0.01 mV at the average current of the block (TopMetal1
at 0.021 ohm per square, 4 um wide, 26 stripes a net).

The specification's static drop limit is 3% of 1.2 V, or 36 mV, on each rail,
counted from the supply of the chip to any cell in the block. The drops of the
chip and of the block add up. Each copy of release 1.5 draws 99.3 mW at the
typical corner in the workload run, or about 83 mA (release 1.4: 99.6 mW,
release 1.3: 119.2 mW, 99 mA). The drop inside the block, from its TopMetal1
pins, was at most 0.99 mV (0.08%) in run release_1_5, with the activity of
that run (release 1.4: 0.99 mV on VDD and 1.22 mV on VSS). The drop of the
chip, up to and along the stripes of each copy, must therefore stay within
35.01 mV on each rail.

TopMetal2 belongs to the chip, and the block uses nothing above TopMetal1.
Signals inside the block use Metal1 to Metal5, so chip signals can cross the
block only on TopMetal2, beside the straps.

Metal fill and density
----------------------

The block is delivered without metal fill. The flow places filler cells but
no metal fill, so every metal layer is below the kit's minimum density and
the block has no TopMetal2 at all. From release 1.4 the global Activ density
is also below the 35% of rule AFil.g (run release_1_4), which it met up to
release 1.3, so the chip's fill must cover Activ too. Fill is left to the chip. The kit's fill script fills only inside a seal
ring, which the block does not have, and TopMetal2 and the 800 x 800 um
density windows belong to the chip. Fill at the chip level will therefore
reach into the area of each copy.

The block's timing was signed off without fill capacitance, and its SPEF holds
none. Fill in the area of the block adds coupling that this SPEF does not
contain, so the chip must time the copies on parasitics extracted after fill.
The margins of release 1.5 in run release_1_5 were +0.342 ns of setup slack
(slow corner) and +0.094 ns of hold slack (fast corner), against +0.321 ns
and +0.084 ns in release 1.4 (run release_1_4).

The kit's density deck on the unfilled GDS measured the following. These are
global figures over the block alone, from run drc_extra_08277e4 on the GDS of
run release_08277e4.

.. list-table:: Density of the unfilled block, run drc_extra_08277e4
   :header-rows: 1

   * - Layer
     - Density
     - Global limits
     - 800 x 800 um windows
     - Short of the minimum
   * - Activ
     - 35.34%
     - 35 to 55%
     - 25 to 65%
     - none
   * - GatPoly
     - 22.96%
     - at least 15%
     -
     - none
   * - Metal1
     - 27.58%
     - 35 to 60%
     - 25 to 75%
     - 7.42 points
   * - Metal2
     - 14.47%
     - 35 to 60%
     - 25 to 75%
     - 20.53 points
   * - Metal3
     - 17.96%
     - 35 to 60%
     - 25 to 75%
     - 17.04 points
   * - Metal4
     - 12.13%
     - 35 to 60%
     - 25 to 75%
     - 22.87 points
   * - Metal5
     - 13.45%
     - 35 to 60%
     - 25 to 75%
     - 21.55 points
   * - TopMetal1
     - 10.38%
     - 25 to 70%
     -
     - 14.62 points
   * - TopMetal2
     - 0.00%
     - 25 to 70%
     -
     - 25.00 points

The TopMetal2 straps count toward the TopMetal2 density of the chip.

Test
----

In functional use scan_en and test_mode must be held at 0. For scan shift both
are 1, both clocks run at 25 MHz, and rst_sample_n and rst_fabric_n must be
held high, because test_mode passes the reset ports straight to the
flip-flops. All clock gates are open in shift. The SRAM macros are disabled
while scan_en is high, so a shift never disturbs their contents, and the
macros are not tested through the chains.

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_en
     - test_mode
     - rst_sample_n, rst_fabric_n
     - Clocks
   * - func
     - 0
     - 0
     - as in operation
     - 136 MHz and 100 MHz
   * - shift
     - 1
     - 1
     - 1
     - both 25 MHz
   * - capture
     - 0
     - 1
     - held high, or changed as inputs of their own clock
     - both 25 MHz, one of them pulsed in each capture cycle

Chain n runs from scan_in[n] to scan_out[n], and both ports are on the north
edge. Each chain stays in one clock domain. The chains are stitched by
placement, so their lengths belong to a run. In run release_08277e4 the
project's scan flush check shifted a pattern through each chain of the final
netlist and saw it out after the length of its chain:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops per chain
   * - 0, 1, 3, 4
     - clk_sample
     - 907
   * - 2, 5
     - clk_sample
     - 906
   * - 6, 7
     - clk_fabric
     - 570

That is 6,580 flip-flops in all. A shift through the longest chain takes 907
cycles, or 36.3 us at 25 MHz. In channelizer_shift_slow.sdc and
channelizer_shift_fast.sdc each scan port has 10 ns of the 40 ns period
outside the block.

A capture cycle runs with scan_en at 0 and test_mode at 1, both clocks at 25
MHz, and is constrained in channelizer_capture_slow.sdc and
channelizer_capture_fast.sdc with the same 10 ns at every port. The
flip-flops take their functional inputs, each clock gate follows its own
enable, and the macros are enabled, so they read and write. A pattern that
captures read data from a macro must have written that word earlier in the
same test, or treat the read data as unknown.

The chip's ATPG must keep two rules in capture, because the block's capture
constraints rely on them.

The first concerns the crossings (the remap FIFO and its flush handshake).
They keep their functional bound of 7.35 ns in capture but have no hold
check, so a value launched in one domain and captured in the other in the same
cycle can be wrong. A capture cycle should therefore pulse only one of
clk_sample and clk_fabric. A pattern that pulses both must treat as unknown
whatever the first stages of the FIFO's synchronizers (the registers
stage_first in u_remap_crossing) and the FIFO's output register
(u_remap_crossing.remap_payload) capture in that cycle.

The second concerns the resets. test_mode passes rst_sample_n and
rst_fabric_n straight to every flip-flop of their domain, and in capture their
recovery and removal are timed against that domain's clock alone, with the
same input budget as the other ports. A pattern may therefore change
rst_sample_n only in step with clk_sample and rst_fabric_n only in step with
clk_fabric, and both stay high through every shift. A capture cycle that
changes a reset port pulses only that reset's clock. Each reset port also reaches
the other domain. rst_sample_n reaches write_open and both stages of
u_sample_reset_fabric on clk_fabric, and rst_fabric_n reaches both stages of
u_fabric_reset_sample and the next state of read_halted, read_running and
remap_valid on clk_sample. Capture times these against the other clock from a
budget on the port's own clock, which holds only if the two clocks are not
pulsed in the same cycle. Asserting rst_sample_n also sets the FIFO's
read_halted flag at once, which a clk_fabric synchronizer samples without a
hold check.

Spare cells
-----------

The base layers carry 64 islands of spare cells for a fix after the chip's
floorplan freeze that changes metal only. The islands lie on a grid of ten
columns by seven rows over the core, about 199 um apart east-west and 188 um
north-south, moved off the macros and their halos. Those of the two history
stacks sit in the interface channel between their macros. No row point lies
more than 136 um from an island.

.. list-table:: Spare cells of the block
   :header-rows: 1

   * - Cell
     - In each island
     - In the block
   * - sg13g2_inv_2
     - 2
     - 128
   * - sg13g2_nand2_2
     - 2
     - 128
   * - sg13g2_nor2_2
     - 2
     - 128
   * - sg13g2_a21oi_2
     - 1
     - 64
   * - sg13g2_o21ai_1
     - 1
     - 64
   * - sg13g2_mux2_2
     - 1
     - 64
   * - sg13g2_xor2_1
     - 1
     - 64
   * - sg13g2_buf_4
     - 1
     - 64
   * - sg13g2_dlygate4sd3_1
     - 1
     - 64
   * - sg13g2_sdfrbp_1
     - 1
     - 64
   * - sg13g2_tielo
     - 4
     - 256
   * - sg13g2_tiehi
     - 1
     - 64

An island is named spare_cCC_rRR after its grid column and row, and its cells
spare_cCC_rRR_KIND (for example spare_c04_r02_nand2_a). channelizer_spares.txt
in the hand-off lists every spare with its cell, place and orientation. Every
input of a spare is tied to a tie cell of its own island (nets
spare_cCC_rRR_low0 to _low3 and spare_cCC_rRR_high), and every output is open.
The flip-flop is clocked by clk_sample from the tree, held out of reset
(RESET_B on the tie-high net), and its D, SCD and SCE are tied low. It is on
no scan chain.

A metal-only fix that uses a spare clears dont_touch on the cells and nets
that it changes, disconnects the inputs that it needs from the tie net,
connects them and the output to the nets of the fix, and routes only the
changed nets, with every other wire held. The flow's ECO stage is not such a
fix. It destroys every signal wire, routes the whole block again and repairs
antennas with new diodes. A metal-only fix is a script of its own on the
routed database, such as the stage of ECO 1 in release 1.3 (next section), repairs
antennas by changing layers, and is judged by sign-off's frozen check on the
base layers. The islands carry no spare antenna diodes.

For a register the clock is already there, so only D and Q change. A register
in the clk_fabric domain moves its clock pin to a clk_fabric leaf with a free
load, since the tree's leaves are built with eight loads and the kit's fanout
limit of 8 also holds on clock nets. Where no leaf nearby has room, the
island's buf_4 can split one. The spare gates are FIRM and dont_touch in the
database, and the flip-flop is FIRM only, because the tree builder refuses a
dont_touch sink.

ECO 1
-----

From release 1.4 ECO 1 is part of the RTL ("Uplink channelizer
specification", section "Resets"), and write_open is placed and routed with
the rest of the block. The spare islands stay, all free. This section keeps
the record of the metal-only fix of release 1.3, which builds from commit
78efbe1 (``make signoff`` in a checkout of that commit).

Release 1.3 is the layout of release 1.2 with ECO 1, a change of metal and
via masks only. It closes the window in which release 1.2 lost a remap that
arrived in the first fabric cycles after rst_sample_n fell ("Uplink
channelizer specification", section "Resets"). The fix is one clk_fabric
register, write_open, and three gates that let the FIFO take a push only
while fifo_ready and write_open are both high. All of it comes from island
spare_c01_r03, 28.8 um from the fifo_ready register.

.. list-table:: Spare cells used by ECO 1
   :header-rows: 1

   * - Cell
     - Function
     - Connections
   * - spare_c01_r03_flop (sg13g2_sdfrbp_1)
     - write_open, clk_fabric
     - CLK on clock leaf clknet_leaf_32_clk_fabric_regs, RESET_B on the
       sample reset tree, D from nand2_a, Q on net u_remap_crossing.write_open;
       scan after the fifo_ready register on chain 7, SCE on the scan enable
       tree
   * - spare_c01_r03_inv_a (sg13g2_inv_2)
     - not read_halted_seen
     - A on u_remap_crossing.read_halted_seen
   * - spare_c01_r03_nand2_a (sg13g2_nand2_2)
     - next write_open, write_open or read_halted_seen
     - A on the flip-flop's Q_N, B from inv_a
   * - spare_c01_r03_nand2_b (sg13g2_nand2_2)
     - not fifo_open
     - A on fifo_ready, B on write_open
   * - spare_c01_r03_inv_b (sg13g2_inv_2)
     - fifo_open
     - drives the snoop's and2 that fifo_ready drove before

The stage (eco/eco1.tcl at commit 78efbe1) found the island, the clock leaf
(fewer than eight sinks), the reset net and the scan enable net (fewer than
eight loads, wires on Metal3 and below) by query. It made every other net
special for the router, routed the changed nets on Metal2 and Metal3, pruned
the branch of the flip-flop's old clk_sample net that served only its clock
pin, and put every held wire back unchanged. No cell was added, removed,
resized or moved, and sign-off's frozen check held the base layers, the
placement, the pins and the outline. Chain 7 was one flip-flop longer (571).

.. list-table:: Masks changed by ECO 1 (KLayout strmxor of the two GDS files, run release_1_3)
   :header-rows: 1

   * - Layer (GDS number)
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

Every other layer, the front end and Via3 to TopMetal2 included, is
unchanged. The changed shapes lie within 143 by 138 um round the island. The
cut branch of the old clock net leaves a stub of Via3, Metal4, Via4 and
Metal5 on that net, so those masks need no change.

The LEF of release 1.3 equals that of 1.2, and the Liberty views, SDCs,
netlist and SPEF come from the ECO database. The spare list of release 1.3
marks the five cells of ECO 1 as used.

Hand-off views
--------------

``make handoff`` builds the views of release 1.5 into build/handoff. Each
Liberty file is written in a session that has only its own corner loaded,
and without the input driver and the output load of the SDC, so that
neither is counted into the arcs. The views below are those of release 1.5,
from the release commit and run release_1_5. The LEF is equal to that of
release 1.4 byte for byte, outline and pins included (run release_1_5). The
layout is new, so the Liberty arcs, the clock insertion and the SDCs'
reference registers differ. The figures of the sections above that name run
release_08277e4 are those of release 1.2 and 1.3.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
     - Commit
     - Run
   * - GDS
     - channelizer.gds
     - the full layout with the SRAM macros merged, without metal fill or
       seal ring
     - release 1.5
     - release_1_5
   * - LEF
     - channelizer.lef
     - outline, pins, supply stripes, and obstructions on Metal1 to
       TopMetal1 over the whole outline, without antenna figures
     - release 1.5
     - release_1_5
   * - Liberty
     - channelizer_slow.lib, channelizer_fast.lib
     - timing model of the block at the slow corner (1.08 V, 125 C) and at
       the fast corner (1.32 V, -40 C), functional mode, with the clock
       insertion delay, nominal (without the 5% derate)
     - release 1.5
     - release_1_5
   * - netlist
     - channelizer.v
     - Verilog gate netlist with scan, without filler cells
     - release 1.5
     - release_1_5
   * - SPEF
     - channelizer_slow.spef, channelizer_fast.spef
     - parasitics of the routed block without fill, for flat timing of the
       chip, with the capacitance scaled by 1.12 and 0.88 from the nominal
       extraction
     - release 1.5
     - release_1_5
   * - SDC
     - channelizer_func_slow.sdc, channelizer_func_fast.sdc,
       channelizer_shift_slow.sdc, channelizer_shift_fast.sdc,
       channelizer_capture_slow.sdc, channelizer_capture_fast.sdc
     - constraints for the three modes at each corner, written out with each
       port delay referred to a register clock pin, and the crossing
       exceptions
     - release 1.5
     - release_1_5
   * - spare cells
     - channelizer_spares.txt
     - every spare cell with its master, place (um, lower left),
       orientation and state (all free)
     - release 1.5
     - release_1_5

Each SDC view was written in a session with only its own corner loaded, so
each port delay refers to the register that sign-off picks at that corner.
The chip should therefore read each corner with its own SDC. A read-back of
the views of release 1.5 in a plain OpenSTA session (run release_1_5) gave
sign-off's setup and hold slacks in all three modes at both corners (VIEWS
PASS).

Sign-off state
--------------

Release 1.5 passed sign-off in modes func, shift and capture at the slow,
typical and fast corners (signoff/channelizer.toml), in the working area
that holds the reference of the locked limits, with ``--record`` (run
release_1_5), and in a ``make signoff`` from an empty build in a clean clone
(run signoff_1_5). What is left open or unchecked, with the reason for each
item, is listed in "Channelizer release 1.5", section "Open items".
