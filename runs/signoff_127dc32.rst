Whole sign-off run from a clean checkout, commit 127dc32
========================================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 127dc32,
with ``build`` a link to an empty folder, so every result was rebuilt from
the committed files: synthesis, every flow stage to GDS with the ECO stage,
the hand-off views, the whole ``signoff run signoff/channelizer.toml`` in
both modes (func and shift) at the three corners, and the project's own
checks. The design and flow of 127dc32 are those of 3b8f141. The commits
between them only record runs and empty ``signoff/pending``.

::

    start 2026-12-21 03:26:25
    end 2026-12-21 05:47:05
    exit 0 wall 8440 s

Wall time 2 h 20 min 40 s on this machine (15 cores; stages before scan
stitching on four threads, the later ones on eight). Where it went, from the
end times of the stage logs:

.. list-table::
   :header-rows: 1

   * - Part
     - Ended
     - Took (min)
   * - synthesis
     - 03:28:13
     - 2
   * - floorplan to global placement (01 to 05)
     - 03:35:05
     - 7
   * - detailed placement, scan chains, clock tree (06 to 08)
     - 03:39:48
     - 5
   * - global route (09)
     - 03:48:18
     - 8
   * - detailed route with one antenna round (10)
     - 04:27:37
     - 39
   * - ECO: repair on the routed database's extraction, cells moved beside
       macro pins, whole block routed again, one antenna round (11)
     - 05:10:50
     - 43
   * - final, GDS, hand-off views
     - 05:14:43
     - 4
   * - signoff run (its checks run side by side; DRC took 1285 s)
     - 05:36:50
     - 22
   * - own checks (scan flush, fanout, clocks, latency, reset)
     - 05:47:05
     - 10

Verdict
-------

::

    SIGNOFF PASS channelizer: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``signoff/pending`` was empty. Not applicable: the lock, because this clone
has no locked limits' reference beside it (the lock check passes in the
project's working area), frozen, rebuilt, levels and faults, because the
configuration lists nothing for them, and record, which wrote
runs/signoff.csv instead of comparing with it. Sign-off's notes on what it
left out: the kit's extra DRC rules (``decks.extra_rules = false``) and the
density rules were not run, the SRAM macros are black boxes in DRC and LVS,
equivalence and the RTL proof compare with scan off, and the power activity
comes from a run without cell delays.

The ECO stage, on the routed database's own extraction:

::

    ECO: setup -0.011 ns (slow), hold -0.054 ns (fast), 0 routing violations
    [INFO RSZ-0036] Found 3 capacitance violations.
    [INFO RSZ-0094] Found 5 endpoints with setup violations.
    [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0046] Found 116 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 114 hold buffers.
    ECO: 21 cells moved beside macro pins
    ECO: 138 cells added, removed, resized or moved
    Detailed route: 0 violations, 1 antenna rounds
    Slack clk_sample setup       0.189 ns  u_fragment_queue.u_odd_sram.u_macro/B_DOUT[22] -> u_fragment_queue.odd_read_data[22]$_DFF_P_/D

The stages before the ECO had the same inputs as in the run of ecc8548, but
the routed database that reached the ECO was not the same: the ECO's first
reading there was +0.026 ns of setup and -0.044 ns of hold (runs of b598959
and 3b8f141), here -0.011 and -0.054, with 31 more placed cells at the end.
The earlier build folder was lost with its machine, so the stage that
differs was not found. The result met every limit either way.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, clk_sample (worst of func and shift, every corner)
     - +0.189 ns, SRAM read pin B_DOUT[22] to its capture register, slow
   * - setup slack, clk_fabric, slow
     - +2.109 ns, to the output bus_out[65]
   * - hold slack (worst)
     - +0.047 ns, fast corner, shift mode
   * - clock slew at typical, port-register skew, mean clk_sample latency
     - 74.3 ps (limit 150), 0.222 ns, 2.20 ns
   * - electrical, worst against the limit
     - 0.533 ns slew on an SRAM A_DIN pin (0.595), 8.2 fF on an SRAM read
       pin at typical (64), fanout 8 (8)
   * - cells at synthesis (logic, registers)
     - 91,435 with ABC's buffers; 44,489 logic cells, 6,580 registers
   * - placed cells, cell area, utilization
     - 58,003; 959,741 um2; 58.6%
   * - die
     - 2,004.00 x 1,334.34 um (2,674,017 um2)
   * - wire length, vias, router markers
     - 2,536,536 um, 370,215, 0
   * - power at typical, workload run
     - 118.6 mW
   * - static IR drop
     - 0.10% (1.18 mV), fed from the TopMetal1 pins
   * - coverage, mutants
     - 99.41% lines, 97.92% branches; 28 of 30 and 19 of 20

DRC ran the kit's main rules and passed them. LVS passed 10 of 10 items,
with the SRAM macros as black boxes.

Own checks on the final database and netlist, all passing:

::

    SCAN FLUSH PASS: 8 chains, 6580 flip-flops, every pattern out after exactly its chain's length
    FANOUT PASS: 421 copies, worst u_polyphase_filter.frame_phase_coefficient\[23\]$_DFF_PN0_ with 13 loads (limit 16)
    CLOCKS PASS: port-register skew at most 0.330 ns (clk_sample slow), insertion at most 2.399 ns, utilization 58.6%
    LATENCY PASS: 50 cycles in fullscale and slip (bound 88)
    RESET XCHECK PASS: no unknown control output in the 400 cycles after reset

The chains hold 907, 907, 906, 907, 907 and 906 flip-flops on clk_sample
and 570 and 570 on clk_fabric. The clocks check gives the spread of the port
registers' arrivals (latest less earliest, 0.330 ns), while sign-off's
0.222 ns is the largest distance of one from their mean.

runs/signoff.csv and doc/images/signoff_routed.png come from this run.

The same results, judged in the working area
--------------------------------------------

The clone above has no locked limits' reference beside it, so its run could
not compare the lock. Its build folder's flow results (synthesized netlist,
final database and GDS) were copied into the working area's build folder at
commit 1a823b2, which adds only this record, and ``signoff run
signoff/channelizer.toml`` was run there without ``--record``, so that it
compared both the lock and runs/signoff.csv:

::

    start 2026-12-21 06:06:32
    end 2026-12-21 06:29:04
    exit 0 wall 1352 s

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS channelizer: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equalled the clean-checkout run's. Frozen, rebuilt, levels and
faults have nothing listed in the configuration.
