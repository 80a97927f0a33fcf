#!/usr/bin/env bash
# Scan shift through every chain of a netlist or database ($1)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
design=$(realpath "${1:?usage: scan_flush.sh NETLIST.v|DATABASE.odb}")
out=$(realpath -m "${OUT:-$root/build/checks/scan_flush}")
mkdir -p "$out"

fail() {
  echo "SCAN FLUSH FAIL: $*"
  exit 1
}

[[ -f $design ]] || fail "no netlist $design"

# Chain lengths from the netlist
verilog=$design
[[ $design == *.odb ]] && verilog=$out/netlist.v
NETLIST=$design VERILOG=$verilog timeout 900 openroad -no_init -exit "$root/scripts/scan_chains.tcl" \
  > "$out/chains.log" 2>&1 || { grep -E '^chain|Error' "$out/chains.log"; fail "chains could not be traced"; }

# Cell models
# Yosys writes a model of every cell that has a Liberty function. The clock
# gate has none, so the behavioural one from tb/cells stands in for it.
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" \
  > "$out/cells.log" 2>&1 || fail "no cell models from $liberty"

# Build
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
timeout 1800 verilator --binary --timing --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
  --top-module scan_flush_tb -Mdir "$out/obj" -o scan_flush \
  "$out/cells.v" "$root/tb/cells/sg13g2_slgcp_1.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$verilog" "$root/scripts/scan_flush_tb.sv" > "$out/build.log" 2>&1 || { grep %Error "$out/build.log" | head; fail "build failed"; }

# Shift
# Every chain gets its own random pattern, long enough to fill the longest
# chain and then show 512 bits at the far end.
longest=$(awk '$1 == "chain" && $3 == "length" && $4 > longest { longest = $4 } END { print longest + 0 }' "$out/chains.log")
timeout 1800 "$out/obj/scan_flush" +cycles=$((longest + 512)) +verilator+rand+reset+2 > "$out/shift.log" 2>&1 \
  || fail "simulation stopped, see $out/shift.log"

# Compare
# Each pattern must come out after exactly its chain's traced length, with
# the traced polarity.
awk '
  FNR == NR && $1 == "chain" && $3 == "length" { traced[$2] = $4; polarity[$2] = $6; next }
  FNR != NR && $1 == "chain" && $3 == "delay" { delay[$2] = $4; inverted[$2] = $6 }
  FNR != NR && /^chain [0-9]+: / { lost[$2 + 0] = 1 }
  END {
    for (chain = 0; chain < 8; chain++) {
      if (chain in lost || !(chain in delay))
        result = "pattern lost"
      else
        result = sprintf("pattern out after %d shifts%s", delay[chain], inverted[chain] ? ", inverted" : "")
      match_ = (chain in traced) && (chain in delay) && traced[chain] == delay[chain] && polarity[chain] == inverted[chain]
      printf "chain %d: %d flip-flops, %s%s\n", chain, traced[chain], result, match_ ? "" : "  MISMATCH"
    }
  }' "$out/chains.log" "$out/shift.log" | tee "$out/chains.txt"
grep -q '^shift done' "$out/shift.log" || fail "$(grep -m 1 '^shift failed' "$out/shift.log" || echo 'no verdict from the simulation')"
! grep -q MISMATCH "$out/chains.txt" || fail "$(grep -c MISMATCH "$out/chains.txt") chains differ from the netlist"
total=$(awk '{ total += $3 } END { print total }' "$out/chains.txt")
echo "SCAN FLUSH PASS: 8 chains, $total flip-flops, every pattern out after exactly its chain's length"
