ECO 1: routing only the changed nets
====================================

The metal-only stage (eco/eco1.tcl, with eco/eco1_wires.tcl) connects five
spare cells of island spare_c01_r03 on the routed release 1.2 database and
routes only the nets whose pins changed. This record covers how it came to
work: the cause of DRT-1010, the held-wire method and its failed tries, and
the prune that keeps Metal4 and Metal5 as released.

::

    ECO1: island spare_c01_r03, 28.8 um from u_remap_crossing.fifo_ready$_DFF_PN0_
    ECO1: clock leaf clknet_leaf_32_clk_fabric_regs, 3 sinks, 22.3 um
    ECO1: reset net net14015, 7 loads, 82.1 um (tree of 446 nets from _078378_)
    ECO1: scan enable net net17178, 5 loads, 28.4 um (tree of 1180 nets from scan_en)
    ECO1: 16 changed nets: fifo_ready, u_remap_crossing.read_halted_seen, ...

Cause of DRT-1010
-----------------

Before release 1.0, rerouting only the changed nets stopped at DRT-1010
(runs/route.rst, "ECO attempt"). We reproduced it on a copy of the release
database. Destroying four nets' wires, then ``global_route
-start_incremental`` and ``-end_incremental`` and ``detailed_route``, gave no
error. With ``extract_parasitics`` run first, as flow/eco.tcl does at the top
of its stage, it stopped:

::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(12.395, 144.4) end=(12, 144.9), layer Metal2 on net net16
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1008.96, 0.42) end=(1009.44, 0.84), layer Metal2 on net out_i[13]
    (27 such lines)

Extraction rewrites each wire as one ordered path. On net1779 that path ends
``(25440 144900) (25655 144900) (25655 144400 ext 0)``, where the zero
extension stops the wire at the SRAM pin's off-grid edge. The router reads
that last point against the one two back, which gives the diagonal. Ports at
the die edge (y = 0.42 um) end the same way. The stage therefore extracts
only after it has routed and written its database.

Held wires
----------

The detailed router moves neighbouring wires, FIXED ones too, so every net
that is not changed is made special for the routers: its wire is copied into
special boxes (800,443 boxes on 58,111 nets), the wire is detached, and it is
attached again unchanged after routing. Global and detailed routing then see
only the changed nets, on Metal2 and Metal3. Six runs failed before that
worked:

.. list-table::
   :header-rows: 1

   * - Try
     - Tool line
     - Fix
   * - layer limits on detailed_route
     - ``[ERROR DRT-0509] -bottom_routing_layer is deprecated``
     - set_routing_layers alone
   * - Metal2 to Metal3
     - ``[ERROR DRT-0155] Guide in net _000047_ uses layer Metal4 (8) that is outside the allowed routing range``
     - guides of held nets cleared
   * - tie nets left with their driver alone
     - ``[ERROR DRT-0222] Pin spare_c01_r03_tie_high/L_HI is not visited by any guide``
     - held as well
   * - routed clean, then written back
     - ``Signal 11`` in ``odb::dbITerm::setAccessPoint`` from ``drt::io::Writer::updateDbAccessPoints``
     - the access points of the 1.2 routing cleared first
   * - ``-no_pin_access`` instead
     - ``[ERROR DRT-0218] Guide is not connected to design for net eco1_write_open``
     - dropped
   * - DEF compared with the release's
     - ``compare: HEADER DIFFERENT`` (GCELLGRID step 6300 for 7200)
     - the global-route grid put back

The crash on write-back is probably what made a DEF splice necessary in
earlier notes. With the stale access points cleared, the route works on the
.odb directly.

Old nets: pruned or routed again
--------------------------------

The first working version routed all 16 changed nets from scratch. Two old
nets had wires above Metal3 (the spare flip-flop's old clock net, a
clk_sample trunk, and the first scan enable net chosen), so Metal4, Via3,
Metal5 and Via4 changed and sign-off's frozen check failed on them:

::

    fail layer/Metal4: 2 changes: clknet_7_8_0_clk_sample_regs (Via3_XY gone from 119.52 659.4), net16879 (Via3_XY gone from 319.68 614.46)

Now a net that only lost pins keeps its wire, and the branch that served
only the freed pins is pruned: eco1_wires.tcl reads the wire into single
segments, vias and patches, cuts segments at every junction, removes the
vias on a freed pin, and then every item outwards from them whose removal
leaves the kept pins as joined as before. Nothing above Metal3 is removed,
nor the Metal3 under a kept Via3, so the upper part of a cut branch stays on
the net as a dangling stub. On the clock net that removes only the Via1, the
Via2 and the Metal2 patch on the flip-flop's clock pin, and leaves Via3,
8 um of Metal4, Via4 and 16.3 um of Metal5 joined to the trunk. A net that
gains a pin is routed again whole, so the reset and scan enable nets are
picked among tree nets whose wires stay on Metal3 and below.

Keeping the wire of a net that gains a pin and appending only a branch did
not work within the time:

.. list-table::
   :header-rows: 1

   * - Try
     - Tool line
   * - old wire held under the old net, new pin on a scratch net
     - ``Short srcs: net:eco1_branch_3 net:clknet_leaf_32_clk_fabric_regs``, 12 violations left at iteration 12
   * - old wire as special wires of the scratch net
     - ``[INFO GRT-0014] Routed nets: 7`` of 11, then ``eco1_branch_0 was not routed``
   * - moved there after global routing
     - 0 violations, then the stage's own spacing guard: ``a new wire of eco1_branch_2 comes within spacing of the old wire of net16879``

::

    ECO1: fifo_ready routed again whole, 1 old pin left
    ECO1: u_remap_crossing.read_halted_seen routed again whole, 1 new pins
    ECO1: clknet_leaf_32_clk_fabric_regs routed again whole, 1 new pins
    ECO1: clknet_7_8_0_clk_sample_regs pruned, 1 pins freed, 3 of 50 items removed
    ECO1: net14015 routed again whole, 1 new pins
    ECO1: net17178 routed again whole, 1 new pins
    ECO1: spare_c01_r03_high left without wire
    ECO1: spare_c01_r03_low3 left without wire
    ECO1: spare_c01_r03_low2 pruned, 1 pins freed, 3 of 37 items removed
    ECO1: spare_c01_r03_low0 pruned, 6 pins freed, 27 of 42 items removed
    ECO1: routed on Metal2 to Metal3, 0 violations
    ECO1: 0 antenna violations
    ECO1: 0 changed nets with pins left open
    compare: NETS         58334 held nets, 0 different; 10 changed nets rewritten, 6 added, 0 removed

The stub's Metal3 landing keeps its patch (0.146 um2 against the 0.144 um2
minimum), and the new clock route to the flip-flop's pin passes it at
0.215 um (Metal3 minimum 0.21). The kit's KLayout deck with its extra rules,
run on a 35 x 25 um clip round the stub in both GDS files, gave the same
markers on each, all on the clip's edges or for density. The stub adds metal
to the clock net's antenna figure (Metal5 partial ratio at clkfix_2817835/A
5.57 before, 5.77 now), far under the limit, and check_antennas finds none.

Masks
-----

``strmxor -u -n 4 -l`` of the release GDS against the GDS streamed from the
stage's DEF, before and after keeping the stub:

.. list-table::
   :header-rows: 1

   * - Layer
     - Whole branch removed
     - Cut on Metal3 and below
   * - Metal1 (8/0)
     - 8
     - 8
   * - Via1 (19/0)
     - 26
     - 26
   * - Metal2 (10/0)
     - 405
     - 412
   * - Via2 (29/0)
     - 92
     - 94
   * - Metal3 (30/0)
     - 198
     - 197
   * - Via3, Metal4, Via4, Metal5
     - 1, 3, 1, 2
     - 0
   * - TopVia1, TopMetal1, TopVia2, TopMetal2
     - 0
     - 0

Timing that the stage prints
----------------------------

Each mode is timed on the extracted ECO database, func with the ECO's
constraint. With the clear arcs on (this OpenSTA reads
``sta_preset_clear_arcs_enabled``; the other spelling is ignored), the fall
of rst_sample_n reaches 18 fabric endpoints through write_open, the latest at
fifo_ready's D 5.585 ns after the port (slow), inside one clk_fabric period.

.. list-table::
   :header-rows: 1

   * - Path
     - func
     - shift
     - capture
   * - into write_open D, setup slow / hold fast
     - +8.500 / +0.180 ns
     - n/a
     - +38.500 / +0.180 ns
   * - from write_open, setup slow / hold fast
     - +5.800 / +0.177 ns
     - n/a
     - +35.800 / +0.177 ns
   * - write_open RESET_B, recovery slow
     - +4.942 ns (7.35 ns bound from u_sample_reset.stage_last)
     - n/a
     - +26.477 ns from rst_sample_n
   * - fifo_ready to write_open SCD, hold fast / slow
     - n/a
     - +0.172 / +0.513 ns
     - n/a
   * - write_open Q to write_pointer[2] SCD, hold fast / slow
     - n/a
     - +0.177 / +0.510 ns
     - n/a

Shift hold passes, so the island's delay cell stays unused. The stage takes
about 6 minutes on 8 threads, 139 s of it routing and writing, and a second
run gave a byte-identical DEF.

Not done
--------

Appending a branch to the old wire of a net that gains a pin, which would
leave those nets' old wires in place. The kit's DRC on the whole ECO GDS is
in the sign-off record, not here.
