#!/usr/bin/env bash
# Layout check fault cases
# Each case in tests/cases/CHECK_*.tcl spoils one item of a good database.
# The item must pass on the database as built and fail on the spoiled copy.
# CHECK_BASE_LOG names a log of the same check on the same database, which
# is then read instead of running the check again. CHECK_JOBS cases are
# spoiled and checked at once.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
check=${1:?usage: run.sh floorplan|place|manufacturing|cells DATABASE [OUTPUT]}
base=${2:?usage: run.sh floorplan|place|manufacturing|cells DATABASE [OUTPUT]}
out=${3:-$root/build/check_fault/$check}
script=$root/scripts/check_$check.tcl
jobs=${CHECK_JOBS:-1}
export RULES_FILE=${RULES_FILE:-$root/flow/rules.tcl}
mkdir -p "$out"
rm -f "$out"/*.verdict

[ -f "$script" ] || { echo "check_fault: $script is missing"; exit 1; }
[ -f "$base" ] || { echo "check_fault: database $base is missing"; exit 1; }
cases=$(ls "$root"/tests/cases/${check}_*.tcl 2>/dev/null)
[ -n "$cases" ] || { echo "check_fault: no cases for $check"; exit 1; }

# take the check as built from the caller's log, or run it
if [ -n "${CHECK_BASE_LOG:-}" ]; then
  [ -f "$CHECK_BASE_LOG" ] || { echo "check_fault: log $CHECK_BASE_LOG is missing"; exit 1; }
  logged=$(sed -n 's/^Database //p' "$CHECK_BASE_LOG" | head -n 1)
  if [ -z "$logged" ] || [ "$(realpath "$logged")" != "$(realpath "$base")" ]; then
    echo "check_fault: $CHECK_BASE_LOG is not a check of $base"
    exit 1
  fi
  echo "check_fault: $check on $base as built, from $CHECK_BASE_LOG"
  cp "$CHECK_BASE_LOG" "$out/base.log"
else
  echo "check_fault: $check on $base as built"
  CHECK_ODB=$base openroad -exit -no_init "$script" > "$out/base.log" 2>&1
fi
grep -E "^(PASS|FAIL|NOTE) " "$out/base.log"

# Spoil a copy with one case and check it
# The report is printed in one piece when the case ends, so that cases run
# side by side keep their lines together.
run_case() {
  local case=$1
  local name item status verdict message
  name=$(basename "$case" .tcl)
  item=$(sed -n 's/^# Fails: //p' "$case")
  if [ -z "$item" ]; then
    echo "check_fault: $name names no item"
    echo fail > "$out/$name.verdict"
    return
  fi
  if ! grep -q "^PASS  $item  *" "$out/base.log"; then
    echo "check_fault: $name proves nothing, '$item' does not pass on the database as built"
    echo fail > "$out/$name.verdict"
    return
  fi

  echo "check_fault: $name spoils '$item'"
  if ! CASE_INPUT=$base CASE_OUTPUT=$out/$name.odb CASE_SCRIPT=$case \
      openroad -exit -no_init "$root/tests/check_fault/mutate.tcl" > "$out/$name.mutate.log" 2>&1 \
      || [ ! -f "$out/$name.odb" ]; then
    { echo "check_fault: $name could not build its database"; tail -5 "$out/$name.mutate.log"; } > "$out/$name.report"
    cat "$out/$name.report"
    echo fail > "$out/$name.verdict"
    return
  fi
  CHECK_ODB=$out/$name.odb openroad -exit -no_init "$script" > "$out/$name.log" 2>&1
  status=$?
  rm -f "$out/$name.odb"
  if [ "$status" -ne 0 ] && grep -q "^FAIL  $item  *" "$out/$name.log"; then
    verdict=pass
    message="failed as expected"
  else
    verdict=fail
    message="was not caught (exit $status)"
  fi
  { grep "^FAIL  $item " "$out/$name.log"; echo "check_fault: $name $message"; } > "$out/$name.report"
  cat "$out/$name.report"
  echo "$verdict" > "$out/$name.verdict"
}

# run the cases, at most CHECK_JOBS at once
running=0
for case in $cases; do
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
  run_case "$case" &
  running=$((running + 1))
done
wait

failed=0
for case in $cases; do
  name=$(basename "$case" .tcl)
  if [ "$(cat "$out/$name.verdict" 2>/dev/null)" != pass ]; then
    failed=$((failed + 1))
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "check_fault: $check FAIL, $failed cases"
  exit 1
fi
echo "check_fault: $check pass"
