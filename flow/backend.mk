# =============================================================================
# backend.mk : clock tree, routing, final views and stage reports
# =============================================================================
# Included at the end of the root Makefile, whose RESULTS, ORFS, STAMPS and
# stamp rule it uses.

CTS_TCL   := flow/cts_setup.tcl flow/cts.tcl flow/wire_rc.tcl
GRT_TCL   := flow/global_route.tcl flow/wire_rc.tcl
FINAL_TCL := flow/final_setup.tcl

$(STAMPS)/cts.sha: $(CTS_TCL) flow/config_backend.mk FORCE ; $(stamp)
$(STAMPS)/grt.sha: $(GRT_TCL) FORCE ; $(stamp)
$(STAMPS)/final.sha: $(FINAL_TCL) FORCE ; $(stamp)
$(STAMPS)/route.sha: flow/detail_route.tcl FORCE ; $(stamp)
$(STAMPS)/eco_extract.sha: flow/eco_extract.tcl FORCE ; $(stamp)
$(STAMPS)/eco.sha: flow/eco.tcl flow/eco_lib.tcl FORCE ; $(stamp)
$(STAMPS)/eco_mend.sha: flow/eco_mend.tcl flow/eco_lib.tcl FORCE ; $(stamp)
$(STAMPS)/eco_vt.sha: flow/eco_vt.tcl flow/eco_lib.tcl FORCE ; $(stamp)

# =============================================================================
# Stages
# =============================================================================
# The tree step's own report would show slack from before cts.tcl repairs it,
# so it is skipped there and report-cts gives the figures.

.PHONY: cts grt route final gds backend

$(RESULTS)/4_cts.odb: $(RESULTS)/3_5_place_dp.odb $(STAMPS)/cts.sha
	$(ORFS) SKIP_REPORT_METRICS=1 do-4_1_cts do-4_cts

cts: $(RESULTS)/4_cts.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/grt.sha
	$(ORFS) do-5_1_grt

grt: $(RESULTS)/5_1_grt.odb

# ASAP7 has no antenna rules, so the repair loop and the flow's own antenna
# check after detailed routing are left out (flow/detail_route.tcl).
# Sign-off checks antennas on the final database.
# Detailed routing is the longest step (55 minutes for the first pass at ten
# threads in run N1b) and runs alone, so it gets a thread count of its own,
# pinned like NUM_CORES, since the router's result depends on it.
ROUTE_CORES ?= 14

# The router runs until its violations are gone, or until the pass numbered
# ROUTE_PASSES (counting from 0), so a stalled route ends in bounded time
# with its count in the log.
ROUTE_PASSES ?= 64

$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_1_grt.odb $(STAMPS)/route.sha
	$(ORFS) NUM_CORES=$(ROUTE_CORES) DETAILED_ROUTE_END_ITERATION=$(ROUTE_PASSES) \
	  SKIP_ANTENNA_REPAIR_POST_DRT=1 POST_DETAIL_ROUTE_TCL=$(CURDIR)/flow/detail_route.tcl \
	  do-5_2_route do-5_3_fillcell

# Timing ECO on the routed database, in three sessions at the router's
# thread count, each with a database or report of its own so that a change
# restarts the ECO where it matters:
#   eco_extract.tcl  extracts the routed database; the router misreads wires
#                    that were extracted in its own session (run E8);
#   eco.tcl          repairs on that extraction, legalises, and routes the
#                    changed nets and their neighbours (5_4_eco.odb and the
#                    router's report eco_route_1.rpt);
#   eco_mend.tcl     routes again the nets at the report's markers, with
#                    passes up to pass 32, fills, writes the mended
#                    database, then extracts it (5_route_eco.spef) and
#                    times it; if a load is over the slew target there, it
#                    buffers those nets, routes and mends again, and writes
#                    and extracts the database once more;
#   eco_vt.tcl       swaps cells between threshold voltages on that
#                    extraction, for clock slew, port-register skew, setup
#                    and slew, and writes the routed database that the
#                    final step reads. No cell moves and no wire changes.
# eco_mend.tcl writes its database as 5_route.odb; the rule renames it to
# 5_5_eco_mend.odb, so that eco_vt.tcl's database takes the name that the
# final step reads.
$(RESULTS)/5_3_fillcell.spef: $(RESULTS)/5_3_fillcell.odb $(STAMPS)/eco_extract.sha
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract

$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_3_fillcell.spef $(STAMPS)/eco.sha
	$(ORFS) NUM_CORES=$(ROUTE_CORES) \
	  run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

$(RESULTS)/5_5_eco_mend.odb: $(RESULTS)/5_4_eco.odb $(STAMPS)/eco_mend.sha
	$(ORFS) NUM_CORES=$(ROUTE_CORES) \
	  run RUN_SCRIPT=$(CURDIR)/flow/eco_mend.tcl RUN_LOG_NAME_STEM=5_5_eco_mend
	mv $(RESULTS)/5_route.odb $(RESULTS)/5_5_eco_mend.odb
	mv $(RESULTS)/5_route.sdc $(RESULTS)/5_5_eco_mend.sdc

# The threshold-voltage round runs at a thread count of its own, pinned
# like the others.
VT_CORES ?= 4

$(RESULTS)/5_route.odb: $(RESULTS)/5_5_eco_mend.odb $(STAMPS)/eco_vt.sha
	$(ORFS) NUM_CORES=$(VT_CORES) \
	  run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_6_eco_vt

route: $(RESULTS)/5_route.odb

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(STAMPS)/final.sha
	$(ORFS) do-finish

final: $(RESULTS)/6_final.odb

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

gds: $(RESULTS)/6_final.gds

backend: gds

# =============================================================================
# Stage reports
# =============================================================================
# Setup at the slow corner, hold at the fast one, skew, cells and area, in
# LOGS/report_STAGE.log. Overflow and router violations come from the
# stages' own logs.

STAGE_REPORT = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl

.PHONY: report-place report-cts report-grt report-final report-layout congestion-map

report-place: $(RESULTS)/3_5_place_dp.odb
	$(STAGE_REPORT) RUN_LOG_NAME_STEM=report_place \
	  STAGE_ODB=3_place.odb STAGE_SDC=3_place.sdc STAGE_PARASITICS=placement

report-cts: $(RESULTS)/4_cts.odb
	$(STAGE_REPORT) RUN_LOG_NAME_STEM=report_cts \
	  STAGE_ODB=4_cts.odb STAGE_SDC=4_cts.sdc STAGE_PARASITICS=placement

report-grt: $(RESULTS)/5_1_grt.odb
	$(STAGE_REPORT) RUN_LOG_NAME_STEM=report_grt \
	  STAGE_ODB=5_1_grt.odb STAGE_SDC=5_1_grt.sdc STAGE_PARASITICS=global_routing

report-final: $(RESULTS)/6_final.odb
	$(STAGE_REPORT) RUN_LOG_NAME_STEM=report_final \
	  STAGE_ODB=6_final.odb STAGE_SDC=6_final.sdc STAGE_PARASITICS=6_final.spef

# Congestion by layer from a global route of the tree database, written to
# REPORTS/congestion as one CSV a layer and one picture. The heat maps need a
# GUI session, which runs off screen.
congestion-map: $(RESULTS)/4_cts.odb
	$(ORFS) OPENROAD_EXE=$(CURDIR)/scripts/openroad_offscreen.sh CONGESTION_DIR=$(REPORTS)/congestion \
	  run RUN_SCRIPT=$(CURDIR)/flow/congestion_run.tcl RUN_LOG_NAME_STEM=congestion_map
	python3 scripts/congestion_picture.py $(REPORTS)/congestion $(REPORTS)/congestion/congestion.png

# Named endpoints, each with its worst setup path at SS, on the global-route
# estimate and on the routed extraction before the ECO stage.
REPORT_ENDPOINTS ?= u_ingress.slot_open[14]$$_DFF_P_/D u_window.b1_mask1[0][2]$$_SDFF_PP0_/D \
                    u_hash.f1_row[0][83]$$_DFF_P_/D u_window.g_bank*.u_bank.u_macro/addr_in*
ENDPOINT_REPORT   = REPORT_ENDPOINTS='$(REPORT_ENDPOINTS)' REPORT_WIRE_RC=$(CURDIR)/flow/wire_rc.tcl \
                    $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_endpoints.tcl

.PHONY: report-endpoints

report-endpoints:
	$(ENDPOINT_REPORT) RUN_LOG_NAME_STEM=endpoints_grt \
	  STAGE_ODB=5_1_grt.odb STAGE_SDC=5_1_grt.sdc STAGE_PARASITICS=global_routing
	$(ENDPOINT_REPORT) RUN_LOG_NAME_STEM=endpoints_routed \
	  STAGE_ODB=5_3_fillcell.odb STAGE_SDC=5_1_grt.sdc STAGE_PARASITICS=5_3_fillcell.spef

report-layout:
	@grep -h "GRT-0096\|Total.*overflow\|^Total " $(LOGS)/5_1_grt.log | tail -4
	@grep -h "Number of violations\|violations =" $(LOGS)/5_2_route.log | tail -2

# =============================================================================
# Sign-off
# =============================================================================
# Builds the GDS from whatever stage is out of date, runs every sign-off check
# in both modes and records the figures in runs/signoff.csv, then runs the
# project's own checks, the correlation report and the figures of the final
# database. Each part runs even if the one before it fails, and the target
# fails if any did.

FINAL_DB := $(RESULTS)/6_final.odb

# Sign-off runs alone at the end of the build, so its checks take the
# router's thread count rather than the flow's.
SIGNOFF_CORES ?= $(ROUTE_CORES)

.PHONY: signoff own-checks

signoff: $(RESULTS)/6_final.gds
	@status=0; \
	$(SIGNOFF) -D variant=$(FLOW_VARIANT) -j $(SIGNOFF_CORES) --record || status=1; \
	$(MAKE) --no-print-directory -k own-checks CHECK_DB=$(FINAL_DB) GATE_DB=$(FINAL_DB) || status=1; \
	$(MAKE) --no-print-directory correlation || status=1; \
	$(MAKE) --no-print-directory figures || status=1; \
	exit $$status

own-checks: four-state check-slvt check-floorplan scan-shift netlist-latency
