# =============================================================================
# gate_level.mk : scan shift and latency simulations of the netlist
# =============================================================================

GATE_DB ?= build/flow/results/asap7/sandperch_mf/base/6_final.odb

.PHONY: scan-shift netlist-latency

scan-shift:
	GATE_DB=$(GATE_DB) FLOW_HOME=$(FLOW_HOME) bash scripts/scan_shift.sh

netlist-latency:
	GATE_DB=$(GATE_DB) FLOW_HOME=$(FLOW_HOME) bash scripts/netlist_latency.sh
