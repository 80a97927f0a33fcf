# Mutant proofs

The sign-off mutant check (default seed) left two mutants of the release 1.3 RTL that no run of the testbench catches. On the release 1.4 RTL its draw leaves one of them, fft_sum_overflow (now at `fft_sdf_stage.sv:330`), and tag_row_clock is no longer drawn; both proofs are kept and run on the current RTL. Each had been argued by hand to change no output. Here each one is checked with a formal tool instead. For every mutant we build a miter: the original RTL and the patched RTL are read side by side (every module renamed to `gold_*` and `mutant_*`), driven by the same inputs, and SBY with Yosys and Yices proves by k-induction that their outputs agree in every cycle. Where a unit's ports alone are not enough, the proof covers the units around it.

| Folder | Mutant in the sign-off check | Verdict |
| --- | --- | --- |
| `fft_sum_overflow` | `fft_sdf_stage.sv:255`, instance `g_stage[3]`, `sum_total_imag[17]` stuck at 1 in `!total[17]` of `halve` | PROVED |
| `tag_row_clock` | `clock_gate.sv:9`, pin CLK of `u_fragment_queue.g_tag_row[19].u_gate.u_cell` inverted | PROVED, with the assumptions below |

The mutant that held `history_write` at 1 is no longer among them, because the macro model that sign-off simulates stops every run on the port collision it causes.

The places come from `signoff run signoff/channelizer.toml --only mutants` on a clone of this repository (mutants 7 and 12 of its `mutants.csv`). The check names the clock net of the second mutant after another of its loads, a twiddle multiplier, but the inverted pin is that of row 19's gate. Each folder holds the mutation as `mutant.patch` (against the repository root), its harness and its SBY files. The second patch inverts the clock at row 19's `clock_gate` instance, which is the same pin.

## How the proofs are built

The driver copies `rtl/` into a temporary folder, applies the patch to a second copy, renames the modules of both copies and runs every SBY file of the folder. The table package is shared, and a patch that touches it is refused.

Two models stand in for kit cells. `cells.sv` describes the clock gate `sg13g2_slgcp_1` as the kit's cell works: a latch that is open while CLK is low, followed by an AND with CLK. `sram_cut.sv` stands in for the SRAM macro, as explained with the proof that uses it. No kit file is read.

The proofs that contain clock gates run with `clk2fflogic -nopeepopt`, so that each global step is one phase of the clock and every latch stays a latch. We leave out the default rewrite of latch-and-AND gates into flip-flops, because the second mutant is exactly such a gate clocked on the wrong phase. `clock_source.v` makes clk_sample, starting high. Inputs that come from flip-flops in the design are driven in the harness from flip-flops on the rising edge, so they change only at that edge.

Every auxiliary invariant is an assertion and is proved along with the main property. A miter job that fails its proof gets a second, bounded search (`search` task) with the auxiliary invariants compiled out (`PORTS_ONLY`). Only a trace from that search is reported as a difference. In `tag_row_clock/unit` the search keeps the assertions on the macro pins, because the shared read data is sound only while they agree.

## The proofs

### fft_sum_overflow

The stage is built with `STAGE = 3`, as in the mutated instance. `miter -equiv` compares both copies, and `expose -dff` adds every register to the compared outputs. So the induction carries the whole state as equal. The asynchronous reset is modelled with `async2sync`, and both copies start from zeros. The induction step holds from any pair of equal states, so the start value does not matter.

The patch applies the stuck bit to every instance of the module. Only `STAGE = 3` was proved, which is the instance that the sign-off check mutated.

### tag_row_clock

The unit alone can tell the mutant apart. The mutant's row 19 takes its write at the falling edge in the middle of the cycle instead of the next rising edge, so a read index of the same entry in the same cycle sees the new tag. With the environment assumption removed, the search finds this in two cycles: write tag 1 to slot 19, frame 13, while `read_slot` = 19 and `read_frame` = 13, and `read_tag` is 0 in the original and 1 in the mutant two cycles later. The proof therefore has three jobs.

| Job | Units | Proves | Assumes |
| --- | --- | --- | --- |
| `unit` | fragment queue, both copies | outputs, macro pins and every tag row agree, and row 19 of the mutant differs only in the low phase, by the entry that the original writes at the next edge | no cycle writes and indexes the same entry of row 19 |
| `schedule` | switch, loader and reader | the assumption of `unit`, with `queue_frame` equal to the previous frame number plus a delay below 15 and the read frame equal to that number less one | no word offered to the loader has delay 15 |
| `crossing` | bus and remap crossing, two clocks | the assumption of `schedule`, with no FIFO word holding delay 15 | no FIFO word holds delay 15 at power-up |

In `unit` both copies share the macros' read data: the macro instances are removed, the mutant's read data is tied to the original's, and the pins of both copies are asserted equal. In `schedule` the transform's bins and the crossing's words are free, which covers restarts and frames cut short. In `crossing` clk_fabric is a free input, so the two clocks meet in every order. The bus rejects a remap with delay 15 (see "Remap packets" in the interface specification). Every signal that one job assumes comes from logic that the mutation does not touch and that does not depend on the fragment queue's outputs, so the three proofs together show that the channelizer's outputs are the same with the mutant.

In `unit` both copies also start with equal read_done flags and capture gate latches, since from release 1.4 each capture register loads only in the cycle after a read of its macro; without that the search told the copies apart from unequal start values alone. Assumptions: scan_en and test_mode are low, both resets are applied at power-up, and no FIFO word of the crossing holds delay 15 at power-up (true from a start of zeros, as in the sign-off check's own proofs). Synchronizers are modelled as two ideal flip-flops. Note that the proof is of the function with zero delays. Capturing row 19 on the falling edge leaves half a cycle for the paths into that row and from it to `tag_stage`, which this proof does not cover.

## Running

```
taskset -c 12-14 tests/mutant_proofs/run_proofs.sh
```

With no arguments both survivors run. An argument `PROOF:PATCH` runs another patch against the proof of folder PROOF. Each mutant gives one line, `PROVED name`, `DISTINGUISHED name` with the trace, or `UNDECIDED name` with the log to read. A time-out (`PROOF_TIME_LIMIT`, 1200 s per job by default), a crash, a patch that does not apply or an induction that does not close is UNDECIDED. The script exits non-zero unless every line is PROVED. The temporary folder is kept and named on the last line.

## Results

The run of both survivors took 28 s of wall time on three cores:

```
PROVED fft_sum_overflow
PROVED tag_row_clock
```

| Job | Depth (steps) | Time |
| --- | --- | --- |
| `fft_sum_overflow/stage` | 2 | 9 s |
| `tag_row_clock/unit` | 6 | 11 s |
| `tag_row_clock/schedule` | 10 | 4 s |
| `tag_row_clock/crossing` | 6 | 1 s |

To see the driver fail, we ran it on a mutant that does change the outputs, bit 17 of the same sum stuck at 0. Its patch is kept beside the survivor as `stuck_at_0.patch`:

```
taskset -c 12-14 tests/mutant_proofs/run_proofs.sh \
  fft_sum_overflow:tests/mutant_proofs/fft_sum_overflow/stuck_at_0.patch
```

It took 7 s and exited with 1:

```
DISTINGUISHED fft_sum_overflow:stuck_at_0 (stage, trace .../fft_sum_overflow-stuck_at_0/stage_search/engine_0/trace.vcd)
```

In the trace a negative sum in the upper half of a group saturates to 32767 in the mutant, and `out_imag` differs five steps in.

We also checked that the environment proofs can fail. Without the environment assumption, `unit` finds the difference described above. Without the assumption on delay 15, a bounded run of `schedule` reaches a map delay of 15. With the bus made to reject delay 14 instead of 15, `crossing` no longer proves. These three checks were run by hand on copies in the temporary folder and are not part of the driver.

Not run: the other stages of the transform (1, 2, 4 and 5) against the patch, and any timing of the falling-edge capture in the second mutant.
