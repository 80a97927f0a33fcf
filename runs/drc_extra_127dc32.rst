DRC with the kit's extra rules and density, commit 127dc32
==========================================================

The configuration leaves the kit's extra DRC rules and the density rules out
of every whole run (``decks.extra_rules = false``). We ran them once on the
GDS of the clean-checkout run of 127dc32 (runs/signoff_127dc32.rst), with
sign-off's own DRC check and a copy of the configuration that turns both on
and gives the decks more time:

::

    sed -e 's/^extra_rules = false/extra_rules = true\ndensity = true/' \
        -e 's/^patience = 4/patience = 12/' \
        signoff/channelizer.toml > build/variants/channelizer.toml
    signoff run build/variants/channelizer.toml --only drc --out build/signoff/drc-extra

    start 2026-12-21 05:46:42
    end 2026-12-21 06:54:44
    exit 1 wall 4082 s

It ran 862 KLayout rules and the density deck. The main and the extra rules
gave no marker. Every failure is a density rule:

::

    FAIL  drc          3 of 15 items passed, 4077 s
          fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
          fail rule/M1Fil.h: 2 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
          fail rule/M2.j, M3.j, M4.j, M5.j: 1 each (global density, at least 35%)
          fail rule/M2Fil.h, M3Fil.h, M4Fil.h, M5Fil.h: 15 each (800 x 800 um windows, at least 25%)
          fail rule/TM1.c, TM2.c: 1 each (global density, at least 25%)

The densities that the deck measured:

.. list-table::
   :header-rows: 1

   * - Layer
     - Density
     - Limits
   * - Activ
     - 35.25%
     - 35 to 55%
   * - GatPoly
     - 23.08%
     - at least 15%
   * - Metal1
     - 27.42%
     - 35 to 60%
   * - Metal2
     - 14.40%
     - 35 to 60%
   * - Metal3
     - 17.83%
     - 35 to 60%
   * - Metal4
     - 12.18%
     - 35 to 60%
   * - Metal5
     - 13.34%
     - 35 to 60%
   * - TopMetal1
     - 10.38%
     - 25 to 70%
   * - TopMetal2
     - 0.00%
     - 25 to 70%

The flow inserts filler cells but no metal fill, and the block has no
TopMetal2 at all, so every metal layer is under its minimum. Front-end
density (Activ, GatPoly) passes with the filler cells. Metal fill has not been
added to the GDS, and so these rules stay open.
