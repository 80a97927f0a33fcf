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

Flush corners and the SRAM collision check at commit 42f69b1
-------------------------------------------------------------

We added a twelfth run, ``reset_flush``, that applies a reset of either
domain at each step of the remap FIFO's flush handshake ("Channelizer
interface", section "Resets"). It sweeps four cases: a fabric reset at 17
steps of a flush that a fabric reset started, a fabric reset 0 to 260 ns into
a flush that a sample reset started (10 ns apart), a sample reset 0 to 180 ns
into a flush that a fabric reset started (5 ns apart, matched on the two
clocks' grids), and a second sample reset 1 to 14 samples after the strobe
that follows the first. Before each first reset one remap has been taken and
three wait in the FIFO, and remaps are on the bus during the resets. Every
sample reset is followed by a strobe in the first cycle after it ends, and the
bench compares bus_out from the first word after each fabric reset. The
waiting remaps of the fabric-only steps change the map if they are ever
popped, and those steps lie in valid frames, so a stale word would show in
the slot samples. The run ends with an epoch of 40 frames and a remap applied
after the last flush. It has 20,442 sample cycles, 93 epochs and 531 bus
entries, and it simulates in 0.33 s (1.25 s for all twelve runs). The
testbench now reads up to 32,768 sample cycles and 128 epochs.

The first version of the case failed: a remap driven in the last fabric cycle
of a fabric reset was expected to be dropped with evt_config_drop, and the
bench saw no event::

    ERROR fabric cycle 1812: no evt_config_drop for the word of bus entry 147

The RTL was right. That word reaches stage one at the edge that releases the
reset, when stage one is still cleared, so it is lost without an event, as
"Resets" says (the first word taken is the one in the first cycle after the
reset ends). The case generator counted that edge as outside the reset. We
made the fabric reset window include its closing edge, which leaves the cases
of the other eleven runs unchanged.

::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 39 s
    PASS  coverage     3 of 3 items passed, 43 s
    PASS  mutants      2 of 2 items passed, 228 s
    lines 99.764 % (at least 90), 845 of 847 covered
    branches 98.962 % (at least 90), 286 of 289 covered
    all 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
    control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Figure
     - Eleven runs
     - Twelve runs
   * - lines
     - 842 of 847 (99.41%)
     - 845 of 847 (99.76%)
   * - branches
     - 283 of 289 (97.92%)
     - 286 of 289 (98.96%)
   * - mutants, all
     - 28 of 30
     - 28 of 30
   * - mutants, control
     - 19 of 20
     - 19 of 20

The new run reaches the write side waiting for an old acknowledge to fall
after a fabric reset, a sample reset in the one cycle between the end of a
flush and RUN, and a sample reset in the cycle in which a fabric flush's stop
request arrives while the read pointer is not zero. Still not reached are the
write side's check of a nonzero read pointer copy in that last state (the
read pointer is zero there after every flush, so only a start from a random
state reaches it), the default arm of the write state, which no reachable
state takes, and the scan-mode arm of the reset synchronizer.

We also wanted an assertion that no SRAM macro sees a read and a write, or
two writes, of one address in one cycle, which the macros leave undefined.
The rule is now stated in "Channelizer interface", section "Where requests
meet". A checker bound to the macro is refused by the design check
(``fail bench/inside: ... bind RM_IHPSG13_2P_256x32_c2_bm_bist``), and a bind
to sram_2p_256x32 is refused the same way, so the testbench does not carry
it. In a scratch copy of the repository the bound checker passed all twelve
runs on this RTL and stopped every run with the history_write mutant applied,
first at 327 ns::

    %Error: sram_collision_check.sv:25: Assertion failed in
    channelizer_tb.dut.u_tap_history.g_tap[3].u_sram.u_macro.u_collision_check.no_write_collision:
    port A (write) and port B ( read) meet on address 15

An assertion in the RTL is allowed, but the mutant check simulates the RTL as
Yosys reads it, without assertions, so it would not catch the mutant either.
The history_write mutant therefore still survives, and its proof under the
behavioral SRAM model stays with the other two.

Own SRAM model and the history_write mutant, on commit 42f69b1
---------------------------------------------------------------

The history_write mutant could not be caught while sign-off simulated the
kit's behavioral model of RM_IHPSG13_2P_256x32_c2_bm_bist, which quietly
returns the old word when one port reads the address that the other port
writes. We wrote our own model of the macro,
``tb/cells/RM_IHPSG13_2P_256x32_c2_bm_bist.sv``, and named it as the macro's
model in ``signoff/channelizer.toml``, so that sign-off's simulations use it
in place of the kit's. ``signoff validate`` accepts the entry next to the
locked limits' own entry for the macro, and the bench and mutant builds
include our file.

The model has the kit's pins and does what the kit's model does for every
defined access: a 256x32 array, two ports on their own clocks, bit-masked
writes, read data that changes at the edge and holds in every cycle that
does not read, the masked word on DOUT for a write with REN high, and the
BIST pins in use only while BIST_EN is high. A_DLY and B_DLY are ignored, as
in the kit. It adds one check. When both ports access one address at the
same edge and at least one of them writes, the run stops with an $error,
which is the collision that "Channelizer interface", section "Where requests
meet", rules out.

On the unchanged RTL all twelve runs pass, and the mutant is now caught, in
the run ``test=collision`` at 320 ns::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 14 s
    PASS  coverage     3 of 3 items passed, 19 s
    PASS  mutants      2 of 2 items passed, 111 s
    all pass 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
    control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    103,control,caught,test=collision,rtl/sample_input.sv:97: u_sample_input.history_write stuck at 1

We ran the same group once without the model entry, on the same sources,
for the column on the left:

.. list-table::
   :header-rows: 1

   * - Figure
     - Kit model
     - Own model
   * - lines
     - 845 of 847 (99.76%)
     - 845 of 847 (99.76%)
   * - branches
     - 286 of 289 (98.96%)
     - 286 of 289 (98.96%)
   * - mutants, all
     - 28 of 30
     - 28 of 30
   * - mutants, control
     - 19 of 20
     - 20 of 20
   * - history_write stuck at 1
     - survived
     - caught

To see the check fail, we applied the mutant by hand in a scratch copy of the
repository (history_write held at 1 in reset and after it) and ran
``--only design,bench``. All twelve runs failed on the same line, the
workload's at 327 ns::

    FAIL  bench        0 of 12 items passed, 14 s
    %Error: RM_IHPSG13_2P_256x32_c2_bm_bist.sv:135: Assertion failed in
    channelizer_tb.dut.u_tap_history.g_tap[3].u_sram.u_macro: port A (write)
    and port B (read) meet on address 15

Its proof under the kit's model is removed from ``tests/mutant_proofs``, and
the two other survivors still prove there (28 s).

Not run: gate-level simulation, which needs the final netlist. When it runs,
note that the check also judges edges before reset has acted, so a random
start that enables both ports of a macro on one address before the first
reset would fail the run. The project's own simulations (the scan flush, the
reset X check and the latency check) still read the kit's model. The check
compares edges at exactly the same time, which is enough here because both
ports of every macro are on one clock.
