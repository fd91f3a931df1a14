# SCAN NETS
# Functional constraints hold scan_mode at 0, so the test gates' outputs are constant and the resizer
# leaves them unbuffered. They are repaired for slew, capacitance and fanout with test mode free.
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]

# Setup is repaired once before detailed placement, with ideal clocks, so the placed top can be judged
# on its own slack. Hold waits for the built tree.
repair_timing_helper -setup
