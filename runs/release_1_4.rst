Release 1.4: working-area runs on the release database
======================================================

The release database was built in a clean clone with an empty build folder
and an empty HOME under ``env -i`` (PATH without pyenv, PDK_ROOT, FLOW_HOME,
PYTHON_EXE). ``make signoff`` started there at commit 34fe7b3 at 20:51; the
flow ran from synthesis to the routed database. When the first candidate
(run candidate_3583176) failed the electrical check, that run was stopped in
the ECO stage, the clone was moved to commit c7a2daa, whose only flow change
is the ECO stage, and ``make handoff`` ran the ECO stage, the final pass, the
GDS and the views (22:28 to 23:08); every earlier stage was kept by its
content stamps. The working area's build folder was then linked to that
build, and these runs judged it.

.. list-table::
   :header-rows: 1

   * - Run
     - Time
     - Result
   * - ``signoff run signoff/channelizer.toml --record`` (commit c7a2daa
       checked out, documents of 09e9075 to 604f52a)
     - 23:04 to 23:23
     - SIGNOFF PASS channelizer, 29 checks (lock 3 of 3, goals 7 of 7),
       17 figures written to runs/signoff.csv
   * - ``make checks`` in the clone (own checks)
     - 23:26 to 23:36
     - SCAN FLUSH PASS (8 chains, 6,582 flip-flops), FANOUT PASS (411
       copies, at most 13 loads), CLOCKS PASS, LATENCY PASS (50 cycles),
       RESET XCHECK PASS
   * - ``make views-readback``
     - 23:30 to 23:40
     - LAYOUT PASS, SLACKS PASS in func, shift and capture at both
       corners, MODELS PASS, VIEWS PASS
   * - ``scripts/compare_builds.py``, this build against a second build
       of the same flow inputs in another clone
     - 23:39
     - 33 of 33 files equal (SPEF and GDS but for their dates)
   * - ``signoff run signoff/channelizer.toml --release`` at d033f76
     - 23:37 to 23:59
     - SIGNOFF PASS channelizer, 30 checks (lock 3 of 3, goals 7 of 7,
       record 19 of 19), report marked ``"release": true``
   * - extra DRC rules and density on the GDS, once
     - 23:05 to 00:14
     - FAIL drc, 3 of 16 items: the main and extra rules give no marker;
       every failure is a density rule

From the --record run::

    PASS  electrical   28 of 28 items passed, 290 s
    PASS  slack        60 of 60 items passed, 306 s
    PASS  power        4 of 4 items passed, 536 s
    PASS  ir           2 of 2 items passed, 683 s
    PASS  lvs          10 of 10 items passed, 1004 s
    figures: ... power_mw=99.607 period_ns=7.35 setup_slack_ns=0.32106 hold_slack_ns=0.084057 ...
    SIGNOFF PASS channelizer: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path is u_tap_history.read_data[55] to the filter's
product_q[2][24] (+0.321 ns, slow corner), as in release 1.3 within 4 ps,
and the worst hold path scan_in[1] to a filter coefficient register's scan
input (+0.084 ns, fast corner). The ECO stage's log::

    ECO: setup 0.198 ns (slow), hold -0.018 ns (fast), 0 routing violations
    ECO: 43 cells moved beside macro pins
    ECO: after repair, placement estimates: setup 0.275 ns (slow), hold 0.052 ns (fast)
    ECO: 382 cells added, removed, resized or moved

The sign-off mutants check leaves one survivor (fft_sum_overflow, proved
equivalent in tests/mutant_proofs). The crossing check verifies the sample
reset into write_open as a reset released in the clk_fabric domain and lists
only the capture mode's reset bypass of rst_sample_n as taken on its reason,
as the capture entry has been since release 1.0.

The LEF of release 1.4 equals that of release 1.3 byte for byte (cmp of the
two handoff/channelizer.lef files). The power figures by unit are in run
power_1_4.

The extra DRC run used a copy of the configuration with ``extra_rules`` and
``density`` on and patience 12 (build/variants/channelizer.toml, from
``sed`` on signoff/channelizer.toml), ``signoff run ... --only drc``.

::

    FAIL  drc          3 of 16 items passed, 4108 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1002.00, 667.17) in channelizer
            fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.' at (1002.00, 667.17) in channelizer

The failing rules are the twelve of release 1.2 and 1.3 (M1.j, M1Fil.h, M2.j
to M5.j, M2Fil.h to M5Fil.h, TM1.c and TM2.c), since the block carries no
metal fill, and AFil.g, the global Activ density of 35%, which release 1.3
met. The clock trees now use sg13g2_buf_4 and sg13g2_buf_8 in place of
sg13g2_buf_16, which most likely hold less Activ (not measured), and filler cells hold none. Fill is
left to the chip, Activ included. The run took 68 minutes beside two
sign-off runs.
