# =============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# =============================================================================
# Usage: openroad -exit scripts/check_floorplan.tcl, with PLACED_DB set to a
# database from global placement onwards, SYNTH_DB to the synthesised
# database and FLOW_CONFIG to flow/config.mk.

set failures {}

proc fail {message} {
  upvar #0 failures failures
  lappend failures $message
  puts "FAIL: $message"
}

# Value of one exported setting in the flow configuration
proc setting {name} {
  set file [open $::env(FLOW_CONFIG)]
  set text [read $file]
  close $file
  if {![regexp -line "^export\\s+$name\\s*:?=\\s*(.*?)\\s*$" $text -> value]} {
    error "check_floorplan: $name is not set in $::env(FLOW_CONFIG)"
  }
  return $value
}

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# =============================================================================
# Utilization
# =============================================================================
# Synthesised cell area plus macro area over the core area, with every cell
# counted by its LEF size, as the floorplan sized the core.

set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(SYNTH_DB)
set synth_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {100.0 * $synth_area / $core_area}]
set target [setting CORE_TARGET_UTILIZATION]
puts [format "Utilization %.2f%% (target %s%%, core %.2f x %.2f um)" $utilization $target \
        [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
if {abs($utilization - $target) > 1.0} {
  fail [format "utilization %.2f%% is more than a point from %s%%" $utilization $target]
}

# =============================================================================
# Macros
# =============================================================================
# Banks stand in one row on the south core edge, ordered by index, and the
# row-table macros in one row north of them, in the order of the flow
# settings. Both form facing pairs from the west: first R180, second MX.

proc macros_by_index {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    regexp {\[(\d+)} [$inst getName] -> index
    lappend found [list $index $inst]
  }
  return [lsort -integer -index 0 $found]
}

set touch [expr {round(0.1 * $dbu)}]
set banks [macros_by_index fakeram_256x128]
set by_index [macros_by_index fakeregfile_128x64]
set tables [lmap index [setting ROW_TABLE_ORDER] {lindex $by_index $index}]
if {[llength $banks] != 8 || [llength $by_index] != 12 || [lsort -integer [setting ROW_TABLE_ORDER]] ne [lsort -integer [lmap entry $by_index {lindex $entry 0}]]} {
  fail "expected 8 banks and 12 row-table macros in ROW_TABLE_ORDER, found [llength $banks] and [llength $by_index]"
}

set bank_top [$core yMin]
foreach set [list $banks $tables] {
  set west [$core xMin]
  set position 0
  foreach entry $set {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    set planned [expr {$position % 2 ? "MX" : "R180"}]
    if {[$inst getOrient] ne $planned} {
      fail "[$inst getName] is [$inst getOrient], planned $planned"
    }
    if {[$box xMin] < $west} {
      fail "[$inst getName] is out of the planned order west to east"
    }
    set west [$box xMax]
    incr position
  }
}
foreach entry $banks {
  set box [[lindex $entry 1] getBBox]
  if {abs([$box yMin] - [$core yMin]) > $touch} {
    fail "[[lindex $entry 1] getName] is not flush with the south core edge"
  }
  set bank_top [expr {max($bank_top, [$box yMax])}]
}
foreach entry $tables {
  if {[[[lindex $entry 1] getBBox] yMin] < $bank_top} {
    fail "[[lindex $entry 1] getName] is not north of the bank row"
  }
}

# =============================================================================
# Keep-outs
# =============================================================================
# The keep-out is a band of the flow's macro row halo around every macro, in
# which no row may lie, so no standard cell can be legalised there.

set keepout_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
set keepout_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
if {$keepout_x <= 0 || $keepout_y <= 0} {
  fail "macro keep-out is [setting MACRO_ROWS_HALO_X] x [setting MACRO_ROWS_HALO_Y] um"
}

set keepouts {}
foreach entry [concat $banks $tables] {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $keepout_x}] [expr {[$box yMin] - $keepout_y}] \
                      [expr {[$box xMax] + $keepout_x}] [expr {[$box yMax] + $keepout_y}]]
}

proc in_keepout {box keepouts} {
  foreach keepout $keepouts {
    lassign $keepout name x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      return $name
    }
  }
  return ""
}

foreach row [$block getRows] {
  set macro [in_keepout [$row getBBox] $keepouts]
  if {$macro ne ""} {
    fail "row [$row getName] reaches into the keep-out of $macro"
  }
}

# =============================================================================
# Pins and layers
# =============================================================================

set max_layer [setting MAX_ROUTING_LAYER]
if {$max_layer ne "M7"} {
  fail "MAX_ROUTING_LAYER is $max_layer, not M7"
}
set max_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]

set edges {
  west  {in_*}
  east  {seq_* lit_*}
  north {cfg_* clk rst_n scan_*}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set edge ""
  dict for {side patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set edge $side
      }
    }
  }
  if {$edge eq ""} {
    fail "pin $name has no planned edge"
    continue
  }
  set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
  if {![llength $boxes]} {
    fail "pin $name is not placed"
    continue
  }
  foreach box $boxes {
    set on_edge [switch $edge {
      west  {expr {[$box xMin] == [$die xMin]}}
      east  {expr {[$box xMax] == [$die xMax]}}
      north {expr {[$box yMax] == [$die yMax]}}
    }]
    if {!$on_edge} {
      fail "pin $name is not on the $edge edge"
    }
    if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
      fail "pin $name is on [[$box getTechLayer] getName], above $max_layer"
    }
  }
}

# =============================================================================
# Scan chains
# =============================================================================
# Each chain is traced from scan_in[i] through SI and QN, and through any
# buffer or inverter that repair put on a link, to scan_out[i]. Every scan
# flop must be on exactly one chain.

proc next_links {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $flops $ports]
}

set chains [setting SCAN_CHAINS]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set on_chain {}
set complete 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing"
    continue
  }
  set net [$port getNet]
  set length 0
  while 1 {
    lassign [next_links $net] flops ports
    set targets [concat $flops [lsearch -all -inline $ports scan_out*]]
    if {[llength $targets] != 1} {
      fail "chain $chain has [llength $targets] successors after $length flops"
      break
    }
    if {[llength $ports] && [lsearch $ports scan_out*] >= 0 && ![llength $flops]} {
      if {[lindex $targets 0] ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on [lindex $targets 0]"
      } else {
        incr complete
      }
      break
    }
    set flop [lindex $flops 0]
    if {[dict exists $on_chain $flop]} {
      fail "chain $chain meets [$flop getName] a second time"
      break
    }
    dict set on_chain $flop $chain
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  puts "Scan chain $chain: $length flops"
}
if {$complete != $chains} {
  fail "$complete of $chains scan chains run from scan_in to scan_out"
}
if {[dict size $on_chain] != $scan_flops} {
  fail "[dict size $on_chain] of $scan_flops scan flops are on a chain"
}

# =============================================================================
# Verdict
# =============================================================================

if {[llength $failures]} {
  error "check_floorplan: [llength $failures] failures"
}
puts "check_floorplan: floorplan and scan targets met"
