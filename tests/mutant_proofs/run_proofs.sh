#!/usr/bin/env bash
# Formal checks of the sign-off mutants that survive the testbench
#
# Usage: tests/mutant_proofs/run_proofs.sh [PROOF[:PATCH] ...]
# PROOF is a folder beside this script; PATCH defaults to its mutant.patch.

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
limit=${PROOF_TIME_LIMIT:-1200}
work=$(mktemp -d "${TMPDIR:-/tmp}/mutant_proofs.XXXXXX")

# Module names of the RTL, for the gold_ and mutant_ copies
names=$(sed -n -E 's/^module ([a-z0-9_]+).*/\1/p' "$root"/rtl/*.sv | paste -sd '|')

# One copy of the RTL with every module renamed; the package stays shared
prefixed() {
  local source=$1
  local prefix=$2
  local file
  for file in "$source"/*.sv; do
    case $(basename "$file") in
      channelizer_tables_pkg.sv) continue ;;
    esac
    sed -E "s/^([[:space:]]*)(module[[:space:]]+)?($names)\b/\1\2${prefix}_\3/" "$file"
  done
}

# Run one task of an SBY file: PASS, FAIL with its trace, or UNKNOWN
run_task() {
  local folder=$1
  local job=$2
  local task=$3
  local status
  (cd "$folder" && timeout "$limit" sby -f "$job.sby" $task > "$job.$task.out" 2>&1)
  status=$(sed -n -E 's/.*DONE \(([A-Z]+).*/\1/p' "$folder/$job.$task.out" | tail -n 1)
  case $status in
    PASS) echo "PASS" ;;
    FAIL)
      local trace
      trace=$(sed -n -E 's/.*counterexample trace( \[basecase\])?: (.*)$/\2/p' "$folder/$job.$task.out" | head -n 1)
      echo "FAIL $folder/$trace"
      ;;
    *) echo "UNKNOWN" ;;
  esac
}

# A job with a search task compares the two designs. When its proof fails,
# the search runs a bounded check with only the port assertions, so that a
# trace from it is a real difference and never a broken auxiliary invariant.
verdict() {
  local folder=$1
  local job=$2
  local result
  result=$(run_task "$folder" "$job" prove)
  case $result in
    PASS)
      echo "PASS"
      return
      ;;
  esac
  if grep -q '^search$' "$folder/$job.sby"; then
    result=$(run_task "$folder" "$job" search)
    case $result in
      FAIL*)
        echo "$result"
        return
        ;;
    esac
  fi
  echo "UNKNOWN"
}

# Gold copy
mkdir -p "$work/gold"
cp "$root"/rtl/*.sv "$work/gold/"

overall=0
requests=("$@")
if [ ${#requests[@]} -eq 0 ]; then
  requests=(fft_sum_overflow tag_row_clock)
fi

for request in "${requests[@]}"; do
  proof=${request%%:*}
  patch_file=$here/$proof/mutant.patch
  name=$proof
  if [ "$request" != "$proof" ]; then
    patch_file=$(cd "$(dirname "${request#*:}")" && pwd)/$(basename "${request#*:}")
    name=$proof:$(basename "$patch_file" .patch)
  fi
  folder=$work/${name//:/-}
  if ! ls "$here/$proof"/*.sby > /dev/null 2>&1 || [ ! -f "$patch_file" ]; then
    echo "UNDECIDED $name (no such proof or patch)"
    overall=1
    continue
  fi
  mkdir -p "$folder/mutant"
  cp "$root"/rtl/*.sv "$folder/mutant/"
  if ! patch -s -d "$folder/mutant" -p2 < "$patch_file"; then
    echo "UNDECIDED $name (patch does not apply)"
    overall=1
    continue
  fi
  if ! cmp -s "$work/gold/channelizer_tables_pkg.sv" "$folder/mutant/channelizer_tables_pkg.sv"; then
    echo "UNDECIDED $name (the patch touches the table package)"
    overall=1
    continue
  fi
  cp "$work/gold/channelizer_tables_pkg.sv" "$folder/tables.sv"
  prefixed "$work/gold" gold > "$folder/gold.sv"
  prefixed "$folder/mutant" mutant > "$folder/mutant.sv"
  cp "$here"/cells.sv "$here"/sram_cut.sv "$here"/clock_source.v "$here/$proof"/* "$folder/"

  line="PROVED $name"
  for job_file in "$here/$proof"/*.sby; do
    job=$(basename "$job_file" .sby)
    result=$(verdict "$folder" "$job")
    case $result in
      PASS) ;;
      FAIL*)
        line="DISTINGUISHED $name ($job, trace ${result#FAIL })"
        break
        ;;
      *)
        line="UNDECIDED $name ($job, see $folder/$job.prove.out)"
        break
        ;;
    esac
  done
  echo "$line"
  case $line in
    PROVED*) ;;
    *) overall=1 ;;
  esac
done

echo "work folder: $work"
exit $overall
