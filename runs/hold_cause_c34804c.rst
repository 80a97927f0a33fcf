Hold at the head of chain 5, and the hold lost at the first route (c34804c)
=========================================================================

In run signoff_c34804c hold ended at +0.033 ns on the scan input of
u_tap_history.read_data[35], the head of chain 5, where the ECO's hold repair
had stopped at +0.078 ns with RSZ-0064. We took both questions apart on copies
of that build's stage databases, at 4 threads, without the reroute: the repair
part of flow/eco.tcl reproduced the released log exactly (195 hold endpoints,
173 hold cells, "after repair: setup 0.277 ns (slow), hold 0.078 ns (fast)").

Why the repair added no delay
-----------------------------

With ``set_debug_level RSZ repair_hold 3`` the repair visits the path and
inserts nothing, while every other endpoint of the pass gets an insert line::

    [DEBUG RSZ-repair_hold]  u_tap_history.read_data[35]$_DFF_P_/SCD hold_slack=0.078 setup_slack=0.852
    [DEBUG RSZ-repair_hold]  scan_in[5] hold_slack=0.122/0.078 setup_slack=0.852/0.937 fanouts=1
    [DEBUG RSZ-repair_hold]  input15927/X hold_slack=0.122/0.078 setup_slack=0.852/0.937 fanouts=1
    [DEBUG RSZ-repair_hold] pass 196 hold slack 0.078 setup slack 0.277
    [DEBUG RSZ-repair_hold] inserted 0
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The driver is an ordinary port buffer (sg13g2_buf_1, not dont_touch), the area
grew by 0.2%, and the path walk reached both the port net and the buffer's
output, so neither a limit nor a dont_touch stopped it. The repair uses one
hold cell for the whole run, sg13g2_dlygate4sd3_1 (767 of the 768 hold cells
in the repaired database), and inserts it only where its own estimate of the
cell's setup cost fits the setup slack at the driver. Here that slack is 0.852
ns, because the flow times the scan input at 136 MHz with a 5.0 ns input
delay, and the estimate was larger: with the input delay lowered to 4.5 ns
(setup 1.367 ns) the same repair inserted the cell. It tries no smaller cell.
As diagnostics only, -allow_setup_violations inserted the cell (0.231 ns at
fast, 0.579 ns at slow, so it would have fitted), and with the cell set
dont_use the repair chose sg13g2_dlygate4sd2_1 and inserted it (hold +0.201
ns, setup +0.569 ns). This endpoint was the only hold miss with setup slack
under 3.9 ns.

The path explains the estimate. The chain head sits beside its SRAM pin in
the history channel, about 600 um from the port, and the port buffer, a
buf_1, drives that whole wire (119 fF at slow). The repair places its delay
cell on the driver's net and charges it with that load, where a delay cell
is slow. It never tries a cell beside the register, where the cell would
drive only the stub to the pin.

A first fix, a second hold pass with sg13g2_dlygate4sd3_1 set dont_use,
repaired the head of chain 5 on the c34804c database with one dlygate4sd2_1::

    [INFO RSZ-0046] Found 1 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    ECO: after repair, new nets without wire: setup 0.277 ns (slow), hold 0.100 ns (fast)

It did not hold up. In the first build of commit 9be778f the same endpoint
was left at +0.082 ns with 0.862 ns of setup slack, and the second pass
inserted nothing there either::

    [DEBUG RSZ-repair_hold]  input16346/X hold_slack=0.126/0.082 setup_slack=0.862/0.952 fanouts=1
    [DEBUG RSZ-repair_hold] inserted 0
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Fix: after the hold repair, each register input (D or SCD) still under the
ECO's hold margin with at least 0.5 ns of setup slack gets an
sg13g2_dlygate4sd1_1 beside its register, by insert_buffer on the load pin.
This is the cell the trial of run hold_trial_c34804c used, now placed where
the cause says it belongs. On the routed database of 9be778f, in the ECO's
session::

    ECO: delay cell at u_tap_history.read_data[35]$_DFF_P_/SCD, hold 0.156 ns (fast), setup 0.709 ns (slow)
    after repair: setup 0.368 ns (slow), hold 0.100 ns (fast)

.. list-table:: Five worst hold endpoints, fast corner, in the ECO's session after repair (ns)
   :header-rows: 1

   * - Endpoint
     - c34804c
     - with the second pass, c34804c
   * - u_tap_history.read_data[35]$_DFF_P_/SCD
     - +0.078
     - +0.201
   * - u_passthrough_bus.stage_one[125]$_DFF_PN0_/D
     - +0.100
     - +0.100
   * - u_passthrough_bus.bus_out[38]$_DFF_PN0_/SCD
     - +0.101
     - +0.101
   * - u_streaming_fft.g_stage[1].u_stage.delay_real[1][56]$_DFF_P_/D
     - +0.101
     - +0.101
   * - u_remap_crossing.g_entry[0].word[67]$_DFF_P_/SCD
     - +0.101
     - +0.101

The hold lost at the first route
--------------------------------

Every stage before routing estimated wires with the platform's one set of
layer RC for both corners, while extraction and sign-off scale the
capacitance by 1.12 at slow and 0.88 at fast. On the c34804c databases:

.. list-table:: Worst slack, global route against the first detailed route (ns)
   :header-rows: 1

   * - Parasitics
     - Setup, slow
     - Hold, fast
   * - global-route estimate, one RC set (as built)
     - +0.000
     - +0.052
   * - global-route estimate, RC per corner
     - -0.282
     - +0.030
   * - extracted, 10_detail_route
     - -0.160
     - -0.052

At register inputs the estimate already agreed with extraction (mean
difference -0.002 ns on 227 D pins and +0.003 ns on 351 SCD pins). The loss
sits at the 23 SRAM inputs under 0.25 ns: +0.064 ns on average with one set,
+0.040 ns per corner. At the worst, tap 2's A_DIN[4], 0.132 ns were lost. The
data path and the library hold time account for about 0.05 ns of it, of which
per-corner RC recovers 0.035 ns. The other 0.074 ns are clock skew: the routed
clock reached the launching register 0.116 ns earlier than estimated, but the
macro's A_CLK only 0.042 ns earlier. Comparing the global-route estimate
written as SPEF with the extracted one over 51,060 nets, long nets agree
(1.04 and 1.15 of the estimate above 50 fF), while nets under 20 fF extract
at 0.44 to 0.75 of the estimate. The clock branches on the launch side are of
that kind (clknet_leaf_2_clk_sample, 0.057 pF estimated against 0.042
routed), and the macro branches less so. A single capacitance factor cannot
correct both: 0.68 times the corner spread closed the SRAM-input gap but read
setup at +0.361 ns against -0.160 extracted.

Fix: the wire RC is now set per corner in flow/common.tcl, with the
capacitance scaled by the same 1.12 and 0.88 that flow/parasitics.tcl uses.
It is the right model and covers about a quarter to a third of the loss. The
rest, the overestimated capacitance of short nets on the register clock
branches, stays covered by the 0.10 ns of extra hold uncertainty at the macro
clock pins in constraints/flow.sdc and by the ECO's repair on extracted
parasitics with its 0.10 ns margin.

Run as a whole stage from the c34804c tree database, the global route with
RC per corner read setup at -0.613 ns before its repair (TNS -17.96 ns),
against -0.364 ns (TNS -4.75 ns) with one set. Its setup repair then worked
on 69 endpoints against 33 and ended at -0.103 ns by its own reading, against
0.000 ns, with hold at +0.05 ns either way. The estimate per corner is more
pessimistic than extraction at slow too, again because short nets read high.

Not checked here: the changes were run only in the ECO stage on the c34804c
database (the second pass) and at global route (the RC). Their effect on a
whole build, its area and run time, is in the record of the next sign-off run.
