# =============================================================================
# report_endpoints.tcl : named endpoints at one stage's parasitics
# =============================================================================
# Run through ORFS's run target with STAGE_ODB and STAGE_SDC named in the
# results folder, STAGE_PARASITICS either global_routing (the guides stored
# in the database) or a SPEF there, REPORT_WIRE_RC the wire model that global
# route used (flow/wire_rc.tcl, or empty for a build made before it), and
# REPORT_ENDPOINTS holding pin patterns. Each pattern reports its worst setup
# path at the slow corner.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

if {$::env(STAGE_PARASITICS) eq "global_routing"} {
  if {$::env(REPORT_WIRE_RC) ne ""} {
    source $::env(REPORT_WIRE_RC)
  }
  estimate_parasitics -global_routing
} else {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(STAGE_PARASITICS)
  }
}

puts [format "report_endpoints: %s with %s, setup slow WNS %.1f ps" $::env(STAGE_ODB) \
        $::env(STAGE_PARASITICS) [sta::worst_slack -corner slow -max]]

foreach pattern $::env(REPORT_ENDPOINTS) {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} {
    error "report_endpoints.tcl: $pattern matches no pin"
  }
  puts "report_endpoints: $pattern, [llength $pins] pins"
  report_checks -path_delay max -scenes slow -to $pins -fields {slew cap fanout} -digits 1
}
