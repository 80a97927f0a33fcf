Whole sign-off run of commit 3b8f141
====================================

``make signoff SIGNOFF_ARGS=--record`` in the same checkout as the runs of
ecc8548 and b598959, after pulling commit 3b8f141, which changes the ECO
stage and adds one ECO setting (ECO_PIN_REACH). So the flow reran from
11_eco on the clean checkout's build of ecc8548 up to 10_detail_route; then
final, GDS, hand-off views, the whole sign-off in both modes at three
corners, and the project's own checks.

::

    start 2026-12-21 01:41:22
    end   not recorded: the machine was stopped while the own checks ran

The ECO stage, on the routed database's own extraction:

::

    ECO: setup 0.026 ns (slow), hold -0.044 ns (fast), 0 routing violations
    [INFO RSZ-0036] Found 6 capacitance violations.
    [INFO RSZ-0038] Inserted 1 buffers in 7 nets.
    [INFO RSZ-0094] Found 2 endpoints with setup violations.      (margin 0.15 ns)
    [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0046] Found 93 endpoints with hold violations.       (margin 0.05 ns)
    [INFO RSZ-0032] Inserted 92 hold buffers.
    ECO: 21 cells moved beside macro pins
    ECO: 116 cells added, removed, resized or moved
    ECO: wires of 57466 nets destroyed, routing again from the global routes
    Detailed route: 0 violations, 1 antenna rounds
    Slack clk_sample setup       0.094 ns  (flow constraints, after the reroute)
    worst slack min 0.00                   (flow constraints, macro clock pins at 0.15 ns hold uncertainty)

Verdict
-------

::

    SIGNOFF PASS channelizer: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

signoff/pending was empty for this run. Every check that applies passed,
among them slack (39 items: setup and hold in func and shift at the slow,
typical and fast corners), clocks, electrical (19 items, the two SRAM pins of
the run of b598959 included), DRC (the kit's main rules, 1264 s), LVS (10
items, the SRAM macros as black boxes), gatesim, equivalence, rtl, crossings,
antennas, routing, grid, power and IR drop. Not applicable: the lock (no
locked limits' reference beside this clone; the lock check passes in the
project's working area), frozen, rebuilt, levels and faults (nothing listed),
and record, which wrote runs/signoff.csv instead of comparing with it.
Sign-off's notes on what it left out: the kit's extra DRC rules
(decks.extra_rules is false) and the density rules were not run; the power
activity comes from a run without cell delays.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack (worst), clk_fabric setup slack at slow
     - +0.094 ns, +2.052 ns
   * - hold slack (worst)
     - +0.043 ns
   * - clock slew at typical, port-register skew, mean clock latency
     - 69.3 ps, 0.220 ns, 2.20 ns
   * - placed cells, cell area, utilization
     - 57,975; 959,328 um2; 58.6%
   * - wire length, vias
     - 2,536,014 um, 370,146
   * - power (typical, workload run), static IR drop
     - 118.7 mW, 0.10% (1.22 mV)
   * - coverage, mutants
     - 99.41% lines, 97.92% branches; 28 of 30, 19 of 20

Not finished
------------

The project's own checks (scan flush, fanout, clocks, latency, reset) were
still running when the machine was stopped, so their results and the run's
end and wall time were not seen, and the build folder of this run was lost
with the machine. runs/signoff.csv and doc/images/signoff_routed.png come
from this run's final database. The next whole run, from an empty build folder, repeats it with the
own checks (runs/runs.rst).

