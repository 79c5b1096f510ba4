# =============================================================================
# correlation.mk : global-route estimate against routed extraction
# =============================================================================
# Included from the root Makefile, whose ORFS, RESULTS and REPORTS it uses.
# The target builds nothing. GRT_DIR must hold 5_1_grt.odb, 5_1_grt.sdc and
# route.guide, and ROUTED_DIR must hold 5_3_fillcell.odb, its extraction
# 5_3_fillcell.spef and 5_1_grt.sdc, as the results folder does once the ECO
# extraction has run. The routed session goes first, since it picks the
# paths that the estimate session times.

GRT_DIR           ?= $(RESULTS)
ROUTED_DIR        ?= $(RESULTS)
CORRELATION_OUT   ?= $(REPORTS)/correlation
CORRELATION_PATHS ?= 200
CORRELATION_CORES ?= 4

# The wire model that global_route.tcl sources after the platform's. Set it
# empty to correlate a build made before the flow had one.
CORRELATION_WIRE_RC ?= $(CURDIR)/flow/wire_rc.tcl

CORRELATE = $(ORFS) NUM_CORES=$(CORRELATION_CORES) \
            CORRELATION_OUT=$(CORRELATION_OUT) CORRELATION_PATHS=$(CORRELATION_PATHS) \
            CORRELATION_WIRE_RC=$(CORRELATION_WIRE_RC) \
            run RUN_SCRIPT=$(CURDIR)/scripts/correlate_paths.tcl

.PHONY: correlation

correlation:
	rm -f $(CORRELATION_OUT)/routed_* $(CORRELATION_OUT)/estimate_* $(CORRELATION_OUT)/correlation*
	$(CORRELATE) RESULTS_DIR=$(ROUTED_DIR) CORRELATION_SIDE=routed RUN_LOG_NAME_STEM=correlation_routed
	$(CORRELATE) RESULTS_DIR=$(GRT_DIR) CORRELATION_SIDE=estimate RUN_LOG_NAME_STEM=correlation_estimate
	python3 scripts/correlate_paths.py $(CORRELATION_OUT) $(ROUTED_DIR)/5_3_fillcell.spef
