# ECO 1: the CAPPED counter on the released lane

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/hooks.tcl
source [file dirname [info script]]/clock_trunks.tcl

# Open the released routed lane
set eco_results $::env(RESULTS_DIR)
set ::env(RESULTS_DIR) $::env(RELEASE_RESULTS)
open_scenes final
set ::env(RESULTS_DIR) $eco_results
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_TRUNK_LAYERS)

set block [ord::get_db_block]
set reports $eco_results/eco
file mkdir $reports
set ::eco_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Time the released lane on its extracted wires
extract_parasitics -for_timing -ext_model_file $::eco_rules
report_scenes $reports/slack_released.rpt

# Record the released cells and their masters
set fill_masters {}
foreach name $::env(FILL_CELLS) {
  foreach vt $::env(VT_FLAVORS) {
    lappend fill_masters [regsub {_R$} $name _$vt]
  }
}
set released [dict create]
set released_places [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [[$inst getMaster] getName]
  dict set released_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# Report the released cells that a step has moved
proc report_moves {step} {
  set moved {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::released_places $name] && [dict get $::released_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      lappend moved $name
    }
  }
  puts "eco1: [llength $moved] released cells moved after $step [lrange $moved 0 4]"
}

# Find the released flops by register name
# A flop's instance is its register's name with the synthesis suffix ($_DFF_P_ and
# the like), and every one is a scan flop with a QN output. The database escapes the
# brackets of instance names.
set flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [regsub {\$[^$]*$} [string map {\\ ""} [$inst getName]] ""] $inst
  }
}

proc released_flop {register} {
  if {![dict exists $::flops $register]} {
    error "eco1: no released flop $register"
  }
  return [dict get $::flops $register]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc flop_output {register} {
  return [pin_net [released_flop $register] QN]
}

proc flop_input {register} {
  return [pin_net [released_flop $register] D]
}

# Find the net behind a port's input buffer
proc port_buffered_net {port} {
  set net [[$::block findBTerm $port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return $net
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    return $net
  }
  return [pin_net $buffer Y]
}

# Join each input of the ECO logic to a released net
# The probe reads the queue's error flags and read pointer, the head entry's total and
# the D input of count_dropped. The ring station reads the core reset, the snapshot
# clear, the skid buffer and frame state that select the read word, and the read
# word's D inputs, which the ECO logic then takes over.
set joins [dict create]
for {set bit 0} {$bit < 16} {incr bit} {
  dict set joins queue_error_n\[$bit\] [flop_output u_probe.queue_error\[$bit\]]
}
for {set bit 0} {$bit < 4} {incr bit} {
  dict set joins queue_read_n\[$bit\] [flop_output u_probe.queue_read\[$bit\]]
}
for {set bit 0} {$bit < 10} {incr bit} {
  dict set joins head_total_n\[$bit\] [flop_output u_probe.head_total\[$bit\]]
}
dict set joins count_dropped_next [flop_input u_probe.count_dropped]
dict set joins core_reset [flop_output core_rst_n]
dict set joins snapshot_clear_n [flop_output u_ring.snapshot_clear]
for {set bit 0} {$bit < 9} {incr bit} {
  dict set joins skid0_n\[$bit\] [flop_output u_ring.skid\[0\]\[$bit\]]
  dict set joins skid1_n\[$bit\] [flop_output u_ring.skid\[1\]\[$bit\]]
}
dict set joins skid_read_pointer_n [flop_output u_ring.skid_read_pointer]
for {set bit 0} {$bit < 2} {incr bit} {
  dict set joins skid_count_n\[$bit\] [flop_output u_ring.skid_count\[$bit\]]
}
dict set joins in_frame_n [flop_output u_ring.in_frame]
for {set bit 0} {$bit < 3} {incr bit} {
  dict set joins next_index_n\[$bit\] [flop_output u_ring.next_index\[$bit\]]
}
dict set joins out_valid_n [flop_output u_ring.out_valid]
dict set joins ring_out_ready [port_buffered_net ring_out_ready]
for {set bit 0} {$bit < 32} {incr bit} {
  dict set joins read_word_next\[$bit\] [flop_input u_ring.read_word\[$bit\]]
}

# Take each new flop's clock and scan enable from a released flop of the same kind
# The counter bits follow PASSES (counter 9), and the hold and snapshot bits follow
# that counter's words, bit for bit, so that each joins a leaf of its own tree.
proc counterpart {register} {
  if {[regexp {^u_probe\.} $register]} {
    return u_probe.count_dropped
  }
  if {[regexp {^u_ring\.late_counter\[0\]\[(\d+)\]$} $register -> bit]} {
    return u_ring.counter\[9\]\[$bit\]
  }
  if {[regexp {^u_ring\.late_hold\[(\d+)\]$} $register -> bit]} {
    return u_ring.hold\[[expr {288 + $bit}]\]
  }
  if {[regexp {^u_ring\.late_snapshot\[(\d+)\]$} $register -> bit]} {
    return u_ring.snapshot\[[expr {288 + $bit}]\]
  }
  error "eco1: no counterpart for $register"
}


# Index the free sites: the fillers of each row
# New cells go only where fillers stand, and only the fillers under a new cell are
# removed. The rest of the row keeps its fillers, and the final stage fills what is
# left of each gap.
set dbu [$block getDbUnitsPerMicron]
set rows [dict create]
foreach row [$block getRows] {
  set origin [$row getOrigin]
  dict set rows [lindex $origin 1] [list $row [[$row getSite] getWidth] [lindex $origin 0] [$row getOrient]]
}
set fillers [dict create]
set free [dict create]
proc note_free {y x0 x1} {
  dict lappend ::free $y [list $x0 $x1]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    set box [$inst getBBox]
    dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
dict for {y list} $fillers {
  set spans {}
  foreach filler [lsort -integer -index 0 $list] {
    lassign $filler x0 x1
    if {[llength $spans] > 0 && [lindex $spans end 1] == $x0} {
      lset spans end 1 $x1
    } else {
      lappend spans [list $x0 $x1]
    }
  }
  dict set free $y $spans
}
set row_heights [lsort -integer -unique [dict keys $rows]]
puts "eco1: [dict size $fillers] rows hold fillers"

# Find the free span nearest to a point that a cell of the given width fits
proc nearest_site {x y width} {
  set best ""
  set best_cost ""
  set order [lsort -integer -index 0 [lmap row_y $::row_heights {list [expr {abs($row_y - $y)}] $row_y}]]
  foreach entry $order {
    lassign $entry dy row_y
    if {$best_cost ne "" && $dy >= $best_cost} {
      break
    }
    if {![dict exists $::free $row_y]} {
      continue
    }
    lassign [dict get $::rows $row_y] row site row_x
    foreach span [dict get $::free $row_y] {
      lassign $span x0 x1
      if {$x1 - $x0 < $width} {
        continue
      }
      set want [expr {$x - $width / 2}]
      set at [expr {max($x0, min($want, $x1 - $width))}]
      set at [expr {$row_x + (($at - $row_x + $site - 1) / $site) * $site}]
      if {$at + $width > $x1} {
        continue
      }
      set cost [expr {abs($at - $want) + $dy}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best [list $at $row_y]
        set best_cost $cost
      }
    }
  }
  return $best
}

# Take a span out of the free sites and remove the fillers under it
proc take_site {x y width} {
  set x1 [expr {$x + $width}]
  set spans {}
  foreach span [dict get $::free $y] {
    lassign $span a b
    if {$b <= $x || $a >= $x1} {
      lappend spans $span
      continue
    }
    if {$a < $x} {
      lappend spans [list $a $x]
    }
    if {$b > $x1} {
      lappend spans [list $x1 $b]
    }
  }
  dict set ::free $y $spans
  set kept {}
  foreach filler [dict get $::fillers $y] {
    lassign $filler a b inst
    if {$b <= $x || $a >= $x1} {
      lappend kept $filler
    } else {
      lappend ::removed_fillers [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  dict set ::fillers $y $kept
}

# Give a span back to the free sites, where a new cell left it
proc give_site {x0 x1 y} {
  set spans [lsort -integer -index 0 [concat [dict get $::free $y] [list [list $x0 $x1]]]]
  set merged {}
  foreach span $spans {
    if {[llength $merged] > 0 && [lindex $merged end 1] >= [lindex $span 0]} {
      lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
    } else {
      lappend merged $span
    }
  }
  dict set ::free $y $merged
}

# Place each new cell in the free site nearest the pins that it joins
# A cell's target is the mean of the placed pins on its nets, leaving out clocks, scan
# enables and nets of many pins. Cells joined only to other new cells wait for them,
# and a cell that joins only nets of many pins goes by their drivers and new cells.
# A new clock leaf goes next to the released leaf driver beside which it is fed, so
# that the branch to it is short and the released driver's slew holds, and a new scan
# enable leaf goes among its flops.
# A cell that repair has added, resized or moved since the last call is placed again.
set placed_new [dict create]
set removed_fillers {}
proc cell_target {inst {wide 0}} {
  if {[dict exists $::leaf_buffers [$inst getName]]} {
    return [dict get $::leaf_buffers [$inst getName]]
  }
  set xs 0
  set ys 0
  set count 0
  set leaf 0
  foreach iterm [$inst getITerms] {
    if {$leaf && ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ([$net getSigType] eq "CLOCK" && !$leaf)} {
      continue
    }
    set large [expr {[$net getITermCount] > 16 && !$leaf}]
    if {[[$iterm getMTerm] getName] in {CLK SE SI} || ($large && !$wide)} {
      continue
    }
    foreach other [$net getITerms] {
      set load [$other getInst]
      if {$load eq $inst || (!$leaf && [[$other getMTerm] getName] in {SE SI})} {
        continue
      }
      if {$large && [dict exists $::released [$load getName]] && ![$other isOutputSignal]} {
        continue
      }
      if {[$load getPlacementStatus] in {NONE UNPLACED}} {
        continue
      }
      set box [$other getBBox]
      incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
      incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

proc place_new_cells {} {
  set waiting {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::released $name]} {
      continue
    }
    set master [$inst getMaster]
    if {[dict exists $::placed_new $name]} {
      lassign [dict get $::placed_new $name] width x y
      if {$width == [$master getWidth] && [$inst getLocation] eq [list $x $y]} {
        continue
      }
      give_site $x [expr {$x + $width}] $y
      dict unset ::placed_new $name
    }
    $inst setPlacementStatus NONE
    lappend waiting $inst
  }
  set moved 0
  set wide 0
  while {[llength $waiting] > 0} {
    set later {}
    set progress 0
    foreach inst $waiting {
      set target [cell_target $inst $wide]
      if {$target eq ""} {
        lappend later $inst
        continue
      }
      set width [[$inst getMaster] getWidth]
      set site [nearest_site {*}$target $width]
      if {$site eq ""} {
        error "eco1: no free site for [$inst getName]"
      }
      lassign $site x y
      take_site $x $y $width
      $inst setOrient [lindex [dict get $::rows $y] 3]
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      dict set ::placed_new [$inst getName] [list $width $x $y]
      set distance [expr {(abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])) / double($::dbu)}]
      set ::max_distance [expr {max($::max_distance, $distance)}]
      incr moved
      set progress 1
    }
    if {!$progress} {
      if {$wide} {
        error "eco1: [llength $later] new cells join no placed pin"
      }
      set wide 1
    }
    set waiting $later
  }
  puts [format "eco1: placed %d new cells, %d fillers removed so far, farthest %.1f um from its target" \
    $moved [llength $::removed_fillers] $::max_distance]
}

# Lock or free the placed new cells
# Repair legalizes its buffers by shifting unlocked neighbours, so the new cells are
# locked while timing is repaired. Buffering for slew and fanout splits no net whose
# loads are all locked, so they are freed for that step and placed again after it.
proc hold_new_cells {status} {
  foreach inst [$::block getInsts] {
    if {![dict exists $::released [$inst getName]] && [$inst getPlacementStatus] in {PLACED LOCKED}} {
      $inst setPlacementStatus $status
    }
  }
}

proc repair_new_nets {} {
  hold_new_cells PLACED
  repair_design -case_ports -slew_margin $::env(SLEW_MARGIN)
  place_new_cells
  hold_new_cells LOCKED
}
set max_distance 0.0

# Route the nets of the cells that changed
# The nets of new and moved cells lose their wires and are routed again from an
# incremental global route; the router's closing pass then mends its markers. A net
# that feeds a new clock leaf is now a trunk and keeps to the trunk layers.
proc route_changes {} {
  set nets [dict create]
  foreach inst [$::block getInsts] {
    if {[dict exists $::released [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  set routed 0
  dict for {name net} $nets {
    if {[dict exists $::routed_nets $name]} {
      if {[dict get $::routed_nets $name] eq [net_pins $net]} {
        continue
      }
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set ::routed_nets $name [net_pins $net]
    incr routed
  }
  hold_clock_trunks
  global_route -end_incremental
  detailed_route -output_drc $::reports/drc_eco.rpt -verbose 0
  run_hook route_closing
  extract_parasitics -for_timing -ext_model_file $::eco_rules
  puts "eco1: routed $routed nets again, [dict size $::routed_nets] in all"
}
set routed_nets [dict create]

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]}]]
}

# Report timing after a step
proc report_timing_state {step} {
  report_scenes $::reports/slack_$step.rpt
  report_checks -path_delay max -group_path_count 5 -digits 1 > $::reports/setup_$step.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $::reports/hold_$step.rpt
}

# Open an incremental global route before the edits
global_route -start_incremental

# Read the synthesized ECO logic
# The netlist is flat: ports, wires and one instance for each cell.
set channel [open $::env(ECO_NETLIST)]
set netlist [read $channel]
close $channel
set ports [dict create]
foreach {match direction range names} [regexp -all -inline {\n\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);} $netlist] {
  foreach name [split [string map {" " ""} $names] ,] {
    dict set ports $name $direction
  }
}
set cells {}
foreach {match master name body} [regexp -all -inline {\n\s*(\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);} $netlist] {
  if {$master in {module input output wire}} {
    continue
  }
  set pins {}
  foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
    lappend pins $pin [string trimleft $net \\]
  }
  lappend cells [list [string trimleft $name \\] $master $pins]
}
if {[regexp {\n\s*assign\s} $netlist]} {
  error "eco1: the ECO netlist has assignments, which the script does not join"
}
puts "eco1: read [llength $cells] cells of $::env(ECO_NETLIST)"

# Count the loads of each ECO netlist net
set load_count [dict create]
foreach cell $cells {
  foreach {pin net} [lindex $cell 2] {
    dict incr load_count $net
  }
}

# Make or find the lane net of an ECO netlist net
# Port bits join released nets, or new nets for outputs; every other net is new and
# named after the ECO. A released net that would feed more than two new pins feeds
# them through a buffer of its own, so that it takes a single new load.
set output_nets [dict create]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
proc lane_net {net} {
  regsub {\[\d+\]$} $net "" port
  set name eco1_[string map {\[ _ \] "" . _} [string trim $net _]]
  set lane [$::block findNet $name]
  if {$lane ne "NULL"} {
    return $lane
  }
  if {[dict exists $::joins $net]} {
    set released_net [dict get $::joins $net]
    if {[dict get $::load_count $net] <= 2} {
      return $released_net
    }
    set lane [odb::dbNet_create $::block $name]
    set buffer [odb::dbInst_create $::block $::buffer_master ${name}_buffer]
    [$buffer findITerm A] connect $released_net
    [$buffer findITerm Y] connect $lane
    return $lane
  }
  if {[dict exists $::ports $port] && [dict get $::ports $port] eq "input"} {
    error "eco1: input $net of the ECO logic has no join"
  }
  set lane [odb::dbNet_create $::block $name]
  if {[dict exists $::ports $port]} {
    dict set ::output_nets $net $lane
  }
  return $lane
}

# Add the ECO's cells
# Flops become scan flops of the released kind and keep their register names. Other
# cells are named after the ECO. Clock ports of the ECO logic join no net here: the
# flops get leaves of their own below.
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP)]
set clock_ports {probe_clk counter_clk hold_clk snapshot_clk}
set new_flops {}
set new_cells {}
foreach cell $cells {
  lassign $cell name master pins
  if {[string match DFFHQN* $master]} {
    set inst [odb::dbInst_create $block $scan_master [string map {[ \\[ ] \\]} $name]]
    lappend new_flops [list $inst [regsub {\$[^$]*$} $name ""]]
  } else {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco1_[string trim $name _]]
  }
  if {$inst eq "NULL"} {
    error "eco1: could not add $name ($master)"
  }
  lappend new_cells $inst
  foreach {pin net} $pins {
    if {$net in $clock_ports} {
      if {$pin ne "CLK"} {
        error "eco1: clock port $net reaches $name/$pin"
      }
      continue
    }
    [$inst findITerm $pin] connect [lane_net $net]
  }
}
puts "eco1: added [llength $new_cells] cells, [llength $new_flops] of them scan flops"


# Hand each read word's D input over to the ECO logic
for {set bit 0} {$bit < 32} {incr bit} {
  set net read_word_eco_next\[$bit\]
  if {![dict exists $output_nets $net]} {
    error "eco1: the ECO logic does not drive $net"
  }
  set d [[released_flop u_ring.read_word\[$bit\]] findITerm D]
  $d disconnect
  $d connect [dict get $output_nets $net]
}

# Stitch the new flops into the chains of their counterparts
# Each group goes in behind a released flop, ahead of the scan input that the flop's
# output reaches. Repair has put buffers and inverters on some chain links, and on
# some the link leaves from a functional inverter of the flop's output, so the search
# goes through every buffer and inverter. The chain keeps those cells and its order.
proc scan_successor {inst} {
  set found {}
  set nets [list [pin_net $inst QN]]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $iterm
        } elseif {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
          lappend next [pin_net $load Y]
        }
      }
    }
    set nets $next
  }
  if {[llength $found] != 1} {
    error "eco1: [$inst getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

proc stitch_after {register group} {
  set anchor [released_flop $register]
  set successor [scan_successor $anchor]
  set chain_net [$successor getNet]
  foreach inst $group {
    [$inst findITerm SI] connect $chain_net
    set chain_net [pin_net $inst QN]
  }
  $successor disconnect
  $successor connect $chain_net
  puts "eco1: [llength $group] flops stitched behind $register, ahead of [[$successor getInst] getName]"
}

set groups [dict create]
foreach entry $new_flops {
  lassign $entry inst register
  regexp {^(u_probe|u_ring\.late_counter|u_ring\.late_hold|u_ring\.late_snapshot)} $register -> group
  dict lappend groups $group [list $inst $register]
}
foreach {group anchor} {
  u_probe u_probe.count_dropped
  u_ring.late_counter u_ring.counter[9][31]
  u_ring.late_hold u_ring.hold[319]
  u_ring.late_snapshot u_ring.snapshot[319]
} {
  set members [lsort -dictionary -index 1 [dict get $groups $group]]
  stitch_after $anchor [lmap member $members {lindex $member 0}]
}

# Keep the released cells where they are
# Every released cell but the fillers is marked untouchable, so that repair only sizes
# and buffers the new logic and the nets that it joins. Repair places its buffers by
# shifting their neighbours, released cells and fillers alike, so every released cell
# is locked in place too.
set released_status [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $released $name]} {
    continue
  }
  dict set released_status $name [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
  if {[dict get $released $name] ni $fill_masters} {
    $inst setDoNotTouch 1
  }
}

# Give the new flops clock and scan enable leaves of their own
# Each group of up to 16 placed new flops gets a clock buffer and a scan enable buffer,
# each of the released leaf driver's kind where that is a buffer. Each is fed where the
# nearest leaf of the group's counterpart registers is fed, so that the released leaves
# keep their loads and delays, and the new leaf lies within the same part of the tree. Where that leaf comes straight from a clock gate or a
# port, the new buffer hangs on the leaf itself. A first try placed BUFx4f clock leaves
# among their flops, 70 um from the driver of the branch, and its slew rose to 64 ps.
# Placed at the branch, the same buffers drove their flops at up to 67 ps. A scan enable
# leaf goes among its flops, because at the branch its slew at the flops reached 129 ps
# at sign-off, and timing repair leaves it alone, as case analysis holds scan_en.
set leaf_buffers [dict create]
proc family_leaves {family pin} {
  set leaves [dict create]
  dict for {register inst} $::flops {
    if {$register eq $family || [string first "$family\[" $register] == 0} {
      set net [pin_net $inst $pin]
      dict set leaves [$net getName] $net
    }
  }
  return [dict values $leaves]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc nearest_feed {leaves x y} {
  set best ""
  foreach net $leaves {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      set feed $net
      set box [$net getTermBBox]
      set master ""
    } else {
      set feed [pin_net $driver A]
      set box [$driver getBBox]
      set master [[$driver getMaster] getName]
    }
    set at [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set distance [expr {abs([lindex $at 0] - $x) + abs([lindex $at 1] - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $feed $distance $at $master]
    }
  }
  return [list [lindex $best 0] [lindex $best 2] [lindex $best 3]]
}

proc add_leaf {name source pin default_master flops} {
  lassign $source feed at master
  if {$master eq ""} {
    set master $default_master
  }
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set leaf [odb::dbNet_create $::block ${name}_net]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $leaf
  foreach inst $flops {
    [$inst findITerm $pin] connect $leaf
  }
  if {$pin eq "CLK"} {
    $leaf setSigType CLOCK
  }
  dict set ::leaf_buffers $name $at
}

proc add_leaves {} {
  set families [dict create]
  foreach entry $::new_flops {
    lassign $entry inst register
    set family [regsub {\[\d+\]$} [counterpart $register] ""]
    dict lappend families $family [list $inst $register]
  }
  set count 0
  dict for {family members} $families {
    set clock_leaves [family_leaves $family CLK]
    set enable_leaves [family_leaves $family SE]
    if {[llength $clock_leaves] == 0 || [llength $enable_leaves] == 0} {
      error "eco1: no released leaves of $family"
    }
    set members [lsort -dictionary -index 1 $members]
    for {set first 0} {$first < [llength $members]} {incr first 16} {
      set group [lmap member [lrange $members $first [expr {$first + 15}]] {lindex $member 0}]
      set x 0
      set y 0
      foreach inst $group {
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      add_leaf eco1_clock_leaf_$count [nearest_feed $clock_leaves $x $y] CLK [lindex $::env(CLOCK_BUFFERS) 0] $group
      set source [nearest_feed $enable_leaves $x $y]
      add_leaf eco1_scan_enable_leaf_$count [lreplace $source 1 1 [list $x $y]] SE $::env(SCAN_EN_BUFFER) $group
      incr count
    }
  }
  puts "eco1: added $count clock leaves and $count scan enable leaves"
}

# Place the new cells, give the flops their leaves, and route the nets that changed
# The ECO netlist has nets of up to 32 loads from small cells, since its synthesis
# leaves slew to the layout, so they are buffered before the route.
run_hook fanout_limit
place_new_cells
report_moves placement
add_leaves
place_new_cells
repair_new_nets
report_moves repair_design
route_changes
report_moves route
report_timing_state after_edit

# Repair timing on the extracted wires
# Repair moves cells by default, the released ones too, so moves are turned off.
# Each round sizes the new cells and buffers the nets of the ECO, places the new
# buffers in free sites and routes what changed again. Setup is repaired to a margin
# of 10 ps, which the lane's sign-off has read up to 1 ps below the layout's figure,
# and not to the margin of the routing stage, which would buffer released paths.
set eco_setup_margin 10
proc new_cell_state {} {
  set state {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::released [$inst getName]]} {
      lappend state [$inst getName] [[$inst getMaster] getName] [$inst getLocation]
    }
  }
  return $state
}

# Each round begins with the slew and fanout repair on the extracted wires, which keeps
# the margin of the release's layout, and ends the loop when it changed nothing and
# setup and hold are met.
for {set round 1} {$round <= 3} {incr round} {
  global_route -start_incremental
  set before [new_cell_state]
  repair_new_nets
  report_moves "repair_design $round"
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set slew_violations [sta::max_slew_violation_count]
  set changed [expr {[new_cell_state] ne $before}]
  puts [format "eco1: repair round %d at setup %.1f ps, hold %.1f ps, %d slew violations, slew repair %s" \
    $round $setup $hold $slew_violations [expr {$changed ? "changed cells" : "changed nothing"}]]
  if {!$changed && $setup >= $eco_setup_margin && $hold >= $::env(HOLD_MARGIN) && $slew_violations == 0} {
    global_route -end_incremental
    break
  }
  repair_timing -setup -skip_pin_swap -skip_cell_moves -skip_placing_again -setup_margin $eco_setup_margin
  report_moves "setup repair $round"
  repair_timing -hold -skip_pin_swap -skip_cell_moves -skip_placing_again -hold_margin $::env(HOLD_MARGIN)
  report_moves "hold repair $round"
  place_new_cells
  repair_new_nets
  route_changes
  report_moves "round $round"
  report_timing_state repair_$round
}

# Release the released cells for later steps
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  if {[dict exists $released_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $released_status [$inst getName]]
  } else {
    $inst setPlacementStatus PLACED
  }
}

# Report what changed
set added {}
set removed {}
set resized {}
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $released $name]} {
    lappend added "$name [[$inst getMaster] getName]"
  } elseif {[dict get $released $name] ne [[$inst getMaster] getName]} {
    lappend resized "$name [dict get $released $name] [[$inst getMaster] getName]"
  }
}
dict for {name master} $released {
  if {![dict exists $present $name]} {
    lappend removed "$name $master"
  }
}
set channel [open $reports/changes.rpt w]
puts $channel "added [llength $added]"
foreach line [lsort $added] { puts $channel "  $line" }
puts $channel "removed [llength $removed]"
foreach line [lsort $removed] { puts $channel "  $line" }
puts $channel "resized [llength $resized]"
foreach line [lsort $resized] { puts $channel "  $line" }
close $channel
puts "eco1: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized"

# Save before the last extraction, which drops the router's patches
save_stage eco
extract_parasitics -for_timing -ext_model_file $::eco_rules
report_scenes $reports/slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
