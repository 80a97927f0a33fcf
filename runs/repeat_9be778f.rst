Two builds of commit 9be778f from empty folders
===============================================

Commit 9be778f runs the antenna repair of the global-route stage on one
thread, which release 1.1 had tried only as a trial of that stage. We built the
commit twice, side by side, each in a fresh clone with an empty build folder,
an empty HOME and the pinned thread counts (4 for synthesis to detailed
placement, 8 from scan stitching on). The first clone ran ``make signoff``
(run signoff_9be778f), the second ``make handoff``, which took 2 h 9 min.
``scripts/compare_builds.py`` then compared every stage database, the GDS and
the hand-off views, now with the capture SDCs and the list of spare cells::

    $PYTHON_EXE scripts/compare_builds.py FIRST/build SECOND/build

    comparing relA-build with relB-build
    equal    flow/1_synth.v                           cfba3393f9a0
    equal    flow/01_floorplan.odb                    e78d4165f633
    equal    flow/02_scan_replace.odb                 256d4605acc4
    equal    flow/03_power_grid.odb                   4f99021e0a70
    equal    flow/04_clock_gates.odb                  4f99021e0a70
    equal    flow/05_spares.odb                       f45ad31589e7
    equal    flow/06_global_place.odb                 ea73eee24ba5
    equal    flow/07_detail_place.odb                 969a048bbef9
    equal    flow/08_scan_chains.odb                  66e0ffb2fd14
    equal    flow/09_clock_tree.odb                   a64b95497a3b
    equal    flow/10_global_route.odb                 0e3767fbbe8a
    equal    flow/11_detail_route_first_pass.odb      b6118b5c3a19
    equal    flow/11_detail_route.odb                 676f52b46588
    equal    flow/12_eco.odb                          f401c87e585d
    equal    flow/final.odb                           f401c87e585d
    equal    flow/12_eco_slow.spef                    same text but its date lines
    equal    flow/12_eco_fast.spef                    same text but its date lines
    equal    flow/final.def                           adfbadc88ad7
    equal    flow/final.gds                           same layout, header dates differ
    equal    handoff/channelizer.v                    0076cc554403
    equal    handoff/channelizer.lef                  57c47b74f2d6
    equal    handoff/channelizer_slow.spef            same text but its date lines
    equal    handoff/channelizer_fast.spef            same text but its date lines
    equal    handoff/channelizer_slow.lib             7f94a6a83018
    equal    handoff/channelizer_fast.lib             872fb2498110
    equal    handoff/channelizer_func_slow.sdc        9cbdaacdb1ec
    equal    handoff/channelizer_func_fast.sdc        0690b0398280
    equal    handoff/channelizer_shift_slow.sdc       cea717f387ef
    equal    handoff/channelizer_shift_fast.sdc       4d6008920740
    equal    handoff/channelizer_capture_slow.sdc     70efed58330f
    equal    handoff/channelizer_capture_fast.sdc     46658ffc715f
    equal    handoff/channelizer_spares.txt           d4f10d394965
    equal    handoff/channelizer.gds                  same layout, header dates differ
    33 of 33 equal

Every file was equal. The global-route database, which differed between the
two builds of c34804c in the pin-access numbering of 12 antenna diodes, is
now equal, and so is everything after it. The SPEF files differ only in their
date lines and the GDS files only in their header dates, which the script
skips.

Not compared: the sign-off outputs, which only the first build ran, and
builds at another thread count.
