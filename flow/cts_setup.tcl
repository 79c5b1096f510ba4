# =============================================================================
# cts_setup.tcl : clock wire model and SRAM clock pins
# =============================================================================

# The platform estimates clock wires at 51 ohm/um. The trunks run on M5 and
# M6, and M5 has 19.
source [file join [file dirname [info script]] wire_rc.tcl]
set_wire_rc -clock -layer M5

# =============================================================================
# SRAM clock pins
# =============================================================================
# The tree builder gives the macros a tree of their own, clocked well ahead of
# the registers, which costs hold buffers at every SRAM input. Their clock pins
# are taken off the clock net here and hung on the register tree in cts.tcl.

set block [ord::get_db_block]

set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets [[$block findBTerm [get_full_name $source]] getNet]
  }
}

set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [lsearch -exact $clock_nets $net] < 0} continue
    lappend ::macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "Clock tree setup: [llength $::macro_clock_pins] macro clock pins held off the tree"
