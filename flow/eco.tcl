# =============================================================================
# eco.tcl : timing ECO on the routed database, repair and first route
# =============================================================================
# Run by backend.mk through ORFS's run target, after eco_extract.tcl: it reads
# the filled, routed database (5_3_fillcell.odb) and its extraction
# (5_3_fillcell.spef), and writes 5_4_eco.odb, 5_4_eco.sdc and the router's
# report eco_route_1.rpt, which eco_mend.tcl reads. One round:
#   1. time both corners on the routed wires' extraction;
#   2. on that extraction, give the driver of each net whose loads' slew
#      exceeds the target a stronger cell of the same function, since
#      repair_design judges a net's slew on its own estimate of the wire and
#      passed over the routed nets that sign-off finds over the limit;
#   3. if setup, hold or slew misses, take the fillers out and keep the
#      extracted parasitics, with changed nets estimated by placement, and
#      buffer each net whose loads are still over the target;
#   4. repair slew and load with scan_en free, setup in function, then hold
#      with scan_en free, as after the tree, so that the chains' shift paths
#      keep their margin, with more margin at the macros' inputs and the
#      changed nets estimated on the least resistive signal layer;
#   5. legalise the new and resized cells, with every other cell locked
#      (threshold-voltage swaps keep their place: eco_lib.tcl);
#   6. drop the wires of each net whose pins changed or moved, take the
#      tree's non-default rules off, route every net globally, keep the
#      guides only of the nets without wires, and route those in detail,
#      bounded in passes.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source $::env(PRE_FINAL_REPORT_TCL)
source [file join [file dirname [info script]] eco_lib.tcl]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_3_fillcell.spef
if {![file exists $spef]} {
  error "eco.tcl: $spef is missing; eco_extract.tcl writes it"
}
set report $::env(REPORTS_DIR)/eco_route_1.rpt
file delete -force $report

# Hold margin of the round. The round times on the routed wires'
# extraction, whose hold figure equalled sign-off's on run E5's routed
# database (-0.9 ps in both), so it needs less than the 15 ps that the
# repair at global route keeps against the global-route estimate. At 15 ps,
# with scan_en free, run E8's round found 440 endpoints to mend and inserted
# 237 hold buffers where sign-off had two endpoints failing.
set eco_hold_margin 5

# Passes of the round's detailed route (counted from 0). Run E5's full route
# reached zero at its ninth pass. A route that has not reached zero by then
# is left to eco_mend.tcl, which routes again the nets at each marker.
set eco_route_passes 8

# A pin that the router finds without an access point stops it (DRT-1231),
# as on run E10's database in the third pass of the first attempt, which also
# routed again the nets beside each new cell. The nets on the cells around
# such a pin are then routed again too, at most four times. Run J1 stopped
# after two retries, each of whose routes named pins that were new.
set eco_access_retries 4
set eco_access_gap 1.0

# =============================================================================
# 1. Timing on the routed wires
# =============================================================================

eco_time before $spef
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end

# A round that has nothing to mend writes the routed database unchanged,
# with an empty report.
if {[sta::worst_slack -corner slow -max] >= 0 && [sta::worst_slack -corner fast -min] >= 0
    && [sta::max_slew_violation_count] == 0} {
  puts "eco.tcl: setup, hold and slew met, no repair"
  close [open $report w]
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
  return
}

# =============================================================================
# 2. to 5. Drive strength, repair and legalisation
# =============================================================================

set before [eco_net_signatures $block]
# By name, with the footprint, since repair removes buffers and their
# handles die with them.
set placed [dict create]
set firm [dict create]
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {$status ne "PLACED" && $status ne "FIRM"} continue
  if {[[$inst getMaster] isBlock]} continue
  set master [[$inst getMaster] getName]
  dict set placed [$inst getName] [list [eco_footprint $master] $master]
  if {$status eq "FIRM"} { dict set firm [$inst getName] 1 }
}


# -----------------------------------------------------------------------------
# 2. Drive strength for slew, timed on the routed extraction
# -----------------------------------------------------------------------------
# On run F2's routed database, repair_design in this round reported 94 slew
# violations where the timer on the extraction counted 272 pins, and left an
# OR4x1 on a 28.65 fF routed return line untouched: it judges each net on
# its own Steiner estimate of the wire. The threshold-voltage round after
# the mend then left 19 pins over 0.32 ns at SS (run E13), all on nets whose
# drivers were already SL. Here each combinational driver of a net with a
# load over the target gets the weakest stronger cell of its function and
# threshold voltage that brings the net's loads to the target, or else the
# one that lowers them most, while this session still reads only the
# extraction, so each trial is timed on the routed wires. The target keeps
# 20 ps below the 320 ps limit, since the resized cells' nets are routed
# again below. A trial is undone if it raises the slew on a net that drives
# the cell above the target (or above its slew before, where that was
# higher). Registers, clock cells and macros keep their cells: a register
# that moves takes its clock net's wires with it. Slew is read with scan_en
# free, so that the shift mode's nets count too, and at the slow and the
# fast corner alike, since sign-off judges both: run F3, whose step judged
# the slow corner only, ended with 13 pins over the limit at SS, 48 at TT and
# 93 at FF, the worst (0.379 ns at FF) on the net of a BUFx10 that the step
# had made a BUFx24. On such wires a stronger cell gains little (that one
# went from 362.8 to 355.0 ps over both corners), so they need buffering.
# On run F2's routed database this step gave 73 of 86 such drivers a
# stronger cell (OR4x1 to OR4x2, BUFx5 and BUFx6f up to BUFx24, INVx5 to
# INVx13, AO21x1 to AO21x2 among them) and took the pins over the 320 ps
# limit from 272 to 140, with setup at -92.5 ps against -93.9 ps before. The
# 13 left were cells at their largest drive (OA211x2 most often); the
# other pins over the limit lie on nets that the step leaves out, such as
# registers' outputs, which the threshold-voltage round takes.

set eco_slew_target 300.0

# A resized driver's net is routed again in step 6, and the routed wire can
# read much slower than the wire that the trial was timed on (the design
# review, finding W8). Selecting drivers below the target and sizing them
# for a lower target resizes more drivers, and so routes more nets again,
# and left more pins over the limit; so drivers of loads over the target are
# sized for the target, and buffering takes the same threshold. The input
# nets of a resized cell are held to the target.
set eco_slew_select 300.0
set eco_slew_resize 300.0
set slew_scenes [list [sta::find_scenes slow] [sta::find_scenes fast]]

# Cells of the same function and threshold voltage with a stronger drive,
# weakest first, leaving out the flow's dont-use cells; the name carries the
# drive (BUFx12f: BUF, 12).
proc eco_drive {master} {
  if {![regexp {^([A-Z0-9]+?)x([0-9p]+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> base drive f flavour]} {
    return {}
  }
  set value [string map {p .} $drive]
  if {[string index $value 0] eq "."} { set value "0$value" }
  return [list $base $value $flavour]
}

proc eco_stronger {master} {
  set d [eco_drive $master]
  if {$d eq ""} { return {} }
  lassign $d base value flavour
  set found {}
  set names {}
  foreach lib_cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$flavour] {
    lappend names [get_name $lib_cell]
  }
  foreach name [lsort -unique $names] {
    set e [eco_drive $name]
    if {$e eq "" || [lindex $e 0] ne $base || [lindex $e 1] <= $value} continue
    set banned 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} { set banned 1 }
    }
    if {$banned} continue
    lappend found [list [lindex $e 1] $name]
  }
  set names {}
  foreach item [lsort -real -index 0 [lsort -index 1 $found]] { lappend names [lindex $item 1] }
  return $names
}

proc eco_try_stronger {inst_name scenes target in_target} {
  set cell [get_cells $inst_name]
  set from [get_property $cell ref_name]
  set out_nets [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  set in_nets [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  set before 0.0
  foreach net $out_nets { set before [expr {max($before, [eco_net_slew $net $scenes])}] }
  set in_limit {}
  foreach net $in_nets {
    lappend in_limit [list $net [expr {max($in_target, [eco_net_slew $net $scenes])}]]
  }
  set best ""
  set best_slew $before
  foreach to [eco_stronger $from] {
    replace_cell $inst_name $to
    set after 0.0
    foreach net $out_nets { set after [expr {max($after, [eco_net_slew $net $scenes])}] }
    set ok 1
    foreach item $in_limit {
      lassign $item net limit
      if {[eco_net_slew $net $scenes] > $limit + 0.5} { set ok 0 }
    }
    if {$ok && $after < $best_slew - 1.0} {
      set best $to
      set best_slew $after
    }
    if {$ok && $after <= $target} break
  }
  if {$best eq ""} {
    replace_cell $inst_name $from
    return {}
  }
  replace_cell $inst_name $best
  return [list $from $best $before $best_slew]
}

set registers [dict create]
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
unset_case_analysis [get_ports scan_en]
set slow_drivers {}
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  set slew [eco_pin_slew $pin $slew_scenes]
  if {$slew <= $eco_slew_select} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} continue
  set driver [lindex $drivers 0]
  if {[sta::is_clock $driver]} continue
  set cell [get_cells -of_objects $driver]
  set name [get_full_name $cell]
  if {[dict exists $registers $name]} continue
  if {[string match fake* [get_property $cell ref_name]]} continue
  if {![dict exists $slow_drivers $name] || [dict get $slow_drivers $name] < $slew} {
    dict set slow_drivers $name $slew
  }
}
set order {}
dict for {name slew} $slow_drivers { lappend order [list $slew $name] }
set stronger 0
set kept_slow 0
foreach item [lsort -real -decreasing -index 0 $order] {
  lassign $item slew name
  set result [eco_try_stronger $name $slew_scenes $eco_slew_resize $eco_slew_target]
  if {$result eq ""} {
    puts [format "eco.tcl: slew %.1f ps below %s (%s), no stronger cell helps" $slew $name [get_property [get_cells $name] ref_name]]
    incr kept_slow
    continue
  }
  lassign $result old_master new_master slew_before slew_after
  puts [format "eco.tcl: slew %.1f ps below %s, %s to %s, %.1f ps" $slew_before $name $old_master $new_master $slew_after]
  incr stronger
}
set_case_analysis 0 [get_ports scan_en]
puts "eco.tcl: [dict size $slow_drivers] drivers of loads over $eco_slew_select ps at SS or FF, sized for $eco_slew_resize ps: $stronger given a stronger cell, $kept_slow left"
eco_time "after drive strength" $spef

# -----------------------------------------------------------------------------
# 3. and 4. Repair
# -----------------------------------------------------------------------------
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

# -----------------------------------------------------------------------------
# 3b. Buffering of long routed nets
# -----------------------------------------------------------------------------
# A net whose loads stay over eco_slew_select (the target) after step 2
# gets a buffer that
# drives the loads over the target, placed between the driver and those
# loads' centroid. Run F3's sign-off left 13 pins over the 320 ps limit at
# SS, 48 at TT and 93 at FF, on routed wires of 56 to 140 um whose drivers
# were already at their strongest useful cell, where a stronger cell gained
# a few ps (362.8 to 355.0 ps for the BUFx24 at place10310). The buffer is a
# BUFx6f or a BUFx12f at a half, 0.7 or 0.3 of the way, whichever gives the
# lowest slew over both nets at SS and FF; the two nets are timed on the
# placement estimate (the driver's routed wires are dropped and routed again
# in step 6), so the step's figure is an estimate and sign-off's extraction
# is the judge. A buffer that does not lower the worst slew by 1 ps is taken
# out again. Nets with a port, clock nets and nets with more than one driver
# are left as they are. On run F3's routed database (scratch session of this
# step on 5_3_fillcell) it buffered 77 nets, took the pins over 320 ps on the
# estimate from 127 to 0 at SS and from 102 to 0 at FF, and moved setup at SS
# from -65.8 to -61.3 ps (TNS -3,848.7 to -2,540.3 ps); hold at FF went to
# -9.8 ps, which the hold repair below takes. The step is
# eco_buffer_long_nets in eco_lib.tcl, which eco_mend.tcl runs again after
# its route.
set buffering [eco_buffer_long_nets $block $slew_scenes $eco_slew_select eco_slew]
puts "eco.tcl: [lindex $buffering 0] nets with loads over $eco_slew_select ps at SS or FF, [lindex $buffering 1] buffered, [lindex $buffering 2] left"
puts [format "eco after buffering: setup slow WNS %.1f ps TNS %.1f ps, hold fast WNS %.1f ps (changed nets on the placement estimate)" \
        [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
        [sta::worst_slack -corner fast -min]]

# Slew and load first, with scan_en free so that its buffer tree counts too.
unset_case_analysis [get_ports scan_en]
repair_design -verbose
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose

# Hold, with scan_en free and 10 ps more margin at the macros' inputs, on
# the lowest-resistance wire estimate for the nets that the repair changes
# (eco_repair_hold in eco_lib.tcl). In run M1 the write data of bank 3,
# repaired to the 5 ps margin, read -4.1 ps once routed.
set macro_hold_extra 10
eco_repair_hold $block $eco_hold_margin $macro_hold_extra

# 5. Cells whose footprint the repair left alone stay where they are; new and
# resized cells are legalised around them. Port registers stand FIRM at their
# pins, where the legaliser never moves them, so one that the repair widened
# is legalised as PLACED and made FIRM again (on run E10's database an
# upsized port flop overlapped the buffer beside it).
set held {}
set resized_firm {}
set vt_swaps 0
dict for {name cell} $placed {
  lassign $cell footprint master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set now [[$inst getMaster] getName]
  if {[eco_footprint $now] eq $footprint} {
    if {$now ne $master} { incr vt_swaps }
    if {[dict exists $firm $name]} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  } elseif {[dict exists $firm $name]} {
    $inst setPlacementStatus PLACED
    lappend resized_firm $inst
  }
}
set locked [llength $held]
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $resized_firm {
  $inst setPlacementStatus FIRM
}
puts "eco.tcl: [llength $resized_firm] resized port registers legalised"
check_placement -verbose

# =============================================================================
# 6. Routing of the changed nets
# =============================================================================

set after [eco_net_signatures $block]
set changed_nets {}
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  lappend changed_nets $name
}

set destroyed [eco_destroy_wires $block $changed_nets]
puts "eco.tcl: $locked cells held in place ($vt_swaps of them swapped in threshold voltage)"
puts "eco.tcl: [llength $changed_nets] changed nets to route again ($destroyed wires removed)"

set ndr_nets [eco_clear_ndr $block]
puts "eco.tcl: non-default rules taken off [llength $ndr_nets] nets"

set markers [eco_route_retry $block $report $eco_route_passes $eco_access_retries $eco_access_gap]

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
