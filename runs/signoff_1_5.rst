Release 1.5: make signoff in a clean clone (signoff_1_5)
========================================================

Release 1.5 is commit cd2f58f. A clone of it at /work/rel15, beside the
locked limits' reference, with its build folder linked to an empty folder,
ran ``make signoff`` under ``env -i`` with an empty HOME (PATH without
pyenv, PDK_ROOT, FLOW_HOME and PYTHON_EXE set) from 09:58 to 10:54. The
build began empty at the release commit, and no stage was taken from
another build.

.. list-table::
   :header-rows: 1

   * - Part
     - Time
     - Result
   * - flow, synthesis to GDS and the fourteen views
     - 09:58 to 10:41
     - built from empty
   * - ``signoff run signoff/channelizer.toml``
     - 10:41 to 10:49
     - SIGNOFF PASS channelizer, 30 checks (lock 3 of 3, goals 7 of 7,
       record 19 of 19)
   * - own checks and ``make rtl-cases``
     - 10:49 to 10:54
     - SCAN FLUSH PASS, FANOUT PASS, CLOCKS PASS, LATENCY PASS, RESET
       XCHECK PASS, floorplan and scan targets met on 08_scan_chains.odb and
       final.odb, CASES PASS, CROSSING SKEW PASS
   * - ``make signoff`` as a whole
     - 55 min 44 s
     - exit 0

From its log::

    PASS  electrical   28 of 28 items passed, 103 s
    PASS  slack        60 of 60 items passed, 109 s
    PASS  crossings    8 of 8 items passed, 123 s
    PASS  power        4 of 4 items passed, 219 s
    PASS  lvs          10 of 10 items passed, 449 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=99.346 period_ns=7.35 setup_slack_ns=0.34161 hold_slack_ns=0.09413 ...
    SIGNOFF PASS channelizer: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SCAN FLUSH PASS: 8 chains, 6584 flip-flops, every pattern out after exactly its chain's length
    CLOCKS PASS: port-register skew at most 0.289 ns (clk_sample slow), insertion at most 2.454 ns, utilization 58.0%
    make signoff exit 0

The figures are those of the working-area build (run release_1_5).
``scripts/compare_builds.py`` on the two build folders found 32 of 33 files
equal, the GDS equal but for its header dates. 10_global_route.odb differs,
while 11_detail_route.odb, 12_eco.odb, final.odb and every view are equal.
We did not find out what differs in that database. In release 1.4 all 33
were equal.
