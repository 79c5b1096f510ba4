# =============================================================================
# global_route.tcl : routing capacity by layer
# =============================================================================
# M2 carries most pin access and M1 to M4 are blocked over the macros, so the
# lower layers keep more of their tracks back for the detailed router. Over
# the macros M6 is the only horizontal layer, and no pin is on it. In run M2,
# 232 of the 245 places that still overflowed after five extra passes lay
# over banks 1 to 3, and the route stopped at the 30th with 4 left, over
# row-table macros. On run M2's tree database, M6 at 10% cleared the overflow
# at the 12th extra pass. (A region adjustment over the macros alone gave M5
# a negative reduction of 375% and overflowed ten times as much.)

set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.20

# Layer capacitance as the routed extraction gives it
source [file join [file dirname [info script]] wire_rc.tcl]

# =============================================================================
# Congestion map and slew repair
# =============================================================================
# The map is written from the router's own usage, before any repair moves a
# cell. Slew and capacitance are repaired with scan_en free, so that its
# buffer tree and the shift paths count too.

set ::congestion_map_script [file join [file dirname [info script]] congestion_map.tcl]
if {![info exists ::env(CONGESTION_DIR)]} {
  set ::env(CONGESTION_DIR) [file join $::env(REPORTS_DIR) congestion]
}

proc ::repair_design_helper {} {
  source $::congestion_map_script
  puts "global_route.tcl: before repair"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  unset_case_analysis [get_ports scan_en]
  repair_design -verbose
  set_case_analysis 0 [get_ports scan_en]
}

# =============================================================================
# Repair effort
# =============================================================================
# Global-route parasitics put 2,112 endpoints behind (run N1), and repair
# over all of them took more than an hour without moving the worst slack
# past -45 ps. The flow's repair step is replaced here: setup over the
# worst 5% of the failing endpoints, then hold with scan_en free, as after
# the tree, so that the chains' shift paths keep their hold buffers. The
# option -max_iterations 600 does not bound the setup repair: in run F1 it
# went on to iteration 720 and took 2,020 s, and hold took 3,047 s more. The
# routed database is mended by the ECO stage.

set ::env(TNS_END_PERCENT) 5
set ::grt_setup_iterations 600

# With the fitted capacitance, what the estimate still misses is the router's
# vias on multi-sink nets, which came to 2.4 times the global route's on the
# worst paths of run J1. Setup is repaired to a 20 ps margin to cover them.
set ::grt_setup_margin 20

proc ::repair_timing_helper {args} {
  set start [clock seconds]
  repair_timing -setup -setup_margin $::grt_setup_margin \
    -repair_tns $::env(TNS_END_PERCENT) -max_iterations $::grt_setup_iterations -verbose
  puts "global_route.tcl: setup repair took [expr {[clock seconds] - $start}] s"
  set start [clock seconds]
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  set_case_analysis 0 [get_ports scan_en]
  puts "global_route.tcl: hold repair took [expr {[clock seconds] - $start}] s"
}

# =============================================================================
# Setup rounds on the final routes
# =============================================================================
# Each repair is legalised and its moved nets routed again, and that moved the
# estimate by 4 to 74 ps after the repair had met its margin (run K1). In run
# K2 the hash's paths lost 131 ps of data delay in that step after the hold
# repair, with their clocks unchanged, and a second round recovered it. The
# flow's power-recovery call is the one step between the last legalisation
# and the last incremental route, so it is used here for further setup rounds:
# route the moved nets, estimate, and while setup fails, repair again and
# legalise. Power recovery itself is not run.

set ::grt_setup_rounds 3
set ::grt_round_iterations 300

proc ::recover_power_helper {} {
  for {set round 1} {$round <= $::grt_setup_rounds} {incr round} {
    global_route -end_incremental
    estimate_parasitics -global_routing
    set wns [sta::worst_slack -max]
    puts [format "global_route.tcl: round %d on the routed repair: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
            $round $wns [sta::total_negative_slack -max] \
            [sta::worst_slack -min]]
    global_route -start_incremental
    if {$wns >= 0.0} {
      break
    }
    set start [clock seconds]
    repair_timing -setup -setup_margin $::grt_setup_margin \
      -repair_tns $::env(TNS_END_PERCENT) -max_iterations $::grt_round_iterations
    detailed_placement
    puts "global_route.tcl: round $round repair took [expr {[clock seconds] - $start}] s"
  }
}

# =============================================================================
# Antennas
# =============================================================================
# The ASAP7 technology LEF has no antenna rules, so repair has nothing to act
# on, while check_antennas over the global-route guides took more than 20
# minutes (run N1). Antennas are checked once more on the routed database.

set ::env(SKIP_ANTENNA_REPAIR) 1
set ::env(SKIP_REPORT_METRICS) 1
