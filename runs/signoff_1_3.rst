Release 1.3: make signoff in a clean clone, commit 78efbe1
==========================================================

A clone of the repository at commit 78efbe1, with an empty build folder (a
link to a new folder under /var/cache) and an empty HOME, ran ``make
signoff`` in one go, under ``env -i`` with only PATH (pyenv taken off it, as
.ci/run does), HOME, PDK_ROOT, FLOW_HOME and PYTHON_EXE set. The lock check
has no reference outside the working area, so it is not applicable there.

How the run went
----------------

::

    start 14:20:41, end 15:46:56
    real    86m14.603s
    EXIT 0

Every stage ran from empty: synthesis and the 1.2 flow to GDS and its
fourteen views (14:20 to 15:12), the patched sources, ECO 1's stage, its
final pass, GDS and views (to 15:17), the patched RTL's synthesis, both
sign-off runs side by side (to 15:37), and the own checks on both databases
(to 15:46). A CI run in another clone and two sign-off runs of the working
area ran beside it for part of that time.

Results
-------

::

    SIGNOFF PASS channelizer: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s

    SIGNOFF PASS channelizer-eco1: 31 passed; not applicable: lock, rebuilt, levels
    PASS  frozen       14 of 14 items passed, 423 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       3 of 3 items passed, 13 s
    PASS  record       19 of 19 items passed, 0 s

.. list-table:: Own checks
   :header-rows: 1

   * - Check
     - 1.2 database
     - ECO 1 database
   * - scan flush
     - PASS, 8 chains, 6,580 flip-flops
     - PASS, 8 chains, 6,581 flip-flops
   * - fanout
     - PASS, at most 13 loads
     - PASS, at most 13 loads
   * - clocks
     - PASS, skew 0.322 ns, insertion 2.196 ns, 59.2%
     - PASS, skew 0.322 ns, insertion 2.196 ns, 59.2%
   * - latency
     - PASS, 50 cycles
     - PASS, 50 cycles
   * - four-state reset
     - PASS
     - PASS

The clone's build against the working area's (run release_1_3)
------------------------------------------------------------------

``scripts/compare_builds.py`` on the two build folders: 33 of 33 files of
the 1.2 build equal (the GDS and SPEF differ only in their date lines). For
ECO 1, cmp gives equal files for eco1.def and final.def and for the views
channelizer.v, channelizer.lef, both Liberty models, the func SDC at the
slow corner and the spare list; the patched RTL's netlist differs only in
its ``src`` attributes, which name the folder it was built in. The ECO's GDS
was compared with strmcmp (see run release_1_3).

Not run here: the lock check (outside the working area), the views'
read-back and the kit's extra DRC rules (both in run release_1_3).
