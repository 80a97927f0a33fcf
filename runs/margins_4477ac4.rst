Electrical and hold margins, 26d8651 against 4477ac4
====================================================

The sign-off of 26d8651 passed with two margins at the edge: the write-data
pin A_DIN[21] of the odd fragment-queue macro at 0.5943 ns of slew against
its limit of 0.5952 ns at the slow corner, and hold at +0.047 ns at the fast
corner. We looked for the cause of each on that run's routed database and
fixed both in the flow (commits b5e6530 and 4477ac4). The figures after the
fix come from the ``make signoff`` of 4477ac4 from an empty build
(``runs/signoff_4477ac4.rst``).

The pin lists come from ``make pin-margins`` (scripts/pin_margins.tcl and
pin_margins.py), which reads the final database with sign-off's own SPEF of
each corner, lists every pin above a low design-wide floor and divides by the
pin's own Liberty limit. The hold lists come from the same database and SPEF
at the fast corner with the func SDC, in an OpenROAD session with propagated
clocks and on-chip variation; its worst endpoint equals sign-off's
(+0.0466 ns).

Write-data slew
---------------

The write data of the fragment queue leave one register per bit in the
subchannel switch and go to both queue macros, which sit 1,300 um apart in
the south-west and south-east corners. Placement's repair buffered each such
net at its branch point. For A_DIN[21] of the odd macro the chain was the
register ``u_subchannel_switch.queue_data[21]`` at (1568, 180), two hold
delay cells, a buf_2 at (1575, 164) that drives the even macro's branch, and
a buf_1 at (1583, 161) whose only load was the pin at (1808, 144), 240 um
away. That buf_1 drove 240 um of wire alone, and the ECO's repair, which had
no slew margin, stopped at the limit.

The fix is where the buffer is placed. Detailed placement now moves a buffer
whose only load is a macro input beside the pin, when it lies farther than
MACRO_PIN_REACH (60 um) from it, as it already did for the read-capture
registers. The long wire then sits ahead of the buffer, on the stronger
branch driver. In 4477ac4 this moved 31 buffers. The ECO stage's pin rule,
which moved hold delay cells, now moves such buffers too, and its
repair_design has a slew margin of 20% beside a capacitance margin raised
from 15 to 20%.

Hold
----

The endpoints nearest the limit at sign-off of 26d8651 (fast corner, func):

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Startpoint
     - Endpoint
   * - 0.0466
     - u_remap_loader.batch_shift[58]
     - u_subchannel_switch.map_shift[58]/D
   * - 0.0467
     - u_remap_loader.batch_enable[22]
     - u_subchannel_switch.map_enable[22]/D
   * - 0.0484
     - u_remap_loader.batch_member[127]
     - u_remap_loader.scan_tail[2]/SCD
   * - 0.0487
     - bus_in[17]
     - u_passthrough_bus.stage_one[17]/D
   * - 0.0491
     - bus_in[8]
     - u_passthrough_bus.stage_one[8]/D

225 endpoints were under 0.1 ns, 65 of them under 0.06 ns: the copy of a
remap batch into the switch's map (118), the fragment queue's tag rows (35)
and the first bus stage (33) among them. These are the endpoints that the
ECO had repaired, and each ended at about its hold margin.

The flow repairs hold at the clock tree and at global route with a margin of
0.05 ns, on estimated parasitics. At the first extraction after detailed
routing, the ECO read hold at -0.051 ns (A_DIN[27] of the odd queue macro),
with 107 endpoints under the margin, so the routes took about 0.1 ns of the
flow's margin. The likely cause is the estimate itself: the flow's wire
parasitics come from the platform's one set of layer RC for both corners,
while the extraction, like sign-off's, scales capacitance by 0.88 at the fast
corner, so routed data paths there are faster than estimated. The ECO then
repaired to its own margin of 0.05 ns on the extracted parasitics, and the
complete reroute that follows moved those endpoints by 3 ps, to +0.047 ns at
sign-off. The ECO's estimate is close to sign-off's, and its margin was
simply no larger than what we wanted to keep.

The cheap fix is the ECO's margin, now 0.10 ns. A per-corner wire RC in the
estimates of the earlier stages would address the first loss, but it changes
every stage from the clock tree on, and we left it for later. The hold repair
takes no setup margin of its own: with one, it stopped 0.08 ns short on the
scan inputs (SCD) of the tap-history capture registers, which the flow SDC,
with scan_en free, times as setup paths at full speed.

Before and after
----------------

The worst five pins against their own limits at the slow corner, from
``make pin-margins`` on each run's final database. No pin of either run was
above 90% at the typical or fast corner.

.. list-table:: Slew, slow corner
   :header-rows: 1

   * - 26d8651
     - 4477ac4
   * - A_DIN[21], odd queue macro, 0.5943 of 0.5952 ns (99.8%)
     - place12552/A (buf_8), 2.188 of 2.507 ns (87.3%)
   * - B_REN, even queue macro, 0.5051 ns (84.9%)
     - _163129_/Y (o21ai_1), 2.187 of 2.507 ns (87.2%)
   * - A_DIN[22], odd queue macro, 0.4717 ns (79.3%)
     - A_MEN, history macro 2, 0.4736 of 0.5952 ns (79.6%)
   * - A_ADDR[5], history macro 2, 0.4668 ns (78.4%)
     - A_ADDR[6], history macro 2, 0.4569 ns (76.8%)
   * - A_ADDR[5], history macro 0, 0.4667 ns (78.4%)
     - A_ADDR[6], history macro 0, 0.4569 ns (76.8%)

.. list-table:: Capacitance, slow corner
   :header-rows: 1

   * - 26d8651
     - 4477ac4
   * - odd_read_data[16]/Q, 267.2 of 300 fF (89.1%)
     - place14751/X (buf_1), 262.3 of 300 fF (87.4%)
   * - tap_history read_data[55]/Q, 249.1 fF (83.0%)
     - tap_history read_data[54]/Q, 248.2 fF (82.7%)
   * - place13544/X (buf_1), 247.9 fF (82.6%)
     - hold17517/X (delay cell), 233.0 fF (77.7%)
   * - tap_history read_data[54]/Q, 247.3 fF (82.4%)
     - even_read_data[7]/Q, 232.4 fF (77.5%)
   * - place14820/X (buf_1), 243.0 fF (81.0%)
     - bus_out[133]/Q, 231.8 fF (77.3%)

One pin was above 90% before (A_DIN[21]) and none after. The SRAM pins are
now at 80% of their limit or below. The nearest items are two of the
standard cells' own limit of 2.507 ns, an o21ai_1 that drives a long net into
a buf_8 at 87%, and a buf_1 at 87% of its 300 fF. The capacitance figures of
the read-capture registers are those of registers placed beside their macro
pins, which then drive the wire to the logic.

Hold at the fast corner, func mode, the same session as above:

.. list-table::
   :header-rows: 1

   * - Figure
     - 26d8651
     - 4477ac4
   * - worst hold slack (sign-off)
     - +0.047 ns
     - +0.063 ns
   * - endpoints under 0.1 ns
     - 225
     - 12
   * - endpoints under 0.06 ns
     - 65
     - 0

The worst endpoints of 4477ac4:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Startpoint
     - Endpoint
   * - 0.0633
     - scan_in[5]
     - u_polyphase_filter.coefficient[18]/SCD
   * - 0.0890
     - u_fragment_queue.odd_read_data[18]
     - u_fragment_queue.g_tag_row[30].row[9]/SCD
   * - 0.0911
     - u_subchannel_switch.bin_index_select[5]
     - u_subchannel_switch.map_shift[32]/SCD
   * - 0.0954
     - u_subchannel_switch.bin_index_select[2]
     - u_subchannel_switch.map_shift[30]/SCD
   * - 0.0984
     - u_streaming_fft.g_stage[1].u_stage.delay_imag[0][56]
     - u_streaming_fft.g_stage[1].u_stage.delay_imag[0][72]/D

The ECO reached +0.072 ns on its own extraction before the reroute, short of
its margin of 0.10 ns (RSZ-0064), and stopped on scan inputs. Four of the
five worst endpoints are scan inputs (SCD), whose hold in func mode the
repair could not raise further without taking setup on the same pins in the
flow's view, where scan_en is free. Sign-off then read +0.063 ns.

Setup
-----

Setup at clk_sample fell from +0.279 to +0.115 ns, which misses the
+0.2 ns that we meant to keep. The worst path is the odd queue macro's read
pin B_DOUT[22] to its capture register. Its net had a buf_4 from global
placement's repair, and the capture register is not beside the pin, because
detailed placement moves a capture register only where it is the pin's
direct load. The ECO's repair_design, with its new margins, put a buf_1 on
the pin's net, and the pin rule, which runs after timing repair, moved that
buffer beside the pin. The buf_1 then drove the long wire to the buf_4
(0.35 ns at the slow corner), and no repair ran after the move.

The fix is to place each read-capture register beside its pin also when a
buffer stands between them, so that no wire buffer is left on a read path,
and to run the pin rule before timing repair. Neither is in this run. The
margins of the hold repair did not cause it: its delay cells are not on this
path.

Not checked
-----------

The per-corner wire RC for the estimates of the earlier stages was not
tried. The pin lists were made at every corner in func mode only, since the
shift mode changes no net's load.
