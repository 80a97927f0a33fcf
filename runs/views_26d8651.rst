Read-back of the hand-off views of 26d8651
==========================================

We read the nine hand-off views of the signed-off run of commit 26d8651 back
the way a chip integrator would, with three scripts of our own under
``scripts/views/`` and the make target ``views-readback``
(``scripts/views.mk``). The abstract matches the layout, the database and the
pin plan. The plain OpenSTA session on the netlist, SPEF and SDC gives
sign-off's worst slacks in both modes at both corners. The Liberty models are
within 5% of the port budgets everywhere except the early clock-to-output at
the slow corner, where three output groups miss by 0.1 to 1.1 points. Most of
that miss came from flow/views.tcl, which commit 4477ac4 fixed.

The target ran once on the views, the routed database and sign-off's
report.json of that run, in 209 s, one tool session at a time::

    make -f scripts/views.mk views-readback VIEWS_HANDOFF=<run>/handoff \
        VIEWS_DATABASE=<run>/flow/final.odb \
        VIEWS_REPORT=<run>/signoff/channelizer/report.json VIEWS_OUT=<out> \
        SLOW_LIB_FILES="..." FAST_LIB_FILES="..."

    LAYOUT PASS
    SLACKS PASS func slow_1p08V_125C
    SLACKS PASS func fast_1p32V_m40C
    SLACKS PASS shift slow_1p08V_125C
    SLACKS PASS shift fast_1p32V_m40C
    MODELS FAIL slow: out_* early differs by +0.2130 ns at out_i[14]; bus_out early differs
      by +0.2401 ns at bus_out[4]; evt_frame_slip early differs by +0.2343 ns at evt_frame_slip
    MODELS PASS fast
    VIEWS FAIL

At the time the Makefile did not include the fragment, so the kit Liberty
lists of flow/config.mk were given on the command line. Since commit 4477ac4
it is included, and ``make views-readback BUILD=<run>`` takes every input
from that build.

What each script reads
----------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Reads
     - Compares
     - Leaves out
   * - layout.py (KLayout's Python, one OpenROAD session)
     - LEF, GDS, final.odb, the place_edge calls of flow/floorplan.tcl, the Pins
       table of the integration notes, the kit's layer properties
     - outline (LEF SIZE, die area, GDS prBoundary and top-cell extent), every
       signal pin's rectangle, layer, side, direction, order along its edge and
       place in the stretch that the notes give,
       VDD and VSS on TopMetal1 only, obstructions over the whole outline on
       Metal1 to TopMetal1, no TopMetal2 or TopVia2 in LEF or GDS, GDS pin
       shapes and labels of every LEF pin
     - GDS geometry beyond the outline and pins (no XOR), LVS, DRC, obstructions
       against the real routing, pin places on an edge whose stretch the notes
       do not give
   * - slacks.tcl (``sta``, one session per mode and corner)
     - netlist, the corner's SPEF, the mode's SDC, the kit Liberty,
       report.json
     - worst setup and hold slack against sign-off's figure, parasitics on
       every driver that has a load, a session free of warnings
     - path groups and endpoints, TNS, slew, capacitance, fanout, pulse width,
       the typical corner (no views)
   * - models.py (``sta``, one session per corner)
     - the corner's Liberty model, netlist, SPEF, func SDC, kit Liberty, the
       specification's port budgets
     - setup and hold at in_*, bus_in and beam_id, clock-to-output (late and
       early) at out_*, bus_out and both event outputs, clock insertion, per
       pin and per group
     - scan ports, resets and test controls, pin capacitance, output
       transition, rise and fall apart (the worse is taken), the tables away
       from the SDC's 20 fF, mode shift

Our OpenSTA sessions add one command of their own,
``set_operating_conditions -analysis_type on_chip_variation``, because
sign-off removes clock reconvergence pessimism and an SDC cannot select the
analysis type. The 5% derate comes from the handed-off SDC. The model session
also skips the SDC's set_driving_cell, as flow/views.tcl does when it writes
the models, so that both count from an ideal edge at the pin.

Layout
------

The four outlines are 2004.000 x 1334.340 um. The edges hold 46 pins on
Metal2 (north), 40 on Metal2 (south), 141 on Metal3 (west) and 137 on Metal3
(east), each in the order of the floorplan and of the integration notes, and
each pin is at the place that the notes' stretch and place count give. VDD
and VSS have 78 rectangles each, all on TopMetal1, and every one of the 366
LEF pins has its pin shape and label in the GDS. In these views bus_out[k] is
at the height of bus_in[k] for 3 of the 136 bits, and the largest offset is
+11.34 um (bit 67), as the integration notes say.

Slacks
------

The netlist, SPEF and SDC give sign-off's figures to within 0.25 ps. The one
difference, func setup at the fast corner, comes from the handed-off SDC,
whose reference pins were chosen at the slow corner, while sign-off chooses
them in each corner's own session. 809 drivers have no parasitics, and none
of them has a load (the tree's dummy loads and unused outputs).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup here (ns)
     - Setup sign-off (ns)
     - Hold here (ns)
     - Hold sign-off (ns)
     - Largest difference (ns)
   * - func
     - slow
     - +0.279095
     - +0.279095
     - +0.197108
     - +0.197108
     - 0.000000
   * - func
     - fast
     - +1.483332
     - +1.483580
     - +0.046591
     - +0.046591
     - 0.000248
   * - shift
     - slow
     - +3.223411
     - +3.223410
     - +0.197081
     - +0.197081
     - 0.000001
   * - shift
     - fast
     - +5.798633
     - +5.798633
     - +0.046615
     - +0.046615
     - 0.000000

The tolerance is 2% of sign-off's figure, or 1 ps where that is smaller, so
the two hold slacks at the fast corner were held to 1 ps.

Models
------

For each group the table gives the model's worst value, flat timing's worst
value (largest for setup, hold, late and insertion late, smallest for early),
and the largest difference, model less flat, at any one pin. Flat timing
counts like write_timing_model: setup is the data delay from the pin less the
capture clock's latency plus the library setup time, hold the other way
round, and neither holds uncertainty. The model's tables are read at the
SDC's 20 fF. The budget is the specification's "Left inside" figure for the
group, and for a clock the smallest of its groups.

.. list-table::
   :header-rows: 1

   * - Group
     - Value
     - Budget
     - Slow model
     - Slow flat
     - Slow difference
     - Fast model
     - Fast flat
     - Fast difference
   * - in_*
     - setup
     - 4.23
     - 0.1851
     - 0.3623
     - -0.1772 (4.2%)
     - -0.0389
     - 0.0371
     - -0.0760 (1.8%)
   * - in_*
     - hold
     - 4.23
     - 0.8732
     - 0.9938
     - -0.1523 (3.6%)
     - 0.4189
     - 0.4832
     - -0.0663 (1.6%)
   * - bus_in
     - setup
     - 4.70
     - 1.3296
     - 1.4752
     - -0.1456 (3.1%)
     - 0.4377
     - 0.4971
     - -0.0594 (1.3%)
   * - bus_in
     - hold
     - 4.70
     - 0.5895
     - 0.6456
     - -0.0860 (1.8%)
     - 0.2901
     - 0.3158
     - -0.0379 (0.8%)
   * - beam_id
     - setup
     - 4.70
     - 1.0172
     - 1.1472
     - -0.1300 (2.8%)
     - 0.2730
     - 0.3241
     - -0.0511 (1.1%)
   * - beam_id
     - hold
     - 4.70
     - -0.1531
     - -0.0611
     - -0.0974 (2.1%)
     - 0.0344
     - 0.0721
     - -0.0394 (0.8%)
   * - out_*
     - clock to output, late
     - 3.83
     - 2.7985
     - 2.8457
     - -0.0472 (1.2%)
     - 1.2266
     - 1.2491
     - -0.0225 (0.6%)
   * - out_*
     - clock to output, early
     - 3.83
     - 2.5976
     - 2.3940
     - **+0.2130 (5.6%)**
     - 1.1516
     - 1.0639
     - +0.0917 (2.4%)
   * - bus_out
     - clock to output, late
     - 4.70
     - 3.5822
     - 3.6697
     - -0.0875 (1.9%)
     - 1.3827
     - 1.4135
     - -0.0308 (0.7%)
   * - bus_out
     - clock to output, early
     - 4.70
     - 2.1969
     - 2.0140
     - **+0.2401 (5.1%)**
     - 0.9226
     - 0.8456
     - +0.0954 (2.0%)
   * - evt_frame_slip
     - clock to output, late
     - 3.83
     - 3.3105
     - 3.3845
     - -0.0739 (1.9%)
     - 1.3949
     - 1.4260
     - -0.0312 (0.8%)
   * - evt_frame_slip
     - clock to output, early
     - 3.83
     - 3.2105
     - 2.9762
     - **+0.2343 (6.1%)**
     - 1.3604
     - 1.2616
     - +0.0988 (2.6%)
   * - evt_config_drop
     - clock to output, late
     - 6.40
     - 2.7200
     - 2.7636
     - -0.0436 (0.7%)
     - 1.0966
     - 1.1129
     - -0.0163 (0.3%)
   * - evt_config_drop
     - clock to output, early
     - 6.40
     - 2.5983
     - 2.3945
     - +0.2038 (3.2%)
     - 1.0531
     - 0.9698
     - +0.0832 (1.3%)
   * - clk_sample
     - insertion, early
     - 3.83
     - 1.6508
     - 1.5683
     - +0.0825 (2.2%)
     - 0.7594
     - 0.7214
     - +0.0380 (1.0%)
   * - clk_sample
     - insertion, late
     - 3.83
     - 2.2619
     - 2.3750
     - -0.1131 (3.0%)
     - 1.0183
     - 1.0692
     - -0.0509 (1.3%)
   * - clk_fabric
     - insertion, early
     - 4.70
     - 0.8704
     - 0.8268
     - +0.0435 (0.9%)
     - 0.3955
     - 0.3757
     - +0.0198 (0.4%)
   * - clk_fabric
     - insertion, late
     - 4.70
     - 1.0755
     - 1.1293
     - -0.0538 (1.1%)
     - 0.4908
     - 0.5153
     - -0.0245 (0.5%)

Causes
------

Two things separate the models from flat timing. First, write_timing_model
leaves out the SDC's 5% derate, so every model value is nominal. With the
derate set to 1.0 in our flat session, flat timing at the slow corner gave
the model's figures exactly (in_valid setup 0.18511 ns, clk_sample insertion
1.6508 and 2.2407 ns on the rising edge). That accounts for the setup, hold
and insertion rows, all within 4.2% of their budgets, and it is why the model
sits between flat timing's early and late clock-to-output.

Second, the output tables of the handed-off models count the SDC's 20 fF
twice. At the slow corner the model gives 2.6332 ns for evt_config_drop at
1 fF, which is the nominal arrival of the flat session with 20 fF on the pin
(2.632 ns). The table then adds the load again, 0.09 ns for the output's
sg13g2_buf_1. OpenSTA's own write_timing_model, run on the same views in a
plain session, gives 2.5416 ns at 1 fF. In the OpenROAD session of
flow/views.tcl the table starts from the arrival with the SDC's load, and
neither the order of read_spef and read_sdc nor the handed-off SDC in place
of constraints/func.sdc changed that. With set_load skipped in that session,
the OpenROAD model equals OpenSTA's, apart from the supply pins that it
lists. The extra 0.09 ns (about 0.04 ns at the fast corner) partly hid the
missing derate on the late side and pushed the early side past 5%.

Commit 4477ac4 makes flow/views.tcl skip set_load for the Liberty view as it
already skips set_driving_cell, so that the load axis counts from the block's
own wire::

    if {$::env(VIEW) eq "liberty"} {
        rename set_driving_cell driving_cell_skipped
        proc set_driving_cell {args} {}
        rename set_load load_skipped
        proc set_load {args} {}
    }

We wrote models with this change from the same database into a scratch
folder and ran models.py on them. Both corners then pass, and the largest
difference is 4.3% of a budget:

.. list-table::
   :header-rows: 1

   * - Group, clock to output
     - Slow, handed off
     - Slow, set_load skipped
     - Fast, handed off
     - Fast, set_load skipped
   * - out_*, late
     - 1.2%
     - 3.7%
     - 0.6%
     - 1.6%
   * - out_*, early
     - 5.6%
     - 3.4%
     - 2.4%
     - 1.5%
   * - bus_out, late
     - 1.9%
     - 3.8%
     - 0.7%
     - 1.5%
   * - bus_out, early
     - 5.1%
     - 3.4%
     - 2.0%
     - 1.3%
   * - evt_frame_slip, late
     - 1.9%
     - 4.3%
     - 0.8%
     - 1.8%
   * - evt_frame_slip, early
     - 6.1%
     - 4.0%
     - 2.6%
     - 1.7%
   * - evt_config_drop, late
     - 0.7%
     - 2.1%
     - 0.3%
     - 0.8%
   * - evt_config_drop, early
     - 3.2%
     - 1.9%
     - 1.3%
     - 0.8%

The derate has no setting in flow/views.tcl, because write_timing_model does
not apply it, so the models stay nominal. A 5% derate that the chip applies
to the block's delay arcs gives the clock-to-output back. For bus_out at the
slow corner, 1.05 and 0.95 times the new model's worst values are within
5 ps of flat timing's. The setup and hold constraints at the inputs stay
nominal, up to 0.18 ns short of flat timing (in_valid setup, slow corner).
Figures that the integration notes take from the models, such as the bus
hop's hold margin, are nominal as well, and the notes should say so.

Failing inputs
--------------

Each check was run once on a bad copy of one view, in a scratch folder, and
failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - layout.py
     - LEF with in_valid moved from the north edge to the south edge
     - LAYOUT FAIL, 8 differences (database rectangle, side against floorplan
       and notes, order of both edges, GDS pin)
   * - layout.py
     - integration notes with the east list as the floorplan now has it
       (one free place, evt_config_drop, three free places, 141 places)
     - LAYOUT FAIL, 134 east pins off their place (the run's floorplan had
       lost the free places)
   * - layout.py
     - LEF with the TopMetal1 obstruction renamed to TopMetal2; GDS with one
       TopMetal2 rectangle; LEF SIZE 0.42 um taller; GDS file missing
     - LAYOUT FAIL each time
   * - slacks.tcl
     - report.json with setup_slack_func_slow_1p08V_125C_ns altered to 0.300000
     - SLACKS FAIL func slow_1p08V_125C, setup slack +0.279095 ns against
       sign-off's +0.300000 ns
   * - slacks.tcl
     - SPEF with one net renamed; report.json without a hold figure
     - SLACKS FAIL (a driver with loads but no parasitics; the figure appears
       0 times)
   * - models.py
     - fast model with the setup of bus_in[0] raised by 0.5 ns
     - MODELS FAIL fast, bus_in setup differs by +0.4590 ns (9.8%)
   * - models.py
     - fast model with a line the reader does not take; SPEF file missing
     - MODELS FAIL fast each time

Not checked
-----------

The typical corner has no hand-off views, so its sign-off figures were not
compared. The LEF's obstructions cover the whole outline on Metal2, Metal3
and TopMetal1, over the signal pins and the supply stripes as well, and no
chip router was run on the abstract to see whether it reaches them. The LEF
carries no antenna figures. The models were not read in a chip-level session,
only compared with flat timing here.
