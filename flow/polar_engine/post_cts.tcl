source [file join $::env(PROJECT_ROOT) flow lib macro_clock.tcl]

set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/polar_engine.sdc
estimate_parasitics -placement

# REGISTER FILE CLOCK PINS
# Each register file is clocked about 40 ps ahead of the flops, which covers most of the hold that its
# typical-only view asks at its inputs.
macro_clock_tap $::macro_clock_pins 40.0
estimate_parasitics -placement
macro_clock_report

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
