# =============================================================================
# check_slvt.tcl : SLVT share of the standard cells
# =============================================================================
# Usage: PLACED_DB=FILE.odb [SLVT_LIMIT_PCT=32] openroad -exit scripts/check_slvt.tcl
# Counts every standard cell but taps, fillers and decaps; macros are left out.
# The session ends with an error when the share is over the limit or when no
# cell was counted.

set limit [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 32.0}]
read_db $::env(PLACED_DB)

set counted 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr counted
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}

if {$counted == 0} {
  puts "check_slvt: no standard cell found in $::env(PLACED_DB)"
  exit 1
}
set share [expr {100.0 * $slvt / $counted}]
puts [format "SLVT share %.2f%% (%d of %d cells), limit %.1f%%" $share $slvt $counted $limit]
if {$share > $limit} {
  puts "check_slvt: over the limit"
  exit 1
}
