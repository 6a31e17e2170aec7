# Global routing on M2 to M7 (clocks on M4 to M7), then repair on the global
# routes' parasitics with incremental rerouting of the nets that changed

source flow/clocked.tcl
load_clocked_stage 5_cts.odb

# Global routing sees the flat adjustment of the parasitic set-up (0.25 on M2 to M7).
# Route-3's lower capacity on M2 and M3 lengthened the wire by 17% and crowded M4
# (runs/route-3.rst), so it is not used.

global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $reports_dir/congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
# Routed wire comes out longer than the global routes in the crowded capture region,
# and sign-off reads slew on the extracted wire: repair to 80% of the limits
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 25
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/congestion_repair.rpt
check_placement

global_connect
estimate_parasitics -global_routing
report_stage grt
save_stage 6_grt.odb
