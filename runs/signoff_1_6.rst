Release 1.6: make signoff in a clean clone (signoff_1_6)
========================================================

Release 1.6 is commit f7d4c13. A clone of it at /work/rel16, beside the
locked limits' reference, with its build folder linked to an empty folder,
ran ``make signoff`` under ``env -i`` with an empty HOME (PATH without
pyenv, PDK_ROOT, FLOW_HOME and PYTHON_EXE set) from 15:58 to 16:55. The
build began empty at the release commit, and no stage was taken from
another build. Beside it, from 15:55 to 16:52, a clone of release 1.5
(cd2f58f) at /work/rel15 ran the same command the same way, from an empty
build too.

.. list-table::
   :header-rows: 1

   * - Part
     - Time
     - Result
   * - flow, synthesis to GDS and the fourteen views
     - 15:58 to 16:41
     - built from empty
   * - ``signoff run signoff/channelizer.toml``
     - 16:41 to 16:49
     - SIGNOFF PASS channelizer, 30 checks (lock 3 of 3, goals 7 of 7,
       record 19 of 19)
   * - own checks and ``make rtl-cases``
     - 16:49 to 16:55
     - SCAN FLUSH PASS, FANOUT PASS, CLOCKS PASS, LATENCY PASS, RESET
       XCHECK PASS, floorplan and scan targets met on 08_scan_chains.odb and
       final.odb, CASES PASS, CROSSING SKEW PASS
   * - ``make signoff`` as a whole
     - 56 min 45 s
     - exit 0
   * - ``signoff run signoff/channelizer.toml --release`` on the same build
     - 16:55 to 17:03
     - SIGNOFF PASS channelizer, 30 checks (lock 3 of 3, goals 7 of 7,
       record 19 of 19), report marked ``"release": true``
   * - ``make route-images`` on the same build
     - 17:03
     - final_routing.png byte for byte doc/images/signoff_routed.png
   * - ``.ci/run`` in a clean clone of f7d4c13 at /work/ci16, empty HOME,
       ``env -i``
     - 16:55 to 17:02
     - passed (``make ci``: sign-off's function checks, ``make
       rtl-cases``, the mutant proofs, the flow to global placement with its
       checks, ``--early``, the four-state reset check)
   * - ``make signoff`` of release 1.5 in /work/rel15
     - 56 min 38 s
     - exit 0, SIGNOFF PASS channelizer, 30 checks, every own check

From its log::

    PASS  electrical   28 of 28 items passed, 132 s
    PASS  slack        60 of 60 items passed, 135 s
    PASS  power        4 of 4 items passed, 255 s
    PASS  lvs          10 of 10 items passed, 469 s
    PASS  drc          3 of 3 items passed, 487 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=99.346 period_ns=7.35 setup_slack_ns=0.34161 hold_slack_ns=0.09413 ...
    SIGNOFF PASS channelizer: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SCAN FLUSH PASS: 8 chains, 6584 flip-flops, every pattern out after exactly its chain's length
    CLOCKS PASS: port-register skew at most 0.289 ns (clk_sample slow), insertion at most 2.454 ns, utilization 58.0%
    LATENCY PASS: 50 cycles in fullscale and slip (bound 88)
    make signoff exit 0

``scripts/compare_builds.py`` on the build folders of release 1.5 and
release 1.6 found all 33 files equal: the netlist, every stage database from
floorplan to final.odb, 10_global_route.odb among them, and every view, the
SPEF files but for their date lines and the GDS files but for their header
dates. The two comment lines that release 1.6 changes in remap_loader.sv
leave the netlist as it was, so release 1.6's database and views are
release 1.5's, and its figures are those of run release_1_5.
