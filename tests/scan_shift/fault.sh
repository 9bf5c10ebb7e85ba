#!/usr/bin/env bash
# Scan shift check on spoiled copies
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
base=${1:-$root/build/place/place.odb}
out=${2:-$root/build/scan_shift_fault}
export RULES_FILE=${RULES_FILE:-$root/flow/rules.tcl}
rm -rf "$out"
mkdir -p "$out"

[ -f "$base" ] || { echo "scan_shift_fault: database $base is missing"; exit 1; }
cases=$(ls "$root"/tests/cases/scan_shift_*.tcl 2>/dev/null)
[ -n "$cases" ] || { echo "scan_shift_fault: no cases"; exit 1; }

failed=0
for case in $cases; do
  name=$(basename "$case" .tcl)
  expected=$(sed -n 's/^# Fails: //p' "$case")
  if [ -z "$expected" ]; then
    echo "scan_shift_fault: $name names no failure"
    failed=$((failed + 1))
    continue
  fi

  # spoil a copy of the database
  echo "scan_shift_fault: building $name"
  if ! CASE_INPUT=$base CASE_OUTPUT=$out/$name.odb CASE_SCRIPT=$case \
      openroad -exit -no_init -threads 4 "$root/tests/check_fault/mutate.tcl" > "$out/$name.mutate.log" 2>&1 \
      || [ ! -f "$out/$name.odb" ]; then
    echo "scan_shift_fault: $name could not build its database"
    tail -5 "$out/$name.mutate.log"
    failed=$((failed + 1))
    continue
  fi
  grep -v -e '^\[INFO' -e '^OpenROAD' -e '^Features' -e '^This program' -e '^Components' "$out/$name.mutate.log"

  # run the check on it, which must fail for the stated reason
  "$root/tests/scan_shift/run.sh" "$out/$name.odb" "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  grep -E "mismatches|on no chain|^scan_shift: (FAIL|PASS)" "$out/$name.log"
  if [ "$status" -ne 0 ] && grep -q "$expected" "$out/$name.log"; then
    echo "scan_shift_fault: $name failed as expected"
  else
    echo "scan_shift_fault: $name was not caught (exit $status)"
    failed=$((failed + 1))
  fi
  rm -f "$out/$name.odb"
done

if [ "$failed" -ne 0 ]; then
  echo "scan_shift_fault: FAIL, $failed cases"
  exit 1
fi
echo "scan_shift_fault: pass"
