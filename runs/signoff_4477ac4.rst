Whole sign-off run of commit 4477ac4 from an empty build
========================================================

Commit 4477ac4 holds the margin fixes of b5e6530 (write-side buffers beside
the SRAM pins, ECO slew margin and a hold margin of 0.10 ns, bus_out bits at
the height of their bus_in bits) and the Liberty views without the SDC's
output load. ``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone
with an empty build folder, at the pinned thread counts (4 up to detailed
placement, 8 from scan stitching on). A second clone built the same commit
side by side to the hand-off views, and every stage, the GDS and the views
of the two builds were equal (``runs/repeat_4477ac4.rst``).

::

    start 2026-12-21 10:53:59
    end   2026-12-21 13:55:49
    wall  181 min 50 s, no make error

The command's exit status was not kept by our wrapper; the log ends with
every check passing and holds no make error.

Where it went, from the end times of the stage logs (both builds shared the
machine's 15 cores, 16 threads from scan stitching on):

.. list-table::
   :header-rows: 1

   * - Part
     - Ended
     - Took (min)
   * - synthesis
     - 10:55:45
     - 2
   * - floorplan to detailed placement (01 to 06)
     - 11:03:18
     - 8
   * - scan chains, clock tree (07, 08)
     - 11:06:06
     - 3
   * - global route (09)
     - 11:16:33
     - 10
   * - detailed route with two antenna rounds (10)
     - 12:12:14
     - 56
   * - ECO with one antenna round (11)
     - 13:03:14
     - 51
   * - final, GDS, hand-off views
     - 13:09:30
     - 6
   * - signoff run (DRC took 1442 s)
     - about 13:35
     - 25
   * - own checks (scan flush, fanout, clocks, latency, reset)
     - 13:55:49
     - 21

While sign-off ran, we started ``make route-images NUM_CORES=1`` in the same
clone. The thread count is one of the stages' settings, so make began to
rebuild stages 01 to 05 in that build folder. We stopped it at global
placement. It had rewritten the databases of stages 01 to 04 and the logs of
01 to 05, which sign-off does not read. The rewritten databases equal those
of the second build (SHA-256), and we put the thread count in their stamps
back to 4. The picture was then drawn from the final database directly.

Verdict
-------

::

    SIGNOFF PASS channelizer: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``signoff/pending`` was empty. Lock and record were not applicable in the
clone, which has no reference of the locked limits and no earlier figures;
the same results judged in the working area are in
``runs/release_4477ac4.rst``. The notes of this run are those of earlier
runs: the kit's extra DRC rules and density were not run (a block of over
10,000 cells), the SRAM macros are black boxes to DRC and LVS, equivalence
and the RTL check compare with scan_en and test_mode at 0, and the
extraction rules are nominal, scaled by 1.12 and 0.88.

The ECO stage, on the routed database's own extraction:

::

    ECO: setup 0.054 ns (slow), hold -0.043 ns (fast), 0 routing violations
    [INFO RSZ-0034] Found 7 slew violations.
    [INFO RSZ-0036] Found 6 capacitance violations.
    [INFO RSZ-0038] Inserted 12 buffers in 15 nets.
    [INFO RSZ-0094] Found 6 endpoints with setup violations.
    [INFO RSZ-0046] Found 202 endpoints with hold violations.
        final |       0 |     186 |            0 |    +0.2% |   0.072 |   0.000 | u_polyphase_filter.coefficient[18]$_DFF_P_/SCD
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 186 hold buffers.
    ECO: 63 cells moved beside macro pins
    ECO: 263 cells added, removed, resized or moved
    Detailed route: 0 violations, 1 antenna rounds
    Slack clk_sample setup       0.115 ns  u_fragment_queue.u_odd_sram.u_macro/B_DOUT[22] -> u_fragment_queue.odd_read_data[22]$_DFF_P_/D

Against the run of 26d8651:

.. list-table::
   :header-rows: 1

   * - Figure
     - 26d8651
     - 4477ac4
   * - setup slack, clk_sample (worst of func and shift, every corner)
     - +0.279 ns
     - +0.115 ns
   * - setup slack, clk_fabric, slow
     - +2.053 ns
     - +1.947 ns
   * - hold slack (worst, fast corner)
     - +0.047 ns
     - +0.063 ns
   * - clock slew at typical, port-register skew
     - 77.3 ps, 0.215 ns
     - 73.4 ps, 0.197 ns
   * - worst slew against its limit
     - 0.594 of 0.595 ns (SRAM A_DIN[21])
     - 0.474 of 0.595 ns (SRAM A_MEN)
   * - placed cells, cell area, utilization
     - 58,000; 959,707 um2; 58.6%
     - 58,045; 960,449 um2; 58.6%
   * - wire length, vias, router markers
     - 2,537,314 um, 370,374, 0
     - 2,534,289 um, 370,475, 0
   * - power at typical, workload run; static IR drop
     - 118.7 mW; 0.10% (1.22 mV)
     - 118.3 mW; 0.13% (1.61 mV)
   * - DRC (main rules), LVS
     - pass, pass
     - pass, pass

Setup at clk_sample fell by 0.16 ns, on the read path of the odd queue
macro. The ECO's repair_design, now with 20% capacitance and slew margins,
put a buf_1 (wire18016) on the net of B_DOUT[22], between the pin and the
buf_4 (wire15747) that global placement's repair had put there. The ECO's
pin rule then moved the buf_1, now the pin's only load, beside the pin, after
timing repair had run. The path gained a stage that drives the long wire to
the buf_4 (0.35 ns at the slow corner), and nothing repaired it afterwards.
The result still meets the specification's limit, but not the +0.2 ns that
we meant to keep. ``runs/margins_4477ac4.rst`` has the margins in detail.

Own checks on the final database and netlist:

::

    SCAN FLUSH PASS: 8 chains, 6580 flip-flops, every pattern out after exactly its chain's length
    FANOUT PASS: 421 copies, worst u_polyphase_filter.frame_phase_coefficient\[23\]$_DFF_PN0_ with 13 loads (limit 16)
    CLOCKS PASS: port-register skew at most 0.320 ns (clk_sample slow), insertion at most 2.243 ns, utilization 58.6%
    LATENCY PASS: 50 cycles in fullscale and slip (bound 88)
    RESET XCHECK PASS: no unknown control output in the 400 cycles after reset

The chains hold 907, 907, 906, 907, 907 and 906 flip-flops on clk_sample and
570 and 570 on clk_fabric. The own checks and the sign-off of this run shared
the machine with the second build's views, a DRC run with the extra rules,
and later the two runs in the working area, so their times are long.
