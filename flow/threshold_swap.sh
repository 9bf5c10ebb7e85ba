#!/usr/bin/env bash
# Threshold swap stage (flow/threshold_swap.tcl): pick the swaps at the slow
# corner on the filled extraction, then on the empty one, for slew, setup and
# late register clocks, then swap back what
# shortens hold at the fast corner, in both modes and on both extractions.
# Each step is an OpenROAD session of its own, with one corner, one mode and
# one extraction loaded.
#
# usage: flow/threshold_swap.sh INPUT_DB EMPTY_SPEF FILLED_SPEF OUTPUT_DB OUTPUT_DEF
# Environment: BUILD_DIR, OPENROAD, THREADS.
set -euo pipefail
input=$1
empty=$2
filled=$3
output_db=$4
output_def=$5
work=$BUILD_DIR/eco/swap
rm -rf "$work"
mkdir -p "$work"
list=$work/swaps.txt

# Margins: a pick clears 10 ps under the 320 ps slew limit and 5 ps of setup,
# and brings every register's clock within 45 ps after the mean arrival (the
# registers on port paths must stand within 47.6 ps, 5% of the period); a
# swapped cell whose pins keep less than 3 ps of hold is swapped back
export SWAP_LIST=$list SWAP_SLEW_MARGIN=10 SWAP_SETUP_MARGIN=5 SWAP_HOLD_MARGIN=3 SWAP_LATE_WINDOW=45

step=0
db=$input
run() {
  local name=$1; shift
  step=$((step + 1))
  local out=$work/step${step}_$name.odb
  if ! env "$@" SWAP_INPUT="$db" SWAP_OUTPUT="$out" \
      "$OPENROAD" -exit -no_init -threads "$THREADS" flow/threshold_swap.tcl > "$work/step${step}_$name.log" 2>&1; then
    tail -n 20 "$work/step${step}_$name.log"
    echo "threshold swap: step $step ($name) failed"
    exit 1
  fi
  grep -E "^Threshold swap(,|: .* (back|in all|pass))" "$work/step${step}_$name.log" || true
  db=$out
}

run pick_filled SWAP_STEP=pick SWAP_TAG=filled SWAP_SPEF="$filled"
run pick_empty SWAP_STEP=pick SWAP_TAG=empty SWAP_SPEF="$empty"
for mode in func shift; do
  run check_${mode}_empty SWAP_STEP=check SWAP_MODE=$mode SWAP_TAG=empty SWAP_SPEF="$empty"
  run check_${mode}_filled SWAP_STEP=check SWAP_MODE=$mode SWAP_TAG=filled SWAP_SPEF="$filled"
done

# Write the result and its DEF
cp "$db" "$output_db"
cat > "$work/write_def.tcl" <<TCL
read_db $output_db
write_def $output_def
TCL
"$OPENROAD" -exit -no_init "$work/write_def.tcl" > "$work/write_def.log" 2>&1 || { tail -n 20 "$work/write_def.log"; exit 1; }
echo "threshold swap: $(grep -vc '^#' "$list") cells swapped, listed in $list"
