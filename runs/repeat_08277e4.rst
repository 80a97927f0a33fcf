Two builds of the release commit 08277e4
========================================

The first build is the clean clone of run signoff_08277e4: commit 08277e4
from an empty build folder with an empty HOME, started at 00:15 and at the
hand-off views at 02:25 (2 h 10 min, beside other runs). The second is the
clone of run repeat_9be778f, built from an empty folder at commit 9be778f
and then moved to 08277e4, where make reran the ECO stage and everything
after it, because only flow/eco.tcl differs between the two commits among the
inputs of any stage. Its results are the ones that run release_08277e4
judged. ``scripts/compare_builds.py`` compared the two::

    comparing relD-build with relB-build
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
    equal    flow/12_eco.odb                          04d04f5170df
    equal    flow/final.odb                           04d04f5170df
    equal    flow/12_eco_slow.spef                    same text but its date lines
    equal    flow/12_eco_fast.spef                    same text but its date lines
    equal    flow/final.def                           7a79fe6f9df2
    equal    flow/final.gds                           same layout, header dates differ
    equal    handoff/channelizer.v                    4d984259054a
    equal    handoff/channelizer.lef                  57c47b74f2d6
    equal    handoff/channelizer_slow.spef            same text but its date lines
    equal    handoff/channelizer_fast.spef            same text but its date lines
    equal    handoff/channelizer_slow.lib             fc37dc22c69a
    equal    handoff/channelizer_fast.lib             6a728aaa416c
    equal    handoff/channelizer_func_slow.sdc        a96229a4e158
    equal    handoff/channelizer_func_fast.sdc        fbcc99b42318
    equal    handoff/channelizer_shift_slow.sdc       ab099d8fc033
    equal    handoff/channelizer_shift_fast.sdc       91bc818c71aa
    equal    handoff/channelizer_capture_slow.sdc     926588ccfdfb
    equal    handoff/channelizer_capture_fast.sdc     db72dff10206
    equal    handoff/channelizer_spares.txt           d4f10d394965
    equal    handoff/channelizer.gds                  same layout, header dates differ
    33 of 33 equal

Every stage database, the GDS and every view, the capture SDCs and the list of
spare cells among them, is equal. The SPEF files differ only in their date
lines and the GDS files only in their header dates, which the script skips.
The global-route database, which differed between the two builds of c34804c,
is equal here as it was in run repeat_9be778f, where both builds started from
empty folders at the same commit.

So the results that the working-area runs judged are those of an empty-build
``make signoff`` of the release commit, file for file.
