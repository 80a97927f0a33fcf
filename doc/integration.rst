Channelizer integration notes
=============================

The channelizer is a flat hard block, a rectangle at 1.5:1 with its long side
east-west, about 1,785 x 1,191 um by the current estimate. The LEF gives the
exact outline once the first synthesis has set it. The processor places eight
copies, one per uplink beam. Each copy takes its samples from the adjacent
digitizer on the north edge, gives its slots to the downlink synthesizer on
the south edge, and sits on the pass-through bus from the demodulators (west)
to the router (east).

Pins
----

The pins are spread evenly along the stretch of edge given below, in the
order listed (west to east on the north and south edges, south to north on
the west and east edges). The LEF is the reference for exact positions.

.. list-table::
   :header-rows: 1
   :widths: 8 8 26 58

   * - Edge
     - Layer
     - Stretch
     - Pins in order
   * - north
     - Metal2
     - between the two history stacks
     - scan_in[0:7], scan_en, test_mode, rst_sample_n, in_valid, in_frame,
       in_i[0:11], clk_sample, in_q[0:11], scan_out[0:7] (46 pins)
   * - south
     - Metal2
     - between the two queue macros
     - out_valid, out_frame, out_slot[0:4], out_i[0:15], out_q[0:15],
       evt_frame_slip (40 pins)
   * - west
     - Metal3
     - between the queue row and the history block
     - bus_in[0:67], clk_fabric, rst_fabric_n, beam_id[0:2], bus_in[68:135]
       (141 pins)
   * - east
     - Metal3
     - between the queue row and the history block
     - bus_out[0:67], one free place, evt_config_drop, three free places,
       bus_out[68:135] (137 pins)

bus_in[k] and bus_out[k] are at the same height, so the bus runs straight
through the block. Port meanings and timing are in "Channelizer interface",
section "Ports".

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

The two clocks are asynchronous to each other, and the block makes its own
crossing between them. Each reset is synchronized inside the block, so the
chip may assert it at any time and release it without regard to the clock.
Both clocks must run while a reset is asserted, because the remap FIFO is
emptied by a handshake that needs both. Either reset can be used alone, and
"Channelizer interface", section "Resets", says what each one does. In
particular a fabric reset leaves the slot stream running, and a sample reset
leaves the bus running.

The block's constraints assume the external delays given in "Uplink
channelizer specification", section "Port budgets", an sg13g2_buf_4 driving
every input and 20 fF on every output. These delays are taken against the
clock as it arrives at the block's port registers, and the Liberty models
contain the block's clock insertion delay.

Supply
------

The block has one supply, VDD at 1.2 V typical, and its ground, VSS. The
macros' array supply (VDDARRAY) is tied to VDD inside the block. The supply
pins are the block's TopMetal1 stripes, which run north-south across the
whole block.

The chip must provide:

* TopMetal2 straps east-west over the block, with vias down to every
  TopMetal1 stripe of VDD and VSS
* a static drop of its own, up to the block's pins, that fits the chip's
  share of the IR budget, because the block's 36 mV per rail is counted from
  those pins and the two drops add

TopMetal2 belongs to the chip, and the block uses nothing above TopMetal1.
Signals inside the block use Metal1 to Metal5, so chip signals must cross the
block on TopMetal2 only.

Configuration bus
-----------------

The block only snoops the bus. Every word on bus_in appears unchanged on
bus_out exactly two clk_fabric cycles later outside a fabric reset, and that
includes a sample reset and the warm-up. It never holds, drops or
alters a word, so the router sees a fixed delay of two cycles. After a fabric
reset bus_out is zero until two words have passed.

A copy acts only on remap packets whose beam field equals its beam_id strap.
beam_id must be tied to a different value (0 to 7) for each of the eight
copies and must not change in operation. The sender may send a burst of up to
eight remaps for one beam back to back, and on average one every eight
clk_fabric cycles. A remap beyond that is dropped, one with delay 15 is rejected, and
either way evt_config_drop pulses for one clk_fabric cycle. evt_frame_slip pulses for
one clk_sample cycle on a loss of frame alignment. Both are plain pulses that
the chip may count or ignore.

Test
----

In functional use scan_en and test_mode must be held at 0. The eight scan
chains run from scan_in[n] to scan_out[n] on the north edge, chains 0 to 5 on
clk_sample and 6 and 7 on clk_fabric, and shift at 25 MHz with both scan_en
and test_mode at 1. The SRAM macros are disabled while scan_en is high.
Chains 0 to 5 hold 906 or 907 flip-flops each and chains 6 and 7 hold 570.

Hand-off views
--------------

``make handoff`` builds the views from the final routed database into
build/handoff. Each Liberty file is written in a session that has only its
own corner loaded, and without the SDC's input driver, so that the clock
port's driver is not counted into every arc.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - channelizer.gds
     - the full layout, with the SRAM macros merged
   * - LEF
     - channelizer.lef
     - outline, pins, and obstructions on Metal1 to TopMetal1
   * - Liberty
     - channelizer_slow.lib, channelizer_fast.lib
     - timing model of the block at the slow corner (1.08 V, 125 C) and at
       the fast corner (1.32 V, -40 C), functional mode
   * - netlist
     - channelizer.v
     - Verilog gate netlist with scan, without fill cells
   * - SPEF
     - channelizer_slow.spef, channelizer_fast.spef
     - parasitics of the routed block, for flat timing of the chip, with the
       capacitance scaled by 1.12 and 0.88 from the nominal extraction
   * - SDC
     - channelizer_func.sdc, channelizer_shift.sdc
     - constraints for the two modes, written out with each port delay
       referred to a register clock pin

Sign-off state
--------------

The block is not signed off yet. Its state, with every open item and the best
figure so far, is kept in the table of targets and measured results in the
README. Until that table shows the block signed off, every view above is
preliminary.
