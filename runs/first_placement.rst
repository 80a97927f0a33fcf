First synthesis and placement
=============================

The first run of the full RTL through synthesis in OpenROAD-flow-scripts and
our own stages up to detailed placement, at commit 58151de, with four threads.

Synthesis gave 92,430 cells, of which 47,426 are ABC's buffers that the
floorplan stage removes, so 45,004 logic cells and 6,562 flip-flops. The plan
had 31,000 cells and 4,000 flip-flops. The difference is in two places: each
of the filter's eight 12x14 multipliers maps to about 1,800 cells, and the
switch and loader hold the map, the records, two shadow maps and the packet
masks in about 2,000 flip-flops. The planned size was corrected to the
synthesized figure and the die sized from it.

::

    Chip area for module '\channelizer': 1635137.305800   (before buffer removal)
    die 2006.40 x 1338.12 um, core 1991.04 x 1323.00 um, 53.0% at the floorplan

At detailed placement, with ideal clocks and placement parasitics at the slow
corner, no setup path fails:

.. list-table::
   :header-rows: 1

   * - Clock
     - Worst setup slack (ns)
     - Worst path
   * - clk_sample
     - +0.325
     - odd queue macro B_DOUT[29] to its capture register
   * - clk_sample, logic only
     - +0.395
     - filter coefficient register to a product register
   * - clk_fabric
     - +2.29
     - bus stage two to bus_out

Static drop at placement, from the timer's default activity, was 1.92% on VDD
and 1.73% on VSS, after the TopMetal1 stripes were spread over the whole core.
Before that, VSS reached 3.05% at the east edge.

Not judged in this run: hold, congestion (no global route yet), the clock
tree and IR drop with the workload's activity.
