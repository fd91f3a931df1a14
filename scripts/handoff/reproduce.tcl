# HAND-OFF VIEWS
foreach library $::env(REPRODUCE_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(REPRODUCE_NETLIST)
link_design pdcch_decoder
read_spef $::env(REPRODUCE_SPEF)
read_sdc $::env(REPRODUCE_SDC)

# SLACK
# The library unit is ps
puts [format "SLACK setup %.3f hold %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
report_checks -path_delay max -fields {slew cap fanout} -digits 2
report_checks -path_delay min -fields {slew cap fanout} -digits 2
