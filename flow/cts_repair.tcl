# Timing repair after the clock tree, with the SDC read again on the built tree:
# clocks propagated, port budgets from the registers' mean arrival at each corner.
# Setup is repaired at the slow corner and hold at both, with a margin for the
# routed parasitics and for sign-off's flat extraction.

source flow/clocked.tcl
load_clocked_stage 5_tree.odb
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# 80% of the slew and capacitance limits, for the routed wire (see global_route.tcl)
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 25
detailed_placement
estimate_parasitics -placement

# Legalizing moves cells after repair, so both are repaired once more
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 25
detailed_placement
check_placement

global_connect
estimate_parasitics -placement
report_clock_skew
report_stage cts
save_stage 5_cts.odb
