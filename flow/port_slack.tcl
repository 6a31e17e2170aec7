# Worst setup and hold slack of the block at each group of ports, and at the SRAM
# macros' inputs, at one corner, for the port budgets of the integration notes. It
# reads the final database with its extracted parasitics and a mode's constraints
# as written (driving cells and loads included), in a session with that corner's
# libraries alone.
#
# BIRA_PORT_CORNER (SS, TT or FF), BIRA_PORT_MODE (func or shift), BIRA_PORT_SPEF
# and BIRA_PORT_OUT name the corner, mode, parasitics and report. A group without
# any timed path is an error, not an empty line, unless case analysis holds all its ports.

source flow/common.tcl

set corner $::env(BIRA_PORT_CORNER)
set mode $::env(BIRA_PORT_MODE)
set spef $::env(BIRA_PORT_SPEF)
if {$corner ni {SS TT FF}} { error "unknown corner $corner" }
if {$mode ni {func shift}} { error "unknown mode $mode" }
if {![file exists $spef]} { error "no SPEF $spef" }

source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140

# The kit's clock gates have a falling CLK to GCLK arc under the condition ENA | SE
# beside the unconditional arc that carries both edges. Once case analysis makes
# that condition true (scan_en held at 1, say), OpenSTA drops the unconditional arc,
# so no rising edge leaves the gate and its registers go untimed. The session
# reads copies of the sequential libraries with that condition taken out.
set copies $reports_dir/liberty_${mode}_$corner
file mkdir $copies
set conditions 0
foreach file [liberty_files $corner] {
  if {[string match *_SEQ_* [file tail $file]]} {
    if {[file extension $file] eq ".gz"} { error "$file: a compressed sequential library can't be copied here" }
    set handle [open $file]
    set text [read $handle]
    close $handle
    incr conditions [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    set file $copies/[file tail $file]
    set handle [open $file w]
    puts -nonewline $handle $text
    close $handle
  }
  read_liberty $file
}
if {!$conditions} { error "no clock gate arc condition found in the $corner sequential libraries" }
read_liberty $libs_dir/fakeram_256x128.lib
read_liberty $libs_dir/fakeram_256x64.lib
set final_db [expr {[info exists ::env(BIRA_FINAL_DB)] ? $::env(BIRA_FINAL_DB) : "$flow_dir/6_final.odb"}]
read_db $final_db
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
  scan_in   in  {scan_in* test_mode}
  scan_en   in  {scan_en}
  scan_out  out {scan_out*}
  reset_in  in  {rst_n presetn}
}

set report [open $::env(BIRA_PORT_OUT) w]
puts $report "Port slack of $final_db, mode $mode, corner $corner, parasitics $spef"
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
  set held [lmap port $ports { expr {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} }]
  if {0 ni $held} {
    append line [format "  %8s  %-18s  %8s  %-18s" "-" "held" "-" "held"]
    puts $report $line
    continue
  }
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

# the SRAM macros' data and control inputs, with their derated setup and hold checks
set macro_pins {}
foreach inst [get_cells -quiet *] {
  if {[string match fakeram_* [get_property $inst ref_name]]} {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ne "clk"} { lappend macro_pins $pin }
    }
  }
}
if {[llength $macro_pins] != 976} { error "expected 976 macro inputs besides the clocks, found [llength $macro_pins]" }
set line [format "%-10s %-4s %5d" macro_in in [llength $macro_pins]]
foreach delay {max min} {
  set worst ""
  foreach path [find_timing_paths -to $macro_pins -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name [get_property $path endpoint]]
    }
  }
  if {$worst eq ""} { error "no timed $delay path to a macro input in $mode at $corner" }
  append line [format "  %8.1f  %-18s" $worst $worst_pin]
}
puts $report $line

# every port is in one group, the clocks and supplies apart
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  if {$port_name ni $covered && $port_name ni {clk pclk VDD VSS}} {
    error "port $port_name is in no group"
  }
}
puts $report END
close $report
