# =============================================================================
# report_stage.tcl : slack, skew, cells and area of one stage
# =============================================================================
# Run by backend.mk through ORFS's run target, with STAGE_ODB and STAGE_SDC
# named in the results folder and STAGE_PARASITICS one of placement,
# global_routing or the name of a SPEF file there.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)

set parasitics $::env(STAGE_PARASITICS)
if {$parasitics eq "placement"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
} else {
  # One SPEF serves both corners, since ASAP7 has one set of RC rules. Each
  # corner reads it, or the fast corner keeps estimated wires.
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$parasitics
  }
}

# =============================================================================
# Slack
# =============================================================================

puts "Stage $::env(STAGE_ODB), parasitics $parasitics"
puts [format "setup slow: WNS %.1f ps, TNS %.1f ps" \
        [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max]]
puts [format "hold fast:  WNS %.1f ps, TNS %.1f ps" \
        [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min]]
puts [format "failing endpoints, either corner: setup %d, hold %d" \
        [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]

report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1

# =============================================================================
# Clock tree
# =============================================================================

report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast

# =============================================================================
# Cells and area
# =============================================================================
# Fill and tap cells are left out of the count.

set cells 0
set area 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
puts [format "standard cells: %d, area %.1f um2" $cells $area]
report_design_area
