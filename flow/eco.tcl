# ECO on the routed and filled database: hold mended first by threshold swaps, then
# by buffers with only their own nets rerouted, then the final database, DEF and
# netlist. Extraction follows the save, since it drops the router's patches. The
# stage runs on the detailed router's thread count, since its route walks the die.

source flow/clocked.tcl

# The port budgets count from the register nearest the mean clock arrival, which
# is picked when the SDC is read. Read before the extraction, the SDC sees a tree
# without wires, and every port path's hold read 6.3 ps below sign-off's on
# route-8 (timer-1 record), so the SDC follows the SPEF.
read_libraries
read_db $flow_dir/6_fill.odb
set_parasitic_estimates
set_clock_estimates
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/6_fill.spef
}
set ::clock_tree_built 1
read_sdc constraints/flow.sdc

# Hold targets (ps): the swaps aim at +3 ps, and buffers go in wherever the swaps
# leave hold below +3 ps. This stage is where the endpoints that the repairs' 10 ps
# margin did not cover are mended, port inputs above all, whose hold falls most
# from global-route estimates to extraction (route-9: +8.8 ps at FF after global
# routing, -16.7 ps here). BIRA_ECO_HOLD_PS and BIRA_ECO_BUFFER_PS set other targets.
set hold_target [expr {[info exists ::env(BIRA_ECO_HOLD_PS)] ? $::env(BIRA_ECO_HOLD_PS) : 3.0}]
set buffer_target [expr {[info exists ::env(BIRA_ECO_BUFFER_PS)] ? $::env(BIRA_ECO_BUFFER_PS) : 3.0}]

# Threshold swaps: a cell on a failing hold path becomes the slower flavour of the
# same footprint (SLVT or LVT to RVT), where its own setup slack allows it. Pins and
# wires stay where they are, so the extracted parasitics still hold.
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

# Setup misses are mended the other way: every cell on a failing setup path, the
# launching register included, becomes the next faster flavour of its footprint
# where its own hold slack allows it
proc swap_for_setup {slack_max hold_floor} {
  set paths {}
  foreach path [find_timing_paths -path_delay max -slack_max $slack_max -group_path_count 2000 -endpoint_path_count 1] {
    set outputs {}
    foreach point [lreverse [get_property $path points]] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL"} continue
      lappend outputs [list [$inst getName] [get_full_name $pin]]
      if {[regexp {DFF|SDF} [[$inst getMaster] getName]]} break
    }
    lappend paths $outputs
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

# The failing paths are read in full before any swap, since a swap leaves the
# timer's path objects stale. Where no cell of a path's data can be slowed (an input
# port through its BUFx2 input buffer, already RVT), the capturing register takes the
# RVT flavour of its footprint, whose setup at D and from its outputs must keep the
# same floor. The RVT flop's hold time is shorter only where the data pin's slew is
# high: on route-8 the SDFHx1 behind fail_pair[10] (86 ps of slew at D) gained 5.0 ps
# at FF, where sign-off had read -0.2 ps, while one behind fail_mask[38] (8 ps) lost
# 0.5 ps. A register swap that does not raise its endpoint's hold is taken back.
proc swap_for_hold {slack_max setup_floor} {
  set paths {}
  foreach path [find_timing_paths -path_delay min -slack_max $slack_max -group_path_count 1000 -endpoint_path_count 1] {
    # from the endpoint back to the launching register; the clock tree stays
    set endpoint [get_property $path endpoint]
    set outputs [list [list "" [get_full_name $endpoint]]]
    foreach point [lreverse [get_property $path points]] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      lappend outputs [list [$inst getName] [get_full_name $pin]]
      if {[regexp {DFF|SDF} [[$inst getMaster] getName]]} break
    }
    lappend paths $outputs
  }

  set block [ord::get_db_block]
  set swaps {}
  set seen {}
  foreach outputs $paths {
    set endpoint_pin [lindex $outputs 0 1]
    set swapped 0
    foreach output [lrange $outputs 1 end] {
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
    if {$inst eq "NULL" || [dict exists $seen [$inst getName]] || [dict exists $::register_kept_fast [$inst getName]]} continue
    dict set seen [$inst getName] 1
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set slower [slower_master [$inst getMaster]]
    if {$slower eq "" || [get_property $pin slack_max] < $setup_floor} continue
    set room 1
    foreach output [get_pins -of_objects [$pin instance]] {
      if {[get_property $output direction] ne "output"} continue
      set slack [get_property $output slack_max]
      if {$slack ne "" && $slack < $setup_floor} { set room 0 }
    }
    if {!$room} continue
    lappend swaps [list $inst [$inst getMaster] $endpoint_pin [get_property $pin slack_min]]
    $inst swapMaster $slower
  }
  return $swaps
}

proc slacks {label} {
  puts [format "eco: %s, setup %.1f ps, hold %.1f ps" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

slacks before

# Setup aims at +12 ps, since sign-off's timer read setup 10.3 ps below this stage's
# on route-2
set setup_target 12.0
for {set round 1} {$round <= 4 && [sta::worst_slack_cmd max] < $setup_target * 1e-12} {incr round} {
  set swaps [swap_for_setup $setup_target 15.0]
  sta::delays_invalid
  puts [format "eco: setup round %d, %d cells swapped to a faster flavour, setup %.1f ps, hold %.1f ps" $round \
    [llength $swaps] [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  if {[llength $swaps] == 0} break
}
set hold_limit [expr {$hold_target * 1e-12}]
set register_kept_fast [dict create]
# A round that leaves setup worse than it found it is taken back whole
for {set round 1} {$round <= 5 && [sta::worst_slack_cmd min] < $hold_limit} {incr round} {
  set setup_before [sta::worst_slack_cmd max]
  set swaps [swap_for_hold $hold_target 40]
  puts "eco: round $round, [llength $swaps] cells swapped to RVT"
  if {[llength $swaps] == 0} break
  # Timing is updated in full: after a round of swaps by odb the timer's incremental
  # update read -476 ps of setup on route-2, where a full update read +13.6 ps
  sta::delays_invalid
  set setup_after [sta::worst_slack_cmd max]
  if {$setup_after < min(0.0, $setup_before)} {
    foreach swap $swaps { [lindex $swap 0] swapMaster [lindex $swap 1] }
    puts [format "eco: round %d taken back, setup would fall to %.1f ps" $round [expr {$setup_after * 1e12}]]
    sta::delays_invalid
    break
  }
  set kept 0
  set undone 0
  foreach swap $swaps {
    if {[llength $swap] < 4} continue
    lassign $swap inst master endpoint_pin hold_before
    if {[get_property [get_pins $endpoint_pin] slack_min] > $hold_before} {
      incr kept
    } else {
      $inst swapMaster $master
      dict set ::register_kept_fast [$inst getName] 1
      incr undone
    }
  }
  if {$kept + $undone > 0} {
    puts "eco: round $round, $kept capturing registers to RVT kept, $undone taken back"
    sta::delays_invalid
  }
}
slacks "after swaps"

# Buffers for what the swaps leave. Every cell of the routed design is locked, so
# that only the new buffers are legalized, and the nets whose pins change lose
# their wires. Incremental global routing gives those nets guides, and the detailed
# router routes them among the wires that stay.
set block [ord::get_db_block]

# Signal nets of more than 100 loads are split too. On route-9, sign-off's timer
# read 345 ps of slew at FF (limit 320) at the far loads of a BUFx10 that drives
# 117 reset gates of the merge counters over about 100 um of wire, 115 ps of it in
# the wire. A second buffer of the same master, driven from the same net, takes the
# loads on the far side of their median, so no path gets a stage longer.
set split_limit 100
set wide_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= $split_limit} continue
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [[$iterm getInst] getMaster] }
  }
  if {[llength $drivers] == 1 && [regexp {^BUF} [[lindex $drivers 0] getName]]} {
    lappend wide_nets $net
  }
}
puts "eco: [llength $wide_nets] buffered nets of more than $split_limit loads"

if {[sta::worst_slack_cmd min] < $buffer_target * 1e-12 || [llength $wide_nets]} {
  remove_fillers
  set connections {}
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    dict set connections [$net getName] [lsort $pins]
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

  set count 0
  foreach net $wide_nets {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
      }
    }
    set loads [lsort -integer -index 0 $loads]
    set half [expr {[llength $loads] / 2}]
    lassign [$driver getLocation] driver_x driver_y
    set far [expr {abs([lindex $loads 0 0] - $driver_x) > abs([lindex $loads end 0] - $driver_x) ? [lrange $loads 0 [expr {$half - 1}]] : [lrange $loads $half end]}]
    incr count
    set clone [odb::dbInst_create $block [$driver getMaster] slew_split_$count]
    set clone_net [odb::dbNet_create $block slew_split_net_$count]
    [$clone findITerm A] connect [[$driver findITerm A] getNet]
    [$clone findITerm Y] connect $clone_net
    set sum_x 0
    set sum_y 0
    foreach entry $far {
      set iterm [lindex $entry 1]
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $clone setPlacementStatus PLACED
    puts "eco: [$net getName] ([llength $loads] loads) split, [llength $far] loads to slew_split_$count"
  }
  sta::delays_invalid

  repair_timing -hold -hold_margin $hold_target -max_buffer_percent 1 -skip_pin_swap -skip_gate_cloning
  set added [expr {[llength [$block getInsts]] - $cells_before}]

  # A new buffer that abuts a routed cell can leave that cell's pins without an
  # access point (DRT-1231), so new cells keep a site free on either side
  set new_cells {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { lappend new_cells [$inst getName] }
  }
  if {[llength $new_cells]} {
    set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  set rerouted 0
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    set name [$net getName]
    if {[dict exists $connections $name] && [dict get $connections $name] eq [lsort $pins]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
  }
  puts "eco: $added buffers added, $rerouted nets to route"
  global_route -end_incremental

  # The tree's nets carry the tree builder's non-default rule (double spacing), and
  # the first route laid their vias at the pins to the default rule (TAPER). A new
  # routing session applies the rule to those vias too and flags each one beside a
  # rail (862 markers on release 1.1's unchanged database, eco-2 record), so the
  # rule is lifted for the route and put back before the database is saved.
  set ndr_nets {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend ndr_nets $net $rule
      $net setNonDefaultRule NULL
    }
  }
  puts "eco: non-default rule lifted from [expr {[llength $ndr_nets] / 2}] nets for routing"

  # The router can find no access point on a pin beside a new buffer (DRT-1231),
  # on a net that was not touched. That net loses its wires too, and the route runs
  # again.
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $reports_dir/eco_drc.rpt -verbose 1} message]} break
    if {$attempt == 3 || ![regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
      error $message
    }
    set pin [get_pins $pin_name]
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    puts "eco: no access to $pin_name, so [$net getName] is routed again"
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  foreach {net rule} $ndr_nets { $net setNonDefaultRule $rule }
  puts "eco: non-default rule restored on [expr {[llength $ndr_nets] / 2}] nets"

  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  global_connect
  check_placement
}

report_stage final
save_stage 6_final.odb
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_final.spef

foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/6_final.spef
}
slacks final
