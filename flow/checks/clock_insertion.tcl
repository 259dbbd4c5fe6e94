# Clock insertion delay and skew through the hierarchy

# Set the budgets of the clock distribution, in ps
# The split of each clock's insertion and skew between the lane and the top is the
# plan's, with 20 ps of the 600 ps of insertion left over. In scan shift ring_clk may
# reach a lane's pins from 20 ps before to 60 ps after clk, which the lane's
# constraints allow for.
set lane_insertion_limit [dict create clk 230 ring_clk 190]
set lane_skew_limit [dict create clk 40 ring_clk 15]
set pin_insertion_limit [dict create clk 350 ring_clk 390]
set pin_skew_limit 20
set total_insertion_limit 600
set total_skew_limit 100
set level_offset_limit [dict create clk 40 ring_clk 65]
set ring_lag_limits {-20 60}

set failures 0

proc result {ok item detail} {
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    incr ::failures
    puts "FAIL $item: $detail"
  }
}

proc give_up {message} {
  puts "FAIL cannot check: $message"
  exit 1
}

proc late_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || $value > 1e6 || $value < -1e6} {
    give_up "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

proc spread {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $sorted 0] [lindex $sorted end] [expr {$sum / [llength $values]}]]
}

foreach name {FLOW_LEVEL LAYOUT SDC_FILE FIGURES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
set layout $::env(LAYOUT)
set level $::env(FLOW_LEVEL)

# Read the layout and its clocks at SS
source [file join [file dirname [info script]] .. scripts load.tcl]
if {[catch {
  read_libraries
  if {[file extension $layout] eq ".odb"} {
    read_db $layout
  } else {
    read_def $layout
  }
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
} message]} {
  give_up "reading $layout: $message"
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  puts "insertion: $layout, parasitics from $::env(SPEF)"
} else {
  estimate_parasitics -placement
  puts "insertion: $layout, parasitics estimated from placement"
}
if {[llength [all_clocks]] == 0} {
  give_up "no clocks in $::env(SDC_FILE)"
}

# Collect the late arrivals of each clock at the registers and the lane pins
set figures {}
set pin_arrivals [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers {}
  set named {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "seed_lane"} {
      set arrival [late_arrival $pin]
      lappend registers $arrival
      lappend named [list $arrival [get_full_name $pin]]
    }
  }
  set lane_pins {}
  foreach lane [get_cells -filter "ref_name == seed_lane" *] {
    set pin [get_pins -quiet [get_full_name $lane]/$name]
    if {$pin eq ""} {
      give_up "lane [get_full_name $lane] has no pin $name"
    }
    lappend lane_pins [late_arrival $pin]
    dict set pin_arrivals [get_full_name $lane] $name [late_arrival $pin]
  }
  if {[llength $registers] == 0} {
    give_up "no registers on clock $name"
  }
  lassign [spread $registers] low high mean
  puts [format "insertion: %s %d registers, late arrival %.1f to %.1f ps, mean %.1f" $name [llength $registers] $low $high $mean]
  set named [lsort -real -index 0 $named]
  puts "insertion: $name earliest at [lindex $named 0 1], latest at [lindex $named end 1]"
  lappend figures [list $name [llength $registers] $low $high $mean]

  # Judge the lane on its own
  if {$level eq "lane"} {
    set limit [dict get $lane_insertion_limit $name]
    result [expr {$high <= $limit}] "$name insertion" \
      [format "%.1f ps from the pin to the registers against %d" $high $limit]
    set limit [dict get $lane_skew_limit $name]
    result [expr {$high - $low <= $limit}] "$name skew" \
      [format "%.1f ps across the registers against %d" [expr {$high - $low}] $limit]
    continue
  }

  # Judge the top with the lane's own figures
  if {[llength $lane_pins] == 0} {
    give_up "no lanes in $layout"
  }
  if {![info exists lane_figures]} {
    if {[catch {open $::env(LANE_FIGURES)} channel]} {
      give_up "cannot read the lane figures $::env(LANE_FIGURES)"
    }
    set lane_figures [dict create]
    foreach line [split [read $channel] \n] {
      if {[llength $line] == 5} {
        dict set lane_figures [lindex $line 0] [lrange $line 1 end]
      }
    }
    close $channel
  }
  if {![dict exists $lane_figures $name]} {
    give_up "no lane figures for clock $name in $::env(LANE_FIGURES)"
  }
  lassign [dict get $lane_figures $name] lane_registers lane_low lane_high lane_mean
  lassign [spread $lane_pins] pin_low pin_high pin_mean
  puts [format "insertion: %s at the %d lane pins %.1f to %.1f ps" $name [llength $lane_pins] $pin_low $pin_high]
  set limit [dict get $pin_insertion_limit $name]
  result [expr {$pin_high <= $limit}] "$name trunk" \
    [format "%.1f ps from the port to the lane pins against %d" $pin_high $limit]
  result [expr {$pin_high - $pin_low <= $pin_skew_limit}] "$name lane pin skew" \
    [format "%.1f ps across the lane pins against %d" [expr {$pin_high - $pin_low}] $pin_skew_limit]
  set total [expr {max($pin_high + $lane_high, $high)}]
  result [expr {$total <= $total_insertion_limit}] "$name total insertion" \
    [format "%.1f ps to the last register against %d" $total $total_insertion_limit]
  set earliest [expr {min($pin_low + $lane_low, $low)}]
  result [expr {$total - $earliest <= $total_skew_limit}] "$name total skew" \
    [format "%.1f ps across top and lane registers against %d" [expr {$total - $earliest}] $total_skew_limit]
  set offset [expr {abs($mean - ($pin_mean + $lane_mean))}]
  set limit [dict get $level_offset_limit $name]
  result [expr {$offset <= $limit}] "$name level offset" \
    [format "%.1f ps between the mean arrivals of top and lane registers against %d" $offset $limit]
}

# Judge the lag of ring_clk behind clk at each lane's pins
if {$level ne "lane"} {
  lassign $ring_lag_limits lag_low lag_high
  set lags {}
  dict for {lane clocks} $pin_arrivals {
    if {![dict exists $clocks clk] || ![dict exists $clocks ring_clk]} {
      give_up "lane $lane lacks an arrival of clk or ring_clk"
    }
    lappend lags [expr {[dict get $clocks ring_clk] - [dict get $clocks clk]}]
  }
  lassign [spread $lags] low high mean
  result [expr {$low >= $lag_low && $high <= $lag_high}] "ring_clk lag at the lane pins" \
    [format "%.1f to %.1f ps behind clk against %d to %d" $low $high $lag_low $lag_high]
}

# Keep the figures for the level above
set channel [open $::env(FIGURES) w]
foreach line $figures {
  puts $channel $line
}
close $channel
if {$failures > 0} {
  puts "insertion: $failures budgets missed"
  exit 1
}
puts "insertion: every budget met"
exit 0
