# =============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# =============================================================================
# Runs after the first global placement, before the pins are placed, so the
# pin placer and the second placement both see the chains. Each chain takes
# one vertical stripe of flops, runs down its west half and back up its east
# half, and so starts and ends near the north edge. The chains invert, since
# SDFH has only QN.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set band [expr {round(5.4 * $dbu)}]

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $x $y $inst]
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]

# Serpentine order over bands of 5.4 um, top down or bottom up
proc serpentine {flops band downward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 [expr {$downward ? "-decreasing" : "-increasing"}] $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set stripe [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
  set half [expr {[llength $stripe] / 2}]
  set order [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band 1] \
                    [serpentine [lrange $stripe $half end] $band 0]]

  # Chain links
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan_out low: the tie cell goes once the port has left its net.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }

  puts "Scan chain $chain: [llength $order] flops"
}
