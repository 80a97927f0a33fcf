DRC with the kit's extra rules and density, commit c34804c
==========================================================

As for 4477ac4 (``runs/drc_extra_4477ac4.rst``), we ran sign-off's DRC check
once with a copy of the configuration that turns on the extra rules and
density and gives the decks more time. It read the GDS of the second build
of c34804c, which equals the release run's GDS as a layout
(``runs/repeat_c34804c.rst``)::

    sed -e 's/^extra_rules = false/extra_rules = true\ndensity = true/' \
        -e 's/^patience = 4/patience = 12/' \
        signoff/channelizer.toml > build/variants/channelizer.toml
    signoff run build/variants/channelizer.toml --only drc --out build/signoff/drc-extra

::

    start 2026-12-21 17:23:55
    end   2026-12-21 18:30:41
    wall  4002 s for the DRC check

It ran 862 KLayout rules, the main and the extra ones, and the density deck.
The main and the extra rules gave no marker (every rule database but the
density one is empty), so the clean result holds for the release GDS.
Every failure is a density rule, the same ones as before::

    FAIL  drc          3 of 15 items passed, 4002 s
          fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
          fail rule/M1Fil.h: 2 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
          fail rule/M2.j, M3.j, M4.j, M5.j: 1 each (global density, at least 35%)
          fail rule/M2Fil.h, M3Fil.h, M4Fil.h, M5Fil.h: 15 each (800 x 800 um windows, at least 25%)
          fail rule/TM1.c, TM2.c: 1 each (global density, at least 25%)

The run shared the machine with the sign-off of the first build, the two
runs in the working area and two trials of the global-route stage.

Density
-------

The density deck ran in 1,048 s. Every metal layer is under its minimum,
because the flow inserts no metal fill. Fill is left to the chip, for the
reasons in "Uplink channelizer specification", section "Metal fill and
density". The figures are global densities over the die:

.. list-table::
   :header-rows: 1

   * - Layer
     - c34804c
     - 4477ac4
     - Limits
   * - Activ
     - 35.25%
     - 35.26%
     - 35 to 55%
   * - GatPoly
     - 23.09%
     - 23.09%
     - at least 15%
   * - Metal1
     - 27.42%
     - 27.42%
     - 35 to 60%
   * - Metal2
     - 14.42%
     - 14.42%
     - 35 to 60%
   * - Metal3
     - 17.91%
     - 17.93%
     - 35 to 60%
   * - Metal4
     - 12.17%
     - 12.16%
     - 35 to 60%
   * - Metal5
     - 13.30%
     - 13.22%
     - 35 to 60%
   * - TopMetal1
     - 10.38%
     - 10.38%
     - 25 to 70%
   * - TopMetal2
     - 0.00%
     - 0.00%
     - 25 to 70%
