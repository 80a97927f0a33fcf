Read-back of the hand-off views of 08277e4
==========================================

The hand-off now has an SDC for the mode capture at each corner, written like
the others in a session with only its own corner loaded, and the list of
spare cells. We ran ``make views-readback`` on the views of the second build
of the release commit, whose files equal the first build's (run
repeat_08277e4), against the report.json of run release_08277e4::

    make views-readback VIEWS_REPORT=.../signoff/work-record/report.json

The scripts and what each leaves out are described in
``runs/views_26d8651.rst``; the slack loop now covers three modes::

    LAYOUT PASS
    SLACKS PASS func slow_1p08V_125C
    SLACKS PASS func fast_1p32V_m40C
    SLACKS PASS shift slow_1p08V_125C
    SLACKS PASS shift fast_1p32V_m40C
    SLACKS PASS capture slow_1p08V_125C
    SLACKS PASS capture fast_1p32V_m40C
    MODELS PASS slow
    MODELS PASS fast
    VIEWS PASS

In plain OpenSTA the netlist, the SPEF and each SDC view gave sign-off's
setup and hold slack in every mode at both corners, to 0.000001 ns (capture
setup at slow, +5.679584 against +5.679583 ns). Hold at the fast corner read
+0.096149 ns in all three modes, as in sign-off. The LEF, the GDS and the
database agree on the outline, the 366 pins, their edges and order, and the
supply stripes; the LEF is byte-equal to that of c34804c.

The Liberty models lie within 4.8% of the port budgets of flat timing, the
largest being evt_frame_slip at the slow corner (model 3.577 ns against flat
3.761 ns for the late output, of a 3.83 ns budget). The models are nominal,
because write_timing_model does not apply the 5% derate.

Not read back: the list of spare cells, which the floorplan check covers on
the placed database (run spares_08277e4).
