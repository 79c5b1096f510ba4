# =============================================================================
# trace_chains.tcl : scan chains traced from scan_in to scan_out
# =============================================================================
# Buffers and inverters that repair put on a scan link are followed, and each
# inverter is counted, since it flips the chain once more.

set block [ord::get_db_block]

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Scan loads of a net
proc scan_loads {net} {
  set loads {}
  set pending [list $net 0]
  set visited {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net inverted]
    if {$net eq "NULL" || [dict exists $visited $net]} continue
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend loads [list flop $inst $inverted]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet] $inverted
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        lappend pending [[$inst findITerm Y] getNet] [expr {!$inverted}]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend loads [list port $bterm $inverted]
      }
    }
  }
  return $loads
}

set scan_flops [lsearch -all -inline -not -exact [lmap inst [$block getInsts] {
  expr {[$inst findITerm SI] eq "NULL" ? "" : $inst}
}] {}]
set chains [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set problems {}
set chained {}
set orders {}

# Chains
set report [open $::env(CHAIN_FILE) w]
puts [format "%-6s %7s %10s  %-40s %s" chain length inverters "first flop" "last flop"]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  set inversions 0
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend problems "chain $chain has [llength $loads] scan loads after [llength $order] flops"
      break
    }
    lassign [lindex $loads 0] kind object inverted
    incr inversions $inverted
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        lappend problems "chain $chain ends at [$object getName]"
      }
      break
    }
    if {[dict exists $chained $object]} {
      lappend problems "flop [plain_name $object] is reached again by chain $chain"
      break
    }
    dict set chained $object $chain
    lappend order $object
    set net [[$object findITerm QN] getNet]
  }
  if {[llength $order] == 0} {
    lappend problems "chain $chain is empty"
  }
  lappend orders $order
  puts $report "[llength $order] $inversions"
  puts [format "%-6d %7d %10d  %-40s %s" $chain [llength $order] $inversions \
    [expr {[llength $order] ? [plain_name [lindex $order 0]] : "-"}] \
    [expr {[llength $order] ? [plain_name [lindex $order end]] : "-"}]]
}
close $report

# Every scan flop on exactly one chain
set unchained [lsearch -all -inline -not -exact [lmap flop $scan_flops {
  expr {[dict exists $chained $flop] ? "" : [plain_name $flop]}
}] {}]
if {[llength $unchained] > 0} {
  lappend problems "[llength $unchained] scan flops on no chain, first [lindex $unchained 0]"
}
puts "Scan flops: [llength $scan_flops], chained [dict size $chained] in $chains chains"

if {[llength $problems] > 0} {
  foreach problem $problems {
    puts "Chain problem: $problem"
  }
  error "trace_chains: [llength $problems] problems"
}

# BREAK_CHAIN=<k> makes the bad input of the shift check. The middle flop of
# chain k takes its SI from two flops back, so the netlist copy has that chain
# one flop short, while the chain file keeps the lengths of the database.
if {[info exists ::env(BREAK_CHAIN)] && $::env(BREAK_CHAIN) ne ""} {
  set order [lindex $orders $::env(BREAK_CHAIN)]
  set middle [expr {[llength $order] / 2}]
  set flop [lindex $order $middle]
  set skipped [lindex $order [expr {$middle - 1}]]
  set source [[[lindex $order [expr {$middle - 2}]] findITerm QN] getNet]
  [$flop findITerm SI] disconnect
  [$flop findITerm SI] connect $source
  puts "BREAK_CHAIN: chain $::env(BREAK_CHAIN) skips [plain_name $skipped] at position [expr {$middle - 1}]"
}
