# Detailed routing of the ECO's nets among the wires of release 1.1, which stay

source flow/clocked.tcl
load_clocked_stage 7_patch.odb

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

save_stage 7_route.odb
