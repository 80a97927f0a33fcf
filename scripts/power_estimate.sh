#!/usr/bin/env bash
# Power at the typical corner of a placed or routed database ($1) on the workload run
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
database=$(realpath "${1:?usage: power_estimate.sh DATABASE.odb}")
out=$(realpath -m "${OUT:-$root/build/power/$(basename "$(dirname "$database")")/$(basename "$database" .odb)}")
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}
mkdir -p "$out"

fail() {
  echo "POWER ESTIMATE FAIL: $*"
  exit 1
}

[[ -f $database ]] || fail "no database $database"

# Netlist
DATABASE=$database NETLIST=$out/netlist.v timeout 600 openroad -no_init -exit -threads 4 \
  "$root/scripts/power_estimate.tcl" > "$out/netlist.log" 2>&1 || fail "no netlist, see $out/netlist.log"

# Cell models
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" \
  > "$out/cells.log" 2>&1 || fail "no cell models from $liberty"

# Build
# The testbench stays as it is, so a wrapper around it writes the SAIF of
# the block. Verilator leaves out names that begin with an underscore
# unless told, and most of the netlist's cells and nets have such names.
cat > "$out/power_trace.sv" <<'EOF'
module power_trace;
  channelizer_tb bench ();

  string dump;

  initial begin
    if (!$value$plusargs("dump=%s", dump)) begin
      $fatal(1, "no +dump= file");
    end
    $dumpfile(dump);
    $dumpvars(0, bench.dut);
  end
endmodule
EOF
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
timeout 1800 verilator --binary --timing --trace-saif --trace-underscore --build-jobs 4 \
  -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL --top-module power_trace -Mdir "$out/obj" -o bench \
  "$out/cells.v" "$root/tb/cells/sg13g2_slgcp_1.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$out/netlist.v" "$root/tb/channelizer_tb.sv" "$out/power_trace.sv" \
  > "$out/build.log" 2>&1 || { grep %Error "$out/build.log" | head; fail "build failed"; }

# Workload
# The testbench reads its cases relative to the project root
cd "$root"
rm -f "$out/workload.saif"
timeout 1800 "$out/obj/bench" +test=workload +period_ns=7.35 +dump="$out/workload.saif" \
  > "$out/workload.log" 2>&1 || fail "the workload run stopped, see $out/workload.log"
if ! grep -q '^BENCH PASS' "$out/workload.log" || grep -q 'BENCH FAIL' "$out/workload.log"; then
  fail "the workload run did not pass, see $out/workload.log"
fi
[[ -s $out/workload.saif ]] || fail "the workload run wrote no SAIF"

# Power
DATABASE=$database ACTIVITY=$out/workload.saif timeout 1800 openroad -no_init -exit -threads 4 \
  "$root/scripts/power_estimate.tcl" > "$out/power.log" 2>&1 || { grep -m 3 -E 'Error|ERROR' "$out/power.log"; fail "no power, see $out/power.log"; }
grep -E '^(Parasitics|Activity|Power) ' "$out/power.log"
