Clock tree and global route
===========================

The first runs of the scan, clock tree and global route stages, on the
placement of commit 42773c1, with eight threads.

Scan stitching put the 6,562 scan flip-flops into eight chains by location
and kept the 13 synchronizers (11 in the remap crossing, two reset
synchronizers) in order, each first stage followed by its own second stage.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Registers per chain
   * - 0 to 5
     - clk_sample
     - 906 or 907
   * - 6 and 7
     - clk_fabric
     - 570

Trees
-----

The tree builder made separate trees for the macros and the registers of
clk_sample, with every clock gate inside the register tree, and kept every
buffer to eight sinks. From the clock report at the slow corner, with
placement parasitics:

::

    clk_sample  slow  all               5450   1.885   2.222   2.538   0.654
    clk_sample  slow  on port paths       85   2.145   2.263   2.534   0.389
    clk_fabric  slow  all               1140   0.970   1.134   1.191   0.221
    clk_fabric  slow  on port paths      274   0.970   1.098   1.121   0.151

Every port register lies within 0.28 ns of the mean arrival of its clock, so
the 300 ps rule holds with little to spare at the sample port registers. The
SRAM read paths kept at least 0.24 ns of setup slack. The worst is the odd
queue's B_DOUT[29], whose capture register sits three wire buffers away from
the pin rather than beside it.

Setup margin
------------

Without a margin, the tree stage on the earlier placement ended at +0.069 ns.
We repeated it with a setup margin of 0.2 ns, and it ended at +0.181 ns. The
global route's parasitics then read 0.48 ns worse, which is why the margin
was needed:

.. list-table::
   :header-rows: 1

   * - Point
     - clk_sample WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
   * - after the tree, before repair
     - -0.138
     - -39.47
     - not repaired yet
   * - after the tree's repair, 0.2 ns margin
     - +0.181
     - 0
     - +0.05 (margin met)
   * - global route, before repair
     - -0.301
     - -3.60
     - -0.54
   * - global route, after repair and antenna diodes
     - -0.036
     - -0.05
     - +0.05 (margin met)

The hold misses at global route were all at the inputs of the history and
queue macros (A_DIN, A_ADDR) at the fast corner, and 118 hold buffers
mended them.

Global route, before repair, with 0.65, 0.5 and 0.15 of the tracks withheld
on Metal2, Metal3 and above:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          177989         82382           46.28%             0 /  0 /  0
    Metal3          326892        146449           44.80%             0 /  0 /  0
    Metal4          432595         37270            8.62%             0 /  0 /  0
    Metal5          559247         79806           14.27%             0 /  0 /  0
    Total          1496723        345907           23.11%             0 /  0 /  0

Antenna repair at global route put in 19 diodes and left no violation.

Two runs of the global route stage were lost to the script itself: one was
edited while it ran, and one looked for the overflow in captured messages
that the router does not write without -verbose. The stage now relies on
the router stopping on overflow.
