# =============================================================================
# bank_delay.tcl : one window bank made a cycle late
# =============================================================================
# Bad input for the latency check. Every read data bit of bank DELAY_BANK
# passes an extra flop on its way to the return crossbar.

set block [ord::get_db_block]
set bank $::env(DELAY_BANK)
set master [[ord::get_db] findMaster DFFHQx4_ASAP7_75t_R]

set macro NULL
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq "u_window.g_bank\[$bank\].u_bank.u_macro"} {
    set macro $inst
  }
}
if {$macro eq "NULL"} {
  error "bank_delay: no macro for bank $bank"
}
set clock [[$macro findITerm clk] getNet]

set delayed 0
foreach iterm [$macro getITerms] {
  set data [$iterm getNet]
  if {![string match {rd_out*} [[$iterm getMTerm] getName]] || $data eq "NULL"} continue
  set early [odb::dbNet_create $block "bank_delay_data_$delayed"]
  $iterm disconnect
  $iterm connect $early
  set flop [odb::dbInst_create $block $master "bank_delay_flop_$delayed"]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D] connect $early
  [$flop findITerm Q] connect $data
  incr delayed
}
puts "DELAY_BANK: $delayed read data bits of bank $bank pass an extra flop"
