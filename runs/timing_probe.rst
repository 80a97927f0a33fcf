Pops and the output after a slip, read on the RTL (timing_probe)
================================================================

Two rules of "Channelizer interface" did not hold of the design: the pop
window counted the loader's decision, one cycle before the pop that other
rules count, and the output after a slip was said to end with the last frame
whose last sample came three cycles before the deviating input. Commit
fdd3bf8 writes both as the design does them. Before writing them we read the
cycles off the RTL of release 1.5 (rtl/ at fdd3bf8 differs from cd2f58f in
two comments of remap_loader.sv only).

The probe
---------

The committed testbench reads only the ports. A copy of it, outside the
repository, got the block below before its ``endmodule`` and was built with
the Verilator command of tests/run_cases.sh. The 14 runs of tests/cases ran
with ``+verilator+seed+1 +period_ns=7.35``, and each gave BENCH PASS as
without the probe.

::

    always @(negedge clk_sample) begin
      $display("S t=%0t cyc=%0d iv=%b if=%b slip=%b ov=%b slot=%0d bnd=%b fs=%b lph=%0d rv=%b popd=%b pop=%b acc=%b frs=%b rfn=%b",
        $time, cycle, in_valid, in_frame, evt_frame_slip, out_valid, out_slot,
        dut.u_subchannel_switch.boundary, dut.u_subchannel_switch.frame_start,
        dut.u_remap_loader.current_phase, dut.u_remap_crossing.remap_valid,
        dut.u_remap_loader.pop_next, dut.u_remap_loader.remap_pop, dut.u_remap_loader.accept,
        dut.u_remap_crossing.fabric_reset_sample_n, rst_fabric_n);
    end
    always @(posedge clk_fabric) begin
      if (dut.u_remap_crossing.fifo_push) $display("PUSH edge t=%0t", $time);
    end
    always @(posedge clk_sample) $display("SE t=%0t", $time);
    always @(negedge rst_fabric_n) $display("RFALL t=%0t", $time);

A short Python script read the logs: the loader's count (``current_phase``,
0 in the cycle of frame_start) in every cycle with ``accept`` high and in the
cycle before it, the clk_sample edges from each push to ``remap_valid`` and
``accept``, and the first cycle with out_valid low after each line of
slips.hex.

What it showed
--------------

- boundary is high in the cycle before frame_start, so the loader's count is
  one less than the interface's phase (phase 0 is the cycle whose ending edge
  loads the map).
- 232 pops (cycles with ``accept`` high) in the 14 runs, at counts 1 to 25,
  so in phases 2 to 26. Their decisions (``pop_next``) came at counts 0 to 24,
  phases 1 to 25.
- A word pushed at clk_fabric edge W shows in ``remap_valid`` from the third
  clk_sample edge after W, the loader decides in the cycle that begins there
  and takes the word in the cycle that begins at the fourth. In fabric_fall a
  fall of rst_fabric_n 1 ns into that cycle still left ``accept`` high.
- out_valid was low from the 48th cycle after the deviating input at all
  seven slips of the runs slip (lines 1108, 1946 and 2900: a misplaced
  strobe, a missing sample and strobe, a sample out of turn) and slip_batch
  (lines 747, 1483, 2220 and 2989), and high in the 47 cycles before. The
  other twelve runs have no slip.
- The case generator's phases were the loader's counts (fabric_fall reported
  its pops in phase 7, where the probe saw count 7). Renumbered to the
  interface's phases, model/make_cases.py writes every case file byte for
  byte as before; only the notes in tests/cases/README.md change.

The testbench does not check the 48 cycles. After a slip it fails a run
where out_valid falls before the deviating input's cycle, or where a frame
starts whose input frame was not complete before the slip.
