Working-area and release runs of the 08277e4 results
====================================================

The results of commit 08277e4 were judged in the working area, where the
locked limits' reference lies, with the build folder of the second clone of
run repeat_08277e4 linked in as build/. That build had made the stages up to
detailed routing at commit 9be778f, whose flow is the same up to there, and
the ECO stage and everything after it at 08277e4 (see that record). Two whole
runs followed one another::

    signoff run signoff/channelizer.toml --record --out build/signoff/work-record
    signoff run signoff/channelizer.toml --release --out build/signoff/work-release

The first renewed runs/signoff.csv, which the release run and every later
run hold the results to::

    SIGNOFF PASS channelizer: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
            record: 17 figures were written to runs/signoff.csv, not compared

    SIGNOFF PASS channelizer: 30 passed; not applicable: frozen, rebuilt, levels, faults

The first took 23 minutes, beside a run of the extra DRC rules and the flow
of the other clone; the release run took 26 minutes. Lock and goals passed in
both::

    lock    0 of 1 locked files are missing or changed
            0 locked limits files of this name are not included
    goals   32 (at most 32), 50 (at most 88), 0 (at most 0), 2 (at least 2), 2 (at most 2),
            2.674e+06 (at most 2.675e+06)

The release run's report is marked ``"release": true`` and lists nothing as
not run. It judged the same 34 checks as the ordinary run with the same
results, except record, which it compared with the renewed file (19 of 19
items within 2%). Its DRC note differs only in the reason for leaving out the
kit's extra rules ("this is a release of over 10,000 cells"). Density is not
checked by either, and both were run once outside these runs (run
drc_extra_08277e4).

The project's own checks ran on the same build (``make checks`` in that
clone), and all passed::

    SCAN FLUSH PASS: 8 chains, 6580 flip-flops, every pattern out after exactly its chain's length
    FANOUT PASS: 421 copies, worst u_polyphase_filter.frame_phase_coefficient\[23\]$_DFF_PN0_ with 13 loads (limit 16)
    CLOCKS PASS: port-register skew at most 0.322 ns (clk_sample slow), insertion at most 2.196 ns, utilization 59.2%
    LATENCY PASS: 50 cycles in fullscale and slip (bound 88)
    RESET XCHECK PASS: no unknown control output in the 400 cycles after reset

.. list-table:: Main figures, run release_08277e4
   :header-rows: 1

   * - Figure
     - Value
   * - setup, worst of all modes and corners
     - +0.325 ns (func, slow)
   * - setup, capture, slow
     - +5.680 ns
   * - setup, clk_fabric, slow
     - +2.165 ns
   * - hold, fast, every mode
     - +0.096 ns
   * - placed cells, utilization
     - 59,225 (1,152 spares), 59.2%
   * - power, static drop
     - 119.2 mW, 0.26%
   * - clock slew at typical, port-register skew in func
     - 77.7 ps, 171 ps

Hold before and after
---------------------

The five worst hold endpoints at the fast corner in mode func, read in
OpenSTA from each release's final database and fast-corner SPEF with the
sign-off SDC (the session that gave sign-off's slacks exactly on both):

.. list-table:: Release 1.1 (c34804c)
   :header-rows: 1

   * - Endpoint
     - Slack (ns)
   * - u_tap_history.read_data[35]$_DFF_P_/SCD, from scan_in[5]
     - +0.033
   * - u_fragment_queue.u_even_sram.u_macro/B_ADDR[1]
     - +0.08
   * - u_passthrough_bus.stage_one[125]$_DFF_PN0_/D
     - +0.09
   * - u_passthrough_bus.stage_one[118]$_DFF_PN0_/D
     - +0.09
   * - u_remap_crossing.g_entry[0].word[43]$_DFF_P_/SCD
     - +0.10

.. list-table:: Release 1.2 (08277e4)
   :header-rows: 1

   * - Endpoint
     - Slack (ns)
   * - u_passthrough_bus.stage_one[34]$_DFF_PN0_/D, from bus_in[34]
     - +0.096
   * - u_remap_crossing.g_entry[5].word[34]$_DFF_P_/SCD
     - +0.10
   * - u_fragment_queue.g_tag_row[13].row[8]$_DFFE_PP_/SCD
     - +0.10
   * - u_remap_crossing.g_entry[5].word[98]$_DFF_P_/SCD
     - +0.10
   * - u_remap_crossing.g_entry[5].word[100]$_DFF_P_/SCD
     - +0.10

The head of chain 5, u_tap_history.read_data[35], is now at +0.21 ns with its
delay cell. The worst endpoints all sit at the ECO's 0.10 ns margin, moved
by at most 4 ps by the complete reroute after it. The other figures of these
two tables were read to two decimals only.
