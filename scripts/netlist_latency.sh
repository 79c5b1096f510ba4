#!/usr/bin/env bash
# =============================================================================
# netlist_latency.sh : bank and match latency in netlist simulation
# =============================================================================
# Zero-delay simulation of the netlist written from GATE_DB. DELAY_BANK=<b>
# puts an extra register in the read data of bank b in the netlist copy, so
# the check must fail.
set -euo pipefail
cd "$(dirname "$0")/.."

CHECK=netlist_latency
WORK=build/gls/netlist_latency
GATE_DB=${GATE_DB:-build/flow/results/asap7/sandperch_mf/base/6_final.odb}
source scripts/gate_common.sh

gate_start

if [ -n "${DELAY_BANK:-}" ]; then
  export DELAY_BANK
  gate_netlist scripts/bank_delay.tcl
  grep '^DELAY_BANK' "$WORK/netlist.log"
else
  gate_netlist
fi

# Probes on the bank request register, the lane registers and the banks
probes=$WORK/latency_probes.svh
sed -nE \
  -e 's/^ *SDFH\S* (\\u_window\.b1_request\[0\]\[([0-9]+)\]\S*) .*/assign request_flops[\2] = ~dut.\1 .QN;/p' \
  -e 's/^ *SDFH\S* (\\u_window\.b1_mask0\[0\]\[([0-9]+)\]\S*) .*/assign mask0_flops[\2] = ~dut.\1 .QN;/p' \
  -e 's/^ *SDFH\S* (\\u_window\.b1_mask1\[0\]\[([0-9]+)\]\S*) .*/assign mask1_flops[\2] = ~dut.\1 .QN;/p' \
  -e 's/^ *SDFH\S* (\\u_window\.b3_lane_lines\[([0-9]+)\]\S*) .*/assign line_flops[\2] = ~dut.\1 .QN;/p' \
  -e 's/^ *SDFH\S* (\\g_lane\[([0-9]+)\]\.u_lane\.b4_bytes\[([0-9]+)\]\S*) .*/assign data_flops[\2][\3] = ~dut.\1 .QN;/p' \
  -e 's/^ *fakeram_256x128 (\\u_window\.g_bank\[([0-9]+)\]\S*) .*/assign bank_ce[\2] = dut.\1 .ce_in;\nassign bank_we[\2] = dut.\1 .we_in;\nassign bank_addr[\2] = dut.\1 .addr_in;/p' \
  "$WORK/netlist.v" > "$probes"
sed -nE 's/^ *fakeram_256x128 (\\u_window\.g_bank\[([0-9]+)\]\S*) .*/\2: begin old = dut.\1 .mem[address]; dut.\1 .mem[address] = value; end/p' \
  "$WORK/netlist.v" > "$WORK/latency_banks.svh"

lanes=$(grep -c '^assign request_flops' "$probes" || true)
[ "$lanes" -gt 0 ] || gate_fail "no bank request register found in the netlist"
while read -r name expected; do
  found=$(grep -c "^assign $name\[" "$probes" || true)
  [ "$found" -eq "$expected" ] || gate_fail "$found of $expected probes for $name found in the netlist"
done <<END
mask0_flops $((8 * lanes))
mask1_flops $((8 * lanes))
line_flops  $((256 * lanes))
data_flops  $((136 * lanes))
bank_ce     8
END

gate_models
gate_build netlist_latency_tb -GLANES="$lanes" -I"$WORK" tests/netlist_latency/netlist_latency_tb.sv
gate_run netlist_latency_tb +cases=tests/cases
