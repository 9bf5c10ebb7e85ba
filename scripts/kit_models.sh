#!/usr/bin/env bash
# Simulation models from the kit
# Writes a run-time copy of the kit's SRAM model into the folder given,
# because that model ORs write data into the stored word, and adds the
# project's clock gate model, because the kit's needs its timing checks.
set -euo pipefail

out=${1:?usage: kit_models.sh OUTPUT_FOLDER}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$out"

sram=$platform/verilog/fakeram_256x128.v
[ -f "$sram" ] || { echo "kit_models: missing $sram" >&2; exit 1; }

# replace the OR-ing write with a plain write, and drop timing checks that Icarus rejects
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' -e '/^ *specify/,/^ *endspecify/d' "$sram" > "$out/fakeram_256x128.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$out/fakeram_256x128.v" || { echo "kit_models: SRAM write not patched" >&2; exit 1; }

# take the clock gate from the project's own behavioural model
cp "$(dirname "$0")/../tests/models/clock_gate_cell.v" "$out/sequential_cells.v"
echo "kit_models: models written to $out"
