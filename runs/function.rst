Testbench, coverage and mutants on the RTL
==========================================

Sign-off's function group on the RTL at commit 1af3077 (the full design), run
as ``signoff run signoff/channelizer.toml --only lock,design,bench,coverage``
and, separately, ``--only mutants``.

All eleven runs of the testbench end in BENCH PASS, and the figures are the
same in every run that prints them::

    figures: bench_bus_cycles=2 bench_cycles_per_frame=32 bench_latency_cycles=50
    PASS  coverage     3 of 3 items passed
    lines 99.416 % (at least 90), 851 of 856 covered
    branches 97.938 % (at least 90), 285 of 291 covered
    all pass 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
    control pass 95 % (at least 70), 19 of 20 caught

The lines and branches not reached are all in the flush corners of the remap
crossing's handshake, reached only when a reset of one domain meets a
particular phase of the other's handshake. The crossing's own unit bench
covers them with 100 runs at random phases; the top-level testbench does not.

Three mutants survived. Each was worked through by hand, and each changes no
output in any cycle; none was proved by a tool, and they stand as survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test can see it
   * - ``fft_sdf_stage.sv``: the overflow test of a halved sum with bit 17
       stuck at 1
     - The sum of two 16-bit values plus the rounding bit never reaches bit 16
       while positive, so the saturation it disables never fires. Only the
       difference can overflow.
   * - ``clock_gate.sv``: the clock of one tag row's gate inverted
     - The row is then written on the falling edge of the cycle that writes
       it, with the same data. The tag is read at least a frame later.
   * - ``sample_input.sv``: history_write stuck at 1
     - The extra writes repeat the last sample at its own address, so the
       history holds the same words. Only power changes.

Not covered by these runs: gate-level simulation (no final netlist yet) and
scan mode.

Run again at commit ecc8548
---------------------------

After the change of the scan positions (a unit of their own, see "RTL
freeze" in the specification), the same group was run as ``signoff run
signoff/channelizer.toml --only lock,design,bench,coverage,mutants``:

::

    PASS  bench        15 of 15 items passed, 21 s
    PASS  coverage     3 of 3 items passed, 28 s
    PASS  mutants      2 of 2 items passed, 142 s
    lines 99.41 % (at least 90), 842 of 847 covered
    branches 97.924 % (at least 90), 283 of 289 covered
    all 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
    control 95 % (at least 70), 19 of 20 caught
    figures: bench_bus_cycles=2 bench_cycles_per_frame=32 bench_latency_cycles=50

The lines and branches not reached are the same remap-crossing flush
corners, and the three survivors are the same three mutants as above.

Survivors proved equivalent
---------------------------

The three survivors were then checked with a formal tool
(``tests/mutant_proofs/run_proofs.sh``, SBY with Yices, k-induction on a
miter of the original and the mutated RTL). All three proved in 48 s on
three cores:

::

    PROVED fft_sum_overflow
    PROVED tag_row_clock
    PROVED history_write

The first is proved for the mutated instance (stage 3) alone. The second
needs three proofs joined by an argument written out in the proofs' README,
with scan off, both resets applied and ideal synchronizers, and it does not
cover the timing of the mutant's falling-edge capture. The third holds under
the kit's behavioral SRAM model, in which a read of the address that the other
port writes returns the old word. The macro's datasheet gives no such
guarantee, and the mutant makes exactly that collision about 35 cycles after
reset, so in silicon it could differ. The same driver, given two mutants that
do change the outputs (history_write stuck at 0, bit 17 of the sum stuck at
0), printed DISTINGUISHED for both and exited 1. No test can catch these
three survivors in RTL simulation, so the testbench is unchanged.
