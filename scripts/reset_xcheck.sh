#!/usr/bin/env bash
# Four-state reset check in Icarus, on the RTL or on a netlist given as $1
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${OUT:-$root/build/reset_xcheck}
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

if [ $# -ge 1 ]; then
  sources=("$1" "$cells")
else
  mapfile -t sources < <(/usr/bin/python3 -c "import json; print('\n'.join(json.load(open('$root/design.json'))['files']))")
  sources=("${sources[@]/#/$root/}" "$root/tb/cells/sg13g2_slgcp_1.v")
fi

iverilog -g2012 -DFUNCTIONAL -o "$out/sim" -s reset_xcheck_tb \
  "$root/tests/reset_xcheck/reset_xcheck_tb.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "${sources[@]}" 2>&1 | tee "$out/compile.log"
vvp -n "$out/sim" | tee "$out/sim.log"
grep -q "^RESET XCHECK PASS" "$out/sim.log"
