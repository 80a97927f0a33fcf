Whole sign-off run of commit 26d8651
====================================

Commit 26d8651 changes only the order in which scan stitching takes the
registers (runs/repeat_127dc32.rst). ``make signoff SIGNOFF_ARGS=--record``
ran (1 h 46 min) in the clean checkout of the run of 127dc32 after pulling that commit.
Synthesis and the stages up to detailed placement had unchanged inputs and
were not run again. A second build from an empty folder had given the same
databases for them. From scan stitching on, every stage ran: scan chains,
clock tree, global and detailed route, the ECO stage, final, GDS, the
hand-off views, the whole sign-off in both modes at three corners, and the
project's own checks.

::

    start 2026-12-21 07:34:04
    end 2026-12-21 09:19:38
    exit 0 wall 6334 s

Where it went, from the end times of the stage logs:

.. list-table::
   :header-rows: 1

   * - Part
     - Ended
     - Took (min)
   * - scan chains, clock tree (07, 08)
     - 07:36:55
     - 3
   * - global route (09)
     - 07:44:29
     - 8
   * - detailed route with one antenna round (10)
     - 08:21:19
     - 37
   * - ECO (11)
     - 08:47:57
     - 27
   * - final, GDS, hand-off views
     - 08:51:24
     - 3
   * - signoff run (DRC took 1051 s)
     - 09:09:27
     - 18
   * - own checks (scan flush, fanout, clocks, latency, reset)
     - 09:19:38
     - 10

Verdict
-------

::

    SIGNOFF PASS channelizer: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``signoff/pending`` was empty. The checks that were not applicable, and
sign-off's notes, are those of the run of 127dc32 (runs/signoff_127dc32.rst).

The ECO stage, on the routed database's own extraction:

::

    ECO: setup 0.016 ns (slow), hold -0.051 ns (fast), 0 routing violations
    [INFO RSZ-0036] Found 4 capacitance violations.
    [INFO RSZ-0094] Found 3 endpoints with setup violations.
    [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0046] Found 107 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 106 hold buffers.
    ECO: 21 cells moved beside macro pins
    ECO: 134 cells added, removed, resized or moved
    Detailed route: 0 violations, 0 antenna rounds
    Slack clk_sample setup       0.279 ns  u_polyphase_filter.coefficient[12]$_SDFF_PP1_/Q -> u_polyphase_filter.product_q[0][23]$_DFF_P_/D

Against the run of 127dc32:

.. list-table::
   :header-rows: 1

   * - Figure
     - 127dc32
     - 26d8651
   * - setup slack, clk_sample (worst of func and shift, every corner)
     - +0.189 ns
     - +0.279 ns
   * - setup slack, clk_fabric, slow
     - +2.109 ns
     - +2.053 ns
   * - hold slack (worst, fast corner)
     - +0.047 ns
     - +0.047 ns
   * - clock slew at typical, port-register skew
     - 74.3 ps, 0.222 ns
     - 77.3 ps, 0.215 ns
   * - worst slew against its limit
     - 0.533 of 0.595 ns (SRAM A_DIN)
     - 0.594 of 0.595 ns (the same pin)
   * - placed cells, cell area, utilization
     - 58,003; 959,741 um2; 58.6%
     - 58,000; 959,707 um2; 58.6%
   * - wire length, vias, router markers
     - 2,536,536 um, 370,215, 0
     - 2,537,314 um, 370,374, 0
   * - power at typical, workload run; static IR drop
     - 118.6 mW; 0.10% (1.18 mV)
     - 118.7 mW; 0.10% (1.22 mV)
   * - DRC (main rules), LVS
     - pass, pass
     - pass, pass

The write-data pin A_DIN[21] of the odd fragment-queue macro is within
0.9 ps of its slew limit at the slow corner. The ECO repairs capacitance with
a margin but leaves slew to repair_design's own limit.

Own checks on the final database and netlist:

::

    SCAN FLUSH PASS: 8 chains, 6580 flip-flops, every pattern out after exactly its chain's length
    FANOUT PASS: 421 copies, worst u_polyphase_filter.frame_phase_coefficient\[23\]$_DFF_PN0_ with 13 loads (limit 16)
    CLOCKS PASS: port-register skew at most 0.319 ns (clk_sample slow), insertion at most 2.422 ns, utilization 58.6%
    LATENCY PASS: 50 cycles in fullscale and slip (bound 88)
    RESET XCHECK PASS: no unknown control output in the 400 cycles after reset

runs/signoff.csv and doc/images/signoff_routed.png come from this run.

The same results, judged in the working area
--------------------------------------------

As for 127dc32, the flow results of this run were copied into the working
area's build folder (the GDS's SHA-256 equal) at commit 518a025, which adds
only this record, and ``signoff run signoff/channelizer.toml`` ran there
without ``--record``:

::

    start 2026-12-21 09:20:44
    end 2026-12-21 09:40:26
    exit 0 wall 1182 s

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS channelizer: 30 passed; not applicable: frozen, rebuilt, levels, faults
