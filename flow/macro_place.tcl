# =============================================================================
# macro_place.tcl : window banks and row-table macros in facing pairs
# =============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

# Macros of one master, ordered by the first index in their instance name
proc macros_by_index {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    regexp {\[(\d+)} [$inst getName] -> index
    lappend found [list $index $inst]
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Facing pairs from the west. The LEF pins are all on the west edge, so the
# even macro is turned R180 and the odd one mirrored MX: both pin edges then
# face the channel, with the data outputs at its north end.
proc place_pairs {macros x y channel} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set index 0
  foreach inst $macros {
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set orientation [expr {$index % 2 ? "MX" : "R180"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width + ($orientation eq "R180" ? $channel : 0)}]
    incr index
  }
  return $x
}

# =============================================================================
# Window banks
# =============================================================================
# One row along the south edge, flush with the core edge, centred west to east.

set banks [macros_by_index fakeram_256x128]
set bank_width  [expr {double([[[lindex $banks 0] getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[[lindex $banks 0] getMaster] getHeight]) / $dbu}]
set bank_channel 16.0
set bank_row_width [expr {[llength $banks] * $bank_width + [llength $banks] / 2 * $bank_channel}]

set bank_x [expr {0.054 * round(($core_llx + ($core_urx - $core_llx - $bank_row_width) / 2) / 0.054)}]
place_pairs $banks $bank_x $core_lly $bank_channel

# =============================================================================
# Row-table macros
# =============================================================================
# One row north of the return strip, from the west end of the bank row, in
# the order of the flow settings. The
# strip keeps at least 16 um, and the band to the north edge 24 um where the
# core is tall enough.

set by_index [macros_by_index fakeregfile_128x64]
set tables [lmap index $::env(ROW_TABLE_ORDER) {lindex $by_index $index}]
set table_height [expr {double([[[lindex $tables 0] getMaster] getHeight]) / $dbu}]
set table_channel 12.0
set return_strip 16.0
set north_band 24.0

set table_y [expr {max($core_lly + $bank_height + $return_strip, $core_ury - $north_band - $table_height)}]
set table_y [expr {0.27 * round($table_y / 0.27)}]
place_pairs $tables $bank_x $table_y $table_channel
