# =============================================================================
# eco_extract.tcl : extraction of the routed database ahead of the ECO round
# =============================================================================
# Run by backend.mk before eco.tcl, in a session of its own. OpenRCX rewrites
# the order of each net's wire in the database as it extracts, and the
# detailed router, given a database extracted in the same session, counted
# 1.2 million violations in the first pass of the ECO round (run E8). So the
# ECO round reads this SPEF and routes a database that was never extracted.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source $::env(PRE_FINAL_REPORT_TCL)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_fillcell.spef
