# =============================================================================
# gate_netlist.tcl : simulation netlist written from a layout database
# =============================================================================

read_db $::env(GATE_DB)

foreach edit $::env(GATE_EDITS) {
  source $edit
}

# Taps, fillers and decaps have no signal pin and no simulation model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set types [lmap mterm [$master getMTerms] {$mterm getSigType}]
    if {[llength [lsearch -all -not -regexp $types {POWER|GROUND}]] == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(GATE_NETLIST)
puts "Netlist: [llength [[ord::get_db_block] getInsts]] instances, written to $::env(GATE_NETLIST)"
