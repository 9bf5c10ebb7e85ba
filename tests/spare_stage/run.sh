#!/usr/bin/env bash
# Spare pipeline stage regression
# Builds the design with one more stage before the SRAM access, then with
# one more after it, and runs the testbench workload and the longest chain
# against the reference model at the latency that follows.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/rtl}
out=${2:-$root/build/spare_stage}
jobs=${VERILATOR_JOBS:-4}
mkdir -p "$out"
"$root/scripts/kit_models.sh" "$out/models"

failed=0
for variant in pre post; do
  folder=$out/$variant
  rm -rf "$folder"
  mkdir -p "$folder/rtl"
  cp "$rtl"/*.sv "$folder/rtl/"

  # add the spare stage by moving the parameter default
  case $variant in
    pre)  parameter=PRE_SRAM_STAGES;  from=3; to=4 ;;
    post) parameter=POST_SRAM_STAGES; from=1; to=2 ;;
  esac
  sed -i -E "s/(parameter +(int +)?$parameter *= *)$from\b/\1$to/" "$folder/rtl/exact_match_table.sv"
  if ! grep -Eq "parameter +(int +)?$parameter *= *$to\b" "$folder/rtl/exact_match_table.sv"; then
    echo "spare_stage: $parameter default not found in exact_match_table.sv"
    exit 1
  fi
  latency=8

  echo "spare_stage: building $variant ($parameter = $to, latency $latency)"
  files=$(python3 -c "import json,sys; print(' '.join(f.replace('rtl/', sys.argv[1] + '/', 1) for f in json.load(open(sys.argv[2]))['files']))" "$folder/rtl" "$root/design.json")
  timeout 900 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
    --Mdir "$folder/obj" --top-module exact_match_table_tb \
    "$root/tb/emt_model_pkg.sv" "$root/tb/exact_match_table_tb.sv" $files \
    "$out/models/fakeram_256x128.v" "$out/models/sequential_cells.v" > "$folder/build.log" 2>&1 \
    || { echo "spare_stage: build of $variant failed"; tail -20 "$folder/build.log"; exit 1; }

  for run in "+test=workload" "+test=chain4" "+test=update"; do
    log=$folder/$(echo "$run" | tr -c 'a-z0-9\n' '_').log
    timeout 120 "$folder/obj/Vexact_match_table_tb" $run +latency=$latency +period_ns=0.952 > "$log" 2>&1 || true
    if [ "$(grep -v '^\s*$' "$log" | grep -v '^- ' | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      echo "spare_stage: $variant $run pass"
    else
      echo "spare_stage: $variant $run FAIL"
      grep -m5 -E "FAIL|Error|error" "$log" || tail -5 "$log"
      failed=$((failed + 1))
    fi
  done
done

if [ "$failed" -ne 0 ]; then
  echo "spare_stage: $failed runs failed"
  exit 1
fi
echo "spare_stage: pass"
