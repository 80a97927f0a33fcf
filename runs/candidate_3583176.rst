First release 1.4 candidate (candidate_3583176)
===============================================

The flow of commit 3583176 (the RTL measures, the resized clock tree, power
recovery in the ECO stage) ran to GDS and views in a clone, and sign-off ran
on it in the working area with ``--record`` (22:05 to 22:25). Everything but
the electrical check passed, the power goal among them::

    FAIL  electrical   13 of 28 items passed, 237 s
            fail slew/func/slow_1p08V_125C: 23 pins over; worst u_fragment_queue.u_odd_sram.u_macro/A_DIN[29] 2.792 ns (at most 0.5952), u_tap_history.g_tap[0].u_sram.u_macro/A_DIN[12] 1.575 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 7 pins over; worst hold18147/X 333.7 fF (at most 300), place15320/X 329.4 fF (at most 300)
    PASS  slack        60 of 60 items passed, 248 s
    PASS  power        4 of 4 items passed, 583 s
    figures: ... power_mw=99.419 ... setup_slack_ns=0.0047 hold_slack_ns=0.080793 ...
    SIGNOFF FAIL channelizer (not signed off): 28 passed; failed: electrical; ...

Cause
-----

The net of the worst pin, read from final.odb::

    pin u_fragment_queue.u_odd_sram.u_macro/A_DIN[29] net net18138
      ANTENNA_30 sg13g2_antennanp        at 1960.8 158.76
      u_fragment_queue.u_odd_sram.u_macro at 1293.49 7.56
      place15277 sg13g2_buf_16           at 657.12 158.76
      hold18147 sg13g2_dlygate4sd3_1     driver, at 1303.68 158.76

Hold repair in the ECO stage had put a dlygate4sd3_1 on a write data net that
also feeds a buffer 650 um away, and the move beside the macro pin then
placed it between its loads, so the delay cell drove about 1,300 um. The
stage's electrical repair runs before hold repair, and the new net had no
wire, so nothing repaired it. With the resized clock tree the macros' clock
arrives at other times than in release 1.3, and hold repair chose other
nets.

Power recovery in the same stage resized 658 cells (-0.1% of area) and took
the worst setup slack from +0.198 ns to +0.145 ns before the reroute; at
sign-off it was +0.0047 ns, on the filter's coefficient to product path
(u_polyphase_filter.coefficient[15] to product_i[1][23]).

Fix
---

Commit c7a2daa estimates the block from placement after hold repair and the
moves, and runs repair_design once more with the stage's capacitance and
slew margins. Power recovery was taken out again, since its gain is within
the estimate's resolution and it cost most of the setup margin.

.. list-table:: Sign-off's power of this candidate (mW)
   :header-rows: 1

   * - Clock
     - Sequential
     - Combinational
     - Macro
     - Total
   * - 13.66
     - 29.94
     - 21.60
     - 34.22
     - 99.42

Figures of the fixed flow are in runs signoff_1_4 and release_1_4.
