# Clock tree: one tree for clk and one for pclk. The clock gates are placed among
# their registers and each gated subtree is built by the tree builder; the trunk is
# then balanced on the measured arrivals, with delay placed as high in the tree as
# every unit below it allows. The SRAM clock pins are taken off the net while the
# tree is built and are hung on the register tree afterwards.

source flow/clocked.tcl
load_stage 4_place.odb
set_clock_estimates
estimate_parasitics -placement

set block [ord::get_db_block]

source flow/scan_enable.tcl

# SRAM clock pins off the clock net
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "macro [$inst getName] has no connected clk pin"
  }
  lappend macro_pins [list $inst [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "tree: [llength $macro_pins] SRAM clock pins taken off the clock net"

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each clock gate of more than 20 registers goes to its registers' centroid, so that its
# subtree is short and even. Gates of 200 registers and more drive their subtree
# through the stronger ICGx4.
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] register_x register_y
    set x [expr {$x + $register_x}]
    set y [expr {$y + $register_y}]
    incr count
  }
  if {$count < 20} continue
  $inst setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
  if {$count >= 200} { replace_cell [$inst getName] ICGx4_ASAP7_75t_L }
  incr moved_gates
}
detailed_placement
estimate_parasitics -placement
puts "tree: $moved_gates clock gates placed at their registers' centroid"

# Leaves of up to 30 registers within 60 um on BUFx12 and BUFx16f stay inside the
# 60 ps clock-pin slew with half the leaf count of 16-register leaves
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 60 \
  -repair_clock_nets

# The clock port sees the smallest buffer as its driver, so a strong root sits right
# at the pin and the long run to the trunk is driven by it
set port [$block findBTerm clk]
lassign [center [[lindex [$port getBPins] 0] getBBox]] pin_x pin_y
set microns [expr {double([$block getDbUnitsPerMicron])}]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [get_nets clk] -buffer_name clkbuf_port \
  -net_name clk_root -location [list [expr {$pin_x / $microns}] [expr {$pin_y / $microns + 2.0}]]

# The builder pads its trees against each other with delay buffers from its own
# estimate. They go, and the balance below pads on measured arrivals instead.
set removed_delays 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set input_net [[$inst findITerm A] getNet]
  set output [$inst findITerm Y]
  set output_net [$output getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {$iterm ne $output} { lappend loads $iterm }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbNet_destroy $output_net
  incr removed_delays
}
puts "tree: $removed_delays delay buffers of the tree builder removed"

# The builder bounds a leaf's register count, but not always its extent: in route-7
# one leaf of the merge copy group held 24 registers over 83 um, and its routed wire
# left 86 ps of clock-pin slew at SS. A leaf whose loads span more than 60 um (half
# the perimeter of the box round their locations) is cut in two across its longer
# side at the median. Each half is driven by a copy of the leaf buffer at the half's
# centroid, fed from the leaf's own input net so that the level in the tree stays,
# until every leaf is inside the bound.
set leaf_bound 60.0
proc leaf_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  return $loads
}
# a buffer of the tree among a net's loads; the builder's dummy loads drive nothing
proc tree_buffer {inst} {
  return [expr {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"}]
}
proc load_extent {iterms microns} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $microns}]
  set dy [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $microns}]
  return [list [expr {$dx + $dy}] $dx $dy]
}
proc place_at_centroid {inst iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  $inst setLocation [expr {round($sx / [llength $iterms])}] [expr {round($sy / [llength $iterms])}]
  $inst setPlacementStatus PLACED
}

# A register that the builder left on a net of the tree that also drives buffers
# sees the trunk's wire and comes a level early (in route-7, one register of the
# merge copy group on a net that spans 127 um): it moves to the output net of the
# nearest buffer among that net's loads.
set moved_registers 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  set buffers {}
  set registers {}
  foreach iterm [leaf_loads $net] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[tree_buffer [$iterm getInst]]} { lappend buffers [$iterm getInst] }
    if {[regexp {^(DFF|SDF)} $master]} { lappend registers $iterm }
  }
  if {[llength $buffers] == 0} continue
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    foreach buffer $buffers {
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $buffer
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect [[$best findITerm Y] getNet]
    puts [format "tree: %s moves from %s to the leaf of %s (%.1f um away)" [[$iterm getInst] getName] \
      [$net getName] [$best getName] [expr {$best_distance / $microns}]]
    incr moved_registers
  }
}
puts "tree: $moved_registers registers moved from trunk nets to leaves"

# the leaves: nets of the tree that drive no buffer
set queue {}
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  set leaf 1
  foreach iterm [leaf_loads $net] {
    if {[tree_buffer [$iterm getInst]]} { set leaf 0 }
  }
  if {$leaf} { lappend queue $net }
}
if {[llength $queue] == 0} { error "the tree builder left no leaf nets" }
set leaf_splits 0
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set loads [leaf_loads $net]
  if {[llength $loads] < 2} continue
  lassign [load_extent $loads $microns] span dx dy
  if {$span <= $leaf_bound} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "leaf net [$net getName] is not driven by a buffer"
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set keyed {}
  foreach iterm $loads { lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm] }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set kept {}
  set moved_loads {}
  foreach entry [lrange $keyed 0 [expr {$half - 1}]] { lappend kept [lindex $entry 1] }
  foreach entry [lrange $keyed $half end] { lappend moved_loads [lindex $entry 1] }
  set name clkleaf_split_$leaf_splits
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  set copy_net [odb::dbNet_create $block clknet_leaf_split_$leaf_splits]
  $copy_net setSigType CLOCK
  [$copy findITerm Y] connect $copy_net
  foreach iterm $moved_loads {
    $iterm disconnect
    $iterm connect $copy_net
  }
  place_at_centroid $driver $kept
  place_at_centroid $copy $moved_loads
  puts [format "tree: leaf %s (%d loads over %.1f um) split, %d loads to %s" \
    [$net getName] [llength $loads] $span [llength $moved_loads] $name]
  lappend queue $net $copy_net
  incr leaf_splits
}
puts "tree: $leaf_splits leaf splits, every leaf within $leaf_bound um"

# A net on the free (ungated) part of a tree reaches the port through buffers and
# inverters only
proc reaches_port {net port depth} {
  if {$depth > 30} { return 0 }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} { return 1 }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV)} $master]} { return 0 }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
    return [reaches_port [$input getNet] $port [expr {$depth + 1}]]
  }
  return 0
}

proc free_leaves {port} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} continue
    set output [$inst findITerm Y]
    set input [$inst findITerm A]
    if {[$output getNet] eq "NULL" || [$input getNet] eq "NULL"} continue
    set registers 0
    set others 0
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm eq $output} continue
      set load_master [[$iterm getInst] getMaster]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" &&
          [regexp {DFF|SDF} [$load_master getName]]} {
        incr registers
      } else {
        incr others
      }
    }
    if {$registers == 0 || $others > 0} continue
    if {![reaches_port [$input getNet] $port 0]} continue
    lappend leaves $inst
  }
  return $leaves
}


# Each SRAM clock pin gets a buffer of its own beside it, fed from the same net
# as the nearest free register leaf buffer, so that it sees the registers' latency
set leaves [free_leaves clk]
if {[llength $leaves] == 0} { error "no free leaf buffer found on clk" }
set core [$block getCoreArea]
set hooked 0
foreach entry $macro_pins {
  lassign $entry macro net_name
  if {$net_name ne "clk"} {
    error "SRAM [$macro getName] was clocked by $net_name, not by the clk port"
  }
  set pin [$macro findITerm clk]
  lassign [center [$pin getBBox]] pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [center [$leaf getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set name "clkbuf_sram_[string map {/ _ . _} [$macro getName]]"
  set buffer [odb::dbInst_create $block [$best getMaster] $name]
  # Next to the pin, outside the macro's edge; detailed placement legalizes it below
  set macro_box [$macro getBBox]
  set width [[$best getMaster] getWidth]
  set gap [expr {round(1.08 * [$block getDbUnitsPerMicron])}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $gap - $width}]
  } else {
    set x [expr {[$macro_box xMax] + $gap}]
  }
  set x [expr {max([$core xMin], min([$core xMax] - $width, $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$best getMaster] getHeight], $pin_y))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "tree: %s hangs beside leaf %s (%.1f um away)" [$macro getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  incr hooked
}
if {$hooked != [llength $macro_pins]} { error "only $hooked of [llength $macro_pins] SRAM clock pins hooked" }

# Chains were stitched by location before the tree. Within each chain, flops of one
# leaf net now follow each other (leaves in the order the chain first meets them),
# so that most shift paths see no skew and need no hold buffer.
proc is_buffer {inst} { return [string match BUF* [[$inst getMaster] getName]] }

proc scan_flop {inst} { return [string match SDFH* [[$inst getMaster] getName]] }

# the SI pin reached from a net, through buffers
proc next_si {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[is_buffer $inst]} {
      lappend found {*}[next_si [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc trace_chain {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set order {}
  while {1} {
    set pins [next_si $net]
    if {[llength $pins] == 0} break
    if {[llength $pins] > 1} { error "chain $index forks after [llength $order] flops" }
    set flop [[lindex $pins 0] getInst]
    if {[llength $order] == 0} { set head [lindex $pins 0] }
    lappend order $flop
    set net [[$flop findITerm QN] getNet]
    if {[llength $order] > 5000} { error "chain $index does not end" }
  }
  return $order
}

# The pin where the chain's own path to scan_out begins: the port itself, or the
# input of the first buffer that serves scan_out alone. A net that also has
# functional loads is never moved.
proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr loads }
  }
  return $loads
}

proc tail_pin {index last} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set net [$bterm getNet]
  set pin $bterm
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "scan_out\[$index\] has no driver" }
    if {$driver eq $last || [load_count $net] > 1} { return $pin }
    if {![is_buffer $driver]} { error "scan_out\[$index\] is driven by [$driver getName], not by the chain" }
    set pin [$driver findITerm A]
    set net [$pin getNet]
  }
}

set moved 0
for {set chain 0} {$chain < 16} {incr chain} {
  set order [trace_chain $chain]
  set tail [tail_pin $chain [lindex $order end]]
  set head_net [[[lindex $order 0] findITerm SI] getNet]
  set groups {}
  foreach flop $order {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set new_order {}
  dict for {leaf flops} $groups { lappend new_order {*}$flops }

  set net $head_net
  foreach flop $new_order {
    set si [$flop findITerm SI]
    if {[$si getNet] ne $net} {
      $si disconnect
      $si connect $net
      incr moved
    }
    set net [[$flop findITerm QN] getNet]
  }
  if {[$tail getNet] ne $net} {
    $tail disconnect
    $tail connect $net
  }
  if {[llength [trace_chain $chain]] != [llength $order]} { error "chain $chain changed length" }
  puts "tree: chain $chain, [llength $order] flops on [dict size $groups] leaf nets"
}

# buffers left without loads by the restitching go
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![is_buffer $inst]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
  }
}
puts "tree: $moved scan inputs restitched"

# Balance of the clk tree. Each unit (a clock gate with everything behind it, or a
# free leaf buffer) is brought to one target. An early unit is padded at the highest
# instance of the tree under which every unit is at least as early, so that one pad
# serves a whole subtree, and a late unit gets faster cells.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc register_clock_pin {inst} {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} { return "" }
  return [$inst findITerm CLK]
}

# the unit above a register clock pin: its clock gate, else its leaf buffer
proc balance_unit {iterm} {
  set net [$iterm getNet]
  set leaf [driver_of $net]
  set inst $leaf
  for {set depth 0} {$depth < 30 && $inst ne ""} {incr depth} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [list $inst [$inst findITerm CLK]] }
    if {![regexp {^(BUF|INV)} $master]} { return "" }
    set input [$inst findITerm A]
    if {[$input getNet] eq "NULL"} { return "" }
    if {[llength [[$input getNet] getBTerms]] > 0} {
      return [expr {[[lindex [[$input getNet] getBTerms] 0] getName] eq "clk" ?
        [list $leaf [$leaf findITerm A]] : ""}]
    }
    set inst [driver_of [$input getNet]]
  }
  return ""
}

proc unit_arrivals {} {
  set units {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pin [register_clock_pin $inst]
    if {$pin eq "" || $pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set unit [balance_unit $pin]
    if {$unit eq ""} continue
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    dict lappend units [lindex $unit 1] $arrival
  }
  return $units
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# the clock input of a tree instance, and the instance that drives it ("" at the port)
proc clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst findITerm CLK] }
  return [$inst findITerm A]
}

proc parent_of {inst} {
  set input [clock_input $inst]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
  return [driver_of [$input getNet]]
}

# A clock gate whose subtree alone reaches past the other units (the capture
# pipeline's, 2,243 registers) takes its clock straight from the root through
# strong buffers of its own, one beside the root and repeaters along the run.
detailed_placement
estimate_parasitics -placement
set units [unit_arrivals]
set means {}
dict for {pin arrivals} $units { lappend means [mean $arrivals] }
set first_target [percentile $means 0.98]
set root_load [lindex [[[$block findBTerm clk] getNet] getITerms] 0]
set root [$root_load getInst]
if {[llength [[[$block findBTerm clk] getNet] getITerms]] != 1} { error "clk port drives more than its root buffer" }
set root_net [[$root findITerm Y] getNet]
lassign [$root getLocation] root_x root_y
set feeds 0
set feed_cell [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
dict for {pin arrivals} $units {
  set inst [$pin getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[mean $arrivals] < $first_target + 20.0} continue

  # A run of more than 90 um gets repeaters, so that the gate's clock pin stays
  # inside the 60 ps slew limit and the wire's share of the delay stays small at FF
  lassign [$inst getLocation] gate_x gate_y
  set distance [expr {(abs($gate_x - $root_x) + abs($gate_y - $root_y)) / $microns}]
  set hops [expr {max(1, int(ceil($distance / 90.0)))}]
  set driver_net $root_net
  for {set hop 0} {$hop < $hops} {incr hop} {
    set name clkbuf_feed_${feeds}_$hop
    set feed [odb::dbInst_create $block $feed_cell $name]
    set x [expr {round($root_x + ($gate_x - $root_x) * $hop / double($hops))}]
    set y [expr {round($root_y + ($gate_y - $root_y) * $hop / double($hops))}]
    if {$hop == 0} { set x [expr {$root_x + ($feeds + 1) * [$feed_cell getWidth] * 2}] }
    $feed setLocation $x $y
    $feed setPlacementStatus PLACED
    [$feed findITerm A] connect $driver_net
    set driver_net [odb::dbNet_create $block ${name}_net]
    $driver_net setSigType CLOCK
    [$feed findITerm Y] connect $driver_net
  }
  $pin disconnect
  $pin connect $driver_net
  puts [format "tree: %s (%.1f ps against %.1f) fed from the root over %.0f um in %d hops" \
    [$inst getName] [mean $arrivals] $first_target $distance $hops]
  incr feeds
}
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![is_buffer $inst]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
  }
}

# The target is fixed from the first estimate at the 98th percentile of the unit
# means, so that units are brought to it by delay alone and only a few need faster cells. Each round measures a legal placement:
# legalizing the tree's buffers alone moved a gated group's arrival by 25 ps.
set_propagated_clock [all_clocks]
set pad_cell BUFx2_ASAP7_75t_L
set pad_delay 20.0
set microns [expr {double([$block getDbUnitsPerMicron])}]
set buffers 0
set swapped {}
set target ""
for {set round 1} {$round <= 10} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  set units [unit_arrivals]
  set all {}
  set means {}
  dict for {pin arrivals} $units {
    lappend all {*}$arrivals
    lappend means [mean $arrivals]
  }
  if {$target eq ""} { set target [percentile $means 0.98] }

  # Earliness of every tree instance is the least of the units below it. An
  # instance already at or below a unit's figure has its ancestors there too.
  set earliness [dict create]
  set late {}
  dict for {pin arrivals} $units {
    set offset [expr {$target - [mean $arrivals]}]
    if {$offset < -8.0 && ![dict exists $swapped $pin]} { lappend late $pin }
    for {set node [$pin getInst]} {$node ne ""} {set node [parent_of $node]} {
      if {[dict exists $earliness $node] && [dict get $earliness $node] <= $offset} break
      dict set earliness $node $offset
    }
  }
  set threshold [expr {0.6 * $pad_delay}]
  set padded {}
  dict for {node offset} $earliness {
    if {$offset < $threshold} continue
    set parent [parent_of $node]
    if {$parent ne "" && [dict get $earliness $parent] >= $threshold} continue
    lappend padded [list $node [expr {min(3, round($offset / $pad_delay))}]]
  }
  puts [format "tree: balance round %d, target %.1f ps, register arrival %.1f to %.1f ps, unit means %.1f to %.1f ps, %d pad points, %d late units" \
    $round $target [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] [llength $padded] [llength $late]]
  if {[llength $padded] + [llength $late] == 0} break

  # A late clock gate of the smallest drive becomes the stronger low-threshold ICGx2,
  # and the leaf buffers that it drives, or a late leaf buffer itself, the
  # super-low-threshold flavour
  foreach pin $late {
    set inst [$pin getInst]
    set cells [list $inst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {[string match ICGx1* [[$inst getMaster] getName]]} { replace_cell [$inst getName] ICGx2_ASAP7_75t_L }
      set cells {}
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$load isOutputSignal] && [is_buffer [$load getInst]]} { lappend cells [$load getInst] }
      }
    }
    foreach cell $cells {
      regsub {_(L|R)$} [[$cell getMaster] getName] _SL faster
      replace_cell [$cell getName] $faster
    }
    dict set swapped $pin 1
  }
  estimate_parasitics -placement

  foreach entry $padded {
    lassign $entry node count
    set input [clock_input $node]
    lassign [$node getLocation] x y
    for {set step 0} {$step < $count} {incr step} {
      set name "clkbal_$buffers"
      insert_buffer -buffer_cell $pad_cell -load_pins [get_pins [$node getName]/[[$input getMTerm] getName]] \
        -location [list [expr {$x / $microns}] [expr {$y / $microns}]] -buffer_name $name -net_name ${name}_net
      incr buffers
    }
  }
}
puts "tree: $buffers balance buffers"

set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![is_buffer $inst]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
  }
}

global_connect
detailed_placement
check_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_min_period
set units [unit_arrivals]
set all {}
dict for {pin arrivals} $units { lappend all {*}$arrivals }
puts [format "tree: register arrival %.1f / %.1f / %.1f ps over %d units" \
  [tcl::mathfunc::min {*}$all] [mean $all] [tcl::mathfunc::max {*}$all] [dict size $units]]
report_stage tree
save_stage 5_tree.odb
