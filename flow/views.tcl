# Hand-off views of the final database, one openroad session for each step

source flow/common.tcl

set step $::env(BIRA_VIEW_STEP)
set views_dir $::env(BIRA_VIEWS)
file mkdir $views_dir

proc read_corner_libraries {kit_corner} {
  global libs_dir platform_dir
  source $platform_dir/liberty_suppressions.tcl
  suppress_message STA 1111
  suppress_message STA 1140
  foreach file [liberty_files $kit_corner] {
    read_liberty $file
  }
  read_liberty $libs_dir/fakeram_256x128.lib
  read_liberty $libs_dir/fakeram_256x64.lib
}

# the final database that BIRA_FINAL_DB names, else the flow's own
set final_db [expr {[info exists ::env(BIRA_FINAL_DB)] ? $::env(BIRA_FINAL_DB) : "$flow_dir/6_final.odb"}]

proc microns {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.4f [expr {double($value) / $dbu}]}]
}

# abstract, netlists and parasitics
if {$step eq "layout"} {
  read_db $final_db
  write_abstract_lef -bloat_occupied_layers $views_dir/bira.lef
  write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $views_dir/bira.v
  write_verilog -include_pwr_gnd $views_dir/bira_lvs.v

  # outline and macro boxes, for the views check
  set block [ord::get_db_block]
  set facts [open $views_dir/layout.facts w]
  puts $facts "DIE [microns [$block getDieArea]]"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      puts $facts "MACRO [$inst getName] [[$inst getMaster] getName] [microns [$inst getBBox]]"
    }
  }
  puts $facts END
  close $facts

  # Extraction drops the router's patches from the session's database, so it runs
  # after every other view of this session is written. The kit's rules hold one
  # model, and a second would need its own corner and file here.
  set rules $platform_dir/rcx_patterns.rules
  set stream [open $rules]
  set models [regexp -all -line {^DensityModel\s+\d+} [read $stream]]
  close $stream
  if {$models != 1} {
    error "$rules holds $models extraction models, and this step extracts exactly one"
  }
  define_process_corner -ext_model_index 0 rc0
  extract_parasitics -ext_model_file $rules
  write_spef $views_dir/bira_rc0.spef
  exit
}

# Liberty timing model, one corner a session: with several loaded, the fast model
# gets the slow clock-to-output, which hides hold at the top
if {$step in {slow typical fast}} {
  read_corner_libraries [dict get {slow SS typical TT fast FF} $step]
  read_db $final_db
  read_spef $views_dir/bira_rc0.spef
  set ::clock_tree_built 1

  # write_timing_model counts an input's driving cell into every arc, the clock
  # port's too, and with parasitics read it keeps each output's load inside the
  # clock-to-output arcs, so the load counts twice at the top. The constraints are
  # therefore read with set_driving_cell and set_load turned off.
  foreach command {set_driving_cell set_load} {
    rename ::$command ::bira_$command
    proc ::$command {args} {}
  }
  read_sdc constraints/func.sdc
  foreach command {set_driving_cell set_load} {
    rename ::$command {}
    rename ::bira_$command ::$command
  }

  write_timing_model -library_name bira_$step $views_dir/bira_$step.lib
  exit
}

# constraints of one mode as read on the final database at the slow corner, with
# the reference pins of the port budgets resolved
if {$step in {func shift}} {
  read_corner_libraries SS
  read_db $final_db
  read_spef $views_dir/bira_rc0.spef
  set ::clock_tree_built 1
  read_sdc constraints/$step.sdc
  write_sdc -no_timestamp $views_dir/bira_$step.sdc
  report_worst_slack -max
  report_worst_slack -min
  exit
}

error "unknown view step $step"
