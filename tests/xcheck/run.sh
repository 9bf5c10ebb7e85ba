#!/usr/bin/env bash
# Four-state reset simulation
# Runs in Icarus from unknown inputs and no initial values, releases both
# resets, and fails if a control output is still unknown afterwards.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/rtl}
out=${2:-$root/build/xcheck}
mkdir -p "$out"

echo "xcheck: building models"
"$root/scripts/kit_models.sh" "$out/models"

echo "xcheck: compiling RTL from $rtl"
files=$(python3 -c "import json,sys; print(' '.join(f.replace('rtl/', sys.argv[1] + '/', 1) for f in json.load(open(sys.argv[2]))['files']))" "$rtl" "$root/design.json")
iverilog -g2012 -o "$out/xcheck.vvp" -s reset_xcheck_tb \
  "$root/tests/xcheck/reset_xcheck_tb.sv" $files \
  "$out/models/fakeram_256x128.v" "$out/models/sequential_cells.v" 2>&1 | tee "$out/compile.log"
[ -s "$out/xcheck.vvp" ] || { echo "xcheck: compile failed"; exit 1; }

echo "xcheck: simulating"
timeout 300 vvp -n "$out/xcheck.vvp" > "$out/sim.log" 2>&1 || true
grep -v "^warning: ce_in" "$out/sim.log" | tail -20
if grep -q "^XCHECK PASS" "$out/sim.log"; then
  echo "xcheck: pass"
  exit 0
fi
echo "xcheck: fail"
exit 1
