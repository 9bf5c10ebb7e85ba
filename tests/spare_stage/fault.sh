#!/usr/bin/env bash
# Spare-stage regression on a faulty copy
# Types the write unit's look-ahead in as stage 1 instead of deriving it
# from PRE_SRAM_STAGES. The default build is unchanged by that, so only the
# spare-stage regression can catch it, and it must.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/spare_stage_fault
rm -rf "$out"
mkdir -p "$out/rtl"
cp "$root"/rtl/*.sv "$out/rtl/"

echo "spare_stage_fault: fixing the look-ahead at stage 1"
sed -i 's/assign slot_busy_ahead = lookup_stage\[LAST-1\];/assign slot_busy_ahead = lookup_stage[1];/' "$out/rtl/key_input.sv"
if cmp -s "$root/rtl/key_input.sv" "$out/rtl/key_input.sv"; then
  echo "spare_stage_fault: the look-ahead line was not found, so no fault was made"
  exit 1
fi

if "$root/tests/spare_stage/run.sh" "$out/rtl" "$out/run"; then
  echo "spare_stage_fault: the regression passed on the faulty copy"
  exit 1
fi
echo "spare_stage_fault: the regression failed on the faulty copy, as it must"
