# Port arcs of the lane netlist

source [file join [file dirname [info script]] .. scripts load.tcl]

set design $::env(DESIGN_NAME)
set corner $::env(LIB_CORNER)
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]

proc give_up {message} {
  puts "FAIL port arcs $::corner: $message"
  exit 1
}

foreach name {NETLIST SPEF ARCS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
foreach path [list $::env(NETLIST) $::env(SPEF)] {
  if {![file exists $path]} {
    give_up "$path is missing"
  }
}
puts "port arcs: $design at $corner from $::env(NETLIST)"

# Read the netlist and the kit of this corner alone
if {[catch {
  read_libraries
  read_verilog $::env(NETLIST)
  link_design $design
} message]} {
  give_up "linking $::env(NETLIST): $message"
}
set ::clock_tree_built 1

# Read the constraints and note the clock of each port delay
# The SDC counts the port delays from the mean clock arrival at the registers, but the
# view's arcs count from the pins. Each port delay is noted for its clock and set again
# below as 0 at the pin, which also keeps clock reconvergence out of the input paths.
set port_clock [dict create]
proc note_port_delay {args} {
  set clock ""
  foreach {option value} [lrange $args 0 end-1] {
    if {$option eq "-clock"} {
      set clock [get_name [get_clocks $value]]
    }
  }
  foreach port [lindex $args end] {
    set name [get_full_name $port]
    if {[dict exists $::port_clock $name] && [dict get $::port_clock $name] ne $clock} {
      give_up "port $name has delays on two clocks"
    }
    dict set ::port_clock $name $clock
  }
}
rename ::set_input_delay ::set_input_delay_kept
rename ::set_output_delay ::set_output_delay_kept
proc ::set_input_delay {args} { note_port_delay {*}$args }
proc ::set_output_delay {args} { note_port_delay {*}$args }
set ::sdc_mode func
set status [catch {read_constraints} message]
rename ::set_input_delay {}
rename ::set_output_delay {}
rename ::set_input_delay_kept ::set_input_delay
rename ::set_output_delay_kept ::set_output_delay
if {$status != 0} {
  give_up "reading $::env(SDC_FILE): $message"
}
set_propagated_clock [all_clocks]
dict for {name clock} $port_clock {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}
puts "port arcs: [dict size $port_clock] port delays set to 0 at the pins"

if {[catch {read_spef $::env(SPEF)} message]} {
  give_up "reading $::env(SPEF): $message"
}

# Check that every register takes the rising edge
# Clock to output is counted from the rising edge of the clock pin.
if {[llength [all_registers -fall_clock [all_clocks]]] > 0} {
  give_up "registers on a falling clock edge"
}

proc in_ps {time} {
  return [sta::time_sta_ui $time]
}

# Give the figure of a setup or hold check from the pins
# Both the data and the capture clock count from their port pins, so the neighbour's
# driver delay, which the top adds from the view's pin capacitance, stays out.
proc check_figure {path_end min_max} {
  set points [get_property $path_end points]
  set port_arrival [get_property [lindex $points 0] arrival]
  set data [expr {[in_ps [$path_end data_arrival_time]] - $port_arrival}]
  set clock_pin [in_ps [[[$path_end target_clk_path] start_path] arrival]]
  set latency [expr {[in_ps [$path_end target_clk_arrival]] - [in_ps [$path_end target_clk_time]] - $clock_pin}]
  set margin [in_ps [$path_end margin]]
  if {$min_max eq "max"} {
    set figure [expr {$data - $latency + $margin}]
  } else {
    set figure [expr {$latency - $data + $margin}]
  }
  set first [get_property [lindex $points 1] pin]
  set wire [expr {[get_property [lindex $points 1] arrival] - $port_arrival}]
  set cell [get_property [get_property [get_property $first instance] liberty_cell] name]
  return [list $figure $clock_pin $wire $cell]
}

set out [open $::env(ARCS) w]
puts $out "corner $corner"

# Write the slews of the neighbours' drivers at the input pins
set slew_names {slew_min_rise slew_max_rise slew_min_fall slew_max_fall}
foreach port [all_inputs] {
  set slews [lmap name $slew_names {format %.3f [get_property $port $name]}]
  puts $out "input [get_full_name $port] slew $slews"
}
foreach port [all_outputs] {
  set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
  puts $out [format "output %s load %.3f" [get_full_name $port] $load]
}

# Time the setup and hold checks of every input, on every clock it reaches
set driver_delay [dict create]
set register [dict create]
set checks 0
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach {min_max role} {max setup min hold} {
      foreach path_end [find_timing_paths -${edge}_from $port -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
        if {![$path_end is_check] || [$path_end check_role] ne $role} {
          give_up "$name reaches [get_full_name [get_property $path_end endpoint]] with no $role check"
        }
        set clock [get_name [$path_end target_clk]]
        set clock_edge [expr {[[$path_end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
        lassign [check_figure $path_end $min_max] figure clock_pin wire cell
        dict set driver_delay $clock [expr {$min_max eq "max" ? "early" : "late"}] $clock_pin
        dict set register $clock [get_property $path_end endpoint]
        puts $out [format "arc %s %s_%s %s %s %.3f wire %.3f %s endpoint %s" $name $role $edge $clock $clock_edge \
          $figure $wire $cell [get_full_name [get_property $path_end endpoint]]]
        incr checks
      }
    }
  }
}
puts "port arcs: $checks setup and hold checks of [llength [all_inputs -no_clocks]] inputs"

# Write each clock's slews and the wire delay from its pin to the tree's root
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $driver_delay $name early] || ![dict exists $driver_delay $name late]} {
    give_up "no input check on $name, so its pin delay is unknown"
  }
  set port [get_ports $name]
  set slews [lmap slew $slew_names {format %.3f [get_property $port $slew]}]
  set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  if {[llength $loads] != 1} {
    give_up "clock $name drives [llength $loads] pins, where its tree has one root"
  }
  set wires {}
  foreach {min_max side} {min early max late} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$loads vertices] 0] rise $min_max]
    lappend wires [format %.3f [expr {[in_ps [$path arrival]] - [dict get $driver_delay $name $side]}]]
  }
  set cell [get_property [get_property [get_property $loads instance] liberty_cell] name]
  puts $out "clock $name slew $slews wire $wires $cell"
}

# Time clock to output without the derates
# The view holds its delay arcs underated, and the top derates them as those of a
# cell. Its checks carry the lane's derates, as timed above. Each arc counts from the
# rising edge at the clock pin, after the neighbour's driver.
unset_timing_derate
set launch [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[in_ps [lindex [$clock waveform] 0]] != 0} {
    give_up "clock $name rises after 0"
  }
  foreach {min_max side} {max early min late} {
    set path_end [find_timing_paths -to [dict get $register $name] -path_delay $min_max -group_path_count 1]
    dict set launch $name $side [in_ps [[[$path_end target_clk_path] start_path] arrival]]
  }
}
set delays 0
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach clock [all_clocks] {
    foreach edge {rise fall} {
      foreach {min_max side} {max late min early} {
        foreach path_end [find_timing_paths -from $clock -${edge}_to $port -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
          if {![$path_end is_output_delay]} {
            give_up "the path to $name is no output delay check"
          }
          set figure [expr {[in_ps [$path_end data_arrival_time]] - [dict get $launch [get_name $clock] $side]}]
          puts $out [format "arc %s %s_%s %s rising %.3f startpoint %s" $name $side $edge [get_name $clock] $figure \
            [get_full_name [get_property $path_end startpoint]]]
          incr delays
        }
      }
    }
  }
}
puts "port arcs: $delays clock to output arcs of [llength [all_outputs]] outputs"
puts $out "end"
close $out
puts "port arcs: wrote $::env(ARCS)"
