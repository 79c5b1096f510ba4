# =============================================================================
# eco_lib.tcl : procedures shared by the ECO stage's two sessions
# =============================================================================
# Sourced by eco.tcl (repair and first route) and eco_mend.tcl (second route
# and closing timing). ORFS sources the run scripts inside a procedure, so
# these procedures take everything they need as arguments.

# A cell's footprint: its master without the threshold-voltage suffix. The
# platform's R, L and SL variants of each of its 212 cells have the same size,
# pins and obstructions in their LEF and differ only in the VT implant
# layers, so a swap between them moves no pin and needs no new wire. In run
# E8, 94 of the repair's 108 resized cells were such swaps, and their nets
# were routed again for nothing.
proc eco_footprint {master_name} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master_name {} base
  return $base
}

# Pins of each net with the placement and footprint of their cells, to find
# afterwards the nets whose pins changed or moved.
proc eco_net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                      [$inst getLocation] [$inst getOrient] \
                      [eco_footprint [[$inst getMaster] getName]]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Standard cells by row: a dict from a row's lower edge to a list of
# {xmin xmax inst}. Macros are left out.
proc eco_row_index {block} {
  set index [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend index [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  return $index
}

# Signal nets on the standard cells near each box ({xmin ymin xmax ymax} in
# database units): cells in the rows that the box spans, within same_gap of
# it, and cells in the row below and the row above, within other_gap. Clock
# nets are left out unless with_clock is 1, so that the tree keeps its
# routed wires. Returns a dict of net names.
proc eco_nets_near {block index row_y0 row_height boxes same_gap other_gap with_clock} {
  set nets [dict create]
  foreach b $boxes {
    lassign $b x1 y1 x2 y2
    set k_lo [expr {int(floor(double($y1 - $row_y0) / $row_height)) - 1}]
    set k_hi [expr {int(floor(double($y2 - 1 - $row_y0) / $row_height)) + 1}]
    for {set k $k_lo} {$k <= $k_hi} {incr k} {
      set y [expr {$row_y0 + $k * $row_height}]
      if {![dict exists $index $y]} continue
      if {$y < $y2 && $y + $row_height > $y1} {
        set gap $same_gap
      } else {
        set gap $other_gap
      }
      foreach cell [dict get $index $y] {
        lassign $cell cx1 cx2 inst
        if {$cx2 < $x1 - $gap || $cx1 > $x2 + $gap} continue
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial]} continue
          set type [$net getSigType]
          if {$type eq "POWER" || $type eq "GROUND"} continue
          if {$type eq "CLOCK" && !$with_clock} continue
          dict set nets [$net getName] 1
        }
      }
    }
  }
  return $nets
}

# Lower edge of the first row and the row height, in database units.
proc eco_row_grid {block} {
  set y0 {}
  set height {}
  foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    if {$y0 eq {} || $y < $y0} { set y0 $y }
    if {$height eq {}} { set height [[$row getSite] getHeight] }
  }
  return [list $y0 $height]
}

# Takes the non-default rules off every net and returns the names of the
# nets that had one. The tree's upper nets carry double spacing from the
# tree builder. Read back from the database, their routed pin accesses stand
# at the layers' own spacing from the M1 and M2 supply rails, and the router
# counts each as a violation that it cannot mend, since those nets keep their
# wires: 135 on M1 and 195 on M2 after the second pass of run E10's round,
# and the 409 at which run E8 stalled.
proc eco_clear_ndr {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      lappend names [$net getName]
    }
  }
  return $names
}

# Destroys the wires of the named nets; returns how many had one.
proc eco_destroy_wires {block names} {
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: net $name not found"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# The router's report: a list of markers, each {type layer x1 y1 x2 y2 srcs},
# with coordinates in um. A line that is none of the three known kinds stops
# the stage, so that a change of format is never read as zero markers.
proc eco_read_markers {report} {
  if {![file exists $report]} {
    error "eco: router report $report is missing"
  }
  set markers {}
  set fh [open $report r]
  set type {}
  set srcs {}
  while {[gets $fh line] >= 0} {
    if {[string trim $line] eq ""} continue
    if {[regexp {^violation type: (.*)$} $line -> t]} {
      set type $t
      set srcs {}
    } elseif {[regexp {^\s+srcs:(.*)$} $line -> s]} {
      set srcs [regexp -all -inline {\S+} $s]
    } elseif {[regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                 $line -> x1 y1 x2 y2 layer]} {
      if {$type eq {}} {
        close $fh
        error "eco: marker without a type in $report: $line"
      }
      lappend markers [list $type $layer $x1 $y1 $x2 $y2 $srcs]
      set type {}
    } else {
      close $fh
      error "eco: unparsed line in $report: $line"
    }
  }
  close $fh
  return $markers
}

# Markers by type and layer, for the log.
proc eco_marker_summary {markers} {
  set counts [dict create]
  foreach m $markers {
    dict incr counts "[lindex $m 0] [lindex $m 1]"
  }
  set out {}
  dict for {key n} $counts {
    lappend out "$key: $n"
  }
  return [join $out ", "]
}

# Global route for guides, then guides only on the nets without wires, then
# the detailed route, bounded at end_iter (the router counts passes from 0).
# Every net is routed globally, so that the nets to route get guides that
# count the others' tracks; the guides of every net that kept its wires are
# then cleared, since the router takes those wires as they are and works only
# on the nets with guides (10,153 vertical track wires against 340,382 with
# every guide kept, run E8). Returns the router's markers.
proc eco_route {block report end_iter} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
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
  puts "eco: $guided nets with guides to route, $wired nets keep their wires"
  detailed_route -output_drc $report -drc_report_iter_step 1 \
    -droute_end_iter $end_iter -verbose 1

  # A net with pins on two or more terminals and no wire is an open.
  set open_nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      puts "eco: net [$net getName] has no wire"
      incr open_nets
    }
  }
  if {$open_nets > 0} {
    error "eco: $open_nets nets left unrouted"
  }
  set markers [eco_read_markers $report]
  puts "eco: [llength $markers] router markers after the route ([eco_marker_summary $markers])"
  return $markers
}

# eco_route, again after a pin without access point (DRT-1231) with the nets
# on the cells around that pin routed too, at most retries times.
proc eco_route_retry {block report end_iter retries gap_um} {
  set dbu [$block getDbUnitsPerMicron]
  lassign [eco_row_grid $block] row_y0 row_height
  set index [eco_row_index $block]
  set gap [expr {round($gap_um * $dbu)}]
  for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {eco_route $block $report $end_iter} result]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return $result
    }

    # Every pin that the router names, since one attempt can name several
    # (run J1 named two and the retry mended only the first)
    set inst_names [lsort -unique [lmap {match name} \
      [regexp -all -inline {DRT-1231\] Pin (\S+)/[^/ ]+ does not have access point} $output] {set name}]]
    if {$attempt >= $retries || [llength $inst_names] == 0} {
      error $result
    }
    set boxes {}
    foreach inst_name $inst_names {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "eco: $inst_name from the router's message names no cell"
      }
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set near [eco_nets_near $block $index $row_y0 $row_height $boxes $gap $gap 0]
    set destroyed [eco_destroy_wires $block [dict keys $near]]
    puts "eco: [join $inst_names {, }] with a pin without access point; [dict size $near] nets around them to route again ($destroyed wires removed)"
  }
}

# =============================================================================
# Slew on the loaded parasitics
# =============================================================================

# Worst slew at a pin over the given scenes, rise and fall, in ps.
proc eco_pin_slew {pin scenes} {
  set slew 0.0
  foreach v [$pin vertices] {
    if {$v eq "NULL"} continue
    foreach scene $scenes {
      foreach rf {rise fall} {
        set s [$v slew_scenes_string $rf $scene max 0 3]
        if {![string is double -strict $s]} {
          error "eco: unparsed slew '$s' at [get_full_name $pin]"
        }
        set slew [expr {max($slew, $s)}]
      }
    }
  }
  return $slew
}

proc eco_net_slew {net scenes} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [eco_pin_slew $pin $scenes])}]
  }
  return $worst
}


# =============================================================================
# Buffering of long routed nets
# =============================================================================
# Each net with a load over target (ps, at the given scenes, scan_en free)
# gets a buffer that drives the loads over the target, placed between the
# driver and those loads' centroid: a BUFx6f or a BUFx12f at a half, 0.7 or
# 0.3 of the way, whichever gives the lowest slew over both nets; both nets
# are timed on the placement estimate, so the caller drops the driver's
# routed wires and routes both again. A buffer that does not lower the worst
# slew by 1 ps is taken out again. Nets with a port, clock nets and nets
# with more than one driver are left as they are. New cells and nets are
# named prefix_buf_N and prefix_net_N. With roomy set to 1, the buffer may
# also stand at 0.2, 0.4, 0.6 or 0.8 of the way, and of the spots that bring
# the loads under the target the one where cells cover least of the 6 um
# square around it is taken: in the second route's slew round on run G1's
# database, a BUFx12f legalised at the midpoint, among the input slot
# registers at the west pins where cells covered 77% of that square, left a
# short beside it that 64 passes did not clear. Returns {nets buffered left}.
proc eco_iterm_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc eco_estimate_nets {names} {
  foreach name $names { est::estimate_parasitic_net [get_nets $name] }
}

proc eco_nets_slew {names scenes} {
  set worst 0.0
  foreach name $names {
    set worst [expr {max($worst, [eco_net_slew [get_nets $name] $scenes])}]
  }
  return $worst
}

# Cell area by 1 um bin (by each cell's centre) of the placed standard
# cells, in um2.
proc eco_area_bins {block} {
  set dbu [$block getDbUnitsPerMicron]
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set key [expr {([$box xMin] + [$box xMax]) / (2 * $dbu)}],[expr {([$box yMin] + [$box yMax]) / (2 * $dbu)}]
    set area [expr {double([$box getDX]) * [$box getDY] / ($dbu * $dbu)}]
    if {[dict exists $bins $key]} {
      set area [expr {$area + [dict get $bins $key]}]
    }
    dict set bins $key $area
  }
  return $bins
}

# Share of the 6 um square around (x, y) (database units) covered by cells.
proc eco_cover {bins dbu x y} {
  set cx [expr {$x / $dbu}]
  set cy [expr {$y / $dbu}]
  set area 0.0
  for {set i [expr {$cx - 3}]} {$i < $cx + 3} {incr i} {
    for {set j [expr {$cy - 3}]} {$j < $cy + 3} {incr j} {
      if {[dict exists $bins $i,$j]} {
        set area [expr {$area + [dict get $bins $i,$j]}]
      }
    }
  }
  return [expr {$area / 36.0}]
}

proc eco_buffer_long_nets {block scenes target prefix {roomy 0}} {
  set cells {BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
  set fractions {0.5 0.7 0.3}
  if {$roomy} {
    set fractions {0.5 0.7 0.3 0.6 0.4 0.8 0.2}
    set bins [eco_area_bins $block]
  }
  unset_case_analysis [get_ports scan_en]
  set long_nets [dict create]
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set slew [eco_pin_slew $pin $scenes]
    if {$slew <= $target} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set name [get_full_name $net]
    if {![dict exists $long_nets $name] || [dict get $long_nets $name] < $slew} {
      dict set long_nets $name $slew
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set order {}
  dict for {name slew} $long_nets { lappend order [list $slew $name] }
  set buffered 0
  set kept_long 0
  set buffer_index 0
  foreach item [lsort -real -decreasing -index 0 $order] {
    lassign $item slew name
    set dbnet [$block findNet $name]
    if {$dbnet eq "NULL" || [$dbnet getSigType] ne "SIGNAL" || [llength [$dbnet getBTerms]] > 0} {
      puts [format "eco: slew %.1f ps on net %s, not a signal net between cells, left" $slew $name]
      incr kept_long
      continue
    }
    set drivers {}
    set far {}
    set fx 0.0
    set fy 0.0
    foreach iterm [$dbnet getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers $iterm; continue }
      if {![$iterm isInputSignal]} continue
      set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[eco_pin_slew [get_pins $pin_name] $scenes] <= $target} continue
      lappend far $pin_name
      lassign [eco_iterm_xy $iterm] x y
      set fx [expr {$fx + $x}]
      set fy [expr {$fy + $y}]
    }
    if {[llength $drivers] != 1 || [llength $far] == 0} {
      puts [format "eco: slew %.1f ps on net %s, %d drivers, left" $slew $name [llength $drivers]]
      incr kept_long
      continue
    }
    set driver [lindex $drivers 0]
    if {[sta::is_clock [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]} {
      puts [format "eco: slew %.1f ps on clock net %s, left" $slew $name]
      incr kept_long
      continue
    }
    set fx [expr {$fx / [llength $far]}]
    set fy [expr {$fy / [llength $far]}]
    lassign [eco_iterm_xy $driver] dx dy
    set distance [expr {(abs($fx - $dx) + abs($fy - $dy)) / double($dbu)}]
    set x [expr {($dx + ($fx - $dx) * 0.5) / double($dbu)}]
    set y [expr {($dy + ($fy - $dy) * 0.5) / double($dbu)}]
    set buffer [insert_buffer -buffer_cell [lindex $cells 0] -net $name \
                  -load_pins $far -location [list $x $y] \
                  -buffer_name ${prefix}_buf_$buffer_index -net_name ${prefix}_net_$buffer_index]
    incr buffer_index
    set buffer_name [get_full_name $buffer]
    set inst [$block findInst $buffer_name]
    set new_net [get_full_name [get_nets -of_objects \
                   [get_pins -of_objects [get_cells $buffer_name] -filter "direction == output"]]]
    set best ""
    set best_slew $slew
    set best_over 1
    set best_cover 1.0
    foreach cell $cells {
      replace_cell $buffer_name $cell
      foreach f $fractions {
        set bx [expr {round($dx + ($fx - $dx) * $f)}]
        set by [expr {round($dy + ($fy - $dy) * $f)}]
        $inst setLocation $bx $by
        eco_estimate_nets [list $name $new_net]
        set trial [eco_nets_slew [list $name $new_net] $scenes]
        if {$trial >= $slew - 1.0} continue
        # A spot that brings the loads under the target comes first; then,
        # with roomy set, the one with the least cell cover; then the
        # lowest slew.
        set cover 0.0
        if {$roomy} {
          set cover [eco_cover $bins $dbu $bx $by]
        }
        set over [expr {$trial > $target}]
        if {$best eq "" || $over < $best_over
            || ($over == $best_over && $cover < $best_cover - 0.01)
            || ($over == $best_over && abs($cover - $best_cover) <= 0.01 && $trial < $best_slew - 1.0)} {
          set best [list $cell $f]
          set best_slew $trial
          set best_over $over
          set best_cover $cover
        }
      }
    }
    if {$best eq ""} {
      remove_buffers [get_cells $buffer_name]
      eco_estimate_nets [list $name]
      puts [format "eco: slew %.1f ps on net %s, %d loads %.1f um from the driver, no buffer helps" \
              $slew $name [llength $far] $distance]
      incr kept_long
      continue
    }
    lassign $best cell f
    replace_cell $buffer_name $cell
    $inst setLocation [expr {round($dx + ($fx - $dx) * $f)}] [expr {round($dy + ($fy - $dy) * $f)}]
    eco_estimate_nets [list $name $new_net]
    incr buffered
    puts [format "eco: slew %.1f ps on net %s, %d loads %.1f um from the driver, %s %s at %.1f of the way, %.1f ps estimated%s" \
            $slew $name [llength $far] $distance $cell $buffer_name $f $best_slew \
            [expr {$roomy ? [format ", cells cover %.0f%% of its 6 um square" [expr {100.0 * $best_cover}]] : ""}]]
  }
  set_case_analysis 0 [get_ports scan_en]
  return [list [dict size $long_nets] $buffered $kept_long]
}

# Setup at the slow corner and hold at the fast one, on a SPEF read for
# each corner.
proc eco_time {label spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  puts [format "eco %s: setup slow WNS %.1f ps TNS %.1f ps, hold fast WNS %.1f ps TNS %.1f ps" \
          $label \
          [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
          [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min]]
  puts [format "eco %s: failing endpoints setup %d, hold %d; %d pins over their slew limit" \
          $label [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
          [sta::max_slew_violation_count]]
}

# =============================================================================
# Hold repair
# =============================================================================

# The macros' clock pins, as the timer names them. The floorplan has 20
# clocked macros (12 row-table, 8 window banks); any other count stops the
# stage.
proc eco_macro_clock_pins {block} {
  set pins {}
  set clocked 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set n 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      lappend pins [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
      incr n
    }
    if {$n > 0} { incr clocked }
  }
  if {$clocked != 20} {
    error "eco: found $clocked macros with a clock pin, expected 20"
  }
  return $pins
}

# Hold repair on the loaded parasitics to margin ps, with scan_en free so
# that the chains' shift paths keep their margin, and with macro_extra ps
# more at the macros' inputs, given as hold uncertainty on their clock pins
# for the repair alone (the constraints' own hold uncertainty is 8 ps).
#
# The repair estimates each net that it makes or splits by placement. The
# platform's signal wire (32 ohm/um) has more resistance than the layers
# that long routed nets take (M4 to M7, 12 to 20 ohm/um), so a split net
# reads more delay on the estimate than once routed, and the repair stops
# short. In run M3 it took bank 3's write data to 15 ps on the estimate,
# and the extraction after the stage's routes read -11.5 ps there (run M1:
# 5 ps on the estimate, -4.1 ps at sign-off). During the repair the new
# and changed nets are therefore estimated on M6, the least resistive
# signal layer, so that no new net counts on more wire delay than a routed
# wire of its length gives. Nets that the repair leaves alone keep their
# extraction. The signal wire of the session (LAYER_PARASITICS_FILE or the
# platform's, as load.tcl reads it) is set again afterwards.
proc eco_repair_hold {block margin macro_extra} {
  set pins [eco_macro_clock_pins $block]
  set_clock_uncertainty -hold [expr {8 + $macro_extra}] $pins
  set_wire_rc -signal -layer M6
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $margin -verbose
  set_case_analysis 0 [get_ports scan_en]
  if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
    source $::env(LAYER_PARASITICS_FILE)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  unset_clock_uncertainty -hold $pins
}

# =============================================================================
# Keep-outs at macro edges
# =============================================================================
# A router marker between a net and the obstruction of a macro, at the
# macro's top or bottom edge, that a mend has left: runs G1 and M3 each
# kept one M3 spacing marker between an M3 via landing on the first M2
# track beyond a bank's edge and the bank's M3 obstruction (13 nm apart in
# run M3, against 18 nm), through every later pass and every fresh route of
# the same nets. For the following routes the marker's layer gets an
# obstruction along the whole edge, from the edge to two pitches of the
# layer (plus 1 nm) past the marker's far side: the landing that the router
# kept choosing then lies inside it, and the next one out stands a pitch
# less 1 nm beyond it, clear of the spacing. Markers at a left or right
# edge, where the macros' pins are, get none. Each keep-out is made once for
# a macro, edge and layer (keys, a dict that the caller keeps); returns the
# new obstructions.
proc eco_edge_keepouts {block markers keys_name} {
  upvar $keys_name keys
  set dbu [$block getDbUnitsPerMicron]
  set tech [[ord::get_db] getTech]
  set tol [expr {round(0.05 * $dbu)}]
  set made {}
  foreach m $markers {
    lassign $m type layer_name x1 y1 x2 y2 srcs
    set macro NULL
    foreach src $srcs {
      if {![regexp {^inst:(.*)$} $src -> name]} continue
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} { set macro $inst }
    }
    if {$macro eq "NULL"} continue
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "eco: marker layer $layer_name is not in the technology"
    }
    set reach [expr {2 * [$layer getPitch] + max(1, round(0.001 * $dbu))}]
    set box [$macro getBBox]
    set my1 [$box yMin]
    set my2 [$box yMax]
    set by1 [expr {round($y1 * $dbu)}]
    set by2 [expr {round($y2 * $dbu)}]
    if {$by1 >= $my2 - $tol} {
      set side top
      set rect [list [$box xMin] $my2 [$box xMax] [expr {$by2 + $reach}]]
    } elseif {$by2 <= $my1 + $tol} {
      set side bottom
      set rect [list [$box xMin] [expr {$by1 - $reach}] [$box xMax] $my1]
    } else {
      continue
    }
    set key "[$macro getName] $side $layer_name"
    if {[dict exists $keys $key]} continue
    dict set keys $key 1
    lassign $rect rx1 ry1 rx2 ry2
    lappend made [odb::dbObstruction_create $block $layer $rx1 $ry1 $rx2 $ry2]
    puts [format "eco: keep-out on %s at the %s edge of %s, (%.3f, %.3f) - (%.3f, %.3f) um" \
            $layer_name $side [$macro getName] [expr {double($rx1) / $dbu}] [expr {double($ry1) / $dbu}] \
            [expr {double($rx2) / $dbu}] [expr {double($ry2) / $dbu}]]
  }
  return $made
}

# Takes out the M2 keep-outs that global_route.tcl puts along every macro's
# top and bottom edge, once the last route has run, so that the final
# database holds no obstruction of the flow's own. Returns how many.
proc eco_remove_macro_edge_keepouts {block} {
  set layer [[[ord::get_db] getTech] findLayer M2]
  if {$layer eq "NULL"} { error "eco: no layer M2" }
  set depth [$layer getPitch]
  set bands [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict set bands [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]] 1
    dict set bands [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]] 1
  }
  set gone {}
  foreach obs [$block getObstructions] {
    set b [$obs getBBox]
    if {[$b getTechLayer] ne $layer} continue
    if {[dict exists $bands [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]]} {
      lappend gone $obs
    }
  }
  foreach obs $gone {
    odb::dbObstruction_destroy $obs
  }
  return [llength $gone]
}
