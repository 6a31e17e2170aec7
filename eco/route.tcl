# Detailed routing of the ECO's nets among the wires of release 1.1, which stay

source flow/clocked.tcl
load_clocked_stage 7_patch.odb

# The tree's nets carry the tree builder's non-default rule (double spacing), and
# their vias at the pins were routed as TAPER, to the default rule. A new routing
# session applies the rule to those vias as well: on release 1.1's unchanged final
# database it flagged 862 spacing markers, every one on a tree net, mostly a tapered
# via beside a supply rail (27 nm apart, against the rule's 36 and the layer's 18),
# and its repairs would move the tree's wires. No tree net is touched by the patch,
# so the rule is lifted for this session and put back on the same nets before the
# database is saved.
set block [ord::get_db_block]
set ndr_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend ndr_nets $net $rule
    $net setNonDefaultRule NULL
  }
}
puts "eco: non-default rule lifted from [expr {[llength $ndr_nets] / 2}] nets for routing"

# The router can find no access point on a pin beside a new cell (DRT-1231), on a
# net that was not touched. That net loses its wires too, and the route runs again.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $reports_dir/eco_route_drc.rpt -verbose 1} message]} break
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

save_stage 7_route.odb
