Sign-off of release 1.2, commit 08277e4, from an empty build
============================================================

We cloned the repository into a fresh folder outside the working area,
checked out commit 08277e4, linked an empty build folder and ran, with an
empty HOME::

    make signoff

The flow took 2 h 10 min from synthesis to the hand-off views (00:15 to
02:25), beside other runs. Before the flow reached its sign-off step, the
clone was moved to commit 351e484, which adds to 08277e4 only documents, run
records and the runs/signoff.csv that run release_08277e4 renewed. No stage
reads any of these files, so make rebuilt nothing, and the record check then
compared this run with the release's record instead of that of c34804c (run
signoff_9be778f shows what the old record gives). Sign-off took 21 minutes::

    SIGNOFF PASS channelizer: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Lock is not applicable outside the working area, and the results were judged
there with lock (run release_08277e4). Every figure of this run's report
equals that of the release run, 106 figures, except the time the RTL
simulation took. The two builds are equal file for file (run
repeat_08277e4).

The project's own checks then ran on the same database, and all passed. The
whole ``make signoff`` took 2 h 42 min and exited without error::

    SCAN FLUSH PASS: 8 chains, 6580 flip-flops, every pattern out after exactly its chain's length
    FANOUT PASS: 421 copies, worst u_polyphase_filter.frame_phase_coefficient\[23\]$_DFF_PN0_ with 13 loads (limit 16)
    CLOCKS PASS: port-register skew at most 0.322 ns (clk_sample slow), insertion at most 2.196 ns, utilization 59.2%
    LATENCY PASS: 50 cycles in fullscale and slip (bound 88)
    RESET XCHECK PASS: no unknown control output in the 400 cycles after reset

Not run here: the kit's extra DRC rules and density (run drc_extra_08277e4)
and the read-back of the views (run views_08277e4), both on the equal
results of the second build.
