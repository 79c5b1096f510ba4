# =============================================================================
# correlate_paths.tcl : path timing and net geometry of one side
# =============================================================================
# Run through ORFS's run target by scripts/correlation.mk, once with
# CORRELATION_SIDE=routed and then with CORRELATION_SIDE=estimate, which
# times the paths that the routed side wrote to CORRELATION_OUT.

source $::env(SCRIPTS_DIR)/load.tcl

set side     $::env(CORRELATION_SIDE)
set out_dir  $::env(CORRELATION_OUT)
set endpoint_count [expr {[info exists ::env(CORRELATION_PATHS)] ? $::env(CORRELATION_PATHS) : 200}]
set path_file [file join $out_dir routed_paths.tsv]
file mkdir $out_dir

proc need_file {name} {
  if {![file exists $name]} {
    error "correlate_paths.tcl: $name is missing"
  }
  return $name
}

# =============================================================================
# Design and parasitics
# =============================================================================
# The routed side loads the database with the SDC that the flow's extraction
# and ECO sessions use. The estimate side takes its routes from the guides
# stored in the database, as the flow's own global-route report does.
# read_guides is not used for timing, because it replaces those guides with
# the file's boxes, drops their via layers, and the router then warns that it
# cannot estimate parasitics from them (GRT-0008). route.guide is compared
# with the stored guides below instead.

if {$side eq "routed"} {
  need_file $::env(RESULTS_DIR)/5_3_fillcell.odb
  need_file $::env(RESULTS_DIR)/5_1_grt.sdc
  set spef [need_file $::env(RESULTS_DIR)/5_3_fillcell.spef]
  load_design 5_3_fillcell.odb 5_1_grt.sdc
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} elseif {$side eq "estimate"} {
  need_file $::env(RESULTS_DIR)/5_1_grt.odb
  need_file $::env(RESULTS_DIR)/5_1_grt.sdc
  set guide_file [need_file $::env(RESULTS_DIR)/route.guide]
  need_file $path_file
  load_design 5_1_grt.odb 5_1_grt.sdc
  # The flow's own wire model, where it sets one, as global_route.tcl does
  if {$::env(CORRELATION_WIRE_RC) ne ""} {
    source [need_file $::env(CORRELATION_WIRE_RC)]
  }
  set_propagated_clock [all_clocks]
  # One file is written per corner, as estimate_slow.spef and so on. It serves
  # only for each net's total C and R. Read back with read_spef it times
  # otherwise than the session, because the writer gives some vias the same
  # node at both ends and so cuts the driver off the rest of the net.
  estimate_parasitics -global_routing -spef_file [file join $out_dir estimate.spef]
} else {
  error "correlate_paths.tcl: CORRELATION_SIDE must be routed or estimate, not $side"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Design slack at the slow corner
set stream [open [file join $out_dir ${side}_slack.tsv] w]
puts $stream "wns_ps\ttns_ps\tfailing_either_corner"
puts $stream [format "%.2f\t%.1f\t%d" [sta::worst_slack -corner slow -max] \
                [sta::total_negative_slack -corner slow -max] [sta::endpoint_violation_count max]]
close $stream

# =============================================================================
# Paths
# =============================================================================

proc edge_name {point} {
  return [expr {[$point edge] eq "^" ? "rise" : "fall"}]
}

proc find_one {kind name} {
  set objects [get_$kind -quiet $name]
  if {[llength $objects] != 1} {
    error "correlate_paths.tcl: $kind $name matches [llength $objects] objects"
  }
  return $objects
}

proc find_point {name} {
  return [find_one [expr {[string match */* $name] ? "pins" : "ports"}] $name]
}

# Each path goes to the JSON file as a report of its own, written as soon as
# it is found, because the next search with -through frees the path ends of
# the last one. The JSON report keeps four digits, a picosecond past 1 ns,
# so the data arrivals and the slack are written again at full precision.
set json_stream [open [file join $out_dir ${side}_paths.json] w]
set point_stream [open [file join $out_dir ${side}_points.tsv] w]
puts $point_stream "path\tpin\tedge\tarrival_ps"
set net_names [dict create]
set recorded 0

proc record_path {end} {
  global json_stream point_stream net_names recorded
  sta::set_report_path_format json
  sta::redirect_string_begin
  sta::report_path_ends [list $end]
  puts $json_stream [sta::redirect_string_end]
  sta::set_report_path_format full

  foreach point [get_property $end points] {
    puts $point_stream [format "%d\t%s\t%s\t%.4f" $recorded [get_full_name [$point pin]] \
                          [edge_name $point] [expr {[$point arrival] * 1e12}]]
  }
  puts $point_stream [format "%d\tslack\t-\t%.4f" $recorded [expr {[$end slack] * 1e12}]]
  incr recorded

  # Data nets and the nets of both clock paths
  foreach pin [concat [[$end path] pins] [[$end target_clk_path] pins]] {
    if {[$pin is_top_level_port]} {
      set net [get_nets -quiet [get_full_name $pin]]
    } else {
      set net [$pin net]
    }
    if {$net eq "" || $net eq "NULL"} {
      error "correlate_paths.tcl: pin [get_full_name $pin] has no net"
    }
    dict set net_names [get_full_name $net] $net
  }
}

if {$side eq "routed"} {
  # Worst endpoints at the slow corner, one path each, over all path groups
  set candidates [find_timing_paths -path_delay max -scenes slow -sort_by_slack \
                    -group_path_count [expr {2 * $endpoint_count}] -endpoint_path_count 1]
  set ends {}
  set seen [dict create]
  foreach end $candidates {
    set name [get_full_name [$end pin]]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    lappend ends $end
    if {[llength $ends] == $endpoint_count} break
  }
  if {[llength $ends] < $endpoint_count} {
    error "correlate_paths.tcl: [llength $ends] setup endpoints found, $endpoint_count asked for"
  }

  # One line a path: startpoint object, endpoint, then every pin with its edge
  set stream [open $path_file w]
  puts $stream "index\tfrom_kind\tfrom\tto\tto_edge\tslack_ps\tpoints"
  foreach end $ends {
    set start_pin [get_property $end startpoint]
    if {[$start_pin is_top_level_port]} {
      set from_kind port
      set from [get_full_name $start_pin]
    } else {
      set from_kind cell
      set from [get_full_name [$start_pin instance]]
    }
    set points {}
    foreach point [get_property $end points] {
      lappend points [get_full_name [$point pin]] [edge_name $point]
    }
    puts $stream [join [list $recorded $from_kind $from [get_full_name [$end pin]] \
                          [expr {[$end end_transition] eq "^" ? "rise" : "fall"}] \
                          [format %.3f [expr {[$end slack] * 1e12}]] $points] "\t"]
    record_path $end
  }
  close $stream
} else {
  # The same paths, pin by pin and edge by edge
  set stream [open $path_file r]
  gets $stream header
  while {[gets $stream line] >= 0} {
    lassign [split $line "\t"] number from_kind from to to_edge slack points
    set query [list -path_delay max -scenes slow -group_path_count 1 -endpoint_path_count 1]
    lappend query -from [find_one [expr {$from_kind eq "port" ? "ports" : "cells"}] $from]
    foreach {pin edge} [lrange $points 0 end-2] {
      lappend query -${edge}_through [find_point $pin]
    }
    lappend query -${to_edge}_to [find_point $to]
    set found [find_timing_paths {*}$query]
    if {[llength $found] != 1} {
      error "correlate_paths.tcl: path $number to $to gives [llength $found] paths on the estimate"
    }
    record_path [lindex $found 0]
  }
  close $stream
}
close $json_stream
close $point_stream
puts "correlate_paths.tcl: $side side, $recorded paths written"

# =============================================================================
# Nets of the paths
# =============================================================================

set tech [ord::get_db_tech]
set routing_layers {}
set cut_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} { lappend routing_layers [$layer getName] }
  if {[$layer getType] eq "CUT"} { lappend cut_layers [$layer getName] }
}

# Routed wires, by layer, and vias, by cut layer. A segment's box holds its
# width as an extension at both ends, so its length is the long side less
# the short one.
proc routed_geometry {dbnet} {
  set totals [dict create]
  set wire [$dbnet getWire]
  if {$wire eq "NULL"} {
    return $totals
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        dict incr totals [[[$via getBottomLayer] getUpperLayer] getName]
      } else {
        dict incr totals [[$shape getTechLayer] getName] [expr {abs([$shape getDX] - [$shape getDY])}]
      }
    }
  }
  return $totals
}

# Guides, by layer, from the centre of the first gcell to the centre of the
# last. A via appears as a guide whose via layer differs from its own layer,
# and as two such guides, one each way, where it covers a pin.
proc guide_geometry {dbnet} {
  set totals [dict create]
  set vias [dict create]
  foreach guide [$dbnet getGuides] {
    set box [$guide getBox]
    set layer [$guide getLayer]
    set via_layer [$guide getViaLayer]
    if {$via_layer ne $layer} {
      set lower [expr {[$layer getRoutingLevel] < [$via_layer getRoutingLevel] ? $layer : $via_layer}]
      dict set vias [list [$box xMin] [$box yMin] [$lower getName]] 1
      continue
    }
    dict incr totals [$layer getName] [expr {abs([$box dx] - [$box dy])}]
  }
  foreach key [dict keys $vias] {
    set cut [[[ord::get_db_tech] findLayer [lindex $key 2]] getUpperLayer]
    dict incr totals [$cut getName]
  }
  return $totals
}

# route.guide against the stored guides
# The file names each net as the database does, with brackets escaped.
if {$side eq "estimate"} {
  set db_names [dict create]
  dict for {name net} $net_names {
    dict set db_names [[sta::sta_to_db_net $net] getName] 1
  }
  set file_boxes [dict create]
  set stream [open $guide_file r]
  set current ""
  while {[gets $stream line] >= 0} {
    set fields [split [string trim $line]]
    if {[llength $fields] == 1 && $line ne "(" && $line ne ")"} {
      set current [expr {[dict exists $db_names $line] ? $line : ""}]
    } elseif {[llength $fields] == 5} {
      if {$current ne ""} { dict lappend file_boxes $current $fields }
    } elseif {$line ne "(" && $line ne ")" && $line ne ""} {
      error "correlate_paths.tcl: route.guide line not understood: $line"
    }
  }
  close $stream
}

set stream [open [file join $out_dir ${side}_nets.tsv] w]
puts $stream [join [concat net source $routing_layers $cut_layers] "\t"]
set guide_mismatch 0
dict for {name net} $net_names {
  set dbnet [sta::sta_to_db_net $net]
  if {$side eq "routed"} {
    set totals [routed_geometry $dbnet]
    set source wire
  } else {
    set totals [guide_geometry $dbnet]
    set source guide
    set db_boxes {}
    foreach guide [$dbnet getGuides] {
      set box [$guide getBox]
      lappend db_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]]
    }
    set db_name [$dbnet getName]
    set listed [expr {[dict exists $file_boxes $db_name] ? [dict get $file_boxes $db_name] : {}}]
    if {[lsort $listed] ne [lsort $db_boxes]} {
      incr guide_mismatch
      puts "correlate_paths.tcl: guides of $name differ, [llength $listed] in route.guide, [llength $db_boxes] in the database"
    }
  }
  set row [list $name $source]
  foreach layer $routing_layers {
    set length [expr {[dict exists $totals $layer] ? [dict get $totals $layer] : 0}]
    lappend row [format %.3f [expr {$length / double($dbu)}]]
  }
  foreach layer $cut_layers {
    lappend row [expr {[dict exists $totals $layer] ? [dict get $totals $layer] : 0}]
  }
  puts $stream [join $row "\t"]
}
close $stream
if {$guide_mismatch > 0} {
  error "correlate_paths.tcl: $guide_mismatch path nets have other guides in route.guide than in the database"
}
puts "correlate_paths.tcl: $side side, [dict size $net_names] nets written"

# =============================================================================
# Layer RC of the estimate
# =============================================================================
# Per um of wire, and per via on the cut layers, at the slow corner.

if {$side eq "estimate"} {
  set stream [open [file join $out_dir estimate_layer_rc.tsv] w]
  puts $stream "layer\tohm\tff_per_um"
  set scene [sta::find_scene slow]
  foreach name $routing_layers {
    set layer [$tech findLayer $name]
    puts $stream [format "%s\t%.4f\t%.5f" $name [expr {[est::layer_resistance $layer $scene] * 1e-6}] \
                    [expr {[est::layer_capacitance $layer $scene] * 1e9}]]
  }
  foreach name $cut_layers {
    set layer [$tech findLayer $name]
    puts $stream [format "%s\t%.4f\t0" $name [est::layer_resistance $layer $scene]]
  }
  close $stream
}
