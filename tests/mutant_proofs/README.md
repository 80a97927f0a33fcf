# Mutant proofs

The sign-off mutant check (default seed) leaves three mutants of the RTL that no run of the testbench catches. Each had been argued by hand to change no output. Here each one is checked with a formal tool instead. For every mutant we build a miter: the original RTL and the patched RTL are read side by side (every module renamed to `gold_*` and `mutant_*`), driven by the same inputs, and SBY with Yosys and Yices proves by k-induction that their outputs agree in every cycle. Where a unit's ports alone are not enough, the proof covers the units around it.

| Folder | Mutant in the sign-off check | Verdict |
| --- | --- | --- |
| `fft_sum_overflow` | `fft_sdf_stage.sv:255`, instance `g_stage[3]`, `sum_total_imag[17]` stuck at 1 in `!total[17]` of `halve` | PROVED |
| `tag_row_clock` | `clock_gate.sv:9`, pin CLK of `u_fragment_queue.g_tag_row[19].u_gate.u_cell` inverted | PROVED, with the assumptions below |
| `history_write` | `sample_input.sv:97`, `history_write` stuck at 1 | PROVED under the kit's behavioral SRAM model, see the note on collisions |

The places come from `signoff run signoff/channelizer.toml --only mutants` on a clone of this repository (mutants 7, 12 and 103 of its `mutants.csv`). The check names the clock net of the second mutant after another of its loads, a twiddle multiplier, but the inverted pin is that of row 19's gate. Each folder holds the mutation as `mutant.patch` (against the repository root), its harness and its SBY files. The second patch inverts the clock at row 19's `clock_gate` instance, which is the same pin.

## How the proofs are built

The driver copies `rtl/` into a temporary folder, applies the patch to a second copy, renames the modules of both copies and runs every SBY file of the folder. The table package is shared, and a patch that touches it is refused.

Two models stand in for kit cells. `cells.sv` describes the clock gate `sg13g2_slgcp_1` as the kit's cell works: a latch that is open while CLK is low, followed by an AND with CLK. `sram_cut.sv` and `history_write/watched_macro.sv` stand in for the SRAM macro, as explained with each proof. No kit file is read.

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

Assumptions: scan_en and test_mode are low, both resets are applied at power-up, and no FIFO word of the crossing holds delay 15 at power-up (true from a start of zeros, as in the sign-off check's own proofs). Synchronizers are modelled as two ideal flip-flops. Note that the proof is of the function with zero delays. Capturing row 19 on the falling edge leaves half a cycle for the paths into that row and from it to `tag_stage`, which this proof does not cover.

### history_write

The unit's own port `history_write` changes, so the proof covers the sample input and the tap history of both designs, with one copy of the polyphase filter giving the read schedule to both. The filter's inputs (`frame_restart`, `frame_locked`, reset) are proved equal in both designs, so the mutant's own filter would issue the same reads. Everything after the history's read data is the same logic in both.

The macro model keeps only the word at one address (`watch`), which is fixed but free, so the proof covers every address. It asserts that whenever any tap reads that address, the word is the same in both designs. A read returns the word as it was before the edge, as the kit's behavioral model does when the other port writes the same address. The auxiliary invariants say that after a reset and until the first real write, the mutant writes zero to address 0 and only that word may differ, that the filter does not read address 0 in that time, and that afterwards every extra write repeats the word already stored at the current address. Assumptions: scan_en and test_mode are low, the sample reset is applied at power-up, and both designs start with the same registers and memory.

Note on collisions. The filter reads the newest sample one cycle after it is written, and the mutant writes that address again at that very edge. A cover in `history_harness.sv` reaches this after 35 cycles, at an edge where the original does not write. It is the task `collision` of `history.sby`. The driver does not run it, and we ran it once by hand with `sby -f history.sby collision` in the driver's temporary folder (42 s). The datasheet of RM_IHPSG13_2P_256x32_c2_bm_bist states in its introduction that there is no conflict handling between the ports, so in silicon that read is not defined. The proof holds for the RTL and the behavioral model only.

## Running

```
taskset -c 12-14 tests/mutant_proofs/run_proofs.sh
```

With no arguments the three survivors run. An argument `PROOF:PATCH` runs another patch against the proof of folder PROOF. Each mutant gives one line, `PROVED name`, `DISTINGUISHED name` with the trace, or `UNDECIDED name` with the log to read. A time-out (`PROOF_TIME_LIMIT`, 1200 s per job by default), a crash, a patch that does not apply or an induction that does not close is UNDECIDED. The script exits non-zero unless every line is PROVED. The temporary folder is kept and named on the last line.

## Results

The run of the three survivors took 48 s of wall time on three cores:

```
PROVED fft_sum_overflow
PROVED tag_row_clock
PROVED history_write
```

| Job | Depth (steps) | Time |
| --- | --- | --- |
| `fft_sum_overflow/stage` | 2 | 14 s |
| `tag_row_clock/unit` | 6 | 19 s |
| `tag_row_clock/schedule` | 10 | 7 s |
| `tag_row_clock/crossing` | 6 | 1 s |
| `history_write/history` | 6 | 3 s |

To see the driver fail, we ran it on two mutants that do change the outputs, `history_write` stuck at 0 and bit 17 of the same sum stuck at 0. Both patches are kept beside the survivors as `stuck_at_0.patch`:

```
taskset -c 12-14 tests/mutant_proofs/run_proofs.sh \
  history_write:tests/mutant_proofs/history_write/stuck_at_0.patch \
  fft_sum_overflow:tests/mutant_proofs/fft_sum_overflow/stuck_at_0.patch
```

It took 71 s and exited with 1:

```
DISTINGUISHED history_write:stuck_at_0 (history, trace .../history_write-stuck_at_0/history_search/engine_0/trace.vcd)
DISTINGUISHED fft_sum_overflow:stuck_at_0 (stage, trace .../fft_sum_overflow-stuck_at_0/stage_search/engine_0/trace.vcd)
```

In the first trace the sample reset is released, a strobe arrives and samples follow in every second cycle. About 20 cycles later tap 3 reads address 0, which holds sample 0 in the original and the word from before the reset in the mutant. In the second, a negative sum in the upper half of a group saturates to 32767 in the mutant, and `out_imag` differs five steps in.

We also checked that the environment proofs can fail. Without the environment assumption, `unit` finds the difference described above. Without the assumption on delay 15, a bounded run of `schedule` reaches a map delay of 15. With the bus made to reject delay 14 instead of 15, `crossing` no longer proves. These three checks were run by hand on copies in the temporary folder and are not part of the driver.

Not run: the other stages of the transform (1, 2, 4 and 5) against the patch, any timing of the falling-edge capture in the second mutant, and any model of the macro's collision behavior in silicon.
