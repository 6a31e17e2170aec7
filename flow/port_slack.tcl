# Worst setup and hold slack of the block at each group of ports, at one corner,
# for the port budgets of the integration notes. It reads the final database with
# its extracted parasitics and a mode's constraints as written (driving cells and
# loads included), in a session with that corner's libraries alone.
#
# Only func is read here. With scan_en held at 1, OpenSTA passes no clock edge
# through a clock gate, so in shift every register behind a gate is left untimed
# (a shift session read no path at all from scan_in[4]); shift is judged by
# sign-off, which times those registers.
#
# BIRA_PORT_CORNER (SS, TT or FF), BIRA_PORT_MODE (func), BIRA_PORT_SPEF
# and BIRA_PORT_OUT name the corner, mode, parasitics and report. A group without
# any timed path is an error, not an empty line.

source flow/common.tcl

set corner $::env(BIRA_PORT_CORNER)
set mode $::env(BIRA_PORT_MODE)
set spef $::env(BIRA_PORT_SPEF)
if {$corner ni {SS TT FF}} { error "unknown corner $corner" }
if {$mode eq "shift"} { error "shift is not read here: its gated registers would be untimed" }
if {$mode ne "func"} { error "unknown mode $mode" }
if {![file exists $spef]} { error "no SPEF $spef" }

source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140
foreach file [liberty_files $corner] {
  read_liberty $file
}
read_liberty $libs_dir/fakeram_256x128.lib
read_liberty $libs_dir/fakeram_256x64.lib
read_db $flow_dir/6_final.odb
utl::teeStringBegin
read_spef $spef
set mismatches [regexp -all -line {^\[WARNING STA-16} [utl::teeStringEnd]]
if {$mismatches} { error "$spef does not match the final database ($mismatches warnings while reading it)" }
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} { error "time unit is not 1 ps" }
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# group name, direction, port pattern
set groups {
  fail_in   in  {fail_valid fail_pair* fail_row* fail_mask* fail_last fail_side*}
  fail_out  out {fail_ready}
  fuse_in   in  {fuse_ready}
  fuse_out  out {fuse_valid fuse_data*}
  apb_in    in  {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}
  apb_out   out {apb_prdata* apb_pready apb_pslverr}
  scan_in   in  {scan_in* scan_en test_mode}
  scan_out  out {scan_out*}
  reset_in  in  {rst_n presetn}
}

set report [open $::env(BIRA_PORT_OUT) w]
puts $report "Port slack of $flow_dir/6_final.odb, mode $mode, corner $corner, parasitics $spef"
puts $report "group      dir  ports  setup_ps  setup_port          hold_ps  hold_port"
set covered {}
foreach {name direction patterns} $groups {
  set ports {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      if {[get_property $port direction] eq [dict get {in input out output} $direction]} {
        lappend ports $port
      }
    }
  }
  if {![llength $ports]} { error "group $name matches no $direction port" }
  lappend covered {*}[lmap port $ports {get_full_name $port}]
  set line [format "%-10s %-4s %5d" $name $direction [llength $ports]]
  foreach delay {max min} {
    set worst ""
    set worst_port ""
    if {$direction eq "in"} {
      set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1]
    } else {
      set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1]
    }
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set point [expr {$direction eq "in" ? [get_property $path startpoint] : [get_property $path endpoint]}]
        set worst_port [get_full_name $point]
      }
    }
    if {$worst eq ""} {
      # The reset pins carry a false path for hold (no phase relation to the clocks).
      if {$name eq "reset_in" && $delay eq "min"} {
        append line [format "  %8s  %-18s" "-" "not timed"]
        continue
      }
      error "group $name has no timed $delay path in $mode at $corner"
    }
    append line [format "  %8.1f  %-18s" $worst $worst_port]
  }
  puts $report $line
}

# every port is in one group, the clocks and supplies apart
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  if {$port_name ni $covered && $port_name ni {clk pclk VDD VSS}} {
    error "port $port_name is in no group"
  }
}
puts $report END
close $report
