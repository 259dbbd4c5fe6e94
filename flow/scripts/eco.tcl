# Routed timing repair

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/hooks.tcl

# Time the top's hold at TT as well
# Sign-off judges hold at every corner. The stages before take SS and FF alone, and in
# W10 two index inputs of K14 missed hold at TT by 0.25 ps while FF held. The lane
# holds 11.5 ps at TT (W9).
if {$::env(FLOW_LEVEL) eq "top"} {
  set ::scene_corners {SS slow TT typical FF fast}
}
open_scenes route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_TRUNK_LAYERS)

set reports $::env(RESULTS_DIR)/eco
file mkdir $reports
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Find the clock nets that step below the trunk layers
# A tree net held on M6 and M7 still stepped to another M6 track on M5 where a signal
# wire held its track (K3). Shapes within 0.5 um of the net's own pins are the pins'
# access.
proc low_trunk_nets {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {round(0.5 * $dbu)}]
  set trunk_bottom [lindex [split $::env(CLOCK_TRUNK_LAYERS) -] 0]
  set lowest [[[ord::get_db_tech] findLayer $trunk_bottom] getRoutingLevel]
  set low_nets {}
  foreach net [clock_trunk_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set pins [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set layer [[$shape getTechVia] getBottomLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getRoutingLevel] >= $lowest} {
        continue
      }
      set near 0
      foreach box $pins {
        if {[$shape xMin] >= [$box xMin] - $reach && [$shape xMax] <= [$box xMax] + $reach
            && [$shape yMin] >= [$box yMin] - $reach && [$shape yMax] <= [$box yMax] + $reach} {
          set near 1
          break
        }
      }
      if {!$near} {
        lappend low_nets $net
        break
      }
    }
  }
  return $low_nets
}

# Find the signal nets that the router's checker marks
proc marked_nets {reports} {
  detailed_route -check_only -output_drc $reports/drc_closing.rpt
  set channel [open $reports/drc_closing.rpt]
  set names [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $channel]]]
  close $channel
  set nets {}
  foreach name $names {
    set net [[ord::get_db_block] findNet [string range $name 4 end]]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Route nets again from their global routes, with the wires around them in place
proc reroute_nets {nets reports} {
  puts "eco: routing again [llength $nets] nets: [lmap net $nets {$net getName}]"
  global_route -start_incremental
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/drc_rerouted.rpt -verbose 0
  run_hook route_closing
}

# Route again what the closing pass leaves, up to three rounds
# After the repairs the closing pass left cut spacing markers on V6 of top port nets
# near the south edge (K4, K6), and second routes of the clock nets could step below M6
# elsewhere, so both kinds of net are routed again while any is left.
proc nets_to_route_again {reports} {
  set nets [marked_nets $reports]
  if {$::env(FLOW_LEVEL) eq "top"} {
    set nets [concat $nets [low_trunk_nets]]
  }
  return [lsort -unique $nets]
}

proc finish_second_routes {reports} {
  for {set round 1} {$round <= 3} {incr round} {
    set nets [nets_to_route_again $reports]
    if {[llength $nets] == 0} {
      return
    }
    reroute_nets $nets $reports
  }
  puts "eco: [llength [nets_to_route_again $reports]] nets still to route again after three rounds"
}

# Level the clock gates again on the extracted wires
# The tree stage levels them on placement parasitics, and routing made the ring
# station's snapshot registers 55 ps later than the other ring_clk registers there
# (K12: 603.1 against 540 to 550 ps, over the 600 ps through the hierarchy). A gate
# that moves takes its new net, and the net it left, through routing again.
set rerouted 0
if {$::env(FLOW_LEVEL) eq "top"} {
  source [file dirname [info script]]/clock_gates.tcl
  extract_parasitics -for_timing -ext_model_file $rules
  if {[level_clock_gates 1] > 0} {
    set moved_nets {}
    foreach name $::gate_nets {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        lappend moved_nets $net
      }
    }
    reroute_nets $moved_nets $reports
    set rerouted 1
  }
}

# Balance the lane's ring clock on the routed wires
# The tree builder does not balance the ring station's gated branches against the free
# ones. In L11 the ring_clk registers spread over 12.3 ps against the lane's 10 ps, from
# free leaves with few loads at 170 ps to the apply gate's branch at 182 ps, whose root
# BUFx24 was slower into its three leaves than a BUFx12f. Each round tries every clock
# buffer no wider than the one in place on the clock paths of the earliest and the
# latest register, and keeps the one swap that narrows the spread most. The smaller
# cell stays in the larger one's sites, and the final stage fills the rest, so only the
# nets of the swapped buffers are routed again. The cell delays differ little with
# size here, and a BUFx8 was slower than both a BUFx6f and a BUFx12f.
if {$::env(FLOW_LEVEL) eq "lane"} {
  extract_parasitics -for_timing -ext_model_file $rules
  set leaf_clock [get_clocks $::env(LEAF_SKEW_CLOCK)]
  set leaf_pins [all_registers -clock $leaf_clock -clock_pins]
  proc leaf_spread {pins} {
    set arrivals {}
    foreach pin $pins {
      lappend arrivals [list [get_property $pin arrival_max_rise] $pin]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    return [list [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}] [lindex $arrivals 0 1] [lindex $arrivals end 1]]
  }
  proc clock_path_buffers {pin} {
    set buffers {}
    while {1} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {$driver eq ""} {
        return $buffers
      }
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if {[lsearch -exact $::env(CLOCK_BUFFERS) $master] >= 0} {
        lappend buffers [get_full_name $cell]
        set pin [get_pins [get_full_name $cell]/A]
      } elseif {[string match ICG* $master]} {
        set pin [get_pins [get_full_name $cell]/CLK]
      } else {
        return $buffers
      }
    }
  }
  proc cell_width {master} {
    return [[[ord::get_db] findMaster $master] getWidth]
  }
  lassign [leaf_spread $leaf_pins] spread earliest latest
  puts [format "eco: %s registers spread over %.1f ps against an aim of %s" $::env(LEAF_SKEW_CLOCK) $spread $::env(LEAF_SKEW_TARGET)]
  set swapped {}
  for {set round 0} {$round < 6 && $spread > $::env(LEAF_SKEW_TARGET)} {incr round} {
    set best [list $spread "" ""]
    foreach buffer [lsort -unique [concat [clock_path_buffers $earliest] [clock_path_buffers $latest]]] {
      set master [get_property [get_cells $buffer] ref_name]
      foreach other $::env(CLOCK_BUFFERS) {
        if {$other eq $master || [cell_width $other] > [cell_width $master]} {
          continue
        }
        replace_cell $buffer $other
        set trial [lindex [leaf_spread $leaf_pins] 0]
        if {$trial < [lindex $best 0] - 0.1} {
          set best [list $trial $buffer $other]
        }
        replace_cell $buffer $master
      }
    }
    lassign $best trial buffer other
    if {$buffer eq ""} {
      puts "eco: no clock buffer swap narrows the spread further"
      break
    }
    set master [get_property [get_cells $buffer] ref_name]
    replace_cell $buffer $other
    lassign [leaf_spread $leaf_pins] spread earliest latest
    puts [format "eco: %s from %s to %s, spread now %.1f ps" $buffer $master $other $spread]
    lappend swapped $buffer
  }
  if {[llength $swapped] > 0} {
    set swapped_nets {}
    foreach name [lsort -unique $swapped] {
      set inst [[ord::get_db_block] findInst $name]
      lappend swapped_nets [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
    }
    reroute_nets [lsort -unique $swapped_nets] $reports
    set rerouted 1
  }
}

# Route again the clock nets that step below the trunk layers
if {$::env(FLOW_LEVEL) eq "top"} {
  source [file dirname [info script]]/clock_trunks.tcl
  set low_nets [low_trunk_nets]
  puts "eco: [llength $low_nets] clock trunk nets step below the trunk layers: [lmap net $low_nets {$net getName}]"
  if {[llength $low_nets] > 0} {
    global_route -start_incremental
    foreach net $low_nets {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/drc_clock.rpt -verbose 0
    set rerouted 1
  }
}

# Time the routed wires
extract_parasitics -for_timing -ext_model_file $rules
report_scenes $reports/slack_routed.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits_routed.rpt
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: routed setup %.1f ps, hold %.1f ps, %d slew and load violations" $setup $hold $limits]

# Repair what the routed wires break
# Each round sizes and buffers on the extracted wires, routes the touched nets again
# and extracts, and a round that loses is taken back. The router's closing pass then
# mends the markers that the rounds leave. Extraction drops the router's patches, so
# the database is saved before the last extraction, and copied unchanged when
# nothing needs repair.
# Hold the top's routed paths to twice the margin
# On the index inputs sign-off read 4.4 to 5.2 ps less hold than this session, at FF in
# W10 and at TT in W12 (-0.04 ps), where the flow had repaired to the 5 ps margin.
set ::eco_hold_margin $::env(HOLD_MARGIN)
if {$::env(FLOW_LEVEL) eq "top"} {
  set ::eco_hold_margin [expr {2 * $::env(HOLD_MARGIN)}]
}
if {$setup < 0 || $hold < $::eco_hold_margin || $limits > 0} {
  set ::eco_rules $rules
  run_hook routed_repair
  run_hook route_closing
  finish_second_routes $reports
  save_stage eco
  extract_parasitics -for_timing -ext_model_file $rules
  report_scenes $reports/slack.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
} elseif {$rerouted} {
  run_hook route_closing
  finish_second_routes $reports
  save_stage eco
  extract_parasitics -for_timing -ext_model_file $rules
  report_scenes $reports/slack.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
} else {
  puts "eco: nothing to repair, the routed database is kept"
  # Date the copies now, since a copy keeps the routed files' dates and make would
  # then take the stage for out of date on every call
  foreach suffix {odb def} {
    file copy -force [stage_file route $suffix] [stage_file eco $suffix]
    file mtime [stage_file eco $suffix] [clock seconds]
  }
}
