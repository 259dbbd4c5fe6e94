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
  set ::low_shapes [dict create]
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
        dict set ::low_shapes [$net getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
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
    if {$round == 2 && $::env(FLOW_LEVEL) eq "top"} {
      relax_trunk_rules $nets
    } elseif {$round == 3 && $::env(FLOW_LEVEL) eq "top"} {
      set nets [lsort -unique [concat $nets [move_trunk_pins $nets]]]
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

# Route again the clock nets that step below the trunk layers
if {$::env(FLOW_LEVEL) eq "top"} {
  source [file dirname [info script]]/clock_trunks.tcl
  source [file dirname [info script]]/trunk_repair.tcl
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
