# =============================================================================
# measure_figures.tcl : clock, cell, floorplan and grid figures, one corner
# =============================================================================
# Run by scripts/figures.mk through ORFS's run target, with FIGURES_DB,
# FIGURES_CORNER (slow, fast or typ), FIGURES_SDC and FIGURES_OUT set, and
# either FIGURES_SPEF naming the parasitics or PARASITICS=placement for an
# estimate on an unrouted database. Every miss is listed, and the session
# then ends with an error.

set out [open $::env(FIGURES_OUT) w]

proc emit {line} {
  puts $line
  puts $::out $line
}

set failures {}

proc fail {message} {
  lappend ::failures $message
  emit "FAIL: $message"
}

proc title {text} {
  emit ""
  emit [string repeat = 78]
  emit $text
  emit [string repeat = 78]
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc um {dbu} {
  return [format %.3f [expr {double($dbu) / $::dbu}]]
}

# The most frequent value of a list, for pitches and widths read from shapes
proc most_common {values} {
  set counts {}
  foreach value $values {
    dict incr counts $value
  }
  set best ""
  set best_count 0
  dict for {value count} $counts {
    if {$count > $best_count} {
      set best $value
      set best_count $count
    }
  }
  return $best
}

# =============================================================================
# Inputs
# =============================================================================

set corner $::env(FIGURES_CORNER)
set db_file $::env(FIGURES_DB)
set sdc_file $::env(FIGURES_SDC)
set parasitics spef
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) ne ""} {
  set parasitics $::env(PARASITICS)
}

foreach file [list $db_file $sdc_file] {
  if {![file isfile $file]} {
    error "measure_figures.tcl: $file does not exist"
  }
}

# The typical views sit beside the slow ones. The SRAM macros have one view.
switch -- $corner {
  slow { set libs $::env(SLOW_LIB_FILES) }
  fast { set libs $::env(FAST_LIB_FILES) }
  typ {
    set libs {}
    foreach lib $::env(SLOW_LIB_FILES) {
      lappend libs [file join [file dirname $lib] [string map {_SS_ _TT_} [file tail $lib]]]
    }
  }
  default { error "measure_figures.tcl: FIGURES_CORNER is slow, fast or typ, not '$corner'" }
}

if {$parasitics eq "placement"} {
  set spef ""
} elseif {$parasitics ne "spef"} {
  error "measure_figures.tcl: PARASITICS is placement or unset, not '$parasitics'"
} else {
  set spef [expr {[info exists ::env(FIGURES_SPEF)] ? $::env(FIGURES_SPEF) : ""}]
  if {$spef eq "" || ![file isfile $spef]} {
    error "measure_figures.tcl: no parasitics '$spef' for corner $corner; run sign-off's timing first, name a SPEF with FIGURES_SPEF, or set PARASITICS=placement"
  }
}

# =============================================================================
# Libraries, database and parasitics
# =============================================================================

source $::env(PLATFORM_TCL)
define_corners $corner
foreach lib $libs {
  if {![file isfile $lib]} {
    error "measure_figures.tcl: no library $lib"
  }
  read_liberty -corner $corner $lib
}
read_db $db_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Sign-off's SPEF of a flat layout uses '|' as divider, since '/' is part of
# the instance names. The reader must be told, or no instance net is found.
if {$spef ne ""} {
  set divider /
  set stream [open $spef]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*D_NET*} $line]} break
  }
  close $stream
  sta::set_path_divider $divider
  read_spef -corner $corner $spef
  sta::set_path_divider /
} else {
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# The port budgets' reference register is chosen only with a built tree.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
if {$spef eq ""} {
  estimate_parasitics -placement
}

set checksum [lindex [exec sha256sum $db_file] 0]
title "Inputs, corner $corner"
emit [format "%-12s %s" database $db_file]
emit [format "%-12s sha256 %s" "" [string range $checksum 0 15]]
emit [format "%-12s %s" parasitics [expr {$spef eq "" ? "placement estimate" : $spef}]]
emit [format "%-12s %s" constraints $sdc_file]

# Parasitics check
# Only drivers of nets without loads may lack parasitics (spare tie cells and
# the tree's dummy loads, whose outputs are open).
if {$spef ne ""} {
  tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
  set section ""
  set bare_drivers 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count partly]} {
      set section [expr {$partly eq "" ? "unannotated" : "partly"}]
      continue
    }
    set name [string trim $line]
    if {$name eq ""} continue
    if {$section eq "partly"} {
      fail "SPEF: $name is partly annotated"
      continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$net in {"" NULL}} {
      incr bare_drivers
      continue
    }
    if {[llength [get_pins -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]]} {
      fail "SPEF: [get_full_name $net] has loads and no parasitics"
    } else {
      incr bare_drivers
    }
  }
  if {$section eq ""} {
    fail "SPEF: no annotation report"
  }
  emit [format "%-12s %d drivers without loads left unannotated" "" $bare_drivers]
}

# =============================================================================
# Register clock arrivals
# =============================================================================
# The arrival of a register is the mean of its early and late arrival under
# the SDC's derates, as sign-off's SDC procedures take it. Those procedures
# are called here as the SDC has sourced them, so that a change in sign-off
# changes both alike. Macros and clock gates are no sinks there.

set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}

if {[info commands ::clock_arrival::latencies] eq ""} {
  error "measure_figures.tcl: $sdc_file did not source sign-off's SDC procedures"
}
set latencies [::clock_arrival::latencies $macro_masters]
if {![dict exists $latencies clk]} {
  error "measure_figures.tcl: clk reaches no register"
}

# instance name -> {arrival in s, clock pin name}
set arrival {}
dict for {pin corners} [dict get $latencies clk] {
  if {![dict exists $corners $corner]} {
    error "measure_figures.tcl: no $corner arrival at [sta::get_full_name $pin]"
  }
  dict set arrival [get_full_name [$pin instance]] [list [dict get $corners $corner] [get_full_name $pin]]
}

set expected [all_registers -edge_triggered -cells]
set unclocked {}
foreach cell $expected {
  set name [get_full_name $cell]
  if {[get_property $cell ref_name] in $macro_masters} continue
  if {![dict exists $arrival $name]} {
    lappend unclocked $name
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] registers have no clock arrival: [lrange $unclocked 0 4]"
}

set sum 0.0
foreach entry [dict values $arrival] {
  set sum [expr {$sum + [lindex $entry 0]}]
}
set mean [expr {$sum / [dict size $arrival]}]

# Port registers
# The registers on paths from an input or to an output, other than the clock
# and the scan ports, as the stage report takes them.
set port_registers {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in {clk scan_en} || [string match scan_in* $name]} continue
  foreach cell [get_fanout -from $port -endpoints_only -flat -only_cells] {
    set inst [get_full_name $cell]
    if {[dict exists $arrival $inst]} { dict set port_registers $inst 1 }
  }
}
foreach port [all_outputs] {
  if {[string match scan_out* [get_full_name $port]]} continue
  foreach cell [get_fanin -to $port -startpoints_only -flat -only_cells] {
    set inst [get_full_name $cell]
    if {[dict exists $arrival $inst]} { dict set port_registers $inst 1 }
  }
}

# Register groups of the clock plan, by instance name
set groups {
  "All registers"             {.}
  "Port registers"            {}
  "Byte-buffer slots"         {^u_ingress\.g_slot\[}
  "Head pointers"             {^u_row_table\.g_head\[}
  "Candidate queue"           {^u_queue\.g_entry\[}
  "Counters"                  {^u_regs\.g_counter\[}
  "Row buffer"                {^u_row_table\.buffer_}
  "Lane line registers"       {^u_window\.b3_lane_lines\[}
  "Emitter sequence side"     {^u_emitter\.seq_}
}

title "Clock arrival by register group, corner $corner (ps)"
emit [format "%-22s %5s %7s %7s %8s  %-50s %8s  %s" \
        Group Flops Mean "- all" Earliest Register Latest Register]
foreach {label pattern} $groups {
  set members {}
  dict for {inst entry} $arrival {
    if {$label eq "Port registers"} {
      if {![dict exists $port_registers $inst]} continue
    } elseif {![regexp $pattern $inst]} continue
    lappend members [list [lindex $entry 0] $inst]
  }
  if {[llength $members] == 0} {
    fail "group '$label' matches no register"
    continue
  }
  set members [lsort -real -index 0 $members]
  set total 0.0
  foreach member $members {
    set total [expr {$total + [lindex $member 0]}]
  }
  set group_mean [expr {$total / [llength $members]}]
  lassign [lindex $members 0] early_time early_name
  lassign [lindex $members end] late_time late_name
  emit [format "%-22s %5d %7s %+7.1f %8s  %-50s %8s  %s" \
          $label [llength $members] [ps $group_mean] [expr {($group_mean - $mean) * 1e12}] \
          [ps $early_time] $early_name [ps $late_time] $late_name]
}
emit [format "Spread over all registers: %s ps" [ps [expr {
  [tcl::mathfunc::max {*}[lmap entry [dict values $arrival] {lindex $entry 0}]]
  - [tcl::mathfunc::min {*}[lmap entry [dict values $arrival] {lindex $entry 0}]]}]]]

set references [array names ::clock_arrival::chosen]
if {[llength $references] == 0} {
  fail "the SDC chose no reference register (at_mean_arrival ran before the tree?)"
} else {
  foreach reference $references {
    lassign [split $reference ,] clock pin_name
    set cell_name [get_full_name [get_cells -of_objects [get_pins $pin_name]]]
    set offset [expr {[dict exists $arrival $cell_name] ? [format %+.1f [expr {([lindex [dict get $arrival $cell_name] 0] - $mean) * 1e12}]] : "?"}]
    emit "Reference pin of the port budgets ($clock): $pin_name, $offset ps from the mean"
  }
}

# =============================================================================
# Port-register offsets
# =============================================================================

set offsets {}
dict for {inst one} $port_registers {
  lappend offsets [list [expr {([lindex [dict get $arrival $inst] 0] - $mean) * 1e12}] $inst]
}
set offsets [lsort -real -index 0 $offsets]

title "Port-register offsets from the mean arrival, corner $corner (ps)"
if {[llength $offsets] == 0} {
  fail "no port register found"
} else {
  set beyond 0
  foreach item $offsets {
    if {abs([lindex $item 0]) > 50.0} { incr beyond }
  }
  emit [format "%-26s %8s" "Mean arrival, all" [ps $mean]]
  emit [format "%-26s %8d" "Port registers" [llength $offsets]]
  emit [format "%-26s %+8.1f  %s" "Worst early" {*}[lindex $offsets 0]]
  emit [format "%-26s %+8.1f  %s" "Worst late" {*}[lindex $offsets end]]
  emit [format "%-26s %8d" "Beyond 50 ps" $beyond]
}

# =============================================================================
# Clock tree
# =============================================================================
# Walked from the clk pin through buffers, inverters and clock gates. A
# buffer whose output drives nothing is a dummy load. Stages count every cell
# passed, clock gates included.

proc vt_of {master_name} {
  switch -regexp -- $master_name {
    {_ASAP7_75t_SL$} { return SLVT }
    {_ASAP7_75t_L$}  { return LVT }
    {_ASAP7_75t_R$}  { return RVT }
  }
  return ?
}

set clock_term [$block findBTerm clk]
if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
  error "measure_figures.tcl: no clk pin with a net"
}

set clock_buffers {}
set dummy_loads {}
set gate_masters {}
set register_stages {}
set macro_stages {}
set macro_clock_pins {}
set strays {}
set ungated_stages {}
set pending [list [list [$clock_term getNet] 0 0]]
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net depth gated
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    set inst_name [string map {\\ {}} [$inst getName]]
    if {[$master isBlock]} {
      dict incr macro_stages $depth
      lappend macro_clock_pins [list $master_name $inst_name/[[$iterm getMTerm] getName]]
      continue
    }
    if {[dict exists $arrival $inst_name]} {
      dict incr register_stages $depth
      if {!$gated} { dict incr ungated_stages $depth }
      continue
    }
    set outputs [lmap term [$inst getITerms] {
      if {![$term isOutputSignal]} continue
      set term
    }]
    if {[llength $outputs] != 1 || ![regexp {^(ICG|BUF|HB|INV|CKINV)} $master_name]} {
      lappend strays "$inst_name ($master_name)"
      continue
    }
    set next [[lindex $outputs 0] getNet]
    set loads [expr {$next eq "NULL" ? 0 : [llength [$next getITerms]] + [llength [$next getBTerms]] - 1}]
    if {[string match ICG* $master_name]} {
      dict incr gate_masters $master_name
    } elseif {$loads == 0} {
      dict incr dummy_loads $master_name
      continue
    } else {
      dict incr clock_buffers $master_name
    }
    if {$loads > 0} {
      lappend pending [list $next [expr {$depth + 1}] [expr {$gated || [string match ICG* $master_name]}]]
    }
  }
}
if {[llength $strays]} {
  fail "[llength $strays] cells on the clock tree are neither buffers, gates, registers nor macros: [lrange $strays 0 4]"
}

# =============================================================================
# Macro clock pins and clock slew
# =============================================================================
# The macro clock pins are those that the walk from clk reached, and each
# is taken at its rising edge, since no macro has a clock-to-output arc from
# its write clock.

set macro_rows {
  fakeregfile_128x64 "Row-table macros"
  fakeram_256x128    "Window banks"
}

proc pin_slew {vertex scene} {
  set worst 0.0
  foreach edge {rise fall} {
    set slew [$vertex slew_scenes_string $edge $scene max 0 3]
    if {![string is double -strict $slew]} {
      error "measure_figures.tcl: unparsed slew '$slew'"
    }
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

set scene [sta::find_scenes $corner]
set register_slews {}
foreach pin [sta::all_registers -clock_pins] {
  if {[dict exists $arrival [get_full_name [$pin instance]]]} {
    lappend register_slews [list [pin_slew [lindex [$pin vertices] 0] $scene] [get_full_name $pin]]
  }
}

set macro_arrivals {}
set macro_slews {}
foreach entry $macro_clock_pins {
  lassign $entry master pin_name
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    fail "no timing pin $pin_name"
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $times clk $corner]} {
    fail "no clock arrival at $pin_name"
    continue
  }
  dict lappend macro_arrivals $master [list [dict get $times clk $corner] $pin_name]
  dict lappend macro_slews $master [list [pin_slew $vertex $scene] $pin_name]
}

title "Macro clock pins, corner $corner (ps)"
emit [format "%-18s %4s %8s  %-44s %8s  %s" Row Pins Earliest Pin Latest Pin]
foreach {master label} $macro_rows {
  if {![dict exists $macro_arrivals $master]} {
    fail "no clock pin of $master has an arrival"
    continue
  }
  set pins [lsort -real -index 0 [dict get $macro_arrivals $master]]
  emit [format "%-18s %4d %8s  %-44s %8s  %s" $label [llength $pins] \
          [ps [lindex $pins 0 0]] [lindex $pins 0 1] [ps [lindex $pins end 0]] [lindex $pins end 1]]
}

title "Clock slew, corner $corner (ps)"
emit [format "%-22s %8s  %s" Pins Worst Pin]
if {[llength $register_slews] == 0} {
  fail "no register clock pin slew"
} else {
  set register_slews [lsort -real -index 0 $register_slews]
  set over 0
  foreach item $register_slews {
    if {[lindex $item 0] > 60.0} { incr over }
  }
  emit [format "%-22s %8.1f  %s (%d over 60 ps)" "Register clock pins" {*}[lindex $register_slews end] $over]
}
foreach {master label} $macro_rows {
  if {![dict exists $macro_slews $master]} {
    fail "no clock pin slew of $master"
    continue
  }
  emit [format "%-22s %8.1f  %s" $label {*}[lindex [lsort -real -index 0 [dict get $macro_slews $master]] end]]
}

# =============================================================================
# Cells
# =============================================================================

set cells 0
set area 0.0
set hold_buffers 0
set fixed_registers 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[$master isFiller] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[regexp {^hold\d+$} [$inst getName]]} { incr hold_buffers }
  if {[$inst getPlacementStatus] in {FIRM LOCKED} && [dict exists $arrival [string map {\\ {}} [$inst getName]]]} {
    incr fixed_registers
  }
}

proc total {counts} {
  return [tcl::mathop::+ 0 {*}[dict values $counts]]
}

title "Cells"
emit "Standard cells count every cell but fillers, decaps, taps and row ends."
emit [format "%-34s %10d" "Standard cells" $cells]
emit [format "%-34s %10.1f" "Cell area (um2)" $area]
emit [format "%-34s %10d" "Hold buffers (hold*)" $hold_buffers]
emit [format "%-34s %10d" "Registers" [dict size $arrival]]
emit [format "%-34s %10d" "  with fixed placement" $fixed_registers]
emit [format "%-34s %10d" "Clock gates" [total $gate_masters]]
emit [format "%-34s %10d" "Clock buffers" [total $clock_buffers]]
emit [format "%-34s %10d" "Dummy loads" [total $dummy_loads]]
emit [format "%-34s %10d" "Clock tree cells, gates aside" [expr {[total $clock_buffers] + [total $dummy_loads]}]]
emit [format "%-34s %10d" "Macros" [llength $macros]]

title "Clock tree cells by master"
emit [format "%-28s %-5s %-12s %6s" Master Vt Use Cells]
foreach {use counts} [list buffer $clock_buffers "dummy load" $dummy_loads "clock gate" $gate_masters] {
  foreach master_name [lsort [dict keys $counts]] {
    emit [format "%-28s %-5s %-12s %6d" $master_name [vt_of $master_name] $use [dict get $counts $master_name]]
  }
}
if {[total $clock_buffers] == 0} {
  fail "no clock buffer found from the clk pin"
}

title "Stages from the clk pin"
emit "Every cell passed counts as a stage, clock gates included."
emit [format "%-8s %10s %10s %12s" Stages Registers Ungated "Macro pins"]
proc count_at {counts depth} {
  return [expr {[dict exists $counts $depth] ? [dict get $counts $depth] : 0}]
}
foreach depth [lsort -integer -unique [concat [dict keys $register_stages] [dict keys $macro_stages]]] {
  emit [format "%-8d %10d %10d %12d" $depth [count_at $register_stages $depth] \
          [count_at $ungated_stages $depth] [count_at $macro_stages $depth]]
}
if {[total $register_stages] != [dict size $arrival]} {
  fail "the walk from clk reached [total $register_stages] of [dict size $arrival] registers"
}

# =============================================================================
# Macro rows
# =============================================================================

set core [$block getCoreArea]
title "Outline (um)"
emit [format "%-14s %9s x %9s  %12s um2" Die [um [$die dx]] [um [$die dy]] \
        [format %.1f [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}]]]
emit [format "%-14s (%s, %s) to (%s, %s)" Core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
emit [format "%-14s W %s, E %s, S %s, N %s" "Core margin" [um [expr {[$core xMin] - [$die xMin]}]] \
        [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
        [um [expr {[$die yMax] - [$core yMax]}]]]

# Keep-out of a macro side: the gap to the nearest placement row beside it,
# on the sides that face rows rather than an abutting or nearer macro
proc side_gaps {box others} {
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set gaps {}
  foreach other $others {
    lassign $other ox0 oy0 ox1 oy1
    if {$oy0 < $y1 && $oy1 > $y0} {
      if {$ox1 <= $x0} { dict lappend gaps W [expr {$x0 - $ox1}] }
      if {$ox0 >= $x1} { dict lappend gaps E [expr {$ox0 - $x1}] }
    }
    if {$ox0 < $x1 && $ox1 > $x0} {
      if {$oy1 <= $y0} { dict lappend gaps S [expr {$y0 - $oy1}] }
      if {$oy0 >= $y1} { dict lappend gaps N [expr {$oy0 - $y1}] }
    }
  }
  return [dict map {side values} $gaps { tcl::mathfunc::min {*}$values }]
}

proc keep_outs {box rows macro_boxes} {
  set to_rows [side_gaps $box $rows]
  set to_macros [side_gaps $box [lmap other $macro_boxes {
    if {$other eq [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
    set other
  }]]
  set found {}
  dict for {side gap} $to_rows {
    if {[dict exists $to_macros $side] && [dict get $to_macros $side] <= $gap} continue
    lappend found $gap
  }
  return $found
}

set rows [lmap row [$block getRows] {
  set box [$row getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set macro_outlines [lmap inst $macros {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]

title "Macro rows (um)"
emit "The keep-out is the gap from a macro to the nearest placement row on each side that has rows."
emit [format "%-40s %-6s %9s %9s %9s %9s %8s %16s" Macro Orient x0 x1 y0 y1 "Gap east" Keep-out]
set all_keep_outs {}
foreach {master label} $macro_rows {
  set row [lmap inst $macros {
    if {[[$inst getMaster] getName] ne $master} continue
    set box [$inst getBBox]
    list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [string map {\\ {}} [$inst getName]] [$inst getOrient] \
      [keep_outs $box $rows $macro_outlines]
  }]
  if {[llength $row] == 0} {
    fail "no $master macro placed"
    continue
  }
  set row [lsort -integer -index 0 $row]
  for {set i 0} {$i < [llength $row]} {incr i} {
    lassign [lindex $row $i] x0 x1 y0 y1 name orient gaps
    set gap ""
    if {$i + 1 < [llength $row]} { set gap [um [expr {[lindex $row [expr {$i + 1}] 0] - $x1}]] }
    set keep_out -
    if {[llength $gaps]} {
      set keep_out "[um [tcl::mathfunc::min {*}$gaps]] to [um [tcl::mathfunc::max {*}$gaps]]"
      lappend all_keep_outs {*}$gaps
    }
    emit [format "%-40s %-6s %9s %9s %9s %9s %8s %16s" $name $orient [um $x0] [um $x1] [um $y0] [um $y1] $gap $keep_out]
  }
  set xs [concat [lmap item $row {lindex $item 0}] [lmap item $row {lindex $item 1}]]
  set ys [concat [lmap item $row {lindex $item 2}] [lmap item $row {lindex $item 3}]]
  emit [format "%-40s %-6s %9s %9s %9s %9s" "$label ([llength $row])" "" \
          [um [tcl::mathfunc::min {*}$xs]] [um [tcl::mathfunc::max {*}$xs]] \
          [um [tcl::mathfunc::min {*}$ys]] [um [tcl::mathfunc::max {*}$ys]]]
  emit ""
}
if {[llength $all_keep_outs]} {
  emit "Keep-out over all macros: [um [tcl::mathfunc::min {*}$all_keep_outs]] to [um [tcl::mathfunc::max {*}$all_keep_outs]]"
} else {
  fail "no placement row beside any macro"
}

# =============================================================================
# Wire length
# =============================================================================
# Centre-line length of the routed segments of every signal and clock net,
# from each path's points. Supply nets are special and left out.

set lengths {}
set routed 0
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    set point [$path cget -point]
    while {[$paths getNextShape $shape]} {
      set next [$shape cget -point]
      set box [$shape cget -shape]
      if {![$box isVia]} {
        set layer [[$shape cget -layer] getName]
        set step [expr {abs([$next getX] - [$point getX]) + abs([$next getY] - [$point getY])}]
        dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0) + $step}]
      }
      set point $next
    }
  }
}

title "Wire length by layer (mm)"
if {$routed == 0} {
  fail "no net has routed wires"
} else {
  emit [format "%-6s %10s" Layer Wire]
  set sum 0
  foreach layer [lsort -dictionary [dict keys $lengths]] {
    emit [format "%-6s %10.1f" $layer [expr {[dict get $lengths $layer] / ($dbu * 1000.0)}]]
    set sum [expr {$sum + [dict get $lengths $layer]}]
  }
  emit [format "%-6s %10.1f" Total [expr {$sum / ($dbu * 1000.0)}]]
  emit "$routed nets routed"
}

# =============================================================================
# Pins
# =============================================================================

set pin_groups {
  "Input stream"    {^in_}
  "Literal stream"  {^lit_}
  "Sequence stream" {^seq_}
  "Reset, clock"    {^(rst_n|clk)$}
  "Register port"   {^cfg_}
  "Scan"            {^scan_}
  "Supply"          {^(VDD|VSS)$}
}

# {name edge layer along across width depth} per pin shape
set pin_shapes {}
foreach term [$block getBTerms] {
  foreach bpin [$term getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y0 [$box yMin]
      set y1 [$box yMax]
      if {$x0 == [$die xMin]} {
        set edge W
      } elseif {$x1 == [$die xMax]} {
        set edge E
      } elseif {$y1 == [$die yMax]} {
        set edge N
      } elseif {$y0 == [$die yMin]} {
        set edge S
      } else {
        set edge -
      }
      if {$edge in {W E}} {
        lappend pin_shapes [list [$term getName] $edge $layer [expr {($y0 + $y1) / 2}] [expr {$y1 - $y0}] [expr {$x1 - $x0}]]
      } else {
        lappend pin_shapes [list [$term getName] $edge $layer [expr {($x0 + $x1) / 2}] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
      }
    }
  }
}

title "Pins (um)"
emit [format "%-16s %-5s %-6s %5s %9s %9s  %-14s %-14s %7s %6s %6s" \
        Interface Edge Layer Pins First Last "First pin" "Last pin" Pitch Width Depth]
set counted {}
foreach {label pattern} $pin_groups {
  set members [lsort -integer -index 3 [lmap item $pin_shapes {
    if {![regexp $pattern [lindex $item 0]]} continue
    set item
  }]]
  if {[llength $members] == 0} {
    fail "pin group '$label' matches no pin"
    continue
  }
  set names [lsort -unique [lmap item $members {lindex $item 0}]]
  foreach name $names { dict set counted $name 1 }
  set edges [lsort -unique [lmap item $members {lindex $item 1}]]
  set layers [lsort -unique [lmap item $members {lindex $item 2}]]
  if {$label eq "Supply"} {
    emit [format "%-16s %-5s %-6s %5d  %s" $label [join $edges ,] [join $layers ,] [llength $names] \
            "[llength $members] shapes"]
    continue
  }
  set steps {}
  for {set i 1} {$i < [llength $members]} {incr i} {
    lappend steps [expr {[lindex $members $i 3] - [lindex $members [expr {$i - 1}] 3]}]
  }
  set pitch -
  if {[llength $steps]} { set pitch [um [most_common $steps]] }
  emit [format "%-16s %-5s %-6s %5d %9s %9s  %-14s %-14s %7s %6s %6s" \
          $label [join $edges ,] [join $layers ,] [llength $names] \
          [um [lindex $members 0 3]] [um [lindex $members end 3]] \
          [lindex $members 0 0] [lindex $members end 0] $pitch \
          [um [most_common [lmap item $members {lindex $item 4}]]] \
          [um [most_common [lmap item $members {lindex $item 5}]]]]
  if {"-" in $edges} {
    fail "pin group '$label' has a pin off the die edge"
  }
}
set left_out [lmap term [$block getBTerms] {
  if {[dict exists $counted [$term getName]]} continue
  $term getName
}]
if {[llength $left_out]} {
  fail "[llength $left_out] pins are in no interface group: [lrange $left_out 0 4]"
}
set per_edge {}
foreach item [lsort -unique -index 0 $pin_shapes] {
  if {[regexp {^(VDD|VSS)$} [lindex $item 0]]} continue
  dict incr per_edge [lindex $item 1]
}
emit "Signal pins by edge: [join [lmap {edge count} $per_edge {list $edge $count}] {, }]; [llength [$block getBTerms]] pins in all"

# =============================================================================
# Power grid
# =============================================================================
# Straps of M5 to M9 from the special wires, grouped by rail, layer and what
# they lie over: the core, or the outline of one macro master. Centres are
# across the strap, extents along it. The pitch and the gap to the other rail
# are the most frequent ones, within one macro for a macro grid.

set macro_boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  dict set macro_boxes [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# {net layer region} -> list of {centre width low high macro axis}
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M5 M6 M7 M8 M9}} continue
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y0 [$box yMin]
      set y1 [$box yMax]
      set region core
      set owner ""
      dict for {name macro} $macro_boxes {
        lassign $macro master mx0 my0 mx1 my1
        if {$x0 >= $mx0 && $x1 <= $mx1 && $y0 >= $my0 && $y1 <= $my1} {
          set region $master
          set owner $name
          break
        }
      }
      if {$x1 - $x0 > $y1 - $y0} {
        dict lappend straps [list [$net getName] $layer $region] [list [expr {($y0 + $y1) / 2}] [expr {$y1 - $y0}] $x0 $x1 $owner y]
      } else {
        dict lappend straps [list [$net getName] $layer $region] [list [expr {($x0 + $x1) / 2}] [expr {$x1 - $x0}] $y0 $y1 $owner x]
      }
    }
  }
}

# Strap centres of one group, by macro ("" for the core)
proc centres_by_owner {shapes} {
  set centres_of {}
  foreach item $shapes {
    dict lappend centres_of [lindex $item 4] [lindex $item 0]
  }
  dict for {owner centres} $centres_of {
    dict set centres_of $owner [lsort -integer -unique $centres]
  }
  return $centres_of
}

title "Power grid straps (um)"
emit "Centres are across a strap and extents along it. Over a macro, the offset is"
emit "that of the first strap from the macro's lower or left edge."
emit [format "%-4s %-5s %-19s %6s %7s %-44s %-22s %6s" \
        Net Layer Over Straps Width Centres Extent Gap]
foreach key [lsort -dictionary [dict keys $straps]] {
  lassign $key net_name layer region
  set shapes [dict get $straps $key]
  set axis [lindex $shapes 0 5]
  set other [expr {$axis eq "x" ? "y" : "x"}]
  set centres_of [centres_by_owner $shapes]

  set steps {}
  set count 0
  set per_macro {}
  set offsets {}
  dict for {owner centres} $centres_of {
    incr count [llength $centres]
    lappend per_macro [llength $centres]
    for {set i 1} {$i < [llength $centres]} {incr i} {
      lappend steps [expr {[lindex $centres $i] - [lindex $centres [expr {$i - 1}]]}]
    }
    if {$owner ne ""} {
      set edge [lindex [dict get $macro_boxes $owner] [expr {$axis eq "x" ? 1 : 2}]]
      lappend offsets [expr {[lindex $centres 0] - $edge}]
    }
  }
  set pitch 0
  if {[llength $steps]} { set pitch [most_common $steps] }
  set width [most_common [lmap item $shapes {lindex $item 1}]]
  set widths [lsort -integer -unique [lmap item $shapes {lindex $item 1}]]

  if {$region eq "core"} {
    set centres [dict get $centres_of ""]
    set first [lindex $centres 0]
    set pattern "$axis = [um $first]"
    if {$pitch > 0} {
      set off [lmap centre $centres {
        if {($centre - $first) % $pitch == 0} continue
        um $centre
      }]
      append pattern " + [um $pitch]k"
      if {[llength $off]} { append pattern ", off: [join [lrange $off 0 2] {, }]" }
      if {[llength $off] > 3} { append pattern " ..." }
    }
  } else {
    set low_count [tcl::mathfunc::min {*}$per_macro]
    set high_count [tcl::mathfunc::max {*}$per_macro]
    set pattern "[expr {$low_count == $high_count ? $low_count : "$low_count-$high_count"}] in each of [dict size $centres_of]"
    if {$pitch > 0} { append pattern ", pitch [um $pitch]" }
    append pattern ", +[um [most_common $offsets]]"
  }

  # Gap to the nearest strap of the other rail over the same macro or core
  set partner [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  set gaps {}
  if {[dict exists $straps [list $partner $layer $region]]} {
    set partner_of [centres_by_owner [dict get $straps [list $partner $layer $region]]]
    dict for {owner centres} $centres_of {
      if {![dict exists $partner_of $owner]} continue
      set others [dict get $partner_of $owner]
      foreach centre $centres {
        set nearest [tcl::mathfunc::min {*}[lmap centre_other $others {expr {abs($centre_other - $centre)}}]]
        lappend gaps [expr {$nearest - $width}]
      }
    }
  }
  set gap -
  if {[llength $gaps]} { set gap [um [most_common $gaps]] }

  set low [tcl::mathfunc::min {*}[lmap item $shapes {lindex $item 2}]]
  set high [tcl::mathfunc::max {*}[lmap item $shapes {lindex $item 3}]]
  set width_text [um $width]
  if {[llength $widths] > 1} { append width_text "+" }
  emit [format "%-4s %-5s %-19s %6d %7s %-44s %-22s %6s" $net_name $layer $region $count \
          $width_text $pattern "$other [um $low] to [um $high]" $gap]
}
emit "A width marked + is the most frequent of several."
foreach net_name {VDD VSS} {
  foreach layer {M5 M6 M7 M8 M9} {
    if {![dict exists $straps [list $net_name $layer core]]} {
      fail "no $net_name strap on $layer over the core"
    }
  }
}

# =============================================================================
# Result
# =============================================================================

close $out
if {[llength $failures]} {
  puts "measure_figures.tcl at $corner: [llength $failures] failures"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "measure_figures.tcl at $corner: figures written to $::env(FIGURES_OUT)"
