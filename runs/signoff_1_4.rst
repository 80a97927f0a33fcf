Release 1.4: make signoff in a clean clone, commit d033f76
==========================================================

A clone of the repository, with its build folder a link to a new, empty
folder under /var/cache and an empty HOME, ran under ``env -i`` with only
PATH (pyenv taken off it, as .ci/run does), HOME, PDK_ROOT, FLOW_HOME and
PYTHON_EXE set. The lock check has no reference outside the working area,
so it is not applicable there.

How the build was made
----------------------

The build began empty, but not at the release commit, so ``make signoff``
at d033f76 itself did not start from an empty folder. It went in three
steps in the same clone:

.. list-table::
   :header-rows: 1

   * - Commit checked out
     - Command
     - Time
     - What ran
   * - 34fe7b3
     - ``make signoff``
     - 20:51 to 22:27
     - synthesis and every stage from the floorplan to the detailed route
       from empty; stopped in the ECO stage, when the first candidate (run
       candidate_3583176, the same flow) had failed the electrical check
   * - c7a2daa
     - ``make handoff``
     - 22:28 to 23:08
     - the ECO stage (its fix is the only flow change between the two
       commits), the final pass, GDS and the fourteen views; every earlier
       stage kept by its content stamps
   * - d033f76
     - ``make signoff``
     - 23:37 to 00:09 (31 min 52 s)
     - nothing rebuilt (every stamp equal); the whole sign-off and the own
       checks

The commits between 34fe7b3 and d033f76 change the ECO stage (c7a2daa), the
mutant proofs' harness, the documents, the run records and runs/signoff.csv,
which holds the figures of the --record run of this build (run
release_1_4). A second build of the same flow inputs in another clone gave
33 of 33 files equal to this one (run release_1_4).

Results
-------

::

    start 23:37:10
    N/A   lock         there is no ../shared/lock, so ...
    PASS  electrical   28 of 28 items passed
    PASS  slack        60 of 60 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed, 1302 s
    PASS  lvs          10 of 10 items passed, 1173 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=99.607 period_ns=7.35 setup_slack_ns=0.32106 hold_slack_ns=0.084057 ...
    SIGNOFF PASS channelizer: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SCAN FLUSH PASS: 8 chains, 6582 flip-flops, every pattern out after exactly its chain's length
    FANOUT PASS: 411 copies, worst u_polyphase_filter.frame_phase_coefficient\[2\]$_DFF_PN0_ with 13 loads (limit 16)
    CLOCKS PASS: port-register skew at most 0.445 ns (clk_sample slow), insertion at most 2.475 ns, utilization 57.8%
    LATENCY PASS: 50 cycles in fullscale and slip (bound 88)
    RESET XCHECK PASS: no unknown control output in the 400 cycles after reset
    real    31m51.679s
    EXIT 0

Every check of sign-off passed or was not applicable, and the record check
found the figures within 2% of runs/signoff.csv, which the working-area
--record run of this build had written. The own checks passed on the final
database and netlist. The figures equal those of the working-area runs
(run release_1_4), which read the same build.

Not done in this clone: the extra DRC rules (run once in the working area,
run release_1_4), the views' read-back and the comparison of builds (run
release_1_4).
