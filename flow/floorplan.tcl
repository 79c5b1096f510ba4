# =============================================================================
# floorplan.tcl : core outline from the synthesised area
# =============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# =============================================================================
# Synthesised area
# =============================================================================

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# =============================================================================
# Core and die
# =============================================================================
# Height is rounded to pairs of rows, so the M1 rails start and end on VSS,
# and width follows from the area, rounded to the placement site.

set utilization [expr {$::env(CORE_TARGET_UTILIZATION) / 100.0}]
set aspect      $::env(CORE_TARGET_ASPECT)
set margin      $::env(CORE_MARGIN_UM)
set row_pair    0.54
set site_width  0.054

set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {$row_pair * round(sqrt($core_area / $aspect) / $row_pair)}]
set core_width  [expr {$site_width * round($core_area / $core_height / $site_width)}]

set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                        [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.2f%%" \
        $cell_area $macro_area $core_width $core_height \
        [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
