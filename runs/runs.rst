Runs
====

One row for each run of the flow that decided something. Slacks are at the
slow corner for setup and at the fast corner for hold, in ns; TNS in ns;
overflow is the global router's; DRC counts the detailed router's markers.
The record of each run is the file named in the first column.

signoff.csv is generated: sign-off writes it on a run with ``--record``
(``make signoff SIGNOFF_ARGS=--record``). Its rows of channelizer come from
run release_1_5, a working-area run with ``--record`` of the release 1.5
database. Its rows of channelizer-eco1 are those of release 1.3 (run
release_1_3); no configuration reads them now.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk_sample
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
   * - function
     - 42f69b1
     - RTL: bench (twelve runs), coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - first_placement
     - 58151de
     - detailed placement, ideal clocks
     - +0.325
     - 0
     - not run
     - not run
     - not run
     - 817,852 (at scan size, before repair)
   * - clock_tree
     - bbd3008
     - global route, estimated parasitics
     - -0.036
     - -0.05
     - +0.05
     - 0
     - not run
     - 956,727
   * - route
     - 7a6a56a
     - detailed route, extracted parasitics
     - -0.081
     - -0.08
     - -0.072
     - 0
     - 0
     - 956,776
   * - route, sign-off
     - 06d6e31
     - GDS, sign-off layout and timing
     - -0.081
     - -0.08
     - -0.072
     - 0
     - 0
     - 956,777
   * - final_checks
     - 06d6e31
     - function, logic and own checks on the final database
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - eco_trial
     - ecc8548 (stage), on the database of 06d6e31
     - ECO with the whole block routed again, flow's extraction
     - +0.082
     - 0
     - -0.00 (flow constraints)
     - n/a
     - 0
     - 957,368
   * - signoff_ecc8548
     - ecc8548
     - make signoff from a clean checkout: GDS, whole sign-off, own checks
     - -0.067 (port path)
     - -0.07
     - +0.048
     - 0
     - 0
     - 959,284
   * - signoff_b598959
     - b598959
     - make signoff, rerun from the ECO stage: GDS, whole sign-off, own checks
     - +0.228
     - 0
     - +0.048
     - 0
     - 0
     - 959,328
   * - signoff_3b8f141
     - 3b8f141
     - make signoff, rerun from the ECO stage: SIGNOFF PASS; own checks cut off by a machine stop
     - +0.094
     - 0
     - +0.043
     - 0
     - 0
     - 959,328
   * - signoff_127dc32
     - 127dc32
     - make signoff from a clean checkout: SIGNOFF PASS, own checks pass
     - +0.189
     - 0
     - +0.047
     - 0
     - 0
     - 959,741
   * - signoff_127dc32 (working area)
     - 1a823b2
     - signoff run on the same results, lock and record compared: SIGNOFF PASS, 30 checks
     - +0.189
     - 0
     - +0.047
     - 0
     - 0
     - 959,741
   * - drc_extra_127dc32
     - 127dc32
     - DRC alone with the extra rules and density: extra rules pass, density fails (no metal fill)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 959,741
   * - repeat_127dc32
     - 127dc32, 26d8651
     - second build from empty to global route: scan stitching was not repeatable, fixed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - signoff_26d8651
     - 26d8651
     - make signoff from scan stitching on: SIGNOFF PASS, own checks pass
     - +0.279
     - 0
     - +0.047
     - 0
     - 0
     - 959,707
   * - signoff_26d8651 (working area)
     - 518a025
     - signoff run on the same results, lock and record compared: SIGNOFF PASS, 30 checks
     - +0.279
     - 0
     - +0.047
     - 0
     - 0
     - 959,707
   * - lock_26d8651
     - 26d8651
     - locked limits with the die-area goal: lock, bench, placement and goals pass on the 26d8651 results
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 959,707
   * - views_26d8651
     - 26d8651
     - hand-off views read back: layout and slacks pass, slow models over 5% (output load counted twice), bus bits misaligned; fixed in b5e6530 and 4477ac4
     - +0.279
     - 0
     - +0.047
     - n/a
     - n/a
     - 959,707

   * - margins_4477ac4 (trials)
     - b5e6530
     - 06 to 09 with write-side buffers beside the pins on the 26d8651 placement; ECO on the 26d8651 route: hold repair with a setup margin stopped at +0.017 ns, so the margin was dropped
     - +0.009 (09)
     - 0 (09)
     - +0.05 (09)
     - n/a
     - n/a
     - n/a

   * - signoff_4477ac4
     - 4477ac4
     - make signoff from an empty build: SIGNOFF PASS, own checks pass
     - +0.115
     - 0
     - +0.063
     - 0
     - 0
     - 960,449

   * - repeat_4477ac4
     - 4477ac4
     - second build from empty to the views: 27 of 27 databases and views equal
     - +0.115
     - 0
     - +0.063
     - 0
     - 0
     - 960,449

   * - views_4477ac4
     - 4477ac4
     - views read back: layout and models pass, hold at the fast corner 7 ps optimistic with the slow corner's SDC
     - +0.115
     - 0
     - +0.063
     - n/a
     - n/a
     - 960,449

   * - release_4477ac4
     - 4477ac4
     - working area: signoff run with lock, goals and record, and signoff run --release
     - +0.115
     - 0
     - +0.063
     - 0
     - 0
     - 960,449

   * - drc_extra_4477ac4
     - 4477ac4
     - DRC with the kit's extra rules and density on the release GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (extra), density fails
     - 960,449

   * - signoff_c34804c
     - c34804c
     - make signoff from an empty build: SIGNOFF PASS, own checks pass
     - +0.291
     - 0
     - +0.033
     - 0
     - 0
     - 960,206

   * - repeat_c34804c
     - c34804c
     - second build from empty to the views: 28 of 29 files equal, global route differs in the pin-access numbering of 12 diodes
     - +0.291
     - 0
     - +0.033
     - 0
     - 0
     - 960,206

   * - views_c34804c
     - c34804c
     - views read back with an SDC per mode and corner: layout, slacks and models pass
     - +0.291
     - 0
     - +0.033
     - n/a
     - n/a
     - 960,206

   * - release_c34804c
     - c34804c
     - working area: signoff run with lock, goals and record, and signoff run --release
     - +0.291
     - 0
     - +0.033
     - 0
     - 0
     - 960,206

   * - drc_extra_c34804c
     - c34804c
     - DRC with the kit's extra rules and density on the release GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (extra), density fails
     - 960,206

   * - hold_trial_c34804c (trial)
     - c34804c
     - ECO with a delay cell at register inputs that hold repair left under its margin, on the c34804c route: not in the flow
     - +0.297
     - 0
     - +0.089
     - n/a
     - 0
     - n/a

   * - hold_cause_c34804c
     - c34804c, 9be778f
     - hold repair taken apart on the c34804c stage databases and the 9be778f route: no cell on a long driver net; RC per corner before routing
     - +0.277 (ECO session)
     - 0
     - +0.100 (ECO session)
     - n/a
     - n/a
     - n/a

   * - capture_c34804c
     - c34804c
     - modes func, shift and capture timed on the c34804c layout: capture removal misses at the reset synchronizers
     - +0.291
     - 0
     - -0.016 (capture)
     - n/a
     - n/a
     - 960,206

   * - signoff_9be778f
     - 9be778f
     - make signoff from an empty build in a clean clone, empty HOME: electrical (one delay cell's load) and record fail
     - +0.370
     - 0
     - +0.098
     - 0
     - 0
     - 975,093

   * - repeat_9be778f
     - 9be778f
     - a second build beside signoff_9be778f: 33 of 33 files equal, the global-route database included
     - +0.370
     - 0
     - +0.098
     - 0
     - 0
     - 975,093

   * - spares_08277e4
     - 08277e4
     - spare islands placed, floorplan check passes with them and fails without them
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16,141 (spares)

   * - release_08277e4
     - 08277e4
     - working area: signoff run with lock, goals and --record (29 checks), then --release (30 checks, record among them); own checks pass
     - +0.325
     - 0
     - +0.096
     - 0
     - 0
     - 975,118

   * - views_08277e4
     - 08277e4
     - views read back in the modes func, shift and capture: layout, slacks and models pass
     - +0.325
     - 0
     - +0.096
     - n/a
     - n/a
     - 975,118

   * - drc_extra_08277e4
     - 08277e4
     - DRC with the kit's extra rules and density on the release GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (extra), density fails
     - 975,118

   * - repeat_08277e4
     - 08277e4
     - the empty build of signoff_08277e4 against the build that release_08277e4 judged: 33 of 33 files equal
     - +0.325
     - 0
     - +0.096
     - 0
     - 0
     - 975,118

   * - signoff_08277e4
     - 08277e4
     - make signoff from an empty build in a clean clone, empty HOME: SIGNOFF PASS, 29 checks; own checks pass
     - +0.325
     - 0
     - +0.096
     - 0
     - 0
     - 975,118

   * - eco1_fault_08277e4
     - 08277e4
     - RTL and final netlist of release 1.2 with the extended reset_sample run: FAIL, 20 remaps lost at 10 resets; the patched RTL passes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

   * - eco1_route
     - fe6217a
     - ECO 1 stage on the 1.2 database: 16 nets routed on Metal2 and Metal3, others held; masks Metal1 to Metal3 changed
     - +0.325
     - 0
     - +0.096
     - 0
     - 0
     - 975,118

   * - release_1_3
     - 78efbe1
     - working area, built from empty: both configurations with --record and --release (30 and 32 checks), own checks, views read back, extra DRC rules on the ECO GDS (only density fails)
     - +0.325
     - 0
     - +0.096
     - 0
     - 0
     - 975,118

   * - signoff_1_3
     - 78efbe1
     - make signoff from an empty build in a clean clone, empty HOME, 86 min: SIGNOFF PASS for channelizer (29 checks) and channelizer-eco1 (31); own checks on both
     - +0.325
     - 0
     - +0.096
     - 0
     - 0
     - 975,118

   * - power_1_3
     - 78efbe1
     - sign-off's power check alone on the release 1.3 database, summed by unit and kind: 119.19 mW
     - +0.325
     - 0
     - +0.096
     - 0
     - 0
     - 975,118

   * - power_measures
     - d012b04 to 3583176
     - power estimate at the clock tree for each measure (clock tree 121.9 to 103.3 mW on 1.3's placement); trial flow with the RTL measures to sign-off's power check (117.21 mW)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a

   * - candidate_3583176
     - 3583176
     - first release 1.4 candidate, sign-off with --record: all pass but electrical (hold cell on a 1,300 um SRAM data net); 99.42 mW
     - +0.005
     - 0
     - +0.081
     - 0
     - 0
     - 935,390

   * - release_1_4
     - c7a2daa flow
     - clean clone's build from empty; working-area sign-off with --record (SIGNOFF PASS, 29 checks, 99.61 mW), views read back, extra DRC rules once
     - +0.321
     - 0
     - +0.084
     - 0
     - 0
     - 937,695

   * - signoff_1_4
     - d033f76
     - make signoff in a clean clone, empty HOME, on a build begun empty at 34fe7b3 (ECO stage again at c7a2daa): SIGNOFF PASS, 29 checks, record 19 of 19, own checks pass
     - +0.321
     - 0
     - +0.084
     - 0
     - 0
     - 937,695

   * - crossing_skew
     - 90ba6d8 harness
     - RTL: remap FIFO crossing at a skewed fabric reset, 378 runs each on release 1.4's RTL (fails, 24 runs take a word never sent) and 29b63d2's (passes)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - cases_fabric_fall_slip
     - 6425f8a
     - RTL: bench cases fabric_fall and slip_batch (tests/run_cases.sh) on the RTL of 50f9db5 (FAIL, 16 of 18 lost remaps applied and 4 of 9 queued remaps lost at a slip) and of 29b63d2 (PASS), the twelve runs of design.json pass on both
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - chain_rules
     - 713c80e, a45841a
     - floorplan check on 08_scan_chains.odb and final.odb, and on spoilt copies (a chain cut after a first stage, a TopMetal1 wire), where it fails
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - eco_margins_1_5
     - 29b63d2 flow
     - first release 1.5 build, working-area sign-off with --record: SIGNOFF PASS, but setup +0.083 and hold +0.072 after the ECO's reroute; 99.18 mW
     - +0.083
     - 0
     - +0.072
     - 0
     - 0
     - 936,414
   * - release_1_5
     - dae56dd flow
     - working-area build with the ECO's repair targets raised; sign-off with --record (SIGNOFF PASS, 29 checks, 99.35 mW), own checks, views read back
     - +0.342
     - 0
     - +0.094
     - 0
     - 0
     - 943,463
   * - signoff_1_5
     - cd2f58f
     - make signoff from an empty build in a clean clone, empty HOME: SIGNOFF PASS, 30 checks, every own check; 32 of 33 build files equal to the working area's (10_global_route.odb differs, final database and views equal)
     - +0.342
     - 0
     - +0.094
     - 0
     - 0
     - 943,463
   * - timing_probe
     - fdd3bf8
     - RTL: the bench with a probe of the loader, the crossing and out_valid, 14 runs; pops in phases 2 to 26, out_valid low 48 cycles after each of 7 deviating inputs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - signoff_1_6
     - f7d4c13
     - make signoff from an empty build in a clean clone, empty HOME: SIGNOFF PASS, 30 checks, every own check; --release on that build SIGNOFF PASS, 30 checks; 33 of 33 build files equal to a build of release 1.5 (cd2f58f) made beside it
     - +0.342
     - 0
     - +0.094
     - 0
     - 0
     - 943,463
