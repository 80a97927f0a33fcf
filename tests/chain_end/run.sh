#!/usr/bin/env bash
# Floorplan and scan check on a chain cut after a synchronizer's first stage
# (run from make, which exports the flow settings that the check reads):
# it must fail, naming that stage
set -euo pipefail
cd "$(dirname "$0")/../.."

database=${1:-build/flow/08_scan_chains.odb}
out=${OUT:-build/chain_end}
mkdir -p "$out"
test -n "${CORE_UTILIZATION:-}" || { echo "CHAIN END FAIL: the flow settings are not set (run make check-floorplan-cut)"; exit 1; }
test -f "$database" || { echo "CHAIN END FAIL: no database $database"; exit 1; }

DATABASE=$database BAD_DATABASE=$out/cut.odb openroad -no_init -exit tests/chain_end/cut_chain.tcl > "$out/cut.log" 2>&1 \
  || { echo "CHAIN END FAIL: the cut did not run (see $out/cut.log)"; exit 1; }
grep 'now ends the chain' "$out/cut.log"

set +e
DATABASE=$out/cut.odb openroad -no_init -exit scripts/check_floorplan.tcl > "$out/check.log" 2>&1
status=$?
set -e
grep '^FAULT' "$out/check.log" || true
if [ $status -ne 0 ] && grep -q "ends on a synchronizer's first stage (u_remap_crossing.u_sync_stop_request.stage_first" "$out/check.log"; then
  echo "CHAIN END PASS: the check fails on the cut chain"
else
  echo "CHAIN END FAIL: the check did not name the first stage (exit $status)"
  exit 1
fi
