# =============================================================================
# report_stage.tcl : slack, skew, cells and area of one stage
# =============================================================================
# Run by backend.mk through ORFS's run target, with STAGE_ODB and STAGE_SDC
# named in the results folder and STAGE_PARASITICS one of placement,
# global_routing or the name of a SPEF file there.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)

# The wire model of the tree and global-route steps, from the tree on
if {$::env(STAGE_ODB) ne "3_place.odb"} {
  source [file join [file dirname [info script]] wire_rc.tcl]
}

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
# Port registers' clock arrival
# =============================================================================
# The registers that capture an input or launch an output, other than the
# scan ports, against the mean arrival of all register clock pins, at the
# slow corner (latest arrival) and the fast corner (earliest). The port
# budgets count from that mean, so this shows how far each port register
# stands from it at this stage's parasitics. A report for steering the
# tree, with no limit applied.

set clock_pin_of {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $pin
}
set port_regs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in {clk scan_en} || [string match scan_in* $name]} continue
  foreach cell [get_fanout -from $port -endpoints_only -flat -only_cells] {
    set inst [get_full_name $cell]
    if {[dict exists $clock_pin_of $inst]} { dict set port_regs $inst 1 }
  }
}
foreach port [all_outputs] {
  if {[string match scan_out* [get_full_name $port]]} continue
  foreach cell [get_fanin -to $port -startpoints_only -flat -only_cells] {
    set inst [get_full_name $cell]
    if {[dict exists $clock_pin_of $inst]} { dict set port_regs $inst 1 }
  }
}
foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
  set sum 0.0
  set count 0
  dict for {inst pin} $clock_pin_of {
    set arrival [get_property $pin $property]
    if {$arrival eq "" || abs($arrival) > 1e6} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "report_stage.tcl: no register clock pin has an arrival"
  }
  set mean [expr {$sum / $count}]
  set offsets {}
  dict for {inst one} $port_regs {
    set arrival [get_property [dict get $clock_pin_of $inst] $property]
    if {$arrival eq "" || abs($arrival) > 1e6} continue
    lappend offsets [list [expr {$arrival - $mean}] $inst]
  }
  set offsets [lsort -real -index 0 $offsets]
  set over50 0
  set over30 0
  foreach item $offsets {
    set d [expr {abs([lindex $item 0])}]
    if {$d > 50.0} { incr over50 }
    if {$d > 30.0} { incr over30 }
  }
  puts [format "port registers %s: %d of %d register clock pins, mean arrival %.1f ps, earliest %+.1f ps, latest %+.1f ps, %d beyond 50 ps, %d beyond 30 ps" \
          $corner [llength $offsets] $count $mean [lindex $offsets 0 0] [lindex $offsets end 0] $over50 $over30]
  set n [llength $offsets]
  foreach item [concat [lrange $offsets 0 4] [lrange $offsets [expr {max(5, $n - 10)}] end]] {
    puts [format "  %+7.1f ps  %s" {*}$item]
  }
}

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
