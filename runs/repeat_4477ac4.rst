Two builds of commit 4477ac4 from empty folders
===============================================

We built commit 4477ac4 twice, side by side, each in a fresh clone with an
empty build folder and the pinned thread counts (4 for synthesis to detailed
placement, 8 from scan stitching on). The first clone ran
``make signoff SIGNOFF_ARGS=--record`` (``runs/signoff_4477ac4.rst``), the
second ``make handoff``. We then compared every stage's database, the GDS
and the hand-off views with ``scripts/compare_builds.py``, which takes
SHA-256 of each file, compares GDS files that differ in their bytes with
KLayout's LayoutDiff, and compares text views without their date lines::

    $PYTHON_EXE scripts/compare_builds.py FIRST/build SECOND/build

    equal    flow/1_synth.v                           cfba3393f9a0
    equal    flow/01_floorplan.odb                    e78d4165f633
    equal    flow/02_scan_replace.odb                 256d4605acc4
    equal    flow/03_power_grid.odb                   4f99021e0a70
    equal    flow/04_clock_gates.odb                  4f99021e0a70
    equal    flow/05_global_place.odb                 d3ef08b2dacd
    equal    flow/06_detail_place.odb                 b769ebb1f4f1
    equal    flow/07_scan_chains.odb                  2fedacc27195
    equal    flow/08_clock_tree.odb                   32cd6a70e36f
    equal    flow/09_global_route.odb                 c8c9fe9d4c5a
    equal    flow/10_detail_route_first_pass.odb      682a7d99961d
    equal    flow/10_detail_route.odb                 b18b0c83f75c
    equal    flow/11_eco.odb                          abc013408ad6
    equal    flow/final.odb                           abc013408ad6
    equal    flow/11_eco_slow.spef                    same text but its date lines
    equal    flow/11_eco_fast.spef                    same text but its date lines
    equal    flow/final.def                           aa0939126165
    equal    flow/final.gds                           same layout, header dates differ
    equal    handoff/channelizer.v                    ecff9253ec2e
    equal    handoff/channelizer.lef                  57c47b74f2d6
    equal    handoff/channelizer_slow.spef            same text but its date lines
    equal    handoff/channelizer_fast.spef            same text but its date lines
    equal    handoff/channelizer_slow.lib             99036c3aa370
    equal    handoff/channelizer_fast.lib             4b8e93c2f20e
    equal    handoff/channelizer_func.sdc             2206b927c20b
    equal    handoff/channelizer_shift.sdc            5da780e6b8a6
    equal    handoff/channelizer.gds                  same layout, header dates differ
    27 of 27 equal

The two builds ran side by side and took 2 h 16 min each to the views.
Nothing had to be fixed: the one unordered iteration that we knew of, in scan
stitching, was fixed in 26d8651 (``runs/repeat_127dc32.rst``).

The script was seen to fail once: against a copy of the second build with
one rectangle added to the GDS and one line of the func SDC changed, it
reported both and exited with 1::

    differs  handoff/channelizer_func.sdc             first difference at line 100
    differs  handoff/channelizer.gds                  layouts differ
    25 of 27 equal

Detailed route, the stage that the record of 127dc32 had left unchecked,
gave the same database in both builds, after its first pass and after the
antenna rounds. The same held for the earlier pair of builds of 26d8651,
whose second clone we had stopped after global route: routed again from the
same global-route database at 8 threads, it gave the clean checkout's
``10_detail_route.odb`` byte for byte (e6ce477d42b9, first pass
e7c16c941d48).

The GDS differs in its bytes between any two builds, because KLayout writes
the time of writing into the library and structure headers. LayoutDiff reads
both files and compares every cell, shape, text and instance. SPEF, Liberty
and SDC views hold a date line too, which the script leaves out and reports.

What was not compared: the sign-off's own outputs (its extraction and
reports), which only the first build ran, and builds at another thread
count. A second ``make signoff`` was not run.
