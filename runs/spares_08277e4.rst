Spare cells, commit 08277e4
===========================

The stage 05_spares places the islands of "Uplink channelizer
specification", section "Spare cells", before global placement. In the
release build it reported::

    Spares: 64 islands on a 10 x 7 grid, 16141 um2, farthest row point 135.7 um from an island, at 7.68 383.67

Of the 70 grid points, twelve fell on the history macros and met in pairs in
the interface channel, so six pairs became one island each. The farthest row
point lies at the west edge of the core, between islands c00_r01 and c00_r02.

.. list-table:: Cells and utilization with and without the spares
   :header-rows: 1

   * - Database
     - Cells without spares
     - Spare cells
     - Utilization without
     - Utilization with
     - Spare share of the cell area
   * - 07_detail_place
     - 53,342
     - 1,152
     - 54.2%
     - 54.9%
     - 1.87%
   * - final (fill aside)
     - 58,073
     - 1,152
     - 58.6%
     - 59.2%
     - 1.66%

Utilization here is cells and macros over the core; the floorplan check's
starting figure, which leaves out what the flow added, is 53.1% without the
spares and 53.7% with them.

Floorplan check
---------------

The floorplan check, which CI runs after global placement, holds the islands
to the plan. On the release's placed database::

    Utilization 53.1% from the netlist, 53.7% with the spares, 54.9% with added cells
    Spare cells: 64 islands (64 planned), 1152 cells, 16141 um2, 1.9% of the standard-cell area
    Spare reach: farthest register 135.5 um from an island (u_streaming_fft.g_stage\[5\].start_next$_DFF_PN0_), 0 beyond 150 um
    Floorplan and scan targets: met

On the placed database of release 1.1, which has no spares, it fails::

    Spare cells: 0 islands (64 planned), 0 cells, 0 um2, 0.0% of the standard-cell area
    FAULT: 0 spare islands, fewer than the planned 64
    FAULT: no spare island, so none of the 6580 registers has one within 150 um
    Error: check_floorplan.tcl, 484 2 departures from the floorplan and scan targets

A copy of a placed database with one fault of each kind put in fired every
rule once: a missing island and a missing cell, an input off its island's tie
cell, a connected output, a gate without dont_touch and a flop with it, a
cell that was PLACED instead of FIRM, one off the site grid, a flop clocked
from clk_fabric and one with its reset off the tie-high, and two registers
beyond 150 um. The first version of the stage marked the spares dont_touch
before it connected the supplies, and global_connect skips dont_touch cells
(ODB-0383), so 2,176 of their supply pins were left open. The check's supply
rule found it, and the stage now connects the supplies first.

Scan chains and sign-off
------------------------

The stitching stage and the scan flush check leave the spare flip-flops out
by name. The flush check's chain count still fails on a chain that misses a
functional flip-flop. On a copy of the 1.1 netlist with
u_tap_history.read_data[1] taken out of chain 0::

    scan flip-flops 6580, in chains 6579, spare flip-flops 0
    Error: scan_chains.tcl, 111 scan chains: 0 broken, 1 scan flip-flops outside every chain

With three unstitched spare flip-flops added instead it passes
(``in chains 6580, spare flip-flops 3``).

Before the first build we ran sign-off's structure, equiv, rtl, gatesim and
crossings checks on the routed database of 1.1 with the 64 islands added. All
passed, and none named a spare. structure found no constant output, unread
input or undriven net, and equiv and rtl matched the same 6,580 and 6,576
registers as without the spares. The whole sign-off of the release confirmed
it, so the configuration has no allow entry for the spares.

``make handoff`` writes channelizer_spares.txt with each of the 1,152 cells,
its master, its place and its orientation.
