#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
database=${1:-$root/build/place/place.odb}
out=${2:-$root/build/scan_shift}
here=$root/tests/scan_shift
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
start=$SECONDS

fail() {
  echo "scan_shift: $*"
  echo "scan_shift: FAIL"
  exit 1
}

# check the inputs and tools
[ -f "$database" ] || fail "database $database is missing"
for tool in openroad yosys iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
rm -rf "$out"
mkdir -p "$out"

# trace the chains and write the netlist
echo "scan_shift: tracing chains in $database"
if ! BUILD_DIR=$root/build SCAN_DATABASE=$database SCAN_OUTPUT=$out \
    timeout 300 openroad -exit -no_init -threads 4 "$here/netlist.tcl" > "$out/netlist.log" 2>&1; then
  grep "^scan_shift:" "$out/netlist.log" || tail -10 "$out/netlist.log"
  fail "chain trace or netlist failed"
fi
grep "^scan_shift:" "$out/netlist.log"
for file in netlist.v chains.txt masters.txt liberty.txt; do
  [ -s "$out/$file" ] || fail "openroad wrote no $file"
done
[ "$(wc -l < "$out/chains.txt")" -eq 8 ] || fail "the bench expects 8 chains, the netlist has $(wc -l < "$out/chains.txt")"

# build the SRAM and clock gate models
"$root/scripts/kit_models.sh" "$out/models" > "$out/models.log" 2>&1 || { cat "$out/models.log"; fail "kit models failed"; }

# build the cell models from Liberty
# Clock gates have no Liberty function, so yosys skips them and the
# project's own model stands in for them.
echo "scan_shift: building cell models from Liberty"
cells=$(grep -v -e '^fakeram_' -e '^ICG' "$out/masters.txt" | tr '\n' ' ')
: > "$out/cells.ys"
while read -r file; do
  [ -f "$file" ] || fail "Liberty file $file is missing"
  echo "read_liberty -ignore_miss_func $file" >> "$out/cells.ys"
done < "$out/liberty.txt"
echo "select $cells" >> "$out/cells.ys"
echo "write_verilog -noattr -selected $out/cells.v" >> "$out/cells.ys"
timeout 300 yosys -q -s "$out/cells.ys" > "$out/cells.log" 2>&1 || { tail -10 "$out/cells.log"; fail "yosys failed"; }
for cell in $cells; do
  grep -q "^module $cell(" "$out/cells.v" || fail "no model for $cell"
done
echo "scan_shift: $(grep -c '^module' "$out/cells.v") cell models"

# pass each chain's length and polarity to the bench
arguments=()
while read -r index length inverting; do
  arguments+=("+length$index=$length" "+inverting$index=$inverting")
done < "$out/chains.txt"

# compile the bench
echo "scan_shift: compiling"
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb "$here/scan_shift_tb.sv" "$out/netlist.v" \
  "$out/cells.v" "$out/models/fakeram_256x128.v" "$out/models/sequential_cells.v" > "$out/compile.log" 2>&1 \
  || { tail -20 "$out/compile.log"; fail "compile failed"; }

# shift the pattern through every chain
# vvp exits 0 after $finish whatever the result, so the bench's last line decides.
echo "scan_shift: simulating"
timeout 900 vvp -n "$out/scan_shift.vvp" "${arguments[@]}" 2>&1 | tee "$out/sim.log" | grep --line-buffered "^scan_shift_tb:\|^SCAN" || true
if ! grep -q "^SCAN SHIFT PASS" "$out/sim.log" || grep -q "^SCAN SHIFT FAIL" "$out/sim.log"; then
  fail "shift failed after $((SECONDS - start)) s"
fi
echo "scan_shift: PASS in $((SECONDS - start)) s"
