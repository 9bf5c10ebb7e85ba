#!/usr/bin/env bash
# Four-state check on a faulty copy
# Removes the reset of result_valid from a copy of the RTL and expects the
# four-state reset simulation to fail on it.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/xcheck_fault
rm -rf "$out"
mkdir -p "$out/rtl"
cp "$root"/rtl/*.sv "$out/rtl/"

echo "xcheck_fault: removing the reset of result_valid"
sed -i '/^ *result_valid <= 1.b0;$/d' "$out/rtl/way_select.sv"
if cmp -s "$root/rtl/way_select.sv" "$out/rtl/way_select.sv"; then
  echo "xcheck_fault: the reset line was not found, so no fault was made"
  exit 1
fi

if "$root/tests/xcheck/run.sh" "$out/rtl" "$out/run"; then
  echo "xcheck_fault: the check passed on the faulty copy"
  exit 1
fi
echo "xcheck_fault: the check failed on the faulty copy, as it must"
