#!/bin/bash
# Bench runs of the fabric reset and slip cases, outside design.json
set -u

cd "$(dirname "$0")/.."
OUT=${OUT:-build/cases}
RTL=${RTL:-rtl}
CASES="fabric_fall slip_batch"

# Tools and inputs
if ! command -v verilator > /dev/null; then
  echo "CASES FAIL verilator is not installed"
  exit 1
fi
for name in $CASES; do
  if [ ! -d "tests/cases/$name" ]; then
    echo "CASES FAIL tests/cases/$name is missing"
    exit 1
  fi
done

# RTL files in the order of design.json
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || {
  echo "CASES FAIL cannot read design.json"
  exit 1
}
sources=""
for file in $files; do
  sources="$sources $RTL/$(basename "$file")"
done

# Build
mkdir -p "$OUT"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --Mdir "$OUT/obj" --top-module channelizer_tb -o bench -I"$RTL" \
    tb/cells/RM_IHPSG13_2P_256x32_c2_bm_bist.sv tb/cells/sg13g2_slgcp_1.v $sources tb/channelizer_tb.sv \
    > "$OUT/build.log" 2>&1; then
  tail -20 "$OUT/build.log"
  echo "CASES FAIL the bench does not build, see $OUT/build.log"
  exit 1
fi

# Runs
failed=0
for name in $CASES; do
  timeout 60 "$OUT/obj/bench" +verilator+seed+1 +test="$name" +period_ns=7.35 > "$OUT/$name.log" 2>&1
  # Verilator's own report follows $finish, each line starting with "- "
  last=$(grep -v '^- ' "$OUT/$name.log" | tail -1)
  echo "$name: $last"
  if [ "$last" != "BENCH PASS" ]; then
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "CASES FAIL"
  exit 1
fi
echo "CASES PASS"
