Release 1.3 in the working area, commit 78efbe1
===============================================

These runs judged the build of the working area, made from empty in this
session (``make handoff`` 12:05 to 12:53, then ``make eco1-handoff
eco1-synth``), whose stage inputs are those of commit 78efbe1: the 1.2
database and ECO 1 on it. The checkout stood at 78efbe1 with only the clock
check's fix of commit 45684d1 on top, which no stage or sign-off input reads.
The lock is present here, so the lock check is compared.

.. list-table::
   :header-rows: 1

   * - Run
     - Start, end
     - Verdict
   * - ``make signoff-eco1 SIGNOFF_ARGS=--record`` (sign-off and own checks)
     - 14:24, 14:40
     - SIGNOFF PASS channelizer-eco1, 31 checks, record written (rows
       unchanged); its own clock check failed to write its SPEF, see below
   * - ``signoff run signoff/channelizer.toml --record``
     - 14:25, 14:37
     - SIGNOFF PASS channelizer, 29 checks; runs/signoff.csv unchanged
   * - ``signoff run signoff/channelizer.toml --release``
     - 15:18, 15:35
     - SIGNOFF PASS channelizer, 30 checks, lock 2 of 2, record 19 of 19
   * - ``signoff run signoff/channelizer_eco1.toml --release``, first try
     - 15:18, 15:28
     - killed by the kernel's out-of-memory killer (exit 137, a python3 of
       6.4 GB), with the clean clone's two sign-off runs, this area's other
       release run, the extra DRC run and the views' read-back beside it;
       no verdict
   * - ``signoff run signoff/channelizer_eco1.toml --release``, again alone
     - 16:15, 16:25
     - SIGNOFF PASS channelizer-eco1, 32 checks, lock 1 of 1, frozen 14 of
       14, goals 11 of 11, faults 3 of 3, record 19 of 19
   * - ``make eco1-checks`` (after the fix of 45684d1)
     - 15:16, 15:30
     - own checks on the ECO database pass

Both release reports are marked ``"release": true``. The --record runs wrote
the same 34 rows into runs/signoff.csv that it already held (git diff
empty)::

    SIGNOFF PASS channelizer: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS channelizer-eco1: 32 passed; not applicable: rebuilt, levels

    SCAN FLUSH PASS: 8 chains, 6581 flip-flops, every pattern out after exactly its chain's length
    FANOUT PASS: 421 copies, worst u_polyphase_filter.frame_phase_coefficient\[23\]$_DFF_PN0_ with 13 loads (limit 16)
    CLOCKS PASS: port-register skew at most 0.322 ns (clk_sample slow), insertion at most 2.196 ns, utilization 59.2%
    LATENCY PASS: 50 cycles in fullscale and slip (bound 88)
    RESET XCHECK PASS: no unknown control output in the 400 cycles after reset

The own clock check on the ECO database first stopped in the --record run::

    [INFO RCX-0137] Can't open file "/work/main/build/flow/../checks/check_clocks.spef" to write spef.
    Error: check_clocks.tcl, 70 cannot read file /work/main/build/flow/../checks/check_clocks.spef.

scripts/check_clocks.tcl wrote its extracted SPEF under the base flow's
folder, whatever database it judged; in ``make signoff`` the base's checks
make that folder first, so the clean clone's run (signoff_1_3) passed, but
``make eco1-checks`` alone failed. Commit 45684d1 writes it into the checks
folder of the judged database; the ECO database's checks then passed as
above. The ECO stage's report gives the write_open figures::

    ECO1 func  into spare_c01_r03_flop/RESET_B    max  slow   4.942 ns  u_sample_reset.stage_last$_DFF_PN0_/Q -> spare_c01_r03_flop/RESET_B
    ECO1 func  assertion to u_remap_crossing.fifo_ready$_DFF_PN0_/D              arrival  5.585 ns, slack   1.405 ns
    ECO1: routed on Metal2 to Metal3, 0 violations
    ECO1: 0 antenna violations

Figures of ECO 1
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3 (ECO 1)
   * - setup, worst of all modes and corners
     - +0.325 ns (func, slow)
     - +0.325 ns (func, slow)
   * - setup, clk_fabric, slow
     - +2.165 ns
     - +2.165 ns
   * - setup, capture, slow
     - +5.680 ns
     - +5.680 ns
   * - hold, fast, every mode
     - +0.096 ns
     - +0.096 ns
   * - write_open reset pin, 7.35 ns bound from u_sample_reset.stage_last
     - n/a
     - +4.942 ns (path delay group, func, slow)
   * - cells added, removed, resized, moved; nets rerouted
     - n/a
     - 0, 0, 0, 0; 16
   * - registers, chains
     - 6,580; 570 on chain 7
     - 6,581; 571 on chain 7
   * - power, static drop
     - 119.2 mW, 0.26%
     - 119.2 mW (119.195), 0.26%
   * - clock slew at typical, port-register skew in func and capture
     - 77.7 ps, 171 ps, 243 ps
     - 77.7 ps, 171 ps, 243 ps
   * - timed endpoints, exceptions
     - 49,594, 14
     - 49,603, 16
   * - coverage, mutants (patched RTL)
     - 99.76%, 98.96%; 28 of 30, 20 of 20
     - 99.77%, 98.97%; 29 of 30, 20 of 20

The two added exceptions are eco/eco1.sdc's bound and hold cut on
write_open's reset pin. Equivalence compared the ECO netlist with the patched
RTL's netlist and proved write_open, a spare flip-flop in the layout, against
the RTL's register by its output net. The crossings check took the new entry
on the reason alone, as it prints::

    note: listed with a reason, and not verified: other/u_sample_reset.stage_last*, other/rst_sample_n

The faults of the new logic each failed the testbench (faults, 3 of 3).

Views and masks
---------------

``make eco1-handoff`` wrote the fourteen views from the ECO database, and its
LEF equals that of release 1.2 (cmp). ``make views-readback`` on them, with
the report of the ECO's --record run, passed in all three modes (VIEWS PASS): the netlist and
SPEF in plain OpenSTA gave sign-off's setup and hold slacks exactly, in
func, shift and capture at both corners, and the Liberty models agreed with
flat timing. ``make eco1-xor`` gave the changed masks:

::

    Layer      Output       Differences (hierarchical/flat count)
    8/0        8/0          8      / 8
    10/0       10/0         412    / 412
    19/0       19/0         26     / 26
    29/0       29/0         94     / 94
    30/0       30/0         197    / 197

Every other layer, the front end, Via3 to TopMetal2 and the pin and label
layers, has no differing shape. doc/images/eco1_xor.png draws the shapes
over the ECO's GDS (eco/xor_image.py, ``make eco1-xor-image``); they lie in a
box of 143 by 138 um round the island.

DRC with the kit's extra rules
------------------------------

As for release 1.2 (run drc_extra_08277e4), sign-off's DRC check ran once
with a copy of the ECO's configuration that turns on the extra rules and
density and gives the decks more time, on the ECO 1 GDS (15:23 to 15:57)::

    sed -e 's/^extra_rules = false/extra_rules = true\ndensity = true/' \
        -e 's/^patience = 4/patience = 12/' \
        signoff/channelizer_eco1.toml > build/variants/channelizer_eco1.toml
    signoff run build/variants/channelizer_eco1.toml --only drc --out build/signoff/eco1-drc-extra

::

    FAIL  drc          3 of 15 items passed, 2057 s

The main and extra rules give no marker, the stub of the cut clock branch and
the new wires included. Every failure is a density rule, the same twelve as
on the 1.2 GDS (M1.j, M1Fil.h, M2.j to M5.j, M2Fil.h to M5Fil.h, TM1.c and
TM2.c), since the block carries no metal fill.

The clean clone's build
-----------------------

``scripts/compare_builds.py`` gave 33 of 33 files of the 1.2 build equal to
the clean clone's (run signoff_1_3). For ECO 1, eco1.def, final.def and the
views compared equal by cmp, except the SPEF date lines, and strmcmp found
the two ECO GDS files equal (exit 0).

The scan chain script
---------------------

scripts/scan_chains.tcl counts a spare flip-flop as used once its D is
off the tie cells, and fails if a used one is on no chain. On a copy of the
ECO database with write_open taken off chain 7 (its SCD back on a tie net and
write_pointer[2] fed from fifo_ready again) it failed as it should, in a working-area run before the release commit, not repeated in this session::

    chain 7 length 570 inverted 0
    scan flip-flops 6581, in chains 6580, unused spare flip-flops 63
    Error: scan_chains.tcl, 122 scan chains: 0 broken, 1 scan flip-flops outside every chain

Not run here
------------

The ECO's GDS was not compared with the kit's antenna deck in its stricter
form. The extra-rule DRC ran once, outside ``make signoff``.
