#!/usr/bin/env bash
# The floorplan and scan check on two bad databases, where it must fail:
# chain 0 cut after a synchronizer's first stage, and a signal net wired on
# TopMetal1. Run from make, which exports the flow settings that the check
# reads.
set -euo pipefail
cd "$(dirname "$0")/../.."

stitched=${1:-build/flow/08_scan_chains.odb}
routed=${2:-build/flow/final.odb}
out=${OUT:-build/floorplan_bad}
mkdir -p "$out"
test -n "${CORE_UTILIZATION:-}" || { echo "FLOORPLAN BAD FAIL: the flow settings are not set (run make check-floorplan-bad)"; exit 1; }
for database in "$stitched" "$routed"; do
  test -f "$database" || { echo "FLOORPLAN BAD FAIL: no database $database"; exit 1; }
done

# Each case: the script that spoils the database, its input, and the fault
# that the check must print
status=0
while read -r script input expected; do
  name=$(basename "$script" .tcl)
  DATABASE=$input BAD_DATABASE=$out/$name.odb openroad -no_init -exit "tests/floorplan_bad/$script" > "$out/$name.log" 2>&1 \
    || { echo "FLOORPLAN BAD FAIL: $name did not run (see $out/$name.log)"; status=1; continue; }
  set +e
  DATABASE=$out/$name.odb openroad -no_init -exit scripts/check_floorplan.tcl > "$out/${name}_check.log" 2>&1
  result=$?
  set -e
  grep '^FAULT' "$out/${name}_check.log" || true
  if [ $result -ne 0 ] && grep -qF "$expected" "$out/${name}_check.log"; then
    echo "$name: the check fails as it must"
  else
    echo "FLOORPLAN BAD FAIL: $name: the check did not print '$expected' (exit $result)"
    status=1
  fi
done <<CASES
cut_chain.tcl $stitched ends on a synchronizer's first stage (u_remap_crossing.u_sync_stop_request.stage_first
top_metal_wire.tcl $routed net u_remap_crossing.stop_request_seen is wired on TopMetal1
CASES
[ $status -eq 0 ] && echo "FLOORPLAN BAD PASS: the check fails on both bad databases"
exit $status
