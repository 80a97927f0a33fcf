Read-back of the hand-off views of 4477ac4
==========================================

We ran ``make views-readback`` on the nine views of the release run
(``runs/signoff_4477ac4.rst``), its routed database and sign-off's
report.json, one tool session at a time. The scripts, what each reads and
what each leaves out are described in ``runs/views_26d8651.rst``; they did
not change. The layout and the models passed. The plain OpenSTA session gave
sign-off's slacks except hold at the fast corner, which it read 7 ps better
than sign-off in both modes::

    LAYOUT PASS
    SLACKS PASS func slow_1p08V_125C
    SLACKS FAIL func fast_1p32V_m40C: hold slack +0.070501 ns against sign-off's +0.063316 ns
    SLACKS PASS shift slow_1p08V_125C
    SLACKS FAIL shift fast_1p32V_m40C: hold slack +0.070501 ns against sign-off's +0.063316 ns
    MODELS PASS slow
    MODELS PASS fast
    VIEWS FAIL

Layout
------

LEF, database and GDS have the outline 2004.000 x 1334.340 um. Every pin has
the layer, side, order and place of the floorplan and of the integration
notes (46 on the north edge, 40 on the south, 141 on the west, 137 pins in
141 places on the east). bus_out[k] is at the height of bus_in[k] for all 136
bits, where the views of 26d8651 had 3. VDD and VSS have 78 shapes each, all
on TopMetal1, the obstructions cover Metal1 to TopMetal1, and neither the LEF
nor the GDS has anything on TopMetal2 or TopVia2.

Slacks
------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup here, sign-off (ns)
     - Hold here, sign-off (ns)
   * - func, slow
     - +0.114626, +0.114626
     - +0.269545, +0.269545
   * - func, fast
     - +1.389908, +1.397850
     - +0.070501, +0.063316
   * - shift, slow
     - +3.534419, +3.534419
     - +0.269622, +0.269622
   * - shift, fast
     - +5.867123, +5.867122
     - +0.070501, +0.063316

The worst hold endpoint at the fast corner is scan_in[5] to the scan input
of u_polyphase_filter.coefficient[18], a path from an input port. The
constraints place each input delay at the clock arrival of a reference
register near the mean of the port registers, which sign-off's SDC procedures
picks in each corner's own session. flow/views.tcl writes each mode's SDC
once, in the slow corner's session, so the handed-off SDC names the slow
corner's reference register, and at the fast corner that register's arrival
differs from the one that sign-off used. In 26d8651 the worst hold path ran
between two registers, so the same difference did not show. The handed-off
SDC thus reads hold on input ports up to 7 ps optimistic at the fast corner.
The fix is an SDC view per corner, written in that corner's session. It is
not in release 1.0 and is listed as open.

Models
------

With set_load skipped in flow/views.tcl (4477ac4), both corners pass. The
largest difference is 4.4% of a budget at the slow corner (evt_frame_slip,
late clock-to-output) and 1.9% at the fast corner. The models stay nominal,
since write_timing_model does not apply the 5% derate, so they sit between
flat timing's early and late values.

.. list-table:: Largest difference per group, model less flat timing
   :header-rows: 1

   * - Group
     - Slow (ns, % of budget)
     - Fast (ns, % of budget)
   * - in_* setup, hold
     - -0.177 (4.2%), -0.134 (3.2%)
     - -0.073 (1.7%), -0.057 (1.4%)
   * - bus_in setup, hold
     - -0.137 (2.9%), -0.091 (1.9%)
     - -0.057 (1.2%), -0.039 (0.8%)
   * - beam_id setup, hold
     - -0.115 (2.5%), -0.091 (1.9%)
     - -0.047 (1.0%), -0.038 (0.8%)
   * - out_* late, early
     - -0.137 (3.6%), +0.127 (3.3%)
     - -0.060 (1.6%), +0.056 (1.5%)
   * - bus_out late, early
     - -0.184 (3.9%), +0.163 (3.5%)
     - -0.070 (1.5%), +0.063 (1.3%)
   * - evt_frame_slip late, early
     - -0.167 (4.4%), +0.155 (4.0%)
     - -0.072 (1.9%), +0.067 (1.8%)
   * - evt_config_drop late, early
     - -0.146 (2.3%), +0.130 (2.0%)
     - -0.058 (0.9%), +0.052 (0.8%)
   * - clk_sample insertion early, late
     - +0.079 (2.1%), -0.105 (2.7%)
     - +0.036 (0.9%), -0.050 (1.3%)
   * - clk_fabric insertion early, late
     - +0.043 (0.9%), -0.054 (1.1%)
     - +0.020 (0.4%), -0.024 (0.5%)

Not checked
-----------

As for 26d8651: the typical corner (no views), scan ports, resets and test
controls in the models, the LEF's obstructions against a chip router, and
the models in a chip-level session.
