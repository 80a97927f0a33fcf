Two builds of commit c34804c from empty folders
===============================================

We built commit c34804c twice, side by side, each in a fresh clone with an
empty build folder and the pinned thread counts (4 for synthesis to detailed
placement, 8 from scan stitching on). The first clone ran
``make signoff SIGNOFF_ARGS=--record`` (``runs/signoff_c34804c.rst``), the
second ``make handoff``, which took 2 h 2 min. ``scripts/compare_builds.py``
then compared every stage's database, the GDS and the hand-off views, now
with four SDC views in place of two::

    $PYTHON_EXE scripts/compare_builds.py FIRST/build SECOND/build

    equal    flow/1_synth.v                           cfba3393f9a0
    equal    flow/01_floorplan.odb                    e78d4165f633
    equal    flow/02_scan_replace.odb                 256d4605acc4
    equal    flow/03_power_grid.odb                   4f99021e0a70
    equal    flow/04_clock_gates.odb                  4f99021e0a70
    equal    flow/05_global_place.odb                 d3ef08b2dacd
    equal    flow/06_detail_place.odb                 303dc2e345bf
    equal    flow/07_scan_chains.odb                  5d8dbdf758fe
    equal    flow/08_clock_tree.odb                   0976684ff586
    differs  flow/09_global_route.odb                 ef3193bc6b09 / 6beb7b17144c
    equal    flow/10_detail_route_first_pass.odb      f6bf670c3657
    equal    flow/10_detail_route.odb                 e1443c3490d1
    equal    flow/11_eco.odb                          6e590b6fad4b
    equal    flow/final.odb                           6e590b6fad4b
    equal    flow/11_eco_slow.spef                    same text but its date lines
    equal    flow/11_eco_fast.spef                    same text but its date lines
    equal    flow/final.def                           c487cc6eb8a4
    equal    flow/final.gds                           same layout, header dates differ
    equal    handoff/channelizer.v                    8d8cbfa2c88a
    equal    handoff/channelizer.lef                  57c47b74f2d6
    equal    handoff/channelizer_slow.spef            same text but its date lines
    equal    handoff/channelizer_fast.spef            same text but its date lines
    equal    handoff/channelizer_slow.lib             556f150959ea
    equal    handoff/channelizer_fast.lib             a4e21b97fb96
    equal    handoff/channelizer_func_slow.sdc        c8c403970984
    equal    handoff/channelizer_func_fast.sdc        d39d081340f2
    equal    handoff/channelizer_shift_slow.sdc       3d3ab6ef1367
    equal    handoff/channelizer_shift_fast.sdc       0f8a0ad024f0
    equal    handoff/channelizer.gds                  same layout, header dates differ
    28 of 29 equal

The first five stages equal those of 4477ac4, as they should, since nothing
before detailed placement changed.

Global route
------------

The two global-route databases differ in 372 bytes, while their logs are
equal but for the run times, and the DEF and the routing guides that we wrote
from each are equal byte for byte. We listed every instance's pin-access
index from both databases: the only difference is in 12 of the antenna
diodes that the stage's repair_antennas inserts (ANTENNA_7 to ANTENNA_12),
whose index is 0 in one build and 1 in the other. The router computes the
pin access of new cells on several threads and numbers the access patterns
in the order the threads finish, so the numbering is not repeatable. It
changes nothing that the later stages read: detailed routing computes pin
access again from the start, and its first pass, its result after the
antenna rounds, the ECO and everything after were equal. In the builds of
4477ac4 the same stage had been equal.

The fix that we tried is one thread for repair_antennas in the stage, with
the pinned count restored after it. We ran the stage four times from the
first build's clock-tree database at 4 threads, twice as committed and twice
with the fix:

.. list-table::
   :header-rows: 1

   * - Stage script
     - Result of the two runs
   * - as in c34804c
     - differ, first at byte 8990408, as between the two builds
   * - one thread for repair_antennas
     - equal, and equal to the first run as committed

So the fix takes one of the orders that the threads already produced and
makes it the only one. It is not in c34804c, because any change to the
stage's script would make that commit's build differ from the released one,
and a build with it has not been run. The same call in the antenna rounds of
detailed routing and of the ECO was not changed; their databases were equal
in both pairs of builds.

What was not compared: the sign-off's own outputs, which only the first build
ran, and builds at another thread count. A second ``make signoff`` was not
run.
