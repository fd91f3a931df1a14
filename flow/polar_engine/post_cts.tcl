source [file join $::env(PROJECT_ROOT) flow lib macro_clock.tcl]

set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/polar_engine.sdc

# CLOCK GATES
# The tree builder balances each register group's gate and branch against the free flops, coarsely
# (run E10: gated flops 270 to 320 ps against 299 to 323 ps at SS). Early branches get buffer stages up
# to the free flops' mean. Each register-file clock pin is clocked 40 ps ahead of that mean through its
# gate and buffer, which covers most of the hold that the typical-only view asks at its inputs.
source [file join $::env(PROJECT_ROOT) flow lib htree.tcl]
set block [ord::get_db_block]
set group_gates {}
set gated [dict create]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni $::macro_clock_gates} {
    lappend group_gates $inst
  }
}
foreach gate $group_gates {
  foreach load [clock_gate_loads $gate] {
    dict set gated $load 1
  }
}
macro_clock_place $::macro_clock_gates
estimate_parasitics -placement
set free_mean [clock_free_flop_mean [clock_pin_arrivals] $gated]
set entries {}
foreach name $::macro_clock_gates {
  lappend entries [list [$block findInst $name] [expr {$free_mean - 40.0}]]
}
clock_gate_tap $entries 80.0

# The register-file taps load the tree, so the free flops' mean is taken again before the balance
set free_mean [clock_free_flop_mean [clock_pin_arrivals] $gated]
utl::info FLW 966 [format "%d register-group gates, free flops' mean arrival %.1f ps" [llength $group_gates] $free_mean]
clock_gate_balance $free_mean 10.0
clock_tree_prune
estimate_parasitics -placement
macro_clock_report

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
