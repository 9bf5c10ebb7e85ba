#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
most=$((threads > 1 ? threads - 1 : 1))
half=$((threads > 1 ? threads / 2 : 1))
place_db=build/place/place.odb
log_dir=build/ci
results=$log_dir/results
rm -rf "$log_dir"
mkdir -p "$log_dir"
: > "$results"

# Run one step, time it and record the result
# Inside a lane the output goes to the step's log and is shown in one piece
# when the step ends, so that lanes running side by side keep their lines
# together.
step() {
  local name=$1
  shift
  local log=$log_dir/$name.log
  local start=$SECONDS
  local status verdict
  echo "ci: === $name"
  if [ -n "${in_lane:-}" ]; then
    "$@" > "$log" 2>&1
    status=$?
  else
    "$@" 2>&1 | tee "$log"
    status=${PIPESTATUS[0]}
  fi
  verdict=passed
  [ "$status" -eq 0 ] || verdict=FAILED
  echo "$name $verdict $((SECONDS - start))" >> "$results"
  {
    flock 9
    if [ -n "${in_lane:-}" ]; then
      echo "ci: --- $name"
      cat "$log"
    fi
    echo "ci: $name $verdict in $((SECONDS - start)) s"
  } 9> "$log_dir/output.lock"
}

# Run lanes side by side and wait for all of them
side_by_side() {
  local lane
  for lane in "$@"; do
    (in_lane=1; "$lane") &
  done
  wait
}

# Judge a partial sign-off run by its closing line
signoff_partial() {
  local record=$1
  shift
  signoff run signoff/exact_match_table.toml "$@" 2>&1 | tee "$record"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && tail -1 "$record" | grep -Eq "SIGNOFF (PARTIAL|PASS|OPEN)"
}

# Lanes are sized so that no more than THREADS threads are busy at once.
# Every check after placement runs make with -o on the placed database, so
# that make runs side by side never rewrite the stage stamps together and
# the checks see the database that the place step built.
logic_lane() {
  step function signoff_partial "$log_dir/function_signoff.log" -j "$most" \
    --only lock,design,bench,mutants,coverage --out build/signoff/ci_function
}

# Floorplan keeps one thread busy although it runs at THREADS like the
# other stages, so it shares this lane.
synthesis_lane() {
  step synth make synth
  step floorplan make THREADS="$threads" floorplan
  step reset_xcheck tests/xcheck/run.sh
  step reset_xcheck_fault tests/xcheck/fault.sh
  step models env MODEL_THREADS=1 model/run.sh
}

spare_stage_lane() {
  step spare_stage env VERILATOR_JOBS="$half" tests/spare_stage/run.sh
}

spare_stage_fault_lane() {
  step spare_stage_fault env VERILATOR_JOBS="$half" tests/spare_stage/fault.sh
}

place_check_lane() {
  step place_checks make -o "$place_db" THREADS=1 check-place
  step place_checks_fault env CHECK_BASE_LOG="$log_dir/place_checks.log" CHECK_JOBS="$half" \
    make -o "$place_db" check-place-fault
}

floorplan_early_lane() {
  step floorplan_check make -o "$place_db" check-floorplan
  step floorplan_check_fault env CHECK_BASE_LOG="$log_dir/floorplan_check.log" \
    make -o "$place_db" check-floorplan-fault
  step early signoff_partial "$log_dir/early_signoff.log" -j "$half" \
    --early "$place_db" --out build/signoff/ci_early
}

step lock signoff lock
side_by_side logic_lane synthesis_lane
side_by_side spare_stage_lane spare_stage_fault_lane
step place make THREADS="$threads" place
side_by_side place_check_lane floorplan_early_lane

# sum up
echo "ci: step times"
awk '{ printf "ci:   %-22s %-7s %5d s\n", $1, $2, $3 }' "$results"
passed=$(grep -c " passed " "$results")
failed=$(grep -c " FAILED " "$results")
failures=$(awk '$2 == "FAILED" { printf " %s", $1 }' "$results")
echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
