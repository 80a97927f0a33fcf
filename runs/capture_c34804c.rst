Scan capture timed on the c34804c layout
========================================

Before any rebuild we timed the new mode ``capture`` (constraints/capture.sdc)
on the routed database of release 1.1, with a copy of the sign-off
configuration whose files pointed at that build, running only the timing and
crossing checks. Func and shift gave the released figures. Capture failed
one check::

    PASS  crossings, parasitics, electrical, corners, constrained, clocks, exceptions, sdc
    FAIL  slack        59 of 60 items passed
    SIGNOFF FAIL channelizer (not signed off): 8 passed; failed: slack

.. list-table:: Worst slack per mode (ns), setup / hold, c34804c layout
   :header-rows: 1

   * - Mode
     - Slow
     - Typical
     - Fast
   * - func
     - +0.291 / +0.285
     - +1.059 / +0.162
     - +1.449 / +0.033
   * - shift
     - +3.381 / +0.285
     - +4.968 / +0.169
     - +5.839 / +0.033
   * - capture
     - +5.636 / +0.087
     - +6.336 / +0.019
     - +6.717 / -0.016

The miss is removal, not data hold, which in capture equals func. In capture
test_mode passes rst_sample_n straight to the reset pins, and the port has
the ordinary 0 ns minimum input delay. The two flip-flops of u_sample_reset
lie next to the pin behind one sg13g2_buf_1, so the reset arrived at 0.952
ns while their clock leaf arrived at 0.993 ns, with a removal time of 0.076
ns::

    rst_sample_n -> u_sample_reset.stage_last$_DFF_PN0_/RESET_B    -0.016 ns (fast)
    rst_sample_n -> u_sample_reset.stage_first$_DFF_PN0_/RESET_B   -0.016 ns (fast)
    u_fabric_reset stage_first and stage_last                      +0.029 ns (fast)

Capture setup is bound by the 7.35 ns limit on the FIFO words
(g_entry[0].word[101] to remap_payload[101]), which capture keeps.

The flow never saw these paths, because its SDC sources the functional
crossing constraints, which cut hold from the reset ports. Fix: the flow SDC
now undoes that cut and gives each reset port a 0 ns input delay against its
own clock, so that the tree and ECO stages repair removal from the ports
like any other hold check. Sign-off's func and shift files are unchanged.

The capture SDC views written from this database read back in plain OpenSTA
with sign-off's slacks (slow +5.636 / +0.087, fast +6.717 / -0.016).
