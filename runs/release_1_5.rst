Release 1.5: working-area runs on the release database
======================================================

The working area built the release 1.5 flow from an empty build folder: the
RTL of commit 29b63d2 from synthesis to the views (07:42 to 08:26), and after
the ECO stage's repair targets were raised (commit dae56dd, run
eco_margins_1_5) the stages from scan stitching onward again (08:47 to
09:20). The stages up to detailed placement were kept by their content
stamps. These runs judged that build.

.. list-table::
   :header-rows: 1

   * - Run
     - Time
     - Result
   * - ``make signoff SIGNOFF_ARGS=--record`` at dae56dd (sign-off, then
       the own checks and ``make rtl-cases``)
     - 09:20 to 09:32
     - SIGNOFF PASS channelizer, 29 checks (lock 3 of 3, goals 7 of 7), 17
       figures written to runs/signoff.csv; SCAN FLUSH PASS (8 chains, 6,584
       flip-flops), FANOUT PASS (411 copies, at most 13 loads), CLOCKS PASS,
       LATENCY PASS (50 cycles), RESET XCHECK PASS, the floorplan and scan
       targets met on 08_scan_chains.odb and final.odb, CASES PASS,
       CROSSING SKEW PASS
   * - ``make views-readback``
     - 09:33 to 09:40
     - LAYOUT PASS, SLACKS PASS in func, shift and capture at both
       corners, MODELS PASS, VIEWS PASS
   * - ``signoff run signoff/channelizer.toml --release`` at cd2f58f
     - 10:00 to 10:09
     - SIGNOFF PASS channelizer, 30 checks (lock 3 of 3, goals 7 of 7,
       record 19 of 19), report marked ``"release": true``
   * - extra DRC rules and density on the GDS, once
     - 09:33 to 09:58
     - FAIL drc, 3 of 16 items: the main and extra rules give no marker;
       every failure is a density rule
   * - ``.ci/run`` in a clean clone at dae56dd, empty HOME, ``env -i``
     - 08:49 to 08:55
     - passed (``make ci``: sign-off's function checks, ``make
       rtl-cases``, the mutant proofs, the flow to global placement with its
       checks, ``--early``, the four-state reset check)

From the --record run::

    PASS  crossings    8 of 8 items passed, 93 s
    PASS  electrical   28 of 28 items passed, 113 s
    PASS  slack        60 of 60 items passed, 115 s
    PASS  power        4 of 4 items passed, 195 s
    PASS  lvs          10 of 10 items passed, 393 s
    figures: ... power_mw=99.346 period_ns=7.35 setup_slack_ns=0.34161 hold_slack_ns=0.09413 ...
    SIGNOFF PASS channelizer: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path is u_tap_history.read_data[93] to the filter's
product_i[3][25] (+0.342 ns, slow corner), and the worst hold path in_frame
to u_sample_input.frame_phase[0] (+0.094 ns, fast corner, every mode). The
crossing check verifies rst_fabric_n as a reset in func, u_fabric_reset_sample
included, and lists only the capture mode's reset bypass of rst_sample_n as
taken on its reason, as since release 1.0. The own clock check gives a
port-register skew of at most 0.289 ns (clk_sample, slow corner) and 0.213
ns on clk_fabric.

.. list-table:: Release 1.5 against release 1.4 (sign-off, --record)
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - setup slack, worst
     - +0.321 ns
     - +0.342 ns
   * - hold slack, worst
     - +0.084 ns
     - +0.094 ns
   * - power, typical, workload run
     - 99.61 mW
     - 99.35 mW
   * - logic cells, registers, placed cells
     - 45,774, 6,582, 60,180
     - 45,883, 6,584, 60,727
   * - utilization routed
     - 57.8%
     - 58.0%
   * - line and branch coverage
     - 99.77%, 98.98%
     - 99.55%, 98.32%
   * - mutants
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20

The LEF equals that of release 1.4 byte for byte. Release 1.4's build is
not kept, so a clone of d033f76 was built to 03_power_grid.odb, and
write_abstract_lef -bloat_occupied_layers (as flow/final.tcl writes it) on
that database gave a file equal to release 1.5's handoff/channelizer.lef
(cmp). On release 1.5's own build the LEF written from 03_power_grid.odb
equals the one from final.odb, so the outline, the pins and the grid fix it.

The extra DRC run used a copy of the configuration with ``extra_rules`` and
``density`` on and patience 12 (build/variants/channelizer.toml, from
``sed`` on signoff/channelizer.toml), ``signoff run ... --only drc``::

    FAIL  drc          3 of 16 items passed, 1474 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1002.00, 667.17) in channelizer
            fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.' at (1002.00, 667.17) in channelizer

The thirteen failing rules are AFil.g, M1.j, M1Fil.h, M2.j to M5.j, M2Fil.h
to M5Fil.h and TM1.c, all density rules, since the block carries no fill.

Branch coverage fell because two arms of remap_crossing's flush logic that
the twelve runs reached in release 1.4 are no longer reached (coverage's
uncovered.txt, lines 247 and 258): the halt clears read_running and the read
pointer before any stop request arrives, so read_running no longer waits for
the request, and the request no longer meets a nonzero read pointer.

The clean clone's build of run signoff_1_5 is the second build of the same
inputs, compared there.
