DRC with the kit's extra rules and density, commit 08277e4
==========================================================

As for the earlier releases, we ran sign-off's DRC check once with a copy of
the configuration that turns on the extra rules and density and gives the
decks more time. It read the GDS of the release's results, the one that run
release_08277e4 judged::

    sed -e 's/^extra_rules = false/extra_rules = true\ndensity = true/' \
        -e 's/^patience = 4/patience = 12/' \
        signoff/channelizer.toml > build/variants/channelizer.toml
    signoff run build/variants/channelizer.toml --only drc --out build/signoff/drc-extra

::

    start 2026-12-22 01:06:57
    end   2026-12-22 02:19:57
    FAIL  drc          3 of 15 items passed, 4377 s

Every rule database of the main and the extra decks is empty (front, back,
wells and extra0 to extra5), so the main and extra rules give no marker on
the release GDS, 64 spare islands included. Every failure is a density rule,
the same ones as in releases 1.0 and 1.1::

    fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
    fail rule/M1Fil.h: 2 (800 x 800 um windows, at least 25%)
    fail rule/M2.j, M3.j, M4.j, M5.j: 1 each (global density, at least 35%)
    fail rule/M2Fil.h, M3Fil.h, M4Fil.h, M5Fil.h: 15 each (800 x 800 um windows, at least 25%)
    fail rule/TM1.c, TM2.c: 1 each (global density, at least 25%)

The block carries no metal fill, and fill is left to the chip, for the
reasons in "Uplink channelizer specification", section "Metal fill and
density". The densities are in "Channelizer integration notes", section
"Metal fill and density". The run shared the machine with the two
working-area sign-off runs and the flow of another clone.
