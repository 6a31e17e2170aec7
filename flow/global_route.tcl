# Global routing on M2 to M7 (clocks on M4 to M7), then repair on the global
# routes' parasitics with incremental rerouting of the nets that changed

source flow/clocked.tcl
load_clocked_stage 5_cts.odb

# M2 and M3 carry the cells' pin access and most of the wire, and detailed routing
# spends its time on their end-of-line and spacing markers. Global routing sees less
# of them, so that long nets climb to M4 to M7. The placer keeps the flat figure.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.15

global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $reports_dir/congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 25
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/congestion_repair.rpt
check_placement

global_connect
estimate_parasitics -global_routing
report_stage grt
save_stage 6_grt.odb
