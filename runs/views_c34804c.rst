Read-back of the hand-off views of c34804c
==========================================

Commit c34804c writes the hand-off SDC once for each mode and corner, each in
a session with only that corner's Liberty and SPEF loaded, so that every port
delay refers to the register that sign-off picks at that corner. With one SDC
per mode, written at the slow corner, a plain OpenSTA session had read fast
hold 7 ps better than sign-off (``runs/views_4477ac4.rst``).

Before the build, we wrote the four SDC views from the 4477ac4 database with
the new flow/views.tcl and read them back with ``make views-readback``
against that run's report. Every slack then equalled sign-off's, hold at the
fast corner included (+0.063316 ns in both modes, where the single SDC had
given +0.070501 ns).

We then ran ``make views-readback`` on the views of the second build of
c34804c, whose views equal the first build's (``runs/repeat_c34804c.rst``),
with that build's routed database, equal to the first build's, and the
report.json of the first build's sign-off. The
scripts and what each leaves out are described in ``runs/views_26d8651.rst``;
only the SDC that each session reads changed::

    LAYOUT PASS
    MODELS PASS fast
    MODELS PASS slow
    SLACKS PASS func fast_1p32V_m40C
    SLACKS PASS func slow_1p08V_125C
    SLACKS PASS shift fast_1p32V_m40C
    SLACKS PASS shift slow_1p08V_125C
    VIEWS PASS

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup here, sign-off (ns)
     - Hold here, sign-off (ns)
   * - func, slow
     - +0.290525, +0.290525
     - +0.284750, +0.284750
   * - func, fast
     - +1.449134, +1.449134
     - +0.033267, +0.033267
   * - shift, slow
     - +3.380483, +3.380483
     - +0.284827, +0.284827
   * - shift, fast
     - +5.838907, +5.838907
     - +0.033267, +0.033267

The layout part found the outline, the pins on their edges and tracks, every
bus_out bit at the height of its bus_in bit, 78 supply shapes per rail on
TopMetal1, obstructions on Metal1 to TopMetal1, nothing on TopMetal2, and
all 366 pins in the GDS.

The models stay nominal. The largest difference from flat timing is 4.3% of
a budget at the slow corner (in_valid setup and evt_frame_slip late) and
1.8% at the fast corner.

.. list-table:: Largest difference per group, model less flat timing
   :header-rows: 1

   * - Group
     - Slow (ns, % of budget)
     - Fast (ns, % of budget)
   * - in_* setup, hold
     - -0.183 (4.3%), -0.138 (3.3%)
     - -0.075 (1.8%), -0.059 (1.4%)
   * - bus_in setup, hold
     - -0.136 (2.9%), -0.091 (1.9%)
     - -0.057 (1.2%), -0.039 (0.8%)
   * - beam_id setup, hold
     - -0.115 (2.5%), -0.091 (1.9%)
     - -0.047 (1.0%), -0.038 (0.8%)
   * - out_* late, early
     - -0.139 (3.6%), +0.128 (3.3%)
     - -0.061 (1.6%), +0.057 (1.5%)
   * - bus_out late, early
     - -0.190 (4.0%), +0.164 (3.5%)
     - -0.073 (1.5%), +0.064 (1.4%)
   * - evt_frame_slip late, early
     - -0.165 (4.3%), +0.153 (4.0%)
     - -0.071 (1.8%), +0.066 (1.7%)
   * - evt_config_drop late, early
     - -0.146 (2.3%), +0.130 (2.0%)
     - -0.058 (0.9%), +0.052 (0.8%)
   * - clk_sample insertion early, late
     - +0.080 (2.1%), -0.106 (2.8%)
     - +0.036 (0.9%), -0.050 (1.3%)
   * - clk_fabric insertion early, late
     - +0.043 (0.9%), -0.053 (1.1%)
     - +0.020 (0.4%), -0.024 (0.5%)

Not checked, as before: the typical corner (no views), scan ports, resets and
test controls in the models, the LEF's obstructions against a chip router,
and the models in a chip-level session.
