DRC with the kit's extra rules and density, commit 4477ac4
==========================================================

Neither the whole runs nor a release run of a block over 10,000 cells run the
kit's extra DRC rules, and the configuration does not ask for density, since
the block carries no fill. We ran both once on the GDS of the release run
(``runs/signoff_4477ac4.rst``), with sign-off's own DRC check and a copy of
the configuration that turns them on and gives the decks more time::

    sed -e 's/^extra_rules = false/extra_rules = true\ndensity = true/' \
        -e 's/^patience = 4/patience = 12/' \
        signoff/channelizer.toml > build/variants/channelizer.toml
    signoff run build/variants/channelizer.toml --only drc --out build/signoff/drc-extra

::

    start 2026-12-21 13:09:55
    end   2026-12-21 14:32:50
    wall  4968 s for the DRC check

It ran 862 KLayout rules, the main and the extra ones, and the density deck.
The main and the extra rules gave no marker, so the clean result of 127dc32
(``runs/drc_extra_127dc32.rst``) holds for this GDS as well. Every failure is
a density rule::

    FAIL  drc          3 of 15 items passed, 4968 s
          fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
          fail rule/M1Fil.h: 2 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
          fail rule/M2.j, M3.j, M4.j, M5.j: 1 each (global density, at least 35%)
          fail rule/M2Fil.h, M3Fil.h, M4Fil.h, M5Fil.h: 15 each (800 x 800 um windows, at least 25%)
          fail rule/TM1.c, TM2.c: 1 each (global density, at least 25%)

The run shared the machine with the sign-off of the release run, the second
build's views and the two runs in the working area, so its time is long.

Density
-------

The density deck ran in 1,280 s. Every metal layer is under its minimum,
because the flow inserts no metal fill. Fill is left to the chip, for the
reasons in "Uplink channelizer specification", section "Metal fill and
density". The figures are global densities over the die:

.. list-table::
   :header-rows: 1

   * - Layer
     - 4477ac4
     - 127dc32
     - Limits
   * - Activ
     - 35.26%
     - 35.25%
     - 35 to 55%
   * - GatPoly
     - 23.09%
     - 23.08%
     - at least 15%
   * - Metal1
     - 27.42%
     - 27.42%
     - 35 to 60%
   * - Metal2
     - 14.42%
     - 14.40%
     - 35 to 60%
   * - Metal3
     - 17.93%
     - 17.83%
     - 35 to 60%
   * - Metal4
     - 12.16%
     - 12.18%
     - 35 to 60%
   * - Metal5
     - 13.22%
     - 13.34%
     - 35 to 60%
   * - TopMetal1
     - 10.38%
     - 10.38%
     - 25 to 70%
   * - TopMetal2
     - 0.00%
     - 0.00%
     - 25 to 70%
