# =============================================================================
# cts.tcl : SRAM clock pins, port budgets and repair after the tree
# =============================================================================

set block [ord::get_db_block]

# =============================================================================
# SRAM clock pins on the register tree
# =============================================================================
# Each macro held off in cts_setup.tcl gets a buffer of its own, driven from
# the net one level above the register tree's leaves that passes nearest to
# its clock pins, and placed at that nearest point. The buffer drives the wire
# to the macro, so the macro is clocked about level with the registers, and
# the tree's net keeps a short stub. With the buffer at the macro's pins, the
# tree's net drove up to 47 um more wire to a bank, and the bank's clock
# arrived 74 to 135 ps late at global route (run C1).

# Leaves are the nets below the last buffer of a branch that clock at least
# one flop, so a branch that ends at clock gates is passed over. The database
# escapes the brackets in instance names and the timer does not.
proc tree_leaves {net flop_pins} {
  set leaves {}
  set buffered 0
  set clocks_flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin_name [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
    if {[dict exists $flop_pins $pin_name]} {
      set clocks_flops 1
      continue
    }
    set cell [get_lib_cells -quiet -of_objects [get_cells [$inst getName]]]
    if {$cell eq "" || ![get_property $cell is_buffer]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend leaves {*}[tree_leaves [$output getNet] $flop_pins]
        set buffered 1
      }
    }
  }
  if {!$buffered && $clocks_flops} {
    lappend leaves $net
  }
  return $leaves
}

# Input net of the buffer that drives a leaf
proc leaf_source {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        return [$input getNet]
      }
    }
  }
  return ""
}

set flop_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set flop_pins [get_full_name $pin] 1
}

# Clock pins by macro
set macro_pins {}
foreach entry $::macro_clock_pins {
  lassign $entry iterm root_name
  dict lappend macro_pins [[$iterm getInst] getName] $entry
}

# Candidate source nets and the placed pins on each
set dbu [$block getDbUnitsPerMicron]
set sources {}
foreach root_name [lsort -unique [lmap entry $::macro_clock_pins {lindex $entry 1}]] {
  foreach leaf [tree_leaves [$block findNet $root_name] $flop_pins] {
    set source [leaf_source $leaf]
    if {$source eq "" || [dict exists $sources $source]} continue
    set points {}
    foreach iterm [$source getITerms] {
      lappend points [[$iterm getInst] getLocation]
    }
    dict set sources $source [list $root_name $points]
  }
}

set macro_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set index 0
dict for {macro_name entries} $macro_pins {
  lassign [lindex $entries 0] iterm root_name
  lassign [$iterm getAvgXY] found pin_x pin_y

  # Nearest source net of the same clock
  set parent ""
  set best_distance -1
  dict for {source info} $sources {
    lassign $info source_root points
    if {$source_root ne $root_name} continue
    foreach point $points {
      lassign $point x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_distance $distance
        set parent $source
        lassign $point near_x near_y
      }
    }
  }
  if {$parent eq ""} {
    error "cts.tcl: no register tree of $root_name near $macro_name"
  }

  # Macro clock buffer at the tree, legalised with the repair buffers below
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  foreach term [$buffer getITerms] {
    if {[$term isInputSignal]} {
      $term connect $parent
    } elseif {[$term isOutputSignal]} {
      $term connect $net
    }
  }
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  $buffer setLocation $near_x $near_y
  $buffer setPlacementStatus PLACED

  puts [format "Macro clock: %s on %s from %s, %.1f um from that net" \
          $macro_name [$net getName] [$parent getName] [expr {double($best_distance) / $dbu}]]
  incr index
}

# =============================================================================
# Port budgets against the built tree
# =============================================================================
# The flow has dropped SDC_FILE by this step, so the constraints come from
# FUNCTION_SDC.

set ::clock_tree_built 1
source $::env(FUNCTION_SDC)
estimate_parasitics -placement

# =============================================================================
# Macro clock taps chosen by arrival
# =============================================================================
# The nearest tap is not always early enough. Row-table macro 2 stands at the
# west end of the row, where the register tree has no net close by: its
# buffer tapped the tree 33 to 39 um away and the macro's clock arrived about
# 90 ps after the registers that drive its inputs (runs E3 and E4). With the
# macro's 50 ps hold time the hold repair then put delay on its write data,
# which cost 510 ps of setup at global route in run E4.
#
# Each macro's target is the mean clock arrival of the registers in the fan-in
# of its inputs. Arrivals are the fast corner's (arrival_min_rise), where hold
# at the macro inputs is judged. The delay from a buffer's input to the
# macro's clock pin is fitted against the buffer's distance to the pin over
# all macros (delay = a + b * distance). A macro that arrives more than 15 ps
# after its target is moved to the tap, on any net of the register tree above
# the leaves, whose predicted arrival is closest to the target. Lateness
# counts twice as much as earliness there.

set macro_tap_tolerance 15.0

proc sta_pin_name {iterm} {
  return [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

proc pin_arrival {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} { return "" }
  set arrival [get_property $pin arrival_min_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} { return "" }
  return $arrival
}

# Buffered nets of a clock tree, from the root down to the nets above the leaves
proc tree_nets {net flop_pins} {
  set nets {}
  set below {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [get_lib_cells -quiet -of_objects [get_cells [$inst getName]]]
    if {$cell eq "" || ![get_property $cell is_buffer]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend below [$output getNet]
      }
    }
  }
  # A net whose buffers drive only leaves, or nothing, ends the walk one
  # level above the leaves, as the first choice above does.
  set has_subtree 0
  foreach child $below {
    set sub [tree_nets $child $flop_pins]
    if {[llength $sub] > 0 || [llength [tree_leaves $child $flop_pins]] > 0} {
      lappend nets {*}$sub
      set has_subtree 1
    }
  }
  if {$has_subtree} {
    lappend nets $net
  }
  return $nets
}

# Mean fast-corner clock arrival of the registers that drive a macro's inputs
set flop_of_cell {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set flop_of_cell [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
}

set macro_buffers {}
set macro_index {}
set ::macro_taps {}
set index 0
dict for {macro_name entries} $macro_pins {
  dict set macro_buffers $macro_name [$block findInst clkbuf_macro_$index]
  dict set macro_index $macro_name $index
  incr index
}

set fit_points {}
set macro_state {}
dict for {macro_name entries} $macro_pins {
  set inst [$block findInst $macro_name]
  set sta_name [string map {\\ {}} $macro_name]
  set clock_terms [lmap entry $entries {lindex $entry 0}]
  set data_pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[lsearch -exact $clock_terms $iterm] >= 0} continue
    if {[[$iterm getNet] getSigType] in {POWER GROUND}} continue
    lappend data_pins [get_pins $sta_name/[[$iterm getMTerm] getName]]
  }
  set arrivals {}
  foreach cell [get_fanin -to $data_pins -flat -startpoints_only -only_cells] {
    set cell_name [get_full_name $cell]
    if {![dict exists $flop_of_cell $cell_name]} continue
    set arrival [pin_arrival [dict get $flop_of_cell $cell_name]]
    if {$arrival ne ""} { lappend arrivals $arrival }
  }
  if {[llength $arrivals] == 0} {
    error "cts.tcl: no register drives the inputs of $macro_name"
  }
  set target [expr {([tcl::mathop::+ {*}$arrivals]) / [llength $arrivals]}]

  set buffer [dict get $macro_buffers $macro_name]
  set macro_pin [sta_pin_name [lindex $clock_terms 0]]
  set buffer_input ""
  foreach term [$buffer getITerms] {
    if {[$term isInputSignal]} { set buffer_input $term }
  }
  set arrival [pin_arrival $macro_pin]
  set input_arrival [pin_arrival [sta_pin_name $buffer_input]]
  if {$arrival eq "" || $input_arrival eq ""} {
    error "cts.tcl: no clock arrival at $macro_pin or its buffer"
  }
  lassign [[lindex $clock_terms 0] getAvgXY] found pin_x pin_y
  lassign [$buffer getLocation] buffer_x buffer_y
  set distance [expr {double(abs($buffer_x - $pin_x) + abs($buffer_y - $pin_y)) / $dbu}]
  lappend fit_points [list $distance [expr {$arrival - $input_arrival}]]
  dict set macro_state $macro_name [list $target $arrival $pin_x $pin_y $buffer $buffer_input]
  dict set ::macro_taps $macro_name [list [dict get $macro_index $macro_name] $buffer $buffer_input \
    $pin_x $pin_y [list [$buffer_input getNet] $buffer_x $buffer_y 0.0]]
  puts [format "Macro clock before: %s target %.1f ps, arrival %.1f ps (%+.1f), %d registers, tap %.1f um" \
          $macro_name $target $arrival [expr {$arrival - $target}] [llength $arrivals] $distance]
}

# Least-squares line through (distance, buffer input to macro pin delay)
proc fit_line {points} {
  set n [llength $points]
  set sx 0.0; set sy 0.0; set sxx 0.0; set sxy 0.0
  foreach point $points {
    lassign $point x y
    set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
    set sxx [expr {$sxx + $x * $x}]; set sxy [expr {$sxy + $x * $y}]
  }
  set denominator [expr {$n * $sxx - $sx * $sx}]
  if {$n < 2 || abs($denominator) < 1e-9} {
    error "cts.tcl: too few macro taps to fit the tap delay"
  }
  set b [expr {($n * $sxy - $sx * $sy) / $denominator}]
  return [list [expr {($sy - $b * $sx) / $n}] $b]
}

proc tap_cost {late} {
  return [expr {$late > 0 ? 2.0 * $late : -$late}]
}

# A tap is {net x y fraction}. At a fraction of zero the macro's buffer sits
# on the tap's net at the tap. Otherwise a second buffer at the tap drives the
# macro's buffer, which stands that fraction of the way to the macro, so that
# the tree's net carries one buffer input and no long wire.
proc apply_tap {macro_name tap} {
  upvar #0 macro_taps macro_taps
  set block [ord::get_db_block]
  lassign [dict get $macro_taps $macro_name] index buffer buffer_input pin_x pin_y current
  lassign $tap net x y fraction
  set driver [$block findInst clkbuf_macro_tap_$index]
  if {$driver ne "NULL"} {
    set driver_net [$block findNet clknet_macro_tap_$index]
    $buffer_input disconnect
    foreach term [$driver getITerms] { $term disconnect }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $driver_net
  } else {
    $buffer_input disconnect
  }
  if {$fraction == 0.0} {
    $buffer_input connect $net
    $buffer setLocation $x $y
  } else {
    set master [[$buffer getMaster] getName]
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_macro_tap_$index]
    set driver_net [odb::dbNet_create $block clknet_macro_tap_$index]
    $driver_net setSigType CLOCK
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        $term connect $net
      } elseif {[$term isOutputSignal]} {
        $term connect $driver_net
      }
    }
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    $buffer_input connect $driver_net
    $buffer setLocation [expr {round($x + $fraction * ($pin_x - $x))}] \
      [expr {round($y + $fraction * ($pin_y - $y))}]
  }
  $buffer setPlacementStatus PLACED
  dict set macro_taps $macro_name [list $index $buffer $buffer_input $pin_x $pin_y $tap]
}

# Candidate taps: every sink pin on the tree's nets above the leaves, with
# its own arrival
set candidates {}
foreach root_name [lsort -unique [lmap entry $::macro_clock_pins {lindex $entry 1}]] {
  foreach net [tree_nets [$block findNet $root_name] $flop_pins] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set arrival [pin_arrival [sta_pin_name $iterm]]
      if {$arrival eq ""} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend candidates [list $root_name $net $x $y $arrival]
    }
  }
}
puts "Macro tap candidates: [llength $candidates]"

# The line predicts only within the distances it was fitted on, and a tap
# adds its load to the net it joins, so every move is measured, and a move
# that comes out worse is taken back. From the third round the macro's buffer
# stands three quarters of the way to the macro, driven by a second buffer at
# the tap. A long wire hung on an upper net of the tree slowed its whole
# branch (run E5, 92 ps on one buffer at global route), and the second buffer
# keeps that wire off the tree. The wire then counts half in the prediction.
set max_tap_distance 60.0
set tried {}
for {set round 1} {$round <= 5} {incr round} {
  set fraction [expr {$round >= 3 ? 0.75 : 0.0}]
  set wire_share [expr {$round >= 3 ? 0.5 : 1.0}]
  set buffers [expr {$round >= 3 ? 2 : 1}]
  set max_distance [expr {$round >= 3 ? 1.5 * $max_tap_distance : $max_tap_distance}]
  lassign [fit_line $fit_points] fit_a fit_b
  puts [format "Macro tap delay, round %d: %.1f ps + %.2f ps/um over %d taps" \
          $round $fit_a $fit_b [llength $fit_points]]

  set moves {}
  dict for {macro_name state} $macro_state {
    lassign $state target arrival pin_x pin_y buffer buffer_input
    if {$arrival - $target <= $macro_tap_tolerance} continue
    set root_name [lindex [lindex [dict get $macro_pins $macro_name] 0] 1]
    set best ""
    set best_cost [tap_cost [expr {$arrival - $target}]]
    foreach candidate $candidates {
      lassign $candidate candidate_root net x y candidate_arrival
      if {$candidate_root ne $root_name} continue
      if {[dict exists $tried "$macro_name $x $y $fraction"]} continue
      set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
      if {$distance > $max_distance} continue
      set predicted [expr {$candidate_arrival + $buffers * $fit_a + $wire_share * $fit_b * $distance}]
      set cost [tap_cost [expr {$predicted - $target}]]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $net $x $y $predicted $distance]
      }
    }
    if {$best eq ""} continue
    lassign $best net x y predicted distance
    dict set tried "$macro_name $x $y $fraction" 1
    set old [lindex [dict get $::macro_taps $macro_name] 5]
    apply_tap $macro_name [list $net $x $y $fraction]
    dict set moves $macro_name [list $old $distance $predicted]
  }
  if {[dict size $moves] == 0} break

  estimate_parasitics -placement
  set reverted 0
  dict for {macro_name move} $moves {
    lassign $move old distance predicted
    lassign [dict get $macro_state $macro_name] target arrival pin_x pin_y buffer buffer_input
    set macro_pin [sta_pin_name [lindex [lindex [dict get $macro_pins $macro_name] 0] 0]]
    set measured [pin_arrival $macro_pin]
    if {$fraction == 0.0} {
      set input_arrival [pin_arrival [sta_pin_name $buffer_input]]
      lappend fit_points [list $distance [expr {$measured - $input_arrival}]]
    }
    if {[tap_cost [expr {$measured - $target}]] < [tap_cost [expr {$arrival - $target}]]} {
      dict set macro_state $macro_name [list $target $measured $pin_x $pin_y $buffer $buffer_input]
      puts [format "Macro clock, round %d: %s on %s, %.1f um, arrival %.1f ps (%+.1f, predicted %.1f)" \
              $round $macro_name [[lindex [dict get $::macro_taps $macro_name] 5 0] getName] $distance $measured \
              [expr {$measured - $target}] $predicted]
    } else {
      apply_tap $macro_name $old
      incr reverted
      puts [format "Macro clock, round %d: %s kept its tap on %s, the tried one gave %.1f ps (predicted %.1f)" \
              $round $macro_name [[lindex $old 0] getName] $measured $predicted]
    }
  }
  if {$reverted > 0} {
    estimate_parasitics -placement
  }

  # A move shifts the macros that share its net, so every macro is measured
  # again for the next round.
  dict for {macro_name state} $macro_state {
    lassign $state target arrival pin_x pin_y buffer buffer_input
    set macro_pin [sta_pin_name [lindex [lindex [dict get $macro_pins $macro_name] 0] 0]]
    lset state 1 [pin_arrival $macro_pin]
    dict set macro_state $macro_name $state
  }
}

dict for {macro_name state} $macro_state {
  lassign $state target arrival pin_x pin_y buffer buffer_input
  set macro_pin [sta_pin_name [lindex [lindex [dict get $macro_pins $macro_name] 0] 0]]
  set after [pin_arrival $macro_pin]
  lassign [lindex [dict get $::macro_taps $macro_name] 5] tap_net tap_x tap_y fraction
  puts [format "Macro clock after: %s target %.1f ps, arrival %.1f ps (%+.1f), tap on %s%s" \
          $macro_name $target $after [expr {$after - $target}] [$tap_net getName] \
          [expr {$fraction > 0.0 ? " through a second buffer" : ""}]]
}

# =============================================================================
# Wide register leaves
# =============================================================================
# The clustering's diameter bounds most leaves, but the tree builder can
# still leave a leaf whose registers spread far wider, and such a leaf's
# routed wire misses the 60 ps clock slew limit at TT; a tighter diameter or
# a smaller cluster size did not bound it. Here each leaf that clocks only
# registers and whose sinks spread over leaf_split_trigger um (half
# perimeter) is cut at the widest gap along its longer side, again until
# every part is within leaf_split_spread um, the clustering's diameter in
# CTS_ARGS. Every clock buffer whose net clocks only registers is taken as a
# leaf, whatever its name: the tree builder names the register tree's leaf
# buffers clkbuf_leaf_*, and the last buffers of a gated clock's tree
# clkbuf_N_M_0_* or clkbuf_N_M__f_*. A buffer that drives another buffer or
# a clock gate is not a leaf and is passed over; a dummy load does not count
# (leaf_dummy_load below). The part nearest the leaf buffer keeps it, and
# each other part gets a copy of that buffer, driven from the same net, at
# the part's centroid. The copy sits one buffer below the same net, as the
# leaf buffer does, so its sinks' arrival stays near the leaf's.

set leaf_split_trigger 35.0
set leaf_split_spread 30.0

proc leaf_spread {points} {
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
               [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Cuts a list of {x y iterm} at the widest gap along the longer side until
# every part spreads at most limit (database units, half perimeter).
proc leaf_parts {points limit} {
  lassign [leaf_spread $points] dx dy
  if {$dx + $dy <= $limit || [llength $points] < 2} {
    return [list $points]
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set gap -1
  set cut 1
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set g [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
    if {$g > $gap} {
      set gap $g
      set cut $i
    }
  }
  return [concat [leaf_parts [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
                 [leaf_parts [lrange $sorted $cut end] $limit]]
}

# The tree builder balances a leaf's load with a dummy load, an inverter
# named clkload* whose output drives nothing, which would keep a leaf of
# registers from being taken as one. A dummy load stays on the leaf buffer's
# net and counts neither as a sink nor against the cut.
proc leaf_dummy_load {inst} {
  if {![string match clkload* [$inst getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
  }
  return 1
}

proc leaf_centroid {points} {
  set x 0.0
  set y 0.0
  foreach p $points {
    set x [expr {$x + [lindex $p 0]}]
    set y [expr {$y + [lindex $p 1]}]
  }
  return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

set split_trigger [expr {round($leaf_split_trigger * $dbu)}]
set split_limit [expr {round($leaf_split_spread * $dbu)}]
set split_leaves 0
set split_buffers 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set input $iterm }
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  if {$input eq "" || $output eq "" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} continue
  set leaf [$output getNet]
  set points {}
  set registers_only 1
  foreach iterm [$leaf getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[leaf_dummy_load [$iterm getInst]]} continue
    if {![dict exists $flop_pins [sta_pin_name $iterm]]} {
      set registers_only 0
      break
    }
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y $iterm]
  }
  if {!$registers_only || [llength $points] < 2} continue
  lassign [leaf_spread $points] dx dy
  if {$dx + $dy <= $split_trigger} continue

  set parts [leaf_parts $points $split_limit]
  lassign [$inst getLocation] bx by
  set keep 0
  set keep_distance -1
  for {set i 0} {$i < [llength $parts]} {incr i} {
    lassign [leaf_centroid [lindex $parts $i]] cx cy
    set distance [expr {abs($cx - $bx) + abs($cy - $by)}]
    if {$keep_distance < 0 || $distance < $keep_distance} {
      set keep $i
      set keep_distance $distance
    }
  }
  set widths {}
  for {set i 0} {$i < [llength $parts]} {incr i} {
    set part [lindex $parts $i]
    lassign [leaf_spread $part] px py
    lappend widths [format "%d sinks %.1f um" [llength $part] [expr {double($px + $py) / $dbu}]]
    if {$i == $keep} continue
    set name [$inst getName]_split_$i
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    set net [odb::dbNet_create $block [$leaf getName]_split_$i]
    $net setSigType CLOCK
    [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
    [$copy findITerm [[$output getMTerm] getName]] connect $net
    foreach p $part {
      set iterm [lindex $p 2]
      $iterm disconnect
      $iterm connect $net
    }
    lassign [leaf_centroid $part] cx cy
    $copy setLocation $cx $cy
    $copy setPlacementStatus PLACED
    incr split_buffers
  }
  incr split_leaves
  puts [format "Wide leaf: %s, %d sinks over %.1f um, cut into %s; the leaf buffer keeps part %d" \
          [$inst getName] [llength $points] [expr {double($dx + $dy) / $dbu}] [join $widths ", "] $keep]
}
puts "Wide leaves: $split_leaves leaves over $leaf_split_trigger um cut to $leaf_split_spread um, $split_buffers leaf buffers added"
global_connect
estimate_parasitics -placement

report_clock_skew

# =============================================================================
# Timing repair
# =============================================================================
# Setup is repaired in function. Hold is repaired with scan_en free as well, so
# that the chains' shift paths get their hold buffers, and function's case
# analysis is set again before the constraints are written.

# scan_en reaches every flop's SE pin, and function's case analysis holds it
# constant, so the slew repair of the placement steps left it as one net of
# 8,013 pins (run N1). It is repaired here with scan_en free, which builds
# its buffer tree for the shift mode.
unset_case_analysis [get_ports scan_en]
repair_design -verbose
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)

unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_case_analysis 0 [get_ports scan_en]

global_connect

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
