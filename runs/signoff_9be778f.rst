First sign-off of the 1.2 flow, commit 9be778f
==============================================

Commit 9be778f has the spare cells, the capture mode, the reset removal in the
flow SDC, wire RC per corner, the second ECO hold pass and one thread for the
antenna repair at global route. We ran ``make signoff`` in a clean clone with an
empty build folder and an empty HOME, while a second clone of the same commit
ran ``make handoff`` beside it (run repeat_9be778f below). The flow took
2 h 9 min to the views. Sign-off failed two checks::

    FAIL  electrical   25 of 28 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst hold17909/X 324.8 fF (at most 300)
            (the same pin in shift and capture)
    FAIL  record       16 of 19 items passed
            fail excepted_endpoints: 6640, recorded as 6408 (within 0.02)
            fail exceptions: 14, recorded as 8 (within 0.02)
            fail timed_endpoints: 49594, recorded as 32974 (within 659)
    SIGNOFF FAIL channelizer (not signed off): 27 passed; failed: electrical, record;
        not applicable: lock, frozen, rebuilt, levels, faults

Every other check passed, structure, equiv, rtl, gatesim, crossings,
constrained and LVS among them, with the 1,152 spare cells in the netlist and
the layout. None of them reported a spare, so the configuration needs no
allow entry for them. The project's scan flush, fanout and clock checks
passed.

.. list-table:: Figures of 9be778f against release 1.1
   :header-rows: 1

   * - Figure
     - signoff_c34804c
     - signoff_9be778f
   * - setup, clk_sample, slow (ns)
     - +0.291
     - +0.370
   * - hold, fast, worst of all modes (ns)
     - +0.033
     - +0.098
   * - capture, setup slow / hold fast (ns)
     - not timed
     - +5.676 / +0.098
   * - placed cells
     - 58,028
     - 59,222 (1,152 spares)
   * - utilization
     - 58.6%
     - 59.2%
   * - power at typical (mW)
     - 118.2
     - 119.2
   * - static drop, worst rail
     - 0.16%
     - 0.26%

The record check compares with runs/signoff.csv from the c34804c run. The
capture mode adds six exceptions and the paths of a third mode, so the three
counts moved by design. The record is renewed with ``--record`` on the
release's results.

The capacitance miss
--------------------

hold17909, a dlygate4sd3_1 that the tree stage's hold repair had put on the
write data of the history macros (history_data[13] to A_DIN[13] of the four
taps), drove two buf_8, one for each history stack. Before the ECO all three
sat in the north gap and the net was 20 fF. The ECO's write-side rule then
moved each buf_8 beside its macro pins, more than 60 um away, which handed the
two long wires to the delay cell: 308 fF extracted after the reroute, 325 fF
in sign-off's extraction. The rule had been written for a delay cell or a weak
buffer that drives a macro pin itself, and it did not look at what fed the
cell that it moved. The ECO's repair_design runs before the moves, on the old
wires, so nothing repaired it.

Fix (commit 08277e4): a moved cell takes along the delay cells that feed only
it, so the wire goes to the first ordinary driver, and nothing moves where a
delay cell also feeds other cells. On the routed database of 9be778f, in the
ECO's session, the two buf_8 stayed beside hold17909, and 61 cells moved
instead of 67.

The hold figures show that wire RC per corner and the removal in the flow SDC
left no hold miss. The chain 5 head read +0.082 ns in the ECO's session after
both hold passes and +0.099 ns at sign-off. The second hold pass had inserted
nothing there, which led to the delay cell beside the register in commit
4a3147b (run hold_cause_c34804c).
