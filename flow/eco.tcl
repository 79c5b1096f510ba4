# =============================================================================
# eco.tcl : timing ECO on the routed database
# =============================================================================
# Run by backend.mk as the last routing stage, through ORFS's run target:
# it reads the filled, routed database (5_3_fillcell.odb) and its extraction
# (5_3_fillcell.spef, written by eco_extract.tcl in a session of its own), and
# writes 5_route.odb and 5_route.sdc, which the final step reads. One round:
#   1. time both corners on the routed wires' extraction;
#   2. if setup, hold or slew misses, take the fillers out and keep the
#      extracted parasitics, with changed nets estimated by placement;
#   3. repair slew and load with scan_en free, setup in function, then hold
#      with scan_en free, as after the tree, so that the chains' shift paths
#      keep their margin;
#   4. legalise the new and resized cells, with every other cell locked;
#   5. drop the wires of each net whose pins changed or moved, route every
#      net globally, keep the guides only of the nets without wires, route
#      those in detail, and fill again;
#   6. write the mended database, then extract and time it again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source $::env(PRE_FINAL_REPORT_TCL)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_3_fillcell.spef
if {![file exists $spef]} {
  error "eco.tcl: $spef is missing; eco_extract.tcl writes it"
}

proc eco_time {label spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  puts [format "eco.tcl %s: setup slow WNS %.1f ps TNS %.1f ps, hold fast WNS %.1f ps TNS %.1f ps" \
          $label \
          [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
          [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min]]
  puts [format "eco.tcl %s: failing endpoints setup %d, hold %d" $label \
          [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

# Pins of each net with the placement of their cells, to find afterwards
# the nets whose pins changed or moved.
proc net_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                      [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# =============================================================================
# 1. Timing on the routed wires
# =============================================================================

eco_time before $spef
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end

# A round that has nothing to mend writes the routed database unchanged.
set slew_misses [sta::max_slew_violation_count]
puts "eco.tcl: $slew_misses pins over their slew limit"
if {[sta::worst_slack -corner slow -max] >= 0 && [sta::worst_slack -corner fast -min] >= 0
    && $slew_misses == 0} {
  puts "eco.tcl: setup, hold and slew met, no repair"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  return
}

# =============================================================================
# 2. to 4. Repair and legalisation
# =============================================================================

set before [net_signatures $block]
# By name, with the master, since repair removes buffers and their handles
# die with them.
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed [$inst getName] [[$inst getMaster] getName]
  }
}

# Repair estimates the nets it changes by placement, and keeps the routed
# parasitics of every other net: the placement estimate is set first and the
# extraction read over it. With incremental global routing instead, a
# database read from disk has no global routes (RSZ-0074), and after a full
# global route the router's pin-access update crashed during setup repair.
remove_fillers
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Slew and load first, with scan_en free so that its buffer tree counts too.
unset_case_analysis [get_ports scan_en]
repair_design -verbose
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_en]

# Cells that the repair left alone stay where they are; new and resized
# cells are legalised around them.
set held {}
dict for {name master} $placed {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set locked [llength $held]
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# =============================================================================
# 5. Routing of the changed nets
# =============================================================================

set after [net_signatures $block]
set changed 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
puts "eco.tcl: $locked cells held in place, $changed nets to route again"

# Every net is routed globally, so that the changed nets get guides that
# count the others' tracks. Then the guides of every net that kept its wires
# are cleared: the router reads those wires as initial routing, and track
# assignment and its first passes work only on the nets with guides (10,153
# vertical track wires against 340,382 with every guide kept, run E8).
source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access
global_route -allow_congestion
set guided 0
set wired 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
    incr wired
  } elseif {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
puts "eco.tcl: $guided nets with guides to route, $wired nets keep their wires"
if {$guided < $changed} {
  # A changed net with pins on two or more cells needs a guide; a net with a
  # single pin (a dangling output) has none, so this is only reported.
  puts "eco.tcl: [expr {$changed - $guided}] changed nets have no guide"
}
# The round's passes are bounded at 20, so that a route that stalls ends in
# bounded time with its count in the log and the report: on run E5's
# database the count went 7,260, 874, 654, 443, 431 and 430 over the first
# six passes, of 9 to 29 minutes each, and stalled on 409 metal-spacing
# markers on M1 and M2 that the first pass had left (run E8).
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -droute_end_iter 20 -verbose 1
set open_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr open_nets }
}
puts "eco.tcl: $open_nets nets without wires after detailed routing"
if {$open_nets > 0} {
  error "eco.tcl: $open_nets nets left unrouted"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# =============================================================================
# 6. Timing after the round
# =============================================================================

# The database is written before this extraction, which reorders its wires.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

set spef_after $::env(RESULTS_DIR)/5_route_eco.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef_after
eco_time after $spef_after
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end
