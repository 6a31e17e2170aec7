# Global placement, then scan chains stitched in placement order

source flow/common.tcl
load_stage 3_pdn.odb

# Timing-driven only. The routability mode never reached its congestion target here:
# on the synthesized netlist of synth-2 it inflated cells over 18 rounds, kept the
# least congested snapshot, and left 38% more wire (HPWL) and denser bins by the fail
# pins than plain placement at the same density, and detailed routing then met more
# markers, not fewer (route-4 record).
global_placement -density 0.60 -timing_driven

# The density limits of the channels and the matrix region steer only the global
# placer. The legalizer would take them as hard keep-outs, so they go now.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Fifteen chains on clk and one on pclk, so no chain crosses between clocks. The
# clk flops are cut into vertical strips of equal count, one a chain, and each strip
# is walked up its west half and down its east half, so a chain starts and ends
# near the scan pins on the south edge.
set core_flops {}
set apb_flops {}
foreach {clock list_name} {clk core_flops pclk apb_flops} {
  foreach register [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend $list_name [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}
set scan_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_count }
}
if {$scan_count != [llength $core_flops] + [llength $apb_flops]} {
  error "$scan_count scan flops, but [llength $core_flops] on clk and [llength $apb_flops] on pclk"
}

proc walk_strip {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set up [lsort -integer -index 2 [lrange $flops 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $flops $half end]]
  set order {}
  foreach flop [concat $up $down] { lappend order [lindex $flop 0] }
  return $order
}

proc stitch_chain {index order} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $qn connect $net
    }
  }

  # The output was tied low in the RTL: its tie cell and any buffer after it go
  set old [$scan_out getNet]
  $scan_out disconnect
  set unused [expr {$old eq "NULL" ? {} : [list $old]}]
  while {[llength $unused]} {
    set unused [lassign $unused old]
    if {[llength [$old getBTerms]]} continue
    set drivers {}
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads} continue
    foreach driver $drivers {
      set master [[$driver getMaster] getName]
      if {![string match TIE* $master] && ![string match BUF* $master]} {
        error "scan_out\[$index\] is driven by $master [$driver getName]"
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend unused [$iterm getNet] }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $old
  }
  $scan_out connect $net
}

set core_flops [lsort -integer -index 1 $core_flops]
set chains 15
set total [llength $core_flops]
set report [open $reports_dir/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set order [walk_strip [lrange $core_flops $first $last]]
  stitch_chain $chain $order
  puts $report "chain $chain clk [llength $order] flops"
}
set order [walk_strip $apb_flops]
stitch_chain 15 $order
puts $report "chain 15 pclk [llength $order] flops"
close $report

# buffers added by the placer join the supplies
global_connect
report_design_area
save_stage 4_gpl.odb
