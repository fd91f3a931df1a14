# REGISTER FILE CLOCK PINS
# The register files leave the clock net while the tree is built, so that the tree balances the flops
# alone. The post-tree script taps them from the built tree ahead of the flops.
set ::macro_clock_pins {}
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ::macro_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name
  [[$block findInst $inst_name] findITerm $pin_name] disconnect
}
utl::info FLW 960 "[llength $::macro_clock_pins] register file clock pins taken off the tree"
