# Functional ECO on release 1.1's final database: the logic difference of the changed
# RTL goes in as new cells beside cells that stay where they are, and the nets whose
# pins changed lose their wires and get global routes

source flow/clocked.tcl
read_libraries
read_db $::env(BIRA_ECO_START)
set_parasitic_estimates
set_clock_estimates
set ::clock_tree_built 1
read_sdc constraints/flow.sdc

set block [ord::get_db_block]
set db [ord::get_db]

# Patch commands, which the patch list calls. The database keeps a bus bit's
# brackets escaped in a cell name, which the netlists write plain.
proc find_cell {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  return $inst
}

proc reference_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "eco: no port $name" }
    return [$bterm getNet]
  }
  set inst [find_cell $name]
  if {$inst eq "NULL"} { error "eco: no cell $name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: no pin $pin on $name" }
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "eco: pin $name/$pin has no net" }
  return $net
}

proc eco_cell {name master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no master $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "OUTPUT"} continue
    set net [odb::dbNet_create $block "${name}_[string tolower [$mterm getName]]"]
    [$inst findITerm [$mterm getName]] connect $net
  }
  lappend ::eco_added $inst
}

proc eco_connect {name pin reference} {
  set inst [find_cell $name]
  [$inst findITerm $pin] connect [reference_net $reference]
}

proc eco_endpoint {name pin reference} {
  set inst [find_cell $name]
  if {$inst eq "NULL"} { error "eco: no endpoint $name" }
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [reference_net $reference]
  lappend ::eco_released $old_net
  lappend ::eco_endpoints "$name/$pin"
}

# Pin sets of every net and places of every cell, to find what the patch changes
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

set connections [dict create]
foreach net [$block getNets] {
  dict set connections [$net getName] [net_pins $net]
}

set places [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental

set ::eco_added {}
set ::eco_released {}
set ::eco_endpoints {}
source $::env(BIRA_ECO_PATCH)
puts "eco: [llength $::eco_added] cells added, [llength $::eco_endpoints] endpoints reconnected"

# Cells of the old logic that nothing reads any more are removed, walking back from
# the nets that the endpoints left
proc is_removable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch]} { return 0 }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} { return 0 }
  }
  return [regexp {^(INV|BUF|HB|AND|NAND|OR|NOR|XOR|XNOR|AO|OA|AOI|OAI|A2O|O2A|MAJ|FA)} [$master getName]]
}

set removed {}
set pending $::eco_released
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads || $driver eq "" || ![is_removable $driver]} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  lappend removed "[$driver getName] [[$driver getMaster] getName]"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend pending {*}$inputs
}
puts "eco: [llength $removed] cells removed"
set report [open $reports_dir/eco_removed.txt w]
puts $report [join $removed \n]
close $report

# New cells start at the mean place of the cells that they connect to, then the
# detailed placer finds them free sites among the locked cells
proc connected_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
      lassign [$other_inst getLocation] other_x other_y
      incr x $other_x
      incr y $other_y
      incr count
    }
  }
  if {!$count} { return {} }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set unplaced $::eco_added
for {set pass 0} {$pass < 10 && [llength $unplaced]} {incr pass} {
  set still {}
  foreach inst $unplaced {
    set centre [connected_centre $inst]
    if {![llength $centre]} {
      lappend still $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  set unplaced $still
}
if {[llength $unplaced]} { error "eco: [llength $unplaced] new cells connect to nothing placed" }

# The fill stays where it is but for the rows around each new cell's first place,
# two rows up and down and 2 um to either side, where the detailed placer may then
# put it; the fill stage fills what the new cells leave free. With all of the fill
# taken out here, the fill stage's inserts slowed to a crawl after some 75,000 cells
# (eco-2: not done after 12 minutes, where release 1.1's fill took 39 s).
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set windows [dict create]
foreach inst $::eco_added {
  lassign [$inst getLocation] x y
  set row [expr {$y / $row_height}]
  set width [[$inst getMaster] getWidth]
  for {set r [expr {$row - 2}]} {$r <= $row + 2} {incr r} {
    dict lappend windows $r [list [expr {$x - $margin}] [expr {$x + $width + $margin}]]
  }
}
set fill_removed [dict create]
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set row [expr {$y / $row_height}]
  if {![dict exists $windows $row]} continue
  set right [expr {$x + [[$inst getMaster] getWidth]}]
  foreach window [dict get $windows $row] {
    lassign $window left_edge right_edge
    if {$right > $left_edge && $x < $right_edge} {
      dict set fill_removed $inst 1
      break
    }
  }
}
set locked [lmap inst $locked { if {[dict exists $fill_removed $inst]} continue; set inst }]
foreach inst [dict keys $fill_removed] { odb::dbInst_destroy $inst }
puts "eco: [dict size $fill_removed] fill cells removed around the new cells"

# A new cell that abuts a routed cell can leave that cell's pins without an access
# point (DRT-1231), so new cells keep a site free on either side
set new_names {}
foreach inst $::eco_added { lappend new_names [$inst getName] }
if {[llength $new_names]} {
  set_placement_padding -instances [get_cells $new_names] -left 1 -right 1
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_connect

# Wires go from every net whose pins changed, and only from those
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]} { incr moved }
}
if {$moved} { error "eco: $moved cells of the start database moved" }

set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $connections $name] && [dict get $connections $name] eq [net_pins $net]} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend rerouted $name
}
puts "eco: [llength $rerouted] nets to route"
set report [open $reports_dir/eco_nets.txt w]
puts $report [join [lsort $rerouted] \n]
close $report
global_route -end_incremental

report_stage eco_patch
save_stage 7_patch.odb
