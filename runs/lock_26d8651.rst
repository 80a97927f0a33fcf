Locked limits with the outline goal, on the results of 26d8651
==============================================================

The specification's limits now carry a goal on ``die_area_um2``: at most
2,675,000 um2, the frozen outline of 2004.00 x 1334.34 um. The locked copy
was updated in ``signoff/channelizer.limits.toml`` and judged on the results
of the 26d8651 run (``runs/signoff_26d8651.rst``), in the working area where
the lock's reference lies::

    signoff run signoff/channelizer.toml --only lock,bench,placement,goals --out build/signoff/lockgoals

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        15 of 15 items passed, 16 s
    PASS  placement    3 of 3 items passed, 23 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: bench_bus_cycles=2 bench_cycles_per_frame=32 bench_latency_cycles=50 die_area_um2=2.674e+06 ...
    SIGNOFF PARTIAL channelizer (not signed off): 4 passed; not run: ...

The goals need the bench's figures as well as the placement's, so bench
ran with them. The die measured 2,674,017 um2 against the goal's 2,675,000.
The other checks were not run here; the whole run of those results is
``runs/signoff_26d8651.rst``.
