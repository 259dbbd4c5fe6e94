# Flat timing of the top with every lane

proc give_up {message} {
  puts "FAIL cannot time: $message"
  exit 1
}

foreach name {TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF MODE LIB_CORNER SDC_FILE REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
set mode $::env(MODE)
# A placed level has no clock tree yet, so its clocks stay ideal
set clocks propagated
if {[info exists ::env(CLOCKS)] && $::env(CLOCKS) eq "ideal"} {
  set clocks ideal
}
set corner $::env(LIB_CORNER)
set check [dict get {SS setup FF hold} $corner]

# Hold is judged on fresh silicon, so the fast corner takes no ageing
if {$corner eq "FF"} {
  set ::env(SIGNOFF_ROLE) fast
}
set ::sdc_mode $mode

# Link the top with the lanes' netlists
source [file join [file dirname [info script]] .. scripts load.tcl]
if {[catch {
  read_libraries
  read_verilog $::env(LANE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design -hier dragonera
} message]} {
  give_up "linking the top with its lanes: $message"
}

# Take the lane instances from the top netlist
set channel [open $::env(TOP_NETLIST)]
set lanes [regexp -all -inline -line {^\s*seed_lane\s+(\S+)\s*\(} [read $channel]]
close $channel
set lanes [lmap {match name} $lanes {set name}]
if {[llength $lanes] != 8} {
  give_up "[llength $lanes] lane instances in $::env(TOP_NETLIST), expected 8"
}

proc read_parasitics {lanes} {
  foreach lane $lanes {
    read_spef -path $lane $::env(LANE_SPEF)
  }
  read_spef $::env(TOP_SPEF)
}

# Annotate the top and each lane, then read the constraints
# The port budgets count from the mean clock arrival at the registers, which needs the
# parasitics, and the loads that the constraints set are timed right only once the
# parasitics are read again after them.
if {[catch {
  read_parasitics $lanes
  set ::clock_tree_built [expr {$clocks eq "propagated"}]
  read_sdc $::env(SDC_FILE)
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  }
  read_parasitics $lanes
} message]} {
  give_up "reading the parasitics and constraints: $message"
}

# Count the loaded nets whose driver has no parasitics. Outputs that drive nothing,
# such as an adder's unused carry, have no wire to extract.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  give_up "cannot read the annotation report"
}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    give_up "unannotated driver $name is neither a pin nor a port"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend unannotated $name
  }
}
puts "flat: $mode at $corner, [llength $lanes] lanes, $clocks clocks, [llength $unannotated] loaded drivers without parasitics ($listed in all)"

# Report the worst paths
set path_delay [dict get {setup max hold min} $check]
set channel [open $::env(REPORT) w]
sta::redirect_string_begin
report_checks -path_delay $path_delay -group_path_count 5 -format end -digits 1
report_checks -path_delay $path_delay -digits 1
set paths [sta::redirect_string_end]
puts $channel $paths
close $channel
set slack [sta::time_sta_ui [sta::worst_slack_cmd $path_delay]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $path_delay]]
puts [format "flat: %s %s worst %s slack %.1f ps, total negative %.1f ps, paths in %s" \
  $mode $corner $check $slack $total $::env(REPORT)]
foreach line [lrange [split $paths \n] 0 12] {
  puts "  $line"
}

# Judge the parasitics and the slack
set failed 0
if {[llength $unannotated] > 0} {
  puts "FAIL flat $mode $corner: [llength $unannotated] loaded drivers without parasitics, such as [lrange $unannotated 0 2]"
  set failed 1
}
if {$slack < 0} {
  puts [format "FAIL flat %s %s: %s slack %.1f ps" $mode $corner $check $slack]
  set failed 1
}
if {!$failed} {
  puts [format "PASS flat %s %s: %s slack %.1f ps" $mode $corner $check $slack]
}
exit $failed
