Whole sign-off run from a clean checkout, commit ecc8548
=======================================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit ecc8548,
with ``build`` a link to an empty folder, so every result was rebuilt from
the committed files: synthesis, every flow stage to GDS, the hand-off views,
the whole ``signoff run signoff/channelizer.toml`` in both modes (func and
shift) at the three corners, and the project's own checks.

::

    start 2026-12-20 22:07:50
    end 2026-12-21 00:08:29
    exit 2 wall 7239 s

Wall time 2 h 0 min 39 s on this machine (15 cores; stages before scan
stitching on four threads, the later ones on eight). Where it went, from the
end times of the stage logs:

.. list-table::
   :header-rows: 1

   * - Part
     - Ended
     - Took (min)
   * - synthesis
     - 22:09:34
     - 2
   * - floorplan to global placement (01 to 05)
     - 22:16:11
     - 7
   * - detailed placement, scan chains, clock tree (06 to 08)
     - 22:21:00
     - 5
   * - global route (09)
     - 22:29:27
     - 8
   * - detailed route with one antenna round (10)
     - 23:06:12
     - 37
   * - ECO: repair on extracted parasitics, whole block routed again, one
       antenna round (11)
     - 23:41:49
     - 36
   * - final, GDS, hand-off views
     - 23:44:43
     - 3
   * - signoff run (its checks run side by side; DRC took 839 s)
     - about 00:00
     - 15
   * - own checks (scan flush, fanout, clocks, latency, reset)
     - 00:08:29
     - 8

The make target exits 2 because the sign-off verdict was FAIL.

Verdict
-------

::

    SIGNOFF FAIL channelizer (not signed off): 24 passed; failed: drc, slack, clocks, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

The lock is not applicable in a clone outside the project's working area,
which has the locked limits' reference beside it; there the lock check
passes. Four of the five failures were rows of ``signoff/pending`` from the
first routed block that no longer match anything (hold, clock slew, fanout,
DRC's extra rules, the missing record), which sign-off fails as stale. The
two real misses:

::

    FAIL  slack        38 of 40 items passed
          setup/func/slow_1p08V_125C: -0.06694 ns (at least 0), scan_in[0] to u_tap_history.read_data[0]$_DFF_P_/SCD; 1 of 13482 endpoints miss
    FAIL  electrical   17 of 20 items passed
          capacitance/func/slow_1p08V_125C: 1 pins over; worst u_fragment_queue.u_odd_sram.u_macro/B_DOUT[20] 64.8 fF (at most 64)
          capacitance/shift/slow_1p08V_125C: the same pin

Causes, read from the reports:

- The setup miss is a port path: scan_in[0], with its 5.0 ns budget, through
  a hold delay cell and a sg13g2_buf_1 that drives 175 fF (1.1 ns slew) to
  the first register of chain 0. The budget counts from the register nearest
  the clock's mean arrival. Sign-off, with the slow corner alone, chose one
  at 2.31 ns; the flow, with slow and fast loaded together, chose one that is
  at 2.21 ns at the slow corner, so the flow read this path at +0.03 ns. The
  ECO stage repaired setup only below zero.
- The capacitance miss is one of the twelve SRAM read pins that drive a wire
  buffer placed by global placement's repair, not the capture register, so
  detailed placement did not move their registers to the pins. The flow's
  extraction read about 60 fF on it.

Everything else passed. The figures that the run recorded
(runs/signoff.csv, written by ``--record``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack (worst of func and shift, all corners)
     - -0.067 ns
   * - hold slack
     - +0.048 ns
   * - clock slew at typical (worst clock pin)
     - 69.6 ps (limit 150)
   * - port-register skew
     - 0.226 ns
   * - cells at synthesis (logic, registers)
     - 91,435 with ABC's buffers; 44,489 logic cells, 6,580 registers
   * - placed cells, cell area
     - 57,972; 959,284 um2 (utilization 58.6%)
   * - die
     - 2,004.00 x 1,334.34 um (2,674,017 um2)
   * - wire length, vias, router markers
     - 2,536,718 um, 370,248, 0
   * - power at typical, workload run
     - 118.7 mW
   * - static IR drop
     - 0.10% (1.23 mV), fed from the TopMetal1 pins
   * - coverage, mutants
     - 99.41% lines, 97.92% branches; 28 of 30 and 19 of 20

DRC ran the kit's main rules and passed them; its extra rules were left out
as the configuration says (``decks.extra_rules = false``, as at a release of
over 10,000 cells), and density was not checked. LVS passed 10 of 10 items,
with the SRAM macros as black boxes.

Own checks on the final database and netlist, all passing:

::

    SCAN FLUSH PASS: 8 chains, 6580 flip-flops, every pattern out after exactly its chain's length
    FANOUT PASS: 421 copies, worst u_polyphase_filter.frame_phase_coefficient\[23\]$_DFF_PN0_ with 13 loads (limit 16)
    CLOCKS PASS: port-register skew at most 0.344 ns (clk_sample slow), insertion at most 2.402 ns, utilization 58.6%
    LATENCY PASS: 50 cycles in fullscale and slip (bound 88)
    RESET XCHECK PASS: no unknown control output in the 400 cycles after reset

Compared with the first routed block (commit 06d6e31): hold, clock slew
(216 to 70 ps), the gated root at fanout 16, the fanout check (24 to 13
loads) are mended, and the SRAM read pins over 64 fF went from eight (up to
89 fF) to one; setup
moved from -0.081 ns on an internal path to -0.067 ns on a port path.
