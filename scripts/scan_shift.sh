#!/usr/bin/env bash
# =============================================================================
# scan_shift.sh : scan shift simulation through every chain
# =============================================================================
# Zero-delay simulation of the netlist written from GATE_DB. BREAK_CHAIN=<k>
# shortens chain k by one flop in the netlist copy, so the check must fail.
set -euo pipefail
cd "$(dirname "$0")/.."

CHECK=scan_shift
WORK=build/gls/scan_shift
GATE_DB=${GATE_DB:-build/flow/results/asap7/sandperch_mf/base/6_final.odb}
source scripts/gate_common.sh

gate_start

# Chain trace and netlist
export CHAIN_FILE=$WORK/chains.txt
gate_netlist scripts/trace_chains.tcl
grep -E '^(chain |[0-9]+ |Scan flops|BREAK_CHAIN)' "$WORK/netlist.log"

gate_models

# The macro models' own checks are left out, because shifting drives their
# pins with chain data.
gate_build scan_shift_tb --no-assert tests/scan_shift/scan_shift_tb.sv
gate_run scan_shift_tb +chains="$CHAIN_FILE"
