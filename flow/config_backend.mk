# =============================================================================
# config_backend.mk : ORFS settings for clock tree, routing and final report
# =============================================================================

# =============================================================================
# Clock tree
# =============================================================================

# Timing repair after the tree runs in cts.tcl, once the port budgets have
# been read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_setup.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts.tcl
export FUNCTION_SDC           = $(PROJECT_ROOT)/constraints/sandperch_mf_func.sdc

export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L

# The stock clustering let a leaf net span 50 um and a buffer of the clock
# gates' tree drive four gates up to 168 um apart, and the gated slot
# branches reached 327 ps of slew (run F1). Leaves are held to 30 um and
# gate clusters to 40 um, and the gated branches get as many levels as the
# register tree.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
                  -buf_list $(CTS_BUF_LIST) \
                  -sink_clustering_size 12 -sink_clustering_max_diameter 30 \
                  -macro_clustering_size 4 -macro_clustering_max_diameter 40

# =============================================================================
# Routing
# =============================================================================

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_SCRIPTS)/global_route.tcl

# The first global route can need more than the flow's default 30 extra
# passes to clear its overflow on this floorplan; the bound is 60.
export GLOBAL_ROUTE_ARGS      = -congestion_iterations 60 -congestion_report_iter_step 5 -verbose

# Fillers only. Decap cells placed after detailed routing can break spacing
# to the routed wires.
export FILL_CELLS             = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# =============================================================================
# Final report
# =============================================================================

export PRE_FINAL_REPORT_TCL   = $(FLOW_SCRIPTS)/final_setup.tcl
