#!/usr/bin/env bash
# Four-state reset check in Icarus on a netlist ($1)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath "${1:?usage: reset_xcheck.sh NETLIST.v}")
out=$(realpath -m "${OUT:-$root/build/checks/reset_xcheck}")
mkdir -p "$out"

fail() {
  echo "RESET XCHECK FAIL: $*"
  exit 1
}

[[ -f $netlist ]] || fail "no netlist $netlist"

# Icarus cannot read the table package of the RTL (unpacked array
# parameters), so the check runs on a netlist with the kit's own cell
# models, which keep X on a reset or clock that is unknown.
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
timeout 900 iverilog -g2012 -DFUNCTIONAL -o "$out/sim" -s reset_xcheck_tb \
  "$root/tests/reset_xcheck/reset_xcheck_tb.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$netlist" > "$out/compile.log" 2>&1 \
  || { grep -m 5 -i error "$out/compile.log"; fail "Icarus could not build the netlist"; }

timeout 1800 vvp -n "$out/sim" > "$out/sim.log" 2>&1 || fail "simulation stopped, see $out/sim.log"
grep -m 10 '^X on' "$out/sim.log" || true
grep -q '^RESET XCHECK PASS' "$out/sim.log" \
  || fail "$(grep -m 1 -o 'RESET XCHECK FAIL: .*' "$out/sim.log" | cut -d' ' -f4- || echo 'no verdict from the simulation')"
echo "RESET XCHECK PASS: no unknown control output in the 400 cycles after reset"
