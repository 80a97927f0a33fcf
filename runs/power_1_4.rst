Power of release 1.4 (power_1_4)
================================

Sign-off's power check of the release 1.4 database (run release_1_4, the
build of the clean clone, workload run, typical corner, 7.35 ns on
clk_sample) gave 99.61 mW against 119.19 mW for release 1.3 (run
power_1_3), 16.4% less, with the goal at 107.0 mW. The instances were
summed by unit and kind as for release 1.3, with ``scripts/power_units.tcl``
on the same database and ``scripts/power_breakdown.py``.

.. list-table:: Sign-off's figures (mW)
   :header-rows: 1

   * - Release
     - power
     - clock
     - sequential
     - combinational
     - macro
     - leakage
   * - 1.3
     - 119.19
     - 30.82
     - 33.41
     - 20.75
     - 34.22
     - 0.01
   * - 1.4
     - 99.61
     - 13.67
     - 29.96
     - 21.76
     - 34.22
     - 0.01

.. list-table:: Release 1.4 by unit and kind (mW)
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
     - 0.06
     - 4.83
     - 14.73
     - 0.04
     - 9.69
     - 29.35
   * - u_tap_history
     - 23.67
     - 0.00
     - 0.48
     - 1.24
     - 0.17
     - 0.57
     - 26.13
   * - u_polyphase_filter
     - 0.00
     - 0.00
     - 1.80
     - 4.38
     - 0.00
     - 8.01
     - 14.19
   * - u_fragment_queue
     - 10.55
     - 0.09
     - 0.54
     - 0.56
     - 0.25
     - 1.51
     - 13.51
   * - u_subchannel_switch
     - 0.00
     - 0.02
     - 1.99
     - 2.61
     - 0.00
     - 0.35
     - 4.96
   * - u_passthrough_bus
     - 0.00
     - 0.00
     - 0.72
     - 2.08
     - 0.14
     - 0.09
     - 3.02
   * - u_remap_crossing
     - 0.00
     - 0.01
     - 0.25
     - 1.95
     - 0.00
     - 0.20
     - 2.42
   * - top (tie cells, spares, port buffers)
     - 0.00
     - 0.00
     - 0.24
     - 0.38
     - 0.00
     - 1.37
     - 1.99
   * - u_remap_loader
     - 0.00
     - 0.01
     - 0.58
     - 1.10
     - 0.00
     - 0.25
     - 1.94
   * - u_reassembly_reader
     - 0.00
     - 0.00
     - 0.25
     - 0.47
     - 0.00
     - 0.35
     - 1.08
   * - u_sample_input
     - 0.00
     - 0.02
     - 0.43
     - 0.42
     - 0.04
     - 0.08
     - 0.99
   * - u_fabric_reset
     - 0.00
     - 0.00
     - 0.00
     - 0.01
     - 0.00
     - 0.00
     - 0.01
   * - u_sample_reset
     - 0.00
     - 0.00
     - 0.00
     - 0.01
     - 0.00
     - 0.00
     - 0.01
   * - u_sample_reset_fabric
     - 0.00
     - 0.00
     - 0.00
     - 0.01
     - 0.00
     - 0.00
     - 0.01
   * - all
     - 34.22
     - 0.21
     - 12.11
     - 29.96
     - 0.65
     - 22.46
     - 99.61
   * - cells
     - 6
     - 70
     - 1,753
     - 6,646
     - 850
     - 155,760 (fill included)
     - 

Against release 1.3 the clock buffers fell from 29.31 to 12.11 mW (1,753
cells instead of 2,322, none of them balancing loads) and the transform's
flip-flops from 18.05 to 14.73 mW. The transform's other logic rose from
8.87 to 9.69 mW with the rings' read multiplexers. The macros are
unchanged at 34.22 mW, as none of the measures on them was taken.
