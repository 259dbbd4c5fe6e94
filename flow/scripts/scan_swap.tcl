# Scan flop swap

source [file dirname [info script]]/load.tcl

open_stage floorplan

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP)]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

# Replace each flop with a scan flop on the same nets
# SDFHx1 has the same D, CLK and QN as DFFHQNx1, so the function and the polarity stay.
# The asynchronous flops of the reset synchronizers are of another master and stay.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFFHQN* $master_name]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    set iterm [$inst findITerm $pin]
    lappend nets $pin [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "swapped $swapped flops to $::env(SCAN_FLOP)"

# Check that no plain flop is left
set left 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left > 0 || $swapped == 0} {
  error "scan swap incomplete: $swapped swapped, $left plain flops left"
}

save_stage scan
