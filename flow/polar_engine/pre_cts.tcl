# REGISTER FILE CLOCK GATES
# Each register-file clock pin has its own clock gate. The gates leave the clock net while the tree is
# built, so that the tree balances the flops and the register groups' gates alone. The post-tree script
# taps them from the built tree ahead of the flops.
set ::macro_clock_gates {}
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  foreach load [$gated_net getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      lappend ::macro_clock_gates [$inst getName]
      break
    }
  }
}
foreach name $::macro_clock_gates {
  [[$block findInst $name] findITerm CLK] disconnect
}
if {[llength $::macro_clock_gates] != 10} {
  utl::error FLW 960 "expected the 10 clock gates of 5 register files, found [llength $::macro_clock_gates]"
}
utl::info FLW 960 "[llength $::macro_clock_gates] register file clock gates taken off the tree"
