# =============================================================================
# eco_mend.tcl : second route of the ECO round, fill and closing timing
# =============================================================================
# Run by backend.mk after eco.tcl, in a session of its own, at the router's
# thread count. It reads 5_4_eco.odb and the router's report of eco.tcl's
# route (eco_route_1.rpt). If that report holds markers, the wires of every
# signal net named in a marker, and of the signal nets on the cells at and
# beside each marker, are dropped and routed again from new guides, so that
# a kept wire that blocks a changed net can move. Then it fills, connects
# the supplies, writes 5_route.odb and 5_route.sdc, which the final step
# reads, and extracts and times the result. If a load is still over the
# slew target on that extraction, or hold fails at FF, the nets over the
# target are buffered as in eco.tcl and hold is repaired as there, the new
# cells legalised with every other cell held, the changed nets routed
# (eco_route_3.rpt) and mended as above (eco_route_4.rpt), and, if no
# router marker is left, the database written and extracted again. That
# round runs once more if its own extraction still has a load over the
# target or hold under the trigger (eco_route_3_round2.rpt and
# eco_route_4_round2.rpt).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc
source $::env(PRE_FINAL_REPORT_TCL)
source [file join [file dirname [info script]] eco_lib.tcl]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set first $::env(REPORTS_DIR)/eco_route_1.rpt
set second $::env(REPORTS_DIR)/eco_route_2.rpt
set third $::env(REPORTS_DIR)/eco_route_3.rpt
set fourth $::env(REPORTS_DIR)/eco_route_4.rpt
file delete -force {*}[glob -nocomplain $::env(REPORTS_DIR)/eco_route_\[234\]*.rpt]

# Passes of the second route, and the neighbourhood of each marker: cells
# in the marker's rows within 1.0 um, and in the rows above and below within
# 0.5 um. Clock nets are routed again only where a marker names them.
# A fresh route starts again at the router's first, narrow passes, so a
# marker beside a macro's obstruction can need the later passes that rip up
# wider regions; those passes also spread markers over a region that a route
# of a few nets had left with one or two, so each mend's route goes on to
# pass 32 (counted from 0) and stops as soon as no marker is left. A marker
# that stands through pass 32 is left to the next mend, with a wider
# neighbourhood and, at a macro edge, a keep-out.
set mend_route_passes 32
set mend_same_row_gap 1.0
set mend_other_row_gap 0.5

set ndr_nets [dict create]
foreach name [eco_clear_ndr $block] { dict set ndr_nets $name 1 }
puts "eco_mend.tcl: non-default rules taken off [dict size $ndr_nets] nets"

# A metal-spacing marker between nets that had a non-default rule and the
# supply nets only measures the rule's double spacing, which those nets no
# longer carry; the layers' own spacing is left to sign-off's DRC.
set markers {}
set ndr_only 0
foreach m [eco_read_markers $first] {
  set only_ndr [expr {[lindex $m 0] eq "Metal Spacing"}]
  set ndr_srcs 0
  foreach src [lindex $m 6] {
    if {$src in {net:VDD net:VSS}} continue
    if {[regexp {^net:(.*)$} $src -> name] && [dict exists $ndr_nets $name]} {
      incr ndr_srcs
    } else {
      set only_ndr 0
    }
  }
  if {$ndr_srcs == 0} { set only_ndr 0 }
  if {$only_ndr} {
    incr ndr_only
  } else {
    lappend markers $m
  }
}
puts "eco_mend.tcl: [expr {[llength $markers] + $ndr_only}] markers after the first route, $ndr_only of them spacing between nets that had a non-default rule and the supplies"

# Drops the wires of the signal nets named at each marker and of the nets
# on the cells around it, and routes them again; returns the markers left.
proc mend_markers {block markers report passes same_gap other_gap} {
  if {[llength $markers] == 0} {
    close [open $report w]
    return {}
  }
  puts "eco_mend.tcl: [eco_marker_summary $markers]"
  set dbu [$block getDbUnitsPerMicron]
  set names [dict create]
  set boxes {}
  set unknown 0
  foreach m $markers {
    lassign $m type layer x1 y1 x2 y2 srcs
    lappend boxes [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                     [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    foreach src $srcs {
      if {[regexp {^net:(.*)$} $src -> name]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "eco_mend.tcl: marker source $src names no net"
        }
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        dict set names $name 1
      } else {
        # Pins, obstructions and blockages: the cells near the marker
        # bring their nets below.
        incr unknown
      }
    }
  }
  set at_markers [dict size $names]
  lassign [eco_row_grid $block] row_y0 row_height
  set index [eco_row_index $block]
  set near [eco_nets_near $block $index $row_y0 $row_height $boxes \
              [expr {round($same_gap * $dbu)}] [expr {round($other_gap * $dbu)}] 0]
  set names [dict merge $names $near]
  set destroyed [eco_destroy_wires $block [dict keys $names]]
  puts "eco_mend.tcl: $at_markers signal nets named at the markers ($unknown other sources), [dict size $names] nets with their neighbours, $destroyed wires removed"
  return [eco_route_retry $block $report $passes 4 1.0]
}

# A mend that leaves markers is repeated with the neighbourhood doubled, at
# most four times. In run M1 one mend took the route from 8 markers to 4,
# end-of-line spacing on M4 between two nets at one spot, and the router's
# later passes did not move the kept wires around them. From the second
# mend on, a marker left at a macro's top or bottom edge gets a keep-out
# along that edge (eco_edge_keepouts in eco_lib.tcl); a kept wire of
# another net that the keep-out then meets is named at a marker of the
# next route and routed again by the next mend. The keep-outs stand only
# for these routes and are taken out before the database is written, so
# the final database holds no obstruction of the flow's own. Each report is
# written beside the first (eco_route_2.rpt, eco_route_2_2.rpt, ...).
set mend_rounds 4

proc mend_rounds {block markers report passes same_gap other_gap rounds} {
  set keys [dict create]
  set keepouts {}
  for {set round 1} {$round <= $rounds} {incr round} {
    if {$round > 1} {
      lappend keepouts {*}[eco_edge_keepouts $block $markers keys]
    }
    set name [expr {$round == 1 ? $report : "[file rootname $report]_$round.rpt"}]
    set markers [mend_markers $block $markers $name $passes $same_gap $other_gap]
    puts "eco_mend.tcl: mend $round left [llength $markers] markers"
    if {[llength $markers] == 0} break
    set same_gap [expr {2.0 * $same_gap}]
    set other_gap [expr {2.0 * $other_gap}]
  }
  foreach obs $keepouts {
    odb::dbObstruction_destroy $obs
  }
  if {[llength $keepouts] > 0} {
    puts "eco_mend.tcl: [llength $keepouts] keep-outs at macro edges taken out"
  }
  return $markers
}

set markers [mend_rounds $block $markers $second $mend_route_passes \
               $mend_same_row_gap $mend_other_row_gap $mend_rounds]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
puts "eco_mend.tcl: [llength $markers] router markers left"

# The database is written before the extraction, which reorders its wires.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

set spef_after $::env(RESULTS_DIR)/5_route_eco.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef_after
eco_time after $spef_after
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end

# =============================================================================
# Slew and hold after the second route
# =============================================================================
# eco.tcl buffers the nets over the target on the first route's extraction,
# but the nets that it routes again can come out longer. In run G1 the loads
# of net12687 (a BUFx6f with 56 loads), under the target when eco.tcl read
# them, were over the 320 ps limit after this session's route (25 pins at the
# start of the threshold-voltage round, 0.344 ns at FF at sign-off), and no
# later step buffers a net. So the nets over the target on this session's
# extraction are buffered here, at SS and FF with scan_en free, as eco.tcl
# does. Each buffer takes, of the spots that bring its loads under the
# target, the one with the least cell cover (eco_lib.tcl).
#
# Hold is read on the same extraction, with scan_en free. eco.tcl's repair
# times the nets that it changes on an estimate, and in run M3 the write
# data of bank 3, repaired to 15 ps there, read -11.5 ps at FF on this
# extraction. If hold at FF is under 1 ps, the round repairs it as eco.tcl does
# (eco_repair_hold in eco_lib.tcl: 5 ps of margin, 10 ps more at the
# macros' inputs, changed nets estimated on M6), here with every unchanged
# net on its routed extraction.
#
# The new cells are then routed and mended. If the route and its mend leave
# a marker, the database and extraction written above stand, and the
# round's changes are not written.

set mend_slew_target 300.0
set mend_hold_margin 5

# Last pass of the round's route, in the router's own numbering from 0. In
# run M4 the round's route of 10 nets, then bounded by the main route's 64
# passes, ended at 419 markers (above), which four mends left exactly as
# they were. The round's route ends after pass 8, as eco.tcl's does, and
# leaves what is left to the mends.
set round_route_passes 8
set mend_macro_hold_extra 10
# The round repairs hold if the worst slack at FF is under 1 ps, a little
# above zero, since sign-off's extraction may read it a little lower.
set mend_hold_trigger 1.0
set slew_scenes [list [sta::find_scenes slow] [sta::find_scenes fast]]
# A round buffers on an estimate of the nets that it changes, and a net that
# it routes again among the kept wires can come out much longer than its
# estimate: in run M6 the round buffered net12814 (a BUFx2 with three loads)
# at 146.3 ps on the estimate, and its route of 177.0 um read 397.4 ps at SS
# at sign-off. So the round is judged again on the extraction of its own
# route, and runs once more while pins stand over the target or hold under
# the trigger there, up to mend_slew_rounds rounds. A round that leaves
# router markers ends the rounds, with its changes not written.
set mend_slew_rounds 2
for {set slew_round 1} {$slew_round <= $mend_slew_rounds} {incr slew_round} {
  set when [expr {$slew_round == 1 ? "after the second route" : "after slew and hold round [expr {$slew_round - 1}]"}]
  unset_case_analysis [get_ports scan_en]
  set over 0
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    if {[eco_pin_slew $pin $slew_scenes] > $mend_slew_target} { incr over }
  }
  set hold_wns [sta::worst_slack -corner fast -min]
  set hold_failing [sta::endpoint_violation_count min]
  set_case_analysis 0 [get_ports scan_en]
  puts "eco_mend.tcl: $over pins over $mend_slew_target ps at SS or FF $when"
  puts [format "eco_mend.tcl: hold at FF with scan_en free $when: WNS %.1f ps, %d endpoints failing" \
          $hold_wns $hold_failing]

  if {$over == 0 && $hold_wns >= $mend_hold_trigger} break
  set round_third [expr {$slew_round == 1 ? $third : "[file rootname $third]_round$slew_round.rpt"}]
  set round_fourth [expr {$slew_round == 1 ? $fourth : "[file rootname $fourth]_round$slew_round.rpt"}]
  remove_fillers
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef_after
  }
  set before [eco_net_signatures $block]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    lappend held [$inst getName]
  }
  if {$over > 0} {
    set buffering [eco_buffer_long_nets $block $slew_scenes $mend_slew_target \
                     [expr {$slew_round == 1 ? "eco_mend" : "eco_mend$slew_round"}] 1]
    puts "eco_mend.tcl: [lindex $buffering 0] nets with loads over $mend_slew_target ps at SS or FF, [lindex $buffering 1] buffered, [lindex $buffering 2] left"
  }
  if {$hold_wns < $mend_hold_trigger} {
    eco_repair_hold $block $mend_hold_margin $mend_macro_hold_extra
    unset_case_analysis [get_ports scan_en]
    puts [format "eco_mend.tcl: hold at FF after the repair: WNS %.1f ps (changed nets on the M6 estimate)" \
            [sta::worst_slack -corner fast -min]]
    set_case_analysis 0 [get_ports scan_en]
  }

  # New buffers are legalised around every other cell, which stays put.
  set locked {}
  foreach name $held {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set after [eco_net_signatures $block]
  set changed_nets {}
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    lappend changed_nets $name
  }
  set destroyed [eco_destroy_wires $block $changed_nets]
  puts "eco_mend.tcl: [llength $changed_nets] changed nets to route again ($destroyed wires removed)"
  set markers [eco_route_retry $block $round_third $round_route_passes 4 1.0]
  set markers [mend_rounds $block $markers $round_fourth $mend_route_passes \
                 $mend_same_row_gap $mend_other_row_gap $mend_rounds]

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  puts "eco_mend.tcl: [llength $markers] router markers left after the slew and hold round"

  if {[llength $markers] > 0} {
    puts "eco_mend.tcl: slew and hold round $slew_round left [llength $markers] router markers, so its changes are not written; the database written before it stands"
    break
  } else {
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
    orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef_after
    eco_time "after slew and hold round $slew_round" $spef_after
    unset_case_analysis [get_ports scan_en]
    set over 0
    foreach pin [get_pins -hierarchical * -filter "direction == input"] {
      if {[eco_pin_slew $pin $slew_scenes] > $mend_slew_target} { incr over }
    }
    set_case_analysis 0 [get_ports scan_en]
    puts "eco_mend.tcl: $over pins over $mend_slew_target ps at SS or FF after slew and hold round $slew_round"
    report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end
    report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end
  }
}
