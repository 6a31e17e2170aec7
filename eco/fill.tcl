# Fill of the sites that the patch left free, then extraction for the timing round

source flow/clocked.tcl
load_clocked_stage 7_route.odb

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

report_stage eco_fill
save_stage 7_fill.odb

# Extraction drops the router's patches from the session's database, so it runs
# only after the database is saved
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/7_fill.spef
