# Top constraints for flat timing

proc give_up {message} {
  puts "FAIL cannot resolve: $message"
  exit 1
}

foreach name {TOP_NETLIST TOP_SPEF MODE LIB_CORNER SDC_FILE OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
set mode $::env(MODE)
set corner $::env(LIB_CORNER)
set clocks propagated
if {[info exists ::env(CLOCKS)] && $::env(CLOCKS) eq "ideal"} {
  set clocks ideal
}
if {$corner eq "FF"} {
  set ::env(SIGNOFF_ROLE) fast
}
set ::sdc_mode $mode

# Link the top with the lanes' views of this corner alone
source [file join [file dirname [info script]] .. scripts load.tcl]
if {[catch {
  read_libraries
  read_verilog $::env(TOP_NETLIST)
  link_design dragonera
  read_spef $::env(TOP_SPEF)
} message]} {
  give_up "linking the top with the lane's views: $message"
}

# Resolve the port budgets against the top's own registers
# The budgets count from the register nearest the mean clock arrival. With the lanes
# flat, their registers join that mean and move the reference by tens of ps, so the
# flat run takes the constraints as written here, where the lanes are blocks as in
# the top's sign-off.
if {[catch {
  set ::clock_tree_built [expr {$clocks eq "propagated"}]
  read_sdc $::env(SDC_FILE)
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  }
  write_sdc -no_timestamp $::env(OUTPUT)
} message]} {
  give_up "reading and writing the constraints: $message"
}

# Name the reference registers
set channel [open $::env(OUTPUT)]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{?[^\]\}]+\}?\]} [read $channel]]]
close $channel
puts "constraints: $mode at $corner, [llength $references] reference pins, written to $::env(OUTPUT)"
foreach reference $references {
  puts "  $reference"
}
