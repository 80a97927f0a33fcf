Whole sign-off run of commit b598959
====================================

``make signoff SIGNOFF_ARGS=--record`` in the checkout of the run recorded in
"Whole sign-off run from a clean checkout, commit ecc8548", after pulling
commits d5e32fc to b598959. Those change the ECO stage and its own settings
only, so the flow reran from 11_eco; everything before it is the clean
checkout's build of ecc8548 (checked: the input stamps of stages 01 to 10
were unchanged). Then final, GDS, hand-off views, the whole sign-off in both
modes at three corners, and the project's own checks.

::

    start 2026-12-21 00:45:01
    end 2026-12-21 02:01:24
    exit 2 wall 4583 s

The ECO stage took about 40 minutes of that; the sign-off run and the own
checks ran beside the next run's ECO stage, so their times are longer than
alone.

The ECO stage, on the routed database's own extraction:

::

    ECO: setup 0.026 ns (slow), hold -0.044 ns (fast), 0 routing violations
    [INFO RSZ-0036] Found 6 capacitance violations.
    [INFO RSZ-0038] Inserted 1 buffers in 7 nets.
    [INFO RSZ-0094] Found 2 endpoints with setup violations.      (margin 0.15 ns)
    [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0046] Found 93 endpoints with hold violations.       (margin 0.05 ns)
    [INFO RSZ-0032] Inserted 92 hold buffers.
    ECO: 95 cells added, removed, resized or moved
    ECO: wires of 57508 nets destroyed, routing again from the global routes
    Detailed route: 0 violations, 1 antenna rounds

Verdict
-------

::

    SIGNOFF FAIL channelizer (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup and hold now pass in both modes at every corner (worst setup +0.228 ns,
worst hold +0.048 ns), and so do clocks, DRC (the kit's main rules; the extra
rules left out by the configuration, density not checked), LVS, antennas,
routing, grid, IR drop and power. The lock is not applicable in a clone
outside the working area, and record only wrote its figures. The misses:

::

    FAIL  electrical   13 of 19 items passed
          slew/func/slow_1p08V_125C: 1 pins over; worst u_tap_history.g_tap[0].u_sram.u_macro/A_DIN[14] 0.6122 ns (at most 0.5952)
          capacitance/func/slow_1p08V_125C: 1 pins over; worst u_fragment_queue.u_odd_sram.u_macro/B_DOUT[20] 72.04 fF (at most 64)
          capacitance/func/typ_1p20V_25C: 1 pins over; worst u_fragment_queue.u_odd_sram.u_macro/B_DOUT[20] 64.94 fF (at most 64)
          (the same three in mode shift)

Causes, read from the final database:

- A_DIN[14] of history macro 0 is driven by hold17997, a sg13g2_dlygate4sd3_1
  that the ECO's hold repair placed 340 um from the pin; the hold slack there
  is +0.25 ns at the fast corner.
- B_DOUT[20] of the odd queue macro drives a single wire buffer (wire15830,
  sg13g2_buf_4) 260 um away, placed by global placement's repair; so
  detailed placement, which moves only capture registers, left it there.
  Repair in the ECO cannot size a macro, and its buffering did not split
  this net. The miss grew from 64.8 to 72 fF with the new routes.

Figures (runs/signoff.csv of this run):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, hold slack
     - +0.228 ns, +0.048 ns
   * - clock slew at typical, port-register skew
     - 67.9 ps, 0.226 ns
   * - placed cells, cell area, utilization
     - 57,975; 959,328 um2; 58.6%
   * - wire length, vias
     - 2,536,332 um, 370,198
   * - power (typical, workload run), static IR drop
     - 118.7 mW, 0.10% (1.22 mV)
   * - coverage, mutants
     - 99.41% lines, 97.92% branches; 28 of 30, 19 of 20

Own checks on the final database and netlist, all passing:

::

    SCAN FLUSH PASS: 8 chains, 6580 flip-flops, every pattern out after exactly its chain's length
    FANOUT PASS: 421 copies, worst u_polyphase_filter.frame_phase_coefficient\[23\]$_DFF_PN0_ with 13 loads (limit 16)
    CLOCKS PASS: port-register skew at most 0.339 ns (clk_sample slow), insertion at most 2.394 ns, utilization 58.6%
    LATENCY PASS: 50 cycles in fullscale and slip (bound 88)
    RESET XCHECK PASS: no unknown control output in the 400 cycles after reset
