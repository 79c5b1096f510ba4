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

# =============================================================================
# M2 keep-out along the macros' top and bottom edges
# =============================================================================
# The SRAM macros obstruct M1 to M4 over their whole outline. A wire on the
# first M2 track beside a macro's top or bottom edge clears the M2
# obstruction, but a via from it to M3 puts its M3 pad within M3 spacing of
# the macro's M3 obstruction, and the router's mends then cannot move it:
# the ECO stage's markers of the design review's finding W9 (run M5, net
# _014550_ at bank 2's top edge, y 86.184 um) and run M6's first ECO route
# (net _021193_, an M2 wire on y 86.211 um from x 83.169 to 99.621 um along
# the same edge, its VIA23 at x 83.169 um 13 nm from the obstruction) are of
# this kind. An M2 obstruction one M2 pitch deep along every macro's top and
# bottom edge keeps that track free from the first route on. The ECO
# stage's routes source this file again, so a keep-out already in the
# database is not made twice.
proc ::macro_edge_keepouts {} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer M2]
  if {$layer eq "NULL"} { error "global_route.tcl: no layer M2" }
  set depth [$layer getPitch]
  set have [dict create]
  foreach obs [$block getObstructions] {
    set b [$obs getBBox]
    if {[$b getTechLayer] ne $layer} continue
    dict set have [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] 1
  }
  set made 0
  set macros 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set box [$inst getBBox]
    foreach rect [list \
        [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]] \
        [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]] {
      if {[dict exists $have $rect]} continue
      odb::dbObstruction_create $block $layer {*}$rect
      dict set have $rect 1
      incr made
    }
  }
  if {$macros == 0} { error "global_route.tcl: no macro found for the edge keep-outs" }
  puts "global_route.tcl: $made M2 keep-outs made along the top and bottom edges of $macros macros"
}
::macro_edge_keepouts

# Layer capacitance as the routed extraction gives it
source [file join [file dirname [info script]] wire_rc.tcl]

# =============================================================================
# Congestion map and slew repair
# =============================================================================
# The map is written from the router's own usage, before any repair moves a
# cell. Slew and capacitance are repaired with scan_en free, so that its
# buffer tree and the shift paths count too.
#
# Slew is repaired to 20% below the 320 ps limit (256 ps), here and once
# more after the setup rounds below. Nets that reach detailed routing over
# the limit are left to the ECO stage, which resizes or buffers them and
# routes them again in a routed block, where a long net comes out on the
# lower, more resistive layers with more vias and can read slower still
# (the design review, finding W8). Without the margin and the last repair,
# 128 pins read over the limit on run M6's routed extraction at SS or FF,
# up to 364.7 ps; on the global-route estimate of the same netlist, 45 of
# them read over 320 ps (the setup and hold repairs come after the slew
# repair), 33 read between 256 and 320 ps, and 50 read less.
set ::grt_slew_margin 20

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
  repair_design -slew_margin $::grt_slew_margin -verbose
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

  # Slew once more, on the last routes, since the setup and hold repairs
  # after the first slew repair resize cells and add buffers without
  # judging the nets' slew against the margin.
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::grt_slew_margin -verbose
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts [format "global_route.tcl: after the last slew repair: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d pins over their slew limit" \
          [sta::worst_slack -max] [sta::total_negative_slack -max] \
          [sta::worst_slack -min] [sta::max_slew_violation_count]]
  global_route -start_incremental
}

# =============================================================================
# Antennas
# =============================================================================
# The ASAP7 technology LEF has no antenna rules, so repair has nothing to act
# on, while check_antennas over the global-route guides took more than 20
# minutes (run N1). Antennas are checked once more on the routed database.

set ::env(SKIP_ANTENNA_REPAIR) 1
set ::env(SKIP_REPORT_METRICS) 1
