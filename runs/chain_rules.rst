Chain and layer rules of the floorplan check
============================================

The floorplan check (``scripts/check_floorplan.tcl``) holds the chains to the
specification's section "Scan": chains 0 to 5 on clk_sample and 6 and 7 on
clk_fabric, each from its scan_in to its scan_out, every scan flip-flop in a
chain, and no chain ending on the first stage of a synchronizer. Up to
release 1.4 that part never judged anything. CI ran the check on
06_global_place.odb, before the chains are stitched, and ``make signoff``
did not run it at all. On a stitched database the walk stopped at once,
because every scan_in and scan_out passes an I/O buffer, and the check
printed "not stitched yet". The synchronizer rule looked for names with
``stage1``, while the first stages are named ``stage_first``.

Its routing-layer rule had never run on a routed database either, and
there it stopped with an error, since a dbWire has no getShapes method. It
now decodes each signal wire's segments.

The walk now passes through buffers and delay cells, and the synchronizer
rule is the one that scan stitching uses (``scripts/chain_walk.tcl``): a
``stage_first`` register that drives the D pin of one register of another
name, which leaves out the filter's pipeline of that name. ``make checks``
runs the check on 08_scan_chains.odb and final.odb (``check-targets``), so
``make signoff`` does too. ``make check-floorplan-bad`` (``tests/floorplan_bad``)
cuts chain 0 after ``u_remap_crossing.u_sync_stop_request.stage_first`` in a
copy of 08_scan_chains.odb, and wires the net
``u_remap_crossing.stop_request_seen`` on TopMetal1 in a copy of final.odb. It
passes only when the check fails on both and names the register and the
net.

Runs on the 08_scan_chains.odb of commit 29b63d2 (release 1.5 RTL):

.. list-table::
   :header-rows: 1

   * - Database
     - Check of release 1.4
     - Check now
   * - 08_scan_chains.odb
     - "Scan chains: not stitched yet, 6584 scan flip-flops", targets met
     - eight chains of 907, 907, 907, 907, 907, 906, 572 and 571 flip-flops on
       their clocks, targets met
   * - the same with chain 0 cut after the first stage
     - "Scan chains: not stitched yet", targets met
     - ``FAULT: chain 0 ends on a synchronizer's first stage
       (u_remap_crossing.u_sync_stop_request.stage_first$_DFF_P_)`` and
       ``FAULT: 780 scan flip-flops are in no chain``, exit status 1

On final.odb of the same build the check printed the same eight chains and
met the targets (14 s); the copy with the TopMetal1 wire gave ``FAULT: net
u_remap_crossing.stop_request_seen is wired on TopMetal1``. CI still runs
the check on the placed database only, where the chain part prints that the
chains are not stitched yet.
