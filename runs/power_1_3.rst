Power of release 1.3 (power_1_3)
================================

Sign-off's power check was run alone on the database of release 1.3 (commit
78efbe1, ``make eco1-handoff`` from an empty build in a clean clone, then
``signoff run signoff/channelizer_eco1.toml --only power``). It simulates the
testbench's workload run on the final netlist and reads the activity with the
extracted parasitics at the typical corner (typ_1p20V_25C), 7.35 ns on
clk_sample.

::

    PASS  power        4 of 4 items passed, 269 s
            note: activity comes from a run without cell delays, so glitch power is left out
    figures: power_mw=119.19

.. list-table:: Sign-off's figures (mW)
   :header-rows: 1

   * - power
     - clock
     - sequential
     - combinational
     - macro
     - leakage
     - internal
     - switching
   * - 119.19
     - 30.82
     - 33.41
     - 20.75
     - 34.22
     - 0.01
     - 92.99
     - 26.19

The instances in power/instances.tsv were then summed by unit and by kind
with ``scripts/power_units.tcl`` (the unit of each instance on the same
database, from its name or else from the unit that most of its loads have)
and ``scripts/power_breakdown.py``. Clock buffers are the tree builder's and
the tree repairs' cells (clkbuf, clkload, clkfix), and each takes the unit
of its sinks. The sum equals sign-off's figure.

.. list-table:: Release 1.3 by unit and kind (mW)
   :header-rows: 1

   * - Unit
     - Macros
     - Clock gates
     - Clock buffers
     - Flip-flops
     - Hold and delay cells
     - Other logic
     - Total
   * - u_streaming_fft
     - 0.00
     - 0.00
     - 12.69
     - 18.05
     - 0.02
     - 8.87
     - 39.62
   * - u_tap_history
     - 23.67
     - 0.00
     - 1.53
     - 1.21
     - 0.12
     - 0.60
     - 27.14
   * - u_polyphase_filter
     - 0.00
     - 0.00
     - 4.07
     - 4.41
     - 0.00
     - 7.76
     - 16.24
   * - u_fragment_queue
     - 10.55
     - 0.08
     - 0.97
     - 0.68
     - 0.19
     - 1.55
     - 14.02
   * - u_subchannel_switch
     - 0.00
     - 0.02
     - 3.55
     - 2.61
     - 0.00
     - 0.41
     - 6.59
   * - u_passthrough_bus
     - 0.00
     - 0.00
     - 1.40
     - 2.11
     - 0.15
     - 0.13
     - 3.80
   * - top (tie cells, spares, port buffers)
     - 0.00
     - 0.00
     - 2.01
     - 0.37
     - 0.00
     - 1.32
     - 3.70
   * - u_remap_loader
     - 0.00
     - 0.01
     - 1.69
     - 1.10
     - 0.00
     - 0.30
     - 3.10
   * - u_remap_crossing
     - 0.00
     - 0.01
     - 0.39
     - 1.95
     - 0.00
     - 0.19
     - 2.56
   * - u_reassembly_reader
     - 0.00
     - 0.00
     - 0.51
     - 0.47
     - 0.00
     - 0.29
     - 1.27
   * - u_sample_input
     - 0.00
     - 0.02
     - 0.45
     - 0.42
     - 0.04
     - 0.16
     - 1.10
   * - reset synchronizers
     - 0.00
     - 0.00
     - 0.04
     - 0.02
     - 0.00
     - 0.00
     - 0.07
   * - all
     - 34.22
     - 0.14
     - 29.31
     - 33.41
     - 0.53
     - 21.59
     - 119.19
   * - cells
     - 6
     - 50
     - 2,322
     - 6,644
     - 706
     - 150,071 (100,568 of them fill)
     -

What the table shows:

- The macros draw 34.2 mW, 29% of the block. The Liberty of the macro charges
  33.4 pJ for a clock edge with a write and 26.0 pJ with a read, and almost
  nothing when idle. The four history macros take each sample as a write in
  all four copies (about 2.3 mW of writes and 3.5 mW of reads each), and the
  two queue macros clear every entry after its read with a write of zeros.
- Flip-flops and the clock buffers that drive them draw 62.7 mW, over half
  of the block, and the transform alone 30.7 mW of it. Its delay lines are
  992 flip-flops at about 9 uW each (9.2 mW), rewritten every cycle. A
  flip-flop on a free-running clock costs about 5 uW in itself and about
  4.4 uW of clock buffer and wire.
- Of the 2,322 clock buffers, 563 are the tree builder's balancing loads
  (clkload), which draw 1.7 mW and drive nothing.
- Other logic, 21.6 mW, is mostly the transform's butterflies and
  multipliers and the filter's products. Hold cells draw 0.5 mW.

Before this run the flow's own estimate (``scripts/power_estimate.sh``, the
same workload on the netlist of a placed or clock-tree database, placement
parasitics) gave 121.9 mW on the clock-tree database of release 1.3 (clock
31.6, sequential 33.7, combinational 22.5, macro 34.2), 2.3% above sign-off
on the routed one.
