# LIBRARIES AND LAYOUT
# One corner a session: each port budget's reference register is then the one that sign-off chose at
# that corner
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# WORKING CONSTRAINTS
set ::SIGNOFF_SDC_MODE $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# The ASAP7 libraries count in ps and fF, so the resolved file does too
set_cmd_units -time ps -capacitance fF
write_sdc -no_timestamp -digits 3 $::env(HANDOFF_OUTPUT)
