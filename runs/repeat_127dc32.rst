Repeating the flow from an empty build, commit 127dc32
======================================================

The run of 127dc32 reached the ECO stage with a routed database that
differed from the one built from the same stage inputs at ecc8548 (ECO's
first reading -0.011 ns of setup against +0.026 ns). To find the stage, a
second fresh clone of 127dc32 was built from an empty folder up to global
route, with the same thread counts, and each stage's database was compared
by SHA-256 with that of the clean-checkout run (runs/signoff_127dc32.rst):

.. list-table::
   :header-rows: 1

   * - Stage
     - First build
     - Second build
   * - 1_synth.v
     - cfba3393f9a0
     - cfba3393f9a0
   * - 01_floorplan to 04_clock_gates
     - equal
     - equal
   * - 05_global_place
     - 48c575d183b7
     - 48c575d183b7
   * - 06_detail_place
     - 9ea23d87a4c1
     - 9ea23d87a4c1
   * - 07_scan_chains
     - 1e2e7e741740
     - 9f53e167460e
   * - 08_clock_tree
     - 56a6e0dfb38c
     - 64e872fb2e97

Scan stitching was the first stage to differ, and its log showed the
legalizer moving cells by 8696.2 um in one build and 8688.9 um in the other.
The stitching sorted each clock's registers with ``lsort -unique`` on their
odb handles, whose text holds a memory address, and then sorted them by x
with a stable sort. Registers with equal x are common on the site grid, and
their order, and with it the chains, changed from run to run.

Commit 26d8651 sorts the registers by name before the sort by x. The stage
was then run twice from the same detailed-placement database and gave the
same database both times (42ff7ec88662). The second clone, given that commit,
and the clean checkout, which rebuilt from scan stitching on, then agreed
through global route:

.. list-table::
   :header-rows: 1

   * - Stage
     - Clean checkout
     - Second clone
   * - 07_scan_chains
     - 42ff7ec88662
     - 42ff7ec88662
   * - 08_clock_tree
     - 41e6afe79c67
     - 41e6afe79c67
   * - 09_global_route
     - ef4d7e21d81d
     - ef4d7e21d81d

Detailed route, the ECO and the later stages were not compared between two
builds.
