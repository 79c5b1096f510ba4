# =============================================================================
# eco_vt.tcl : threshold-voltage round on the mended routed database
# =============================================================================
# Run by backend.mk after eco_mend.tcl, in a session of its own. It reads the
# mended database (5_5_eco_mend.odb) and its extraction (5_route_eco.spef),
# and writes 5_route.odb and 5_route.sdc, which the final step reads.
#
# Every change is a swap between the R, L and SL variants of one cell, which
# have the same size, pins and obstructions (eco_lib.tcl). No cell moves and
# no wire changes, so the extraction of the mended database stays exact for
# every net, and the round times on routed parasitics throughout. Repair in
# eco.tcl times the nets that it changes with placement parasitics, which
# left run E10 at -55.6 ps of setup where it estimated +0.5 ps.
#
# The round, at the slow, fast and typical corners:
#   1. port registers: while a port register stands beyond its target
#      from the mean arrival at some corner, the clock cells above it are
#      tried in SL (late) or R (early), each kept only if the port
#      registers' total excess over the target falls;
#   2. clock slew: each register clock pin over its target at the typical
#      corner, where sign-off judges it, gets its driver in SL, unless that
#      adds to the port registers' excess;
#   3. setup at the slow corner: cells on failing paths go to SL one at a
#      time, each kept only if its endpoint gains;
#   4. slew at the slow, typical and fast corners: drivers of pins over
#      their limit go to SL, registers among them.
#   4b. hold at the fast corner: cells on failing hold paths go to R one
#      at a time, each kept only if its endpoint gains and setup and slew
#      allow it.
# A clock cell's swap is undone if it takes the worst hold slack at the fast
# corner below the hold margin (or lower, where it was already below) or adds
# a failing hold endpoint, with scan_en free so that the shift paths count.
# A data cell's swap is undone if it does so to the hold slack through that
# cell; registers and clock gates keep their cells in step 3, where scan_en
# is held low, since a register's clock-to-output also times its shift path.
# Step 4 tries registers with scan_en free.
#
# The timer's incremental update after each swap matched a fresh session on
# the written database with the same extraction (run E12). With estimated
# parasitics instead, the swapped cells' nets are estimated again in the
# session and the two differ, so the round reads only the extraction.

source [file join [file dirname [info script]] eco_lib.tcl]

# The typical corner is loaded beside the flow's two. The cell libraries'
# typical views sit beside the slow ones; the SRAM macros have one view.
set typ_libs {}
foreach lib $::env(SLOW_LIB_FILES) {
  set name [file tail $lib]
  if {[string match *_SS_* $name]} {
    set lib [file join [file dirname $lib] [string map {_SS_ _TT_} $name]]
  }
  if {![file exists $lib]} {
    error "eco_vt.tcl: no typical view $lib"
  }
  lappend typ_libs $lib
}
set ::env(TYP_LIB_FILES) $typ_libs
set ::env(CORNERS) [concat $::env(CORNERS) typ]

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_mend.odb 5_5_eco_mend.sdc
source $::env(PRE_FINAL_REPORT_TCL)
set_propagated_clock [all_clocks]
# The constraints are those that the flow wrote, whose port budgets already
# count from a register at the mean arrival (-reference_pin); OpenSTA cannot
# replace such a delay, so the project's SDC is not read again here.
# Hold counts the shift paths too, as in every repair of the flow.
unset_case_analysis [get_ports scan_en]

set spef $::env(RESULTS_DIR)/5_route_eco.spef
if {![file exists $spef]} {
  error "eco_vt.tcl: $spef is missing; eco_mend.tcl writes it"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Targets, inside sign-off's limits by the spread seen between this round's
# timing and sign-off's. Hold: run E10's database read 5.2 ps here and
# 0.09 ps there, so the hold margin is 5 ps. Setup: the two agreed on run
# E10 (-55.6 ps in both), but on run F3 the round read +2.3 ps and sign-off
# -1.0 ps, a spread of 3.3 ps, so the setup target is 5 ps (it was 2 ps).
# Port-register skew: on run F3 the round left the worst port register
# 43.3 ps from the mean at SS and sign-off read 50.8 ps, a spread of 7.5 ps,
# so the target is 40 ps (it was 44 ps), 2.5 ps inside the 50 ps limit
# after that spread. Both spreads come from one run each.
set vt_hold_margin 5.0
set vt_setup_target 5.0
set vt_clock_slew_target 54.0
set vt_port_target 40.0

# The clock arrival of each register at each corner, and their mean, as the
# port budgets count them (the procedures of /opt/signoff/sdc.tcl, which the constraints source).
source /opt/signoff/sdc.tcl

set swaps 0
set undone 0

# =============================================================================
# Cells and swaps, by their names in the timer
# =============================================================================

proc vt_ref {inst_name} {
  return [get_property [get_cells $inst_name] ref_name]
}

proc vt_flavour {inst_name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [vt_ref $inst_name] -> f]} { return $f }
  return ""
}

# The same cell in another threshold voltage, if the libraries have it.
proc vt_variant {inst_name flavour} {
  set name [eco_footprint [vt_ref $inst_name]]_ASAP7_75t_$flavour
  if {[llength [get_lib_cells -quiet */$name]] == 0} { return "" }
  return $name
}

proc vt_output_pins {inst_name} {
  return [get_pins -quiet -of_objects [get_cells $inst_name] -filter "direction == output"]
}

# The worst hold slack through the cell's outputs, over all corners.
proc vt_cell_hold {inst_name} {
  set worst 1e30
  foreach pin [vt_output_pins $inst_name] {
    set s [get_property $pin slack_min]
    if {$s ne "" && $s < $worst} { set worst $s }
  }
  return $worst
}

proc vt_hold_state {} {
  return [list [sta::worst_slack -corner fast -min] [sta::endpoint_violation_count min]]
}

# Swaps a data cell and keeps the swap if hold through it stays above the
# margin, or does not get worse where it was already below. Returns 1 if
# the swap stands.
proc vt_try_data {inst_name flavour} {
  set to [vt_variant $inst_name $flavour]
  set from [vt_ref $inst_name]
  if {$to eq "" || $to eq $from} { return 0 }
  set before [vt_cell_hold $inst_name]
  replace_cell $inst_name $to
  set after [vt_cell_hold $inst_name]
  if {$after < $::vt_hold_margin && $after < $before} {
    replace_cell $inst_name $from
    incr ::undone
    return 0
  }
  incr ::swaps
  return 1
}

# Swaps a clock cell, which moves the arrival at every register below it,
# and keeps the swap if the design's worst hold slack stays above the margin
# (or no worse where it was below) and no more endpoints fail hold.
proc vt_try_clock {inst_name flavour} {
  set to [vt_variant $inst_name $flavour]
  set from [vt_ref $inst_name]
  if {$to eq "" || $to eq $from} { return 0 }
  lassign [vt_hold_state] wns_before count_before
  replace_cell $inst_name $to
  lassign [vt_hold_state] wns_after count_after
  if {($wns_after < $::vt_hold_margin && $wns_after < $wns_before) || $count_after > $count_before} {
    replace_cell $inst_name $from
    incr ::undone
    return 0
  }
  incr ::swaps
  return 1
}

# =============================================================================
# The clock tree, by driver
# =============================================================================

# The cell that drives the net on a pin, and that cell's clock input, or an
# empty list at a port or at a cell that is neither a buffer, an inverter
# nor a clock gate.
proc vt_clock_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return {} }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} { return {} }
  set cell [get_cells -of_objects [lindex $drivers 0]]
  set name [get_full_name $cell]
  set ref [get_property $cell ref_name]
  if {[string match {BUF*} $ref] || [string match {INV*} $ref]} {
    set input [get_pins -quiet $name/A]
  } elseif {[string match {ICG*} $ref]} {
    set input [get_pins -quiet $name/CLK]
  } else {
    return {}
  }
  if {$input eq ""} { return {} }
  return [list $name $input]
}

# The clock cells above a register's clock pin, from its leaf to the root.
proc vt_clock_chain {pin} {
  set chain {}
  while {1} {
    set d [vt_clock_driver $pin]
    if {$d eq ""} break
    lassign $d name pin
    lappend chain $name
    if {[llength $chain] > 64} {
      error "eco_vt.tcl: clock chain above [get_full_name $pin] does not end"
    }
  }
  return $chain
}

# Registers that capture an input or launch an output, other than the clock
# and scan ports, as flow/report_stage.tcl finds them.
proc vt_port_registers {} {
  set clock_pin_of {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
  }
  set regs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {clk scan_en} || [string match scan_in* $name]} continue
    foreach cell [get_fanout -from $port -endpoints_only -flat -only_cells] {
      set inst [get_full_name $cell]
      if {[dict exists $clock_pin_of $inst]} { dict set regs [dict get $clock_pin_of $inst] 1 }
    }
  }
  foreach port [all_outputs] {
    if {[string match scan_out* [get_full_name $port]]} continue
    foreach cell [get_fanin -to $port -startpoints_only -flat -only_cells] {
      set inst [get_full_name $cell]
      if {[dict exists $clock_pin_of $inst]} { dict set regs [dict get $clock_pin_of $inst] 1 }
    }
  }
  return $regs
}

# Each port register's offset from the mean arrival, in ps, at each corner:
# a dict from clock pin name to {corner offset}.
proc vt_port_offsets {port_regs} {
  lassign [::clock_arrival::measure clk] name pins means
  if {[dict size $means] == 0} {
    error "eco_vt.tcl: the clock has no measured arrival"
  }
  set offsets {}
  dict for {pin corners} $pins {
    set pin_name [get_full_name $pin]
    if {![dict exists $port_regs $pin_name]} continue
    dict for {corner time} $corners {
      dict set offsets $pin_name $corner [expr {($time - [dict get $means $corner]) * 1e12}]
    }
  }
  if {[dict size $offsets] == 0} {
    error "eco_vt.tcl: no port register has a measured arrival"
  }
  return $offsets
}

# The largest offset of a register over the corners, by magnitude, with
# its sign.
proc vt_worst_offset {corners} {
  set worst 0.0
  dict for {corner off} $corners {
    if {abs($off) > abs($worst)} { set worst $off }
  }
  return $worst
}

proc vt_port_summary {label offsets} {
  set worst {}
  set over 0
  dict for {pin corners} $offsets {
    dict for {corner off} $corners {
      if {![dict exists $worst $corner] || abs($off) > abs([dict get $worst $corner])} {
        dict set worst $corner $off
      }
    }
    if {abs([vt_worst_offset $corners]) > 50.0} { incr over }
  }
  set text {}
  dict for {corner off} $worst { lappend text [format "%s %+.1f" $corner $off] }
  puts [format "eco_vt %s: port registers %d, worst offset from the mean (ps): %s; %d beyond 50 ps" \
          $label [dict size $offsets] [join $text ", "] $over]
}

# The clock-pin slews at the typical corner over limit, in ps, at the
# standard-cell registers: a list {slew pin_name}, sorted from the worst.
# The SRAM macros' clock pins are left out: sign-off's clock-slew item
# passed at 45.6 ps on run F2's database, where those pins read up to
# 185 ps here, so it does not judge them.
proc vt_clock_slews {limit} {
  set typ [sta::find_scenes typ]
  set over {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $ref] || [string match fakeregfile* $ref]} continue
    set v [lindex [$pin vertices] 0]
    set slew 0.0
    foreach rf {rise fall} {
      set s [$v slew_scenes_string $rf $typ max 0 3]
      if {![string is double -strict $s]} {
        error "eco_vt.tcl: unparsed slew '$s' at [get_full_name $pin]"
      }
      set slew [expr {max($slew, $s)}]
    }
    if {$slew > $limit} { lappend over [list $slew [get_full_name $pin]] }
  }
  return [lsort -real -decreasing -index 0 $over]
}

# Setup and slew with scan_en held low, as in function; hold with it free,
# so that the shift paths count. Leaves scan_en free.
proc vt_report {label port_regs} {
  set_case_analysis 0 [get_ports scan_en]
  set setup [list [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
               [sta::endpoint_violation_count max] [sta::max_slew_violation_count]]
  unset_case_analysis [get_ports scan_en]
  set hold [list [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min] \
              [sta::endpoint_violation_count min]]
  puts [format "eco_vt %s: setup slow WNS %.1f ps TNS %.1f ps, hold fast WNS %.1f ps TNS %.1f ps" \
          $label [lindex $setup 0] [lindex $setup 1] [lindex $hold 0] [lindex $hold 1]]
  puts [format "eco_vt %s: failing endpoints setup %d, hold %d; %d pins over their slew limit" \
          $label [lindex $setup 2] [lindex $hold 2] [lindex $setup 3]]
  vt_port_summary $label [vt_port_offsets $port_regs]
  set slews [vt_clock_slews 0.0]
  set over 0
  foreach item $slews { if {[lindex $item 0] > 60.0} { incr over } }
  puts [format "eco_vt %s: worst clock-pin slew at typical %.1f ps (%s), %d pins over 60 ps" \
          $label {*}[lindex $slews 0] $over]
}

# =============================================================================
# 0. Before
# =============================================================================

set port_regs [vt_port_registers]
vt_report before $port_regs

# =============================================================================
# 1. Port registers against the mean arrival
# =============================================================================
# The port registers beyond the target, at any corner, are taken from the
# worst. For each, the clock cells above it are tried from its leaf up to
# the root, SL for a late register and R for an early one; a swap stands if
# it lowers the port registers' total excess over the target (the sum, over
# registers and corners, of how far each stands beyond it) and hold allows
# it. A register whose every cell was tried is given up. A swap moves every
# register below the cell, and the mean with them, so each trial is
# measured; on run F2's global route the registers of one slot's gated
# branch spread over 140 ps, so a uniform step from a cell above them
# cannot be assumed.

puts "eco_vt: step 1 port registers"

proc vt_port_excess {offsets target} {
  set excess 0.0
  dict for {pin corners} $offsets {
    dict for {corner off} $corners {
      if {abs($off) > $target} { set excess [expr {$excess + abs($off) - $target}] }
    }
  }
  return $excess
}

set chains {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  dict set chains [get_full_name $pin] [vt_clock_chain $pin]
}

set given_up {}
set tried_cells {}
set offsets [vt_port_offsets $port_regs]
set excess [vt_port_excess $offsets $vt_port_target]
puts [format "eco_vt: port registers' excess over %.0f ps: %.1f ps" $vt_port_target $excess]
for {set round 0} {$round < 200} {incr round} {
  set worst_pin ""
  set worst 0.0
  dict for {pin corners} $offsets {
    if {[dict exists $given_up $pin]} continue
    set off [vt_worst_offset $corners]
    if {abs($off) > abs($worst)} { set worst $off; set worst_pin $pin }
  }
  if {$worst_pin eq "" || abs($worst) <= $vt_port_target} break
  set flavour [expr {$worst > 0 ? "SL" : "R"}]
  set done 0
  foreach cell [dict get $chains $worst_pin] {
    if {[dict exists $tried_cells $cell,$flavour]} continue
    dict set tried_cells $cell,$flavour 1
    set from [vt_ref $cell]
    if {![vt_try_clock $cell $flavour]} continue
    set trial [vt_port_offsets $port_regs]
    set trial_excess [vt_port_excess $trial $vt_port_target]
    if {$trial_excess < $excess - 0.1} {
      puts [format "eco_vt: port register %s at %+.1f ps, clock cell %s to %s, excess %.1f to %.1f ps" \
              $worst_pin $worst $cell $flavour $excess $trial_excess]
      set offsets $trial
      set excess $trial_excess
      set done 1
      break
    }
    replace_cell $cell $from
    incr swaps -1
    incr undone
  }
  if {!$done} {
    puts [format "eco_vt: port register %s at %+.1f ps, no clock cell left to swap" $worst_pin $worst]
    dict set given_up $worst_pin 1
  }
}
vt_port_summary "after step 1" $offsets

# A clock cell's swap that also keeps the port registers' excess from
# growing.
proc vt_try_clock_port {cell flavour} {
  global port_regs vt_port_target excess
  set from [vt_ref $cell]
  if {![vt_try_clock $cell $flavour]} { return 0 }
  set trial_excess [vt_port_excess [vt_port_offsets $port_regs] $vt_port_target]
  if {$trial_excess > $excess + 0.1} {
    replace_cell $cell $from
    incr ::swaps -1
    incr ::undone
    return 0
  }
  set excess $trial_excess
  return 1
}


# =============================================================================
# 2. Clock slew at the typical corner
# =============================================================================
# The driver of each clock pin over the target goes to SL, whose output
# edge is faster, unless that adds to the port registers' excess. A pin
# whose driver is SL already is left as it is.

puts "eco_vt: step 2 clock slew"
set tried {}
foreach item [vt_clock_slews $vt_clock_slew_target] {
  lassign $item slew pin_name
  set d [vt_clock_driver [get_pins $pin_name]]
  if {$d eq ""} continue
  set driver [lindex $d 0]
  if {[dict exists $tried $driver]} continue
  dict set tried $driver 1
  if {![vt_try_clock_port $driver SL]} continue
  puts [format "eco_vt: clock slew %.1f ps at %s, driver %s to SL" $slew $pin_name $driver]
}
set left [vt_clock_slews $vt_clock_slew_target]
puts "eco_vt: [llength $left] clock pins over $vt_clock_slew_target ps at typical after the drivers' swaps"

# =============================================================================
# 3. Setup at the slow corner
# =============================================================================
# For each failing endpoint, worst first, the cells of its worst path go to
# SL one at a time, from the launch to the capture; a swap stands if the
# endpoint gains at least 0.2 ps and hold allows it. The macros and the
# clock network are left alone.

puts "eco_vt: step 3 setup"
# The failing endpoints at the slow corner with the cells of each one's
# worst path. The timer's path objects die with the next timing query, so
# their names are taken at once.
proc vt_failing_paths {target count} {
  set found {}
  foreach pe [find_timing_paths -path_delay max -scenes slow -group_path_count $count \
                -endpoint_path_count 1 -slack_max $target -sort_by_slack] {
    set cells {}
    foreach pin [[$pe path] pins] {
      if {[sta::is_clock $pin] || [$pin is_top_level_port]} continue
      set inst [$pin instance]
      if {$inst eq "NULL"} continue
      set name [get_full_name $inst]
      if {[lsearch -exact $cells $name] < 0} { lappend cells $name }
    }
    lappend found [list [get_full_name [$pe pin]] [lreverse $cells]]
  }
  return $found
}

# A swap re-creates the cell's pins in the timer, so pins are looked up by
# name after each one. Registers, clock gates and macros keep their cells:
# their clock-to-output also times the scan shift paths, whose hold this
# step, with scan_en held low as in function, does not see.
proc vt_end_slack {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports $name] }
  return [get_property $pin slack_max]
}

set sequential {}
foreach cell [all_registers -cells] { dict set sequential [get_full_name $cell] 1 }
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] { dict set sequential [get_full_name $cell] 1 }

set_case_analysis 0 [get_ports scan_en]
for {set pass 0} {$pass < 8} {incr pass} {
  set paths [vt_failing_paths $vt_setup_target 2000]
  if {[llength $paths] == 0} break
  set gained 0
  foreach item $paths {
    lassign $item end_name cells
    foreach cell $cells {
      if {[dict exists $sequential $cell]} continue
      set slack [vt_end_slack $end_name]
      if {$slack >= $vt_setup_target} break
      if {[string match fakeram* [vt_ref $cell]] || [string match fakeregfile* [vt_ref $cell]]} continue
      if {[vt_flavour $cell] eq "SL"} continue
      set from [vt_ref $cell]
      if {![vt_try_data $cell SL]} continue
      if {[vt_end_slack $end_name] < $slack + 0.2} {
        replace_cell $cell $from
        incr swaps -1
        incr undone
      } else {
        incr gained
      }
    }
  }
  # The timer's worst slack is not brought up to date by a swap (run E12),
  # so the pass reports its counts only.
  puts [format "eco_vt: setup pass %d, %d failing endpoints, %d swaps kept" \
          $pass [llength $paths] $gained]
  if {$gained == 0} break
}

# =============================================================================
# 4. Slew at the slow corner
# =============================================================================
# The driver of each pin over its limit goes to SL. This flow's count of
# such pins equalled sign-off's on run E10's database (74 at SS). The pins
# are found with scan_en held low, as sign-off's modes hold it constant; the
# swaps are then tried with it free, so that the hold check through a
# swapped register covers its shift path too. Registers are allowed here,
# since most of run E12's last slew misses hang on the window's SDFHx1
# registers (Q nets of 32 to 48 um to two or three loads, one of them the
# next register's SI); clock gates and macros keep their cells.

puts "eco_vt: step 4 slew"
# The pins over their slew limit at the slow, typical and fast corners, from
# the timer's report, one corner at a time: a list {slew pin_name} with each
# pin's worst slew, sorted from the worst. Sign-off judges all three, and run
# F3 ended with 13 pins over the limit at SS, 48 at TT and 93 at FF, where
# this step had read the slow corner only. A line of the report that is not
# understood stops the round.
proc vt_slew_pins {} {
  set worst [dict create]
  foreach scene {slow typ fast} {
    # Redirected here rather than with with_output_to_variable, which runs
    # its body in its own scope under catch: there the scene variable is
    # unknown, and the error was swallowed as an empty report.
    sta::redirect_string_begin
    set failed [catch {report_check_types -max_slew -violators -scenes $scene} message]
    set text [sta::redirect_string_end]
    if {$failed} {
      error "eco_vt.tcl: slew report at $scene failed: $message"
    }
    foreach line [split $text "\n"] {
      set line [string trim $line]
      if {$line eq "" || [regexp {^-+$} $line] || [regexp {^max slew} $line]
          || [regexp {^Pin\s+Limit\s+Slew\s+Slack} $line]} continue
      if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit slew slack]} {
        if {![dict exists $worst $pin] || [dict get $worst $pin] < $slew} {
          dict set worst $pin $slew
        }
        continue
      }
      error "eco_vt.tcl: unparsed slew report line '$line'"
    }
  }
  set found {}
  dict for {pin slew} $worst { lappend found [list $slew $pin] }
  return [lsort -real -decreasing -index 0 $found]
}

set slew_pins [vt_slew_pins]
unset_case_analysis [get_ports scan_en]
set tried {}
foreach item $slew_pins {
  lassign $item slew pin_name
  set net [get_nets -quiet -of_objects [get_pins $pin_name]]
  if {$net eq ""} continue
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} continue
  set driver [get_full_name [get_cells -of_objects [lindex $drivers 0]]]
  if {[dict exists $tried $driver]} continue
  dict set tried $driver 1
  if {[string match ICG* [vt_ref $driver]]} continue
  if {[string match fakeram* [vt_ref $driver]] || [string match fakeregfile* [vt_ref $driver]]} continue
  if {[sta::is_clock [lindex $drivers 0]]} {
    set kept [vt_try_clock_port $driver SL]
  } else {
    set kept [vt_try_data $driver SL]
  }
  if {$kept} {
    puts [format "eco_vt: slew %.1f ps at %s, driver %s to SL" $slew $pin_name $driver]
  }
}

# =============================================================================
# 4b. Hold at the fast corner
# =============================================================================
# The ECO stage's hold repairs estimate the nets that they change, and their
# result is read only once routed and extracted: in run M3 bank 3's write
# data read -11.5 ps at FF after the second route. For each endpoint under
# 1 ps of hold slack here (scan_en free), worst first, the data cells of its worst
# hold path go to R, the slowest threshold voltage, one at a time from the
# capture back to the launch, until the endpoint reaches the hold margin. A
# swap stands if the endpoint gains at least 0.2 ps, the worst setup slack
# through the cell stays at the setup target (or does not fall, where it was
# below), and the cell's loads stay within the ECO stage's slew target of
# 300 ps at SS, TT and FF (or do not get worse, where they were over it).
# Registers, clock gates, macros and the clock network keep their cells. No
# cell moves and no wire changes, as in the steps above.

puts "eco_vt: step 4b hold"
# The timer lists a path's pins from the endpoint back, so the cells come
# capture first.
proc vt_hold_paths {count} {
  set found {}
  foreach pe [find_timing_paths -path_delay min -scenes fast -group_path_count $count \
                -endpoint_path_count 1 -slack_max 1.0 -sort_by_slack] {
    set cells {}
    foreach pin [[$pe path] pins] {
      if {[sta::is_clock $pin] || [$pin is_top_level_port]} continue
      set inst [$pin instance]
      if {$inst eq "NULL"} continue
      set name [get_full_name $inst]
      if {[lsearch -exact $cells $name] < 0} { lappend cells $name }
    }
    lappend found [list [get_full_name [$pe pin]] $cells]
  }
  return $found
}

proc vt_end_hold {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports $name] }
  return [get_property $pin slack_min]
}

proc vt_cell_setup {inst_name} {
  set worst 1e30
  foreach pin [vt_output_pins $inst_name] {
    set s [get_property $pin slack_max]
    if {$s ne "" && $s < $worst} { set worst $s }
  }
  return $worst
}

proc vt_cell_load_slew {inst_name scenes} {
  set worst 0.0
  foreach pin [vt_output_pins $inst_name] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set worst [expr {max($worst, [eco_net_slew $net $scenes])}]
  }
  return $worst
}

set hold_scenes [list [sta::find_scenes slow] [sta::find_scenes typ] [sta::find_scenes fast]]
set hold_slew_target 300.0
unset_case_analysis [get_ports scan_en]
for {set pass 0} {$pass < 4} {incr pass} {
  set paths [vt_hold_paths 500]
  if {[llength $paths] == 0} break
  set gained 0
  foreach item $paths {
    lassign $item end_name cells
    foreach cell $cells {
      if {[dict exists $sequential $cell]} continue
      set from [vt_ref $cell]
      if {[string match fakeram* $from] || [string match fakeregfile* $from]} continue
      if {[vt_flavour $cell] in {"" R}} continue
      set to [vt_variant $cell R]
      if {$to eq ""} continue
      set slack [vt_end_hold $end_name]
      if {$slack >= $vt_hold_margin} break
      set setup_before [vt_cell_setup $cell]
      set slew_before [vt_cell_load_slew $cell $hold_scenes]
      replace_cell $cell $to
      set setup_after [vt_cell_setup $cell]
      set slew_after [vt_cell_load_slew $cell $hold_scenes]
      if {[vt_end_hold $end_name] < $slack + 0.2
          || ($setup_after < $vt_setup_target && $setup_after < $setup_before)
          || ($slew_after > $hold_slew_target && $slew_after > $slew_before)} {
        replace_cell $cell $from
        incr undone
      } else {
        incr swaps
        incr gained
      }
    }
  }
  puts [format "eco_vt: hold pass %d, %d failing endpoints, %d swaps kept" \
          $pass [llength $paths] $gained]
  if {$gained == 0} break
}

# =============================================================================
# 5. After, and the database
# =============================================================================

puts "eco_vt: step 5 after"
vt_report after $port_regs
puts "eco_vt: $swaps swaps kept, $undone undone"
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end
# The written constraints hold scan_en low again, as the loaded ones did.
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
# No route follows this round, so the M2 keep-outs along the macros' edges
# (global_route.tcl) are taken out.
puts "eco_vt: [eco_remove_macro_edge_keepouts [ord::get_db_block]] M2 keep-outs along the macros' edges taken out"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
