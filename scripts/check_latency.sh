#!/usr/bin/env bash
# Latency of the fullscale and slip runs of the testbench on a netlist ($1)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath "${1:?usage: check_latency.sh NETLIST.v}")
out=$(realpath -m "${OUT:-$root/build/checks/latency}")
bound=${LATENCY_BOUND:-88}
mkdir -p "$out"

fail() {
  echo "LATENCY FAIL: $*"
  exit 1
}

[[ -f $netlist ]] || fail "no netlist $netlist"

# Cell models
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" \
  > "$out/cells.log" 2>&1 || fail "no cell models from $liberty"

# Build
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
timeout 1800 verilator --binary --timing --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
  --top-module channelizer_tb -Mdir "$out/obj" -o bench \
  "$out/cells.v" "$root/tb/cells/sg13g2_slgcp_1.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$netlist" "$root/tb/channelizer_tb.sv" > "$out/build.log" 2>&1 || { grep %Error "$out/build.log" | head; fail "build failed"; }

# Runs
# The testbench reads its cases relative to the project root. Both runs
# start from random flip-flop and memory contents.
cd "$root"
for run in fullscale slip; do
  timeout 1800 "$out/obj/bench" +test=$run +period_ns=7.35 +verilator+rand+reset+2 > "$out/$run.log" 2>&1 &
done
status=0
wait -n || status=1
wait -n || status=1
(( status == 0 )) || fail "a run crashed or timed out, see $out/fullscale.log and $out/slip.log"

latencies=()
for run in fullscale slip; do
  log=$out/$run.log
  # A latency is only taken from a run that passed
  if ! grep -q '^BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
    grep -m 5 -E 'ERROR|BENCH FAIL' "$log" || true
    fail "run $run did not pass, see $log"
  fi
  figure=$(awk '$1 == "FIGURE" && $2 == "latency_cycles" { print $3 }' "$log")
  [[ $figure =~ ^[0-9]+$ ]] || fail "run $run printed no FIGURE latency_cycles"
  echo "run $run: latency $figure cycles"
  latencies+=("$figure")
done

(( latencies[0] == latencies[1] )) || fail "latency ${latencies[0]} cycles in fullscale but ${latencies[1]} in slip"
(( latencies[0] <= bound )) || fail "latency ${latencies[0]} cycles, over the bound of $bound"
echo "LATENCY PASS: ${latencies[0]} cycles in fullscale and slip (bound $bound)"
