Whole sign-off run of commit c34804c from an empty build
========================================================

Commit c34804c fixes the setup margin of 4477ac4 at its cause. The SRAM
read-capture registers that global placement's repair had left behind one or
two wire buffers are now found through those buffers, the buffers are
removed, and the registers are moved beside their pins like the others. The
ECO moves a lone buffer on a read net beside its pin before repair instead of
after it, and repairs setup to 0.25 ns. Each hand-off SDC is now written for
one mode and one corner. ``make signoff SIGNOFF_ARGS=--record`` ran in a
fresh clone with an empty build folder, at the pinned thread counts (4 up to
detailed placement, 8 from scan stitching on). A second clone built the same
commit side by side to the hand-off views (``runs/repeat_c34804c.rst``).

::

    start 2026-12-21 15:17:58
    end   2026-12-21 17:49:53
    wall  151 min 55 s, no make error

Where it went, from the end times of the stage outputs (both builds shared
the machine's 15 cores, 16 threads from scan stitching on):

.. list-table::
   :header-rows: 1

   * - Part
     - Ended
     - Took (min)
   * - synthesis
     - 15:19:50
     - 2
   * - floorplan to detailed placement (01 to 06)
     - 15:29:30
     - 10
   * - scan chains, clock tree (07, 08)
     - 15:33:35
     - 4
   * - global route (09)
     - 15:42:50
     - 9
   * - detailed route with two antenna rounds (10)
     - 16:31:38
     - 49
   * - ECO with one antenna round (11)
     - 17:13:32
     - 42
   * - final, GDS, hand-off views
     - 17:19:59
     - 6
   * - signoff run (DRC took 1225 s)
     - about 17:41
     - 21
   * - own checks (scan flush, fanout, clocks, latency, reset)
     - 17:49:53
     - 9

Verdict
-------

::

    SIGNOFF PASS channelizer: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``signoff/pending`` was empty. Lock and record were not applicable in the
clone, which has no reference of the locked limits and no earlier figures;
the same results judged in the working area are in
``runs/release_c34804c.rst``. The notes are those of earlier runs: the kit's
extra DRC rules and density were not run (a block of over 10,000 cells), the
SRAM macros are black boxes to DRC and LVS, equivalence and the RTL check
compare with scan_en and test_mode at 0, and the extraction rules are
nominal, scaled by 1.12 and 0.88.

On the shared placement of 4477ac4 and c34804c, fourteen read pins had wire
buffers ahead of their capture register: seven of the queue macros, six of
history macro 2 and one of history macro 3. The comment in
flow/detail_place.tcl says seven; it is left as built and will be corrected
with the next change to that script.

Detailed placement and the ECO stage:

::

    SRAM read capture: 160 registers moved beside their pins, 17 wire buffers ahead of them removed
    SRAM write side: 31 buffers moved beside their pins
    ECO: setup -0.160 ns (slow), hold -0.052 ns (fast), 0 routing violations
    [INFO RSZ-0094] Found 11 endpoints with setup violations.
        final |  0 |  7 |  0 |  0 |  0 | +0.0% | 0.277 | 0.0 | 0.0 | 0 | u_polyphase_filter.product_q\[3\]\[15\]$_DFF_P_/D
    [INFO RSZ-0046] Found 195 endpoints with hold violations.
        final |  0 | 173 |  0 | +0.2% | 0.078 | 0.000 | u_tap_history.read_data[35]$_DFF_P_/SCD
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    ECO: 51 cells moved beside macro pins
    ECO: after repair, new nets without wire: setup 0.277 ns (slow), hold 0.078 ns (fast)
    ECO: 235 cells added, removed, resized or moved
    Detailed route: 0 violations, 1 antenna rounds

Against the release run of 4477ac4:

.. list-table::
   :header-rows: 1

   * - Figure
     - 4477ac4
     - c34804c
   * - setup slack, clk_sample (worst of func and shift, every corner)
     - +0.115 ns
     - +0.291 ns
   * - worst SRAM read path, slow corner (odd queue macro)
     - +0.115 ns
     - +0.959 ns
   * - setup slack, clk_fabric, slow
     - +1.947 ns
     - +1.868 ns
   * - hold slack (worst, fast corner)
     - +0.063 ns
     - +0.033 ns
   * - clock slew at typical, port-register skew
     - 73.4 ps, 0.197 ns
     - 71.7 ps, 0.178 ns
   * - worst slew against its limit, slow corner
     - 0.474 of 0.595 ns (79.6%, SRAM A_MEN)
     - 0.516 of 0.595 ns (86.7%, SRAM A_MEN)
   * - placed cells, cell area, utilization
     - 58,045; 960,449 um2; 58.6%
     - 58,028; 960,206 um2; 58.6%
   * - wire length, vias, router markers
     - 2,534,289 um, 370,475, 0
     - 2,541,950 um, 370,577, 0
   * - power at typical, workload run; static IR drop
     - 118.3 mW; 0.13% (1.61 mV)
     - 118.2 mW; 0.16% (1.91 mV, VSS)
   * - DRC (main rules), LVS
     - pass, pass
     - pass, pass

The worst path is now a multiplier path of the polyphase filter
(u_tap_history.read_data[79] to product_q[3][24], +0.291 ns). Every SRAM
read path has at least 0.92 ns, where the odd queue macro's had 0.115 ns and
one history macro's 0.335 ns in 4477ac4 (OpenSTA on the final database with
sign-off's slow-corner SPEF and the func SDC).

Hold fell from +0.063 to +0.033 ns. The worst endpoint is the scan input of
u_tap_history.read_data[35], the first register of chain 5, fed from
scan_in[5] through one input buffer. The register now sits beside its macro
pin, so stitching by location made it the head of chain 5. The ECO's hold
repair stopped on this endpoint at +0.078 ns in its own view (RSZ-0064,
short of its 0.10 ns margin), and after the complete reroute it read
+0.033 ns. The flow's own session with both corners and extracted parasitics
gives +0.034 ns on the final database. We ran the ECO stage again up to its
legalization and compared the path there with sign-off's:

.. list-table::
   :header-rows: 1

   * - Fast corner, hold (ns)
     - ECO before the reroute
     - Sign-off
   * - reference register's clock (input delay)
     - 0.895
     - 0.881
   * - input buffer, load
     - 0.149, 95 fF
     - 0.136, 82 fF
   * - wire to the scan input
     - 0.031
     - 0.026
   * - data arrival
     - 1.076
     - 1.044
   * - required (clock, uncertainty, hold)
     - 0.998
     - 1.011
   * - slack
     - +0.078
     - +0.033

The reroute gave the input buffer's net 13 fF less, which took 18 ps off the
path, and the ECO's session, with both corners loaded, refers the input delay
to another register, which arrives 14 ps later at the fast corner than the
one that sign-off picks there. The required time rose by 13 ps as well: the
capture clock arrives 6 ps later after the reroute, and the faster slew at
the scan input asks 6 ps more hold. We did not find why repair added no delay on
this path, which has 0.85 ns of setup slack at the slow corner. It is listed
as open.

Own checks on the final database and netlist:

::

    SCAN FLUSH PASS: 8 chains, 6580 flip-flops, every pattern out after exactly its chain's length
    FANOUT PASS: 421 copies, worst u_polyphase_filter.frame_phase_coefficient\[23\]$_DFF_PN0_ with 13 loads (limit 16)
    CLOCKS PASS: port-register skew at most 0.314 ns (clk_sample slow), insertion at most 2.262 ns, utilization 58.6%
    LATENCY PASS: 50 cycles in fullscale and slip (bound 88)
    RESET XCHECK PASS: no unknown control output in the 400 cycles after reset

The chains hold 907, 907, 906, 907, 907 and 906 flip-flops on clk_sample and
570 and 570 on clk_fabric.

Margins
-------

``make pin-margins`` on the final database with sign-off's SPEF of each
corner found no pin above 90% of its slew or capacitance limit at any corner.
The worst five at the slow corner:

.. list-table::
   :header-rows: 1

   * - Slew
     - Capacitance
   * - A_MEN, history macro 2, 0.516 of 0.595 ns (86.7%)
     - even_read_data[14]/Q, 256.7 of 300 fF (85.6%)
   * - place12552/A (buf_8), 2.105 of 2.507 ns (84.0%)
     - even_read_data[13]/Q, 253.9 fF (84.6%)
   * - _163129_/Y (o21ai_1), 2.104 of 2.507 ns (83.9%)
     - tap_history read_data[54]/Q, 253.3 fF (84.4%)
   * - place13392/A (buf_8), 1.893 of 2.507 ns (75.5%)
     - place14751/X (buf_1), 228.1 fF (76.0%)
   * - place13359/A (buf_2), 1.893 of 2.507 ns (75.5%)
     - bus_out[133]/Q, 226.3 fF (75.4%)

A_MEN of history macro 2 rose from 79.6% to 86.7% of its limit and is the
nearest SRAM pin. It was not looked into further.
