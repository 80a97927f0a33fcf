ECO margins of release 1.5 (eco_margins_1_5)
============================================

The first build of the release 1.5 RTL (from empty in the working area at
commit 29b63d2, 07:42 to 08:26; the flow's inputs stayed the same up to
fe0cc44, where sign-off ran) passed the whole sign-off with ``--record``, but
with less margin than release 1.4::

    Slack clk_sample setup       0.083 ns  u_tap_history.read_data[93]$_DFF_P_/Q -> u_polyphase_filter.product_i[3][25]$_DFF_P_/D
    figures: ... setup_slack_ns=0.083247 hold_slack_ns=0.072093 power_mw=99.182 ...
    SIGNOFF PASS channelizer: 29 passed

Release 1.4 had +0.321 ns of setup and +0.084 ns of hold, and the flow keeps
+0.2 ns of setup at sign-off as the block's own guard.

Cause
-----

The ECO stage repairs on the extracted parasitics of the first route and
then routes the whole block again. Its log::

    ECO: setup -0.179 ns (slow), hold 0.000 ns (fast), 0 routing violations
    [INFO RSZ-0094] Found 9 endpoints with setup violations.
    final |  0 |  2 |  0 |  0 |  0 | +0.0% |  0.220 | ... u_fragment_queue.g_tag_row\[10\].row\[9\]$_DFFE_PP_/D
    [INFO RSZ-0046] Found 218 endpoints with hold violations.
    ECO: wires of 59197 nets destroyed, routing again from the global routes

So every endpoint stood at 0.22 ns or more on the first route, and the
filter path came out at +0.083 ns on the second. Its start
u_tap_history.read_data[93] drives 264 fF with a 0.85 ns slew through the
new route, and a nand3_1 further on drives 56 fF: the complete reroute took
0.17 ns from a path that the repair had left near its target. Hold on
scan_in[5] to the scan input of u_tap_history.read_data[35] lost 0.03 ns the
same way, from a repair margin of 0.10 ns.

Fix
---

ECO_SETUP_MARGIN went from 0.15 to 0.40 ns, so that with the port margin of
0.10 ns the ECO repairs setup to 0.50 ns (release 1.4's +0.32 ns and the
0.17 ns that the route took), and ECO_HOLD_MARGIN from 0.10 to 0.13 ns (the
0.03 ns lost, above release 1.4's +0.084 ns). Both settings are read by the
ECO stage alone and now count in its stamp only (commit dae56dd), so the
change reran the ECO stage; the stages from scan stitching to detailed
route ran again once because their stamps lost the two settings, and gave
the same databases.

The second ECO repaired 47 setup endpoints with 13 resized cells (WNS
+0.508 ns on the first route) and 665 hold endpoints with 645 delay cells
(+0.7% area). After the reroute the same filter path was again the worst,
at +0.342 ns, so the route again took 0.17 ns from it.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, --record)
     - First build
     - ECO margins raised
     - Release 1.4
   * - setup slack, worst
     - +0.083 ns
     - +0.342 ns
     - +0.321 ns
   * - hold slack, worst (fast corner)
     - +0.072 ns
     - +0.094 ns (in_frame to frame_phase[0])
     - +0.084 ns
   * - shift setup, slow corner
     - +1.884 ns
     - +2.516 ns
     - +3.236 ns
   * - power, typical, workload run
     - 99.18 mW
     - 99.35 mW
     - 99.61 mW
   * - placed cells, utilization
     - 60,298, 57.7%
     - 60,727, 58.0%
     - 60,180, 57.8%

Not checked: whether a second repair round on the second route would keep
more of its gain, since every round routes the whole block again.
