Detailed route and ECO
======================

The first detailed route of the block, from the global route recorded in
"Clock tree and global route", with eight threads.

.. image:: ../doc/images/routed.png

Routing
-------

Plain fill went in first, then the router ran to its end with no marker left:

::

    [INFO DRT-0199]   Number of violations = 10714.     (first pass)
    [INFO DRT-0199]   Number of violations = 2943.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 02:21:39, elapsed time = 00:19:20
    Total wire length = 2538787 um.
    Total wire length on LAYER Metal2 = 656070 um.
    Total wire length on LAYER Metal3 = 1036032 um.
    Total wire length on LAYER Metal4 = 267432 um.
    Total wire length on LAYER Metal5 = 579251 um.

The routed wires then broke the antenna rule on five nets. Two rounds of
repair (6 diodes, then 3) each routed the changed nets again in about six
minutes and left no violation, so the stage took 50 minutes in all.

Timing after routing
--------------------

From extracted parasitics, with the capacitance scaled by 1.12 at slow and
0.88 at fast as sign-off does:

.. list-table::
   :header-rows: 1

   * - Check
     - Worst slack (ns)
     - TNS (ns)
     - Where
   * - clk_sample setup, slow
     - -0.081
     - -0.08
     - u_reassembly_reader.clear_frame[0] to u_fragment_queue.tag_stage, the
       only failing endpoint
   * - clk_sample hold, fast
     - -0.072
     - -0.35
     - history macros 0 and 2, A_DIN[0] to A_DIN[2]
   * - clk_fabric setup, slow
     - +2.10
     - 0
     - bus stage two to bus_out

The hold misses are the macro's own hold requirement on its write data,
which the placement estimates had met with the 50 ps margin.

ECO attempt
-----------

The ECO stage found the same two misses and repaired them on the extracted
parasitics: one cell sized up for setup and 16 hold buffers for 45 hold
endpoints. Routing the changed nets again failed twice:

::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(25.655, 144.4) end=(25.44, 144.9), layer Metal2 on net net1779
    (25 such wires, at the queue and history macro pins and at the ports)

    ECO: 2727 nets routed again
    [INFO DRT-0199]   Number of violations = 338823.

The first failure was on wires that the router itself had left at off-grid
macro and port pins. With those nets' wires destroyed as well, the router
started from 338,823 violations, so we stopped it. Timing repair in the ECO
stage is switched off until that is understood, and the final database is
the routed one with the two misses above.

Router patches
--------------

The first sign-off run found 9,724 minimum-area markers (8,010 on Metal2,
1,258 on Metal3, 456 on Metal4) that the router had not reported:

::

    Min Area/Metal2: _000047_ at 537.120 501.480 um

extract_parasitics drops the router's patches, and the ECO stage had saved
its database after extracting. It now passes on the routed database
unchanged when it routes nothing, and the final stage writes its database
and DEF before it extracts.

Sign-off
--------

The whole sign-off command ran on the final database with the patches
missing, and its layout and timing groups ran again once they were back:

.. list-table::
   :header-rows: 1

   * - Check
     - Without patches
     - With patches
   * - routing
     - FAIL, 9,724 minimum-area markers
     - PASS
   * - slack
     - FAIL
     - FAIL, setup -0.081 ns (slow), hold -0.072 ns (fast)
   * - clocks
     - FAIL
     - FAIL, 216 ps clock slew at typical on 2 pins
   * - electrical
     - FAIL
     - FAIL, one clock buffer at fanout 16, 8 SRAM read pins at up to 89 fF
   * - placement, antenna, grid, macros, power, ir
     - PASS
     - PASS, static drop 0.14% at 118 mW
   * - equiv, crossings, gatesim, structure, lvs
     - PASS
     - not run again

The hold miss at the slow corner (-0.007 ns) and in shift mode at the fast
corner (-0.0002 ns) come from the same history write data. The open items
stand in signoff/pending.

Not checked in this run: the ECO's own routing, and DRC of the GDS with the
patches back, because the kit's extra rules take over 20 minutes a run on
this die.
