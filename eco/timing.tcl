# Timing round on the patched and routed database, at SS, TT and FF with its own
# extraction: threshold swaps for setup and hold, then hold buffers with only their
# own nets routed again, then the final database and its views

source flow/clocked.tcl

proc read_corner_libraries {} {
  global libs_dir platform_dir
  source $platform_dir/liberty_suppressions.tcl
  suppress_message STA 1111
  suppress_message STA 1140
  define_corners slow typical fast
  foreach corner {slow typical fast} kit_corner {SS TT FF} {
    foreach file [liberty_files $kit_corner] {
      read_liberty -corner $corner $file
    }
    read_liberty -corner $corner $libs_dir/fakeram_256x128.lib
    read_liberty -corner $corner $libs_dir/fakeram_256x64.lib
  }
}

# The port budgets count from the register nearest the mean clock arrival, which
# is picked when the SDC is read. Read before the extraction, the SDC sees a tree
# without wires: on route-8 that picked a register clocked 6.3 ps early at FF, and
# every port path's hold read 6.3 ps below sign-off's. So the SDC follows the SPEF.
proc load_extracted {database spef} {
  global flow_dir
  read_corner_libraries
  read_db $flow_dir/$database
  set_parasitic_estimates
  set_clock_estimates
  foreach corner {slow typical fast} {
    read_spef -corner $corner $flow_dir/$spef
  }
  set ::clock_tree_built 1
  read_sdc constraints/flow.sdc
}

load_extracted 7_fill.odb 7_fill.spef

proc slacks {label} {
  set line "eco timing: $label"
  foreach corner {slow typical fast} {
    append line [format ", %s setup %.1f hold %.1f" $corner \
      [expr {[sta::worst_slack_scene $corner max] * 1e12}] [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
  }
  puts "$line ps"
}

slacks "after the patch"

# Hold aims at +3 ps and setup at +5 ps: this timer reads sign-off's figures within
# 1 ps once the SDC follows the extraction. Buffers, which need another detailed
# route over the whole die, go in only where the swaps leave hold below 0 ps.
set hold_target 3.0
set setup_target 5.0
set buffer_target 0.0

# a master of the restricted list only, which the restricted Liberty holds
proc listed_master {name} {
  if {[llength [get_lib_cells -quiet */$name]] == 0} { return "" }
  set found [[ord::get_db] findMaster $name]
  return [expr {$found eq "NULL" ? "" : $found}]
}

proc slower_master {master} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_(L|SL)$} $name {_ASAP7_75t_R} slower]} { return "" }
  return [listed_master $slower]
}

proc faster_master {master} {
  set name [$master getName]
  if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} faster] || [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} faster]} {
    return [listed_master $faster]
  }
  return ""
}

# Worst hold over a register's data, scan and enable pins, at every corner
proc register_hold {inst_name} {
  set worst 1.0
  foreach pin_name {D SI SE} {
    set pin [get_pins -quiet "$inst_name/$pin_name"]
    if {![llength $pin]} continue
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# The outputs of each failing path, from the endpoint back to its launching register
proc path_outputs {path} {
  set outputs {}
  foreach point [lreverse [get_property $path points]] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL"} continue
    lappend outputs [list [$inst getName] [get_full_name $pin]]
    if {[regexp {DFF|SDF} [[$inst getMaster] getName]]} break
  }
  return $outputs
}

# Setup: every cell on a failing path, the launching register included, becomes the
# next faster flavour of its footprint where its own hold slack allows it
proc swap_for_setup {slack_max hold_floor} {
  set paths {}
  foreach path [find_timing_paths -path_delay max -slack_max $slack_max -group_path_count 2000 -endpoint_path_count 1] {
    lappend paths [path_outputs $path]
  }
  set block [ord::get_db_block]
  set swaps {}
  set done {}
  foreach outputs $paths {
    foreach output $outputs {
      lassign $output inst_name pin_name
      if {[dict exists $done $inst_name]} continue
      dict set done $inst_name 1
      set inst [$block findInst $inst_name]
      set faster [faster_master [$inst getMaster]]
      if {$faster ne "" && [get_property [get_pins $pin_name] slack_min] >= $hold_floor} {
        lappend swaps [list $inst [$inst getMaster]]
        $inst swapMaster $faster
      }
    }
  }
  return $swaps
}

# Hold: the first cell of a failing path, from the endpoint back, that has a slower
# flavour and the setup slack for it takes that flavour. Where no cell can be slowed
# (an input port through its RVT input buffer), the capturing register takes its RVT
# flavour, which shortens its hold time only where the data pin's slew is high. Such
# a swap is kept only where the worst hold over the register's D, SI and SE pins at
# every corner rises.
proc swap_for_hold {slack_max setup_floor} {
  set paths {}
  foreach path [find_timing_paths -path_delay min -slack_max $slack_max -group_path_count 1000 -endpoint_path_count 1] {
    lappend paths [list [get_full_name [get_property $path endpoint]] [path_outputs $path]]
  }
  set block [ord::get_db_block]
  set swaps {}
  set registers {}
  foreach entry $paths {
    lassign $entry endpoint_pin outputs
    set swapped 0
    foreach output $outputs {
      lassign $output inst_name pin_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} continue
      set slower [slower_master [$inst getMaster]]
      if {$slower ne "" && [get_property [get_pins $pin_name] slack_max] >= $setup_floor} {
        lappend swaps [list $inst [$inst getMaster]]
        $inst swapMaster $slower
        set swapped 1
        break
      }
    }
    if {$swapped} continue
    set pin [get_pins $endpoint_pin]
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [dict exists $registers [$inst getName]] || [dict exists $::register_kept_fast [$inst getName]]} continue
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set slower [slower_master [$inst getMaster]]
    if {$slower eq ""} continue
    set room 1
    foreach other [get_pins -of_objects [$pin instance]] {
      set slack [get_property $other slack_max]
      if {$slack ne "" && $slack < $setup_floor} { set room 0 }
    }
    if {!$room} continue
    dict set registers [$inst getName] [list $inst [$inst getMaster] [register_hold [$inst getName]]]
  }
  foreach {name entry} $registers {
    lassign $entry inst master
    $inst swapMaster [slower_master $master]
    lappend swaps [list $inst $master $name [lindex $entry 2]]
  }
  return $swaps
}

# Setup first, while hold has room
for {set round 1} {$round <= 4 && [sta::worst_slack_cmd max] < $setup_target * 1e-12} {incr round} {
  set swaps [swap_for_setup $setup_target 15.0]
  sta::delays_invalid
  puts "eco timing: setup round $round, [llength $swaps] cells to a faster flavour"
  slacks "setup round $round"
  if {[llength $swaps] == 0} break
}

# Timing is updated in full after each round, since the incremental update after
# swaps by odb misread setup by hundreds of ps on route-2. A round that leaves setup
# worse than it found it is taken back whole.
set hold_limit [expr {$hold_target * 1e-12}]
set register_kept_fast [dict create]
for {set round 1} {$round <= 5 && [sta::worst_slack_cmd min] < $hold_limit} {incr round} {
  set setup_before [sta::worst_slack_cmd max]
  set swaps [swap_for_hold $hold_target 40]
  puts "eco timing: hold round $round, [llength $swaps] cells to RVT"
  if {[llength $swaps] == 0} break
  sta::delays_invalid
  set setup_after [sta::worst_slack_cmd max]
  if {$setup_after < min(0.0, $setup_before)} {
    foreach swap $swaps { [lindex $swap 0] swapMaster [lindex $swap 1] }
    puts [format "eco timing: hold round %d taken back, setup would fall to %.1f ps" $round [expr {$setup_after * 1e12}]]
    sta::delays_invalid
    break
  }
  set kept 0
  set undone 0
  foreach swap $swaps {
    if {[llength $swap] < 4} continue
    lassign $swap inst master name hold_before
    if {[register_hold $name] > $hold_before} {
      incr kept
    } else {
      $inst swapMaster $master
      dict set ::register_kept_fast $name 1
      incr undone
    }
  }
  if {$kept + $undone > 0} {
    puts "eco timing: hold round $round, $kept registers to RVT kept, $undone taken back"
    sta::delays_invalid
  }
  slacks "hold round $round"
}

# Hold buffers for what the swaps leave. Every cell is locked, so that only the new
# buffers are legalized, and the nets whose pins change lose their wires. Incremental
# global routing gives those nets guides, and the detailed router routes them among
# the wires that stay.
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

if {[sta::worst_slack_cmd min] < $buffer_target * 1e-12} {
  remove_fillers
  set connections [dict create]
  foreach net [$block getNets] {
    dict set connections [$net getName] [net_pins $net]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  global_route -start_incremental
  set cells_before [llength [$block getInsts]]
  repair_timing -hold -hold_margin $hold_target -max_buffer_percent 1 -skip_pin_swap -skip_gate_cloning
  set added {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { lappend added [$inst getName] }
  }
  puts "eco timing: [llength $added] hold buffers"

  # A new buffer that abuts a routed cell can leave that cell's pins without an
  # access point (DRT-1231), so new cells keep a site free on either side
  if {[llength $added]} {
    set_placement_padding -instances [get_cells $added] -left 1 -right 1
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  set rerouted {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $connections $name] && [dict get $connections $name] eq [net_pins $net]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend rerouted $name
  }
  puts "eco timing: [llength $rerouted] nets to route"
  set report [open $reports_dir/eco_timing_nets.txt w]
  puts $report [join [lsort $rerouted] \n]
  close $report
  global_route -end_incremental

  # As in the route stage (eco/route.tcl): the tree's non-default rule is lifted for
  # the route, since a new session applies it to the tree's tapered pin vias, and
  # restored before the database is saved
  set ndr_nets {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend ndr_nets $net $rule
      $net setNonDefaultRule NULL
    }
  }
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $reports_dir/eco_timing_drc.rpt -verbose 1} message]} break
    if {$attempt == 3 || ![regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
      error $message
    }
    set pin [get_pins $pin_name]
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    puts "eco timing: no access to $pin_name, so [$net getName] is routed again"
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  foreach {net rule} $ndr_nets { $net setNonDefaultRule $rule }

  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  global_connect
  check_placement
}

report_stage eco_final
save_stage 7_final.odb
write_def $flow_dir/7_final.def
write_verilog $flow_dir/7_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/7_final.spef

foreach corner {slow typical fast} {
  read_spef -corner $corner $flow_dir/7_final.spef
}
slacks final
