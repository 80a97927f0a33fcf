Release run and working-area run of the c34804c results
=======================================================

The results of the clean-checkout run of c34804c (``runs/signoff_c34804c.rst``)
were copied into the working area, where the locked limits' reference lies,
together with the renewed ``runs/signoff.csv`` that the run wrote. Two whole
runs then judged them side by side, the ordinary one and the release::

    signoff run signoff/channelizer.toml --out build/signoff/channelizer
    signoff run signoff/channelizer.toml --release --out build/signoff/release

Both ended the same way, in 23 minutes each::

    SIGNOFF PASS channelizer: 30 passed; not applicable: frozen, rebuilt, levels, faults

Lock, goals and record, which the clean checkout could not judge, passed in
both::

    lock    0 of 1 locked files are missing or changed
            0 locked limits files of this name are not included
    goals   32 (at most 32), 50 (at most 88), 0 (at most 0), 2 (at least 2), 2 (at most 2),
            2.674e+06 (at most 2.675e+06)
    record  0 figures are not in runs/signoff.csv, 0 recorded figures were not measured,
            every figure within 2% of the record

What the release judged beyond the ordinary run
-----------------------------------------------

We compared the two report.json files check by check and item by item. The
release run judged the same 34 checks with the same items and the same
results, marked its report as a release (``"release": true``), and listed
nothing as not run. Nothing was pending, so nothing was open for it. The
only other difference is the reason that its DRC note gives for leaving out
the kit's extra rules::

    ordinary  note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    release   note: the kit's extra rules were not run: this is a release of over 10,000 cells

So the release leaves out the extra rules, as the ordinary run does, and
density is not checked in either (``decks.density`` is not set, since the
block carries no fill). We ran both on this GDS once, outside these runs
(``runs/drc_extra_c34804c.rst``).
