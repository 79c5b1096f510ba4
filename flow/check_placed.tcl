# =============================================================================
# check_placed.tcl : constraints, macros and supplies after global placement
# =============================================================================
# Usage: openroad -exit flow/check_placed.tcl, with PLACED_DB set to the
# database and SDC_FILE to the constraints of one mode. Each mode needs its own
# session, since read_sdc adds to the constraints already read. Every failure
# is listed and the session ends with an error.

set failures {}

proc fail {message} {
  upvar #0 failures failures
  lappend failures $message
  puts "FAIL: $message"
}

# =============================================================================
# Libraries and database
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${process}_nldm_*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}
read_db $::env(PLACED_DB)
source $platform/setRC.tcl

set block [ord::get_db_block]

# =============================================================================
# Constraints
# =============================================================================
# A warning while reading, such as a name that matches nothing, fails like an
# error, and so does any endpoint that check_setup finds unconstrained or
# unclocked.

set sdc $::env(SDC_FILE)
if {[catch {tee -variable sdc_log -quiet [list read_sdc $sdc]} message]} {
  fail "$sdc: $message"
  set sdc_log ""
}
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    fail "$sdc: $line"
  }
}

tee -variable setup_log -quiet {check_setup -verbose}
foreach line [split [string trim $setup_log] "\n"] {
  if {$line ne ""} {
    fail "$sdc check_setup: $line"
  }
}

# =============================================================================
# Macros
# =============================================================================
# Every macro is fixed, inside the core, on the manufacturing grid and clear
# of the other macros.

set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 20} {
  fail "expected 20 macros, found [llength $macros]"
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
        [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
}

# =============================================================================
# Supplies
# =============================================================================
# Every supply pin of every instance is on its net, and each net is one
# connected grid that reaches its pins.

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}

foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply -floorplanning} message]} {
    fail "$supply grid: $message"
  }
}

# =============================================================================
# Verdict
# =============================================================================

if {[llength $failures]} {
  error "check_placed: [llength $failures] failures"
}
puts "check_placed: constraints of $sdc, macros and supplies pass"
