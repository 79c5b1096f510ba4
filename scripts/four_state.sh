#!/usr/bin/env bash
# =============================================================================
# four_state.sh : four-state simulation of the block after reset
# =============================================================================
set -euo pipefail

cd "$(dirname "$0")/.."

command -v iverilog >/dev/null || { echo "four_state: iverilog not found" >&2; exit 1; }
command -v vvp >/dev/null || { echo "four_state: vvp not found" >&2; exit 1; }

# RTL in design.json order
mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ "${#rtl_files[@]}" -gt 0 ] || { echo "four_state: no RTL files in design.json" >&2; exit 1; }

mkdir -p build/four_state
iverilog -g2012 -gsupported-assertions -o build/four_state/sim \
  -s four_state_tb \
  "${rtl_files[@]}" \
  rtl/models/*.v \
  tests/four_state/icg_model.v \
  tests/four_state/four_state_tb.sv

vvp -n build/four_state/sim | tee build/four_state/sim.log
grep -q '^FOUR_STATE PASS$' build/four_state/sim.log
