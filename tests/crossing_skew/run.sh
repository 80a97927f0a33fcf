#!/usr/bin/env bash
# Remap FIFO crossing at a skewed fabric reset
#
# Usage: tests/crossing_skew/run.sh [RTL_FOLDER]
# RTL_FOLDER defaults to rtl/. The logs go to build/crossing_skew, or to $OUT.

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=$(realpath -m "${1:-$root/rtl}")
out=$(realpath -m "${OUT:-$root/build/crossing_skew}")

fail() {
  echo "CROSSING SKEW FAIL: $*"
  exit 1
}

# Tools and sources
command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
command -v timeout > /dev/null || fail "timeout not found"

harness=$here/crossing_skew_tb.sv
[[ -f $harness ]] || fail "no harness $harness"
[[ -d $rtl ]] || fail "no RTL folder $rtl"

sources=()
for module in passthrough_bus remap_crossing bit_sync reset_sync clock_gate; do
  [[ -f $rtl/$module.sv ]] || fail "no $rtl/$module.sv"
  sources+=("$rtl/$module.sv")
done

if grep -q 'sg13g2_slgcp_1' "$rtl/clock_gate.sv"; then
  cell=$root/tb/cells/sg13g2_slgcp_1.v
  [[ -f $cell ]] || fail "no clock gate model $cell"
  sources+=("$cell")
fi

# Release 1.4's crossing has no read-side copy of the fabric reset, so the
# harness connects fabric_reset_sample_n only where the port is declared.
defines=()
if grep -Eq '^[[:space:]]*input[[:space:]]+logic[[:space:]]+fabric_reset_sample_n\b' "$rtl/remap_crossing.sv"; then
  defines+=(-DFABRIC_RESET_SAMPLE)
  port="connected"
else
  port="absent"
fi

mkdir -p "$out" || fail "cannot create $out"
rm -f "$out"/run_*.log "$out/results.txt"

timeout 120 iverilog -g2012 "${defines[@]}" -o "$out/sim" -s crossing_skew_tb \
  "$harness" "${sources[@]}" > "$out/compile.log" 2>&1 \
  || { grep -m 5 -i error "$out/compile.log"; fail "Icarus could not build the harness, see $out/compile.log"; }

echo "RTL $rtl, fabric_reset_sample_n $port"

# Sweep
# Phases start 25 ps off the 0.35 ns grid, so that no clk_sample edge meets a
# clk_fabric edge or the fall of rst_fabric_n.
for skew in 600 0; do
  for queue in 0:1 2:1 2:2; do
    queued=${queue%:*}
    gap=${queue#*:}
    for step in $(seq 0 20); do
      phase=$((25 + 350 * step))
      for lead in 100 300 500; do
        log=$out/run_${skew}_${queued}_${gap}_${phase}_${lead}.log
        timeout 60 vvp -n "$out/sim" +phase_ps=$phase +lead_ps=$lead +skew_ps=$skew +queued=$queued +gap=$gap > "$log" 2>&1
        status=$?
        [[ $status -eq 124 ]] && fail "run timed out, see $log"
        [[ $status -ne 0 ]] && fail "simulation stopped with status $status, see $log"
        grep -q '^RUN ' "$log" || { grep -m 3 '^FAIL' "$log"; fail "no result line, see $log"; }
        grep -m 1 '^RUN ' "$log" >> "$out/results.txt"
      done
    done
  done
done

# Counts by arrival and queue
runs=$(grep -c '^RUN ' "$out/results.txt")
[[ $runs -eq 378 ]] || fail "$runs result lines in place of 378"

awk '
  {
    for (i = 2; i <= NF; i++) {
      split($i, pair, "=")
      value[pair[1]] = pair[2]
    }
    key = (value["skew_ps"] > 0 ? "skewed" : "equal") " " value["queued"] " " (value["queued"] > 0 ? 10 * value["gap"] : "-")
    runs[key]++
    if (value["fall_cycle"] > 0) fall_cycle[key]++
    if (value["unsent"] > 0) unsent[key]++
    if (value["late"] > 0) late[key]++
    if (value["resumed"] == 1) resumed[key]++
    if (value["unknown"] > 0) unknown[key]++
  }
  END {
    printf "%-8s %-7s %-13s %5s %11s %7s %5s %8s %8s\n", "arrival", "queued", "last_push_ns", "runs", "fall_cycle", "unsent", "late", "resumed", "unknown"
    split("skewed 0 -|skewed 2 10|skewed 2 20|equal 0 -|equal 2 10|equal 2 20", keys, "|")
    for (k = 1; k <= 6; k++) {
      split(keys[k], part, " ")
      printf "%-8s %-7s %-13s %5d %11d %7d %5d %8d %8d\n", part[1], part[2], part[3], runs[keys[k]], fall_cycle[keys[k]], unsent[keys[k]], late[keys[k]], resumed[keys[k]], unknown[keys[k]]
    }
  }
' "$out/results.txt"

# Verdict
# The first three failing lines of a kind, each with the settings of its run
show() {
  local log
  local name
  grep -l -E "^FAIL .*($1)" "$out"/run_*.log | head -n 3 | while read -r log; do
    name=$(basename "$log" .log)
    IFS=_ read -r _ skew queued gap phase lead <<< "$name"
    grep -m 1 -E "^FAIL .*($1)" "$log" \
      | sed "s/^/skew $skew ps, queued $queued, gap $gap, phase $phase ps, fall $lead ps ahead: /"
  done
}

unsent=$(grep -c -E ' unsent=[1-9]' "$out/results.txt")
late=$(grep -c -E ' late=[1-9]' "$out/results.txt")
stalled=$(grep -c -v ' resumed=1' "$out/results.txt")
unknown=$(grep -c -E ' unknown=[1-9]' "$out/results.txt")

if [[ $unsent -ne 0 || $late -ne 0 || $stalled -ne 0 || $unknown -ne 0 ]]; then
  show "never sent"
  show "in fall cycle \+|never written|after the FIFO reopened"
  fail "of $runs runs, $unsent took a word never sent, $late took a word after the fall cycle, $stalled did not take the remap sent after the reset, $unknown saw an unknown push or pop"
fi

echo "CROSSING SKEW PASS: $runs runs, none took a word never sent or a word after the fall cycle, all $runs took the remap sent after the reset"
