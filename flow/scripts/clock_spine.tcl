# Top clock trunk and H-tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Find the spine and the lane columns
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "seed_lane"} {
    lappend lanes $inst
  }
}
if {[llength $lanes] != 8} {
  error "clock: expected 8 lanes, found [llength $lanes]"
}
set spine_low [$die yMin]
set spine_high [$die yMax]
set column_x {}
foreach inst $lanes {
  set box [$inst getBBox]
  if {[$box yMin] > [$die yCenter]} {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  } else {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  }
  lappend column_x [$box xCenter]
}
set column_x [lsort -integer -unique $column_x]
if {[llength $column_x] != 4} {
  error "clock: expected 4 lane columns, found [llength $column_x]"
}
set spine_y [expr {($spine_low + $spine_high) / 2}]
set middle [$die xCenter]
set pitch [expr {([lindex $column_x 3] - [lindex $column_x 0]) / 3}]

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Place a trunk buffer driven by a net and return the net that it drives
proc trunk_buffer {name x y input {cells trunk_cells} {cell ""}} {
  if {$cell eq ""} {
    set cell $::env(CLOCK_TRUNK_BUFFER)
  }
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [clock_net ${name}_out]
  [$inst findITerm Y] connect $output
  lappend ::$cells $inst
  return $output
}

# Take every sink off the port net
set port [$block findBTerm clk]
set entry_net [$port getNet]
set sinks {}
foreach iterm [$entry_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
foreach iterm $sinks {
  $iterm disconnect
}

# Build the trunk and the H-tree
# A buffer in the centre channel, CLOCK_ENTRY_DEPTH below the north edge, drives the M7
# trunk down to a root buffer for each side at the spine centre. Each root drives two
# repeaters in turn, at a third and two thirds of the way to the middle of its side's
# pair of columns, and there a branch buffer drives a repeater halfway to each of the
# two taps. Every tap is the same seven stages and about 515 um of wire from the port.
# In OpenRCX, as sign-off extracts, slew grows faster than a leg's length and a wide
# wire keeps the resistance of a narrow one, so no leg is longer than about 105 um or
# drives more than one buffer, which keeps every pin within the 60 ps clock-path limit.
set ::trunk_cells {}
set entry_y [expr {[$die yMax] - round($::env(CLOCK_ENTRY_DEPTH) * $dbu)}]
set entry [trunk_buffer clk_entry $middle $entry_y $entry_net]
set taps {}
foreach {side columns} {west {0 1} east {2 3}} {
  lassign $columns first second
  set branch_x [expr {([lindex $column_x $first] + [lindex $column_x $second]) / 2}]
  set root_x [expr {$middle + ($side eq "west" ? -1 : 1) * 2 * [[[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)] getWidth]}]
  set root [trunk_buffer clk_root_$side $root_x $spine_y $entry]
  set near [trunk_buffer clk_${side}_near [expr {$middle + ($branch_x - $middle) / 3}] $spine_y $root]
  set far [trunk_buffer clk_${side}_far [expr {$middle + 2 * ($branch_x - $middle) / 3}] $spine_y $near]
  set branch [trunk_buffer clk_${side}_branch $branch_x $spine_y $far]
  foreach column $columns {
    set tap_x [lindex $column_x $column]
    set leg [trunk_buffer clk_leg_$column [expr {($branch_x + $tap_x) / 2}] $spine_y $branch]
    dict set taps $column [trunk_buffer clk_tap_$column $tap_x $spine_y $leg]
  }
}
puts "clock: trunk of [llength $::trunk_cells] buffers, column pitch [expr {$pitch / double($dbu)}] um"

# Hang each sink on the tap of its column
set counts [dict create]
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  set nearest 0
  set distance ""
  for {set column 0} {$column < 4} {incr column} {
    set gap [expr {abs([$box xCenter] - [lindex $column_x $column])}]
    if {$distance eq "" || $gap < $distance} {
      set distance $gap
      set nearest $column
    }
  }
  $iterm connect [dict get $taps $nearest]
  dict incr counts $nearest
}
dict for {column count} [lsort -stride 2 -integer -index 0 $counts] {
  puts "clock: tap $column drives $count sinks"
}

# Widen the trunk and keep it as built
# The trunk runs down the centre channel on M7 and the H-tree along the spine on M6,
# both at twice the width and spacing. Sign-off's extraction gives the wider wire no
# lower resistance, so the budgets hold without it. The tree builder and the repairs
# leave these cells and nets as they are. Each trunk net is held on M6 and M7 together,
# so that the router can step a horizontal run to another track on M7 rather than on M5
# and M4, where signal wires hold the tracks.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach inst $::trunk_cells {
  set output [[$inst findITerm Y] getNet]
  assign_ndr -ndr clock_trunk -net [$output getName]
  set_dont_touch [get_cells [$inst getName]]
}
set tap_nets [lmap net [dict values $taps] {$net getName}]

# Build the ring_clk spine
# A chain of buffers runs east along the spine on M6 from the west port to a root
# halfway between the outer lanes' ring_clk pins, and an H-tree leads from there to a
# tap at the ring_clk pin of each lane column, which drives the column's two lanes
# directly. Every lane pin is then about 958 um of wire from the port, the least that
# the farthest lane needs. As on the clk trunk, no leg is longer than CLOCK_RING_LEG
# or drives more than one buffer, so a root and a branch buffer stand for each way at
# the forks. The ring trunk keeps the default width at twice the spacing, as the tree
# builder's rule does, because a wider wire adds capacitance and no lower resistance
# in OpenRCX.
proc ring_buffer {name x y input} {
  return [trunk_buffer $name $x $y $input ring_cells $::env(CLOCK_RING_BUFFER)]
}

proc ring_chain {name from_x to_x y input} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set legs [expr {max(1, int(ceil(abs($to_x - $from_x) / double($::env(CLOCK_RING_LEG) * $dbu))))}]
  set net $input
  for {set leg 1} {$leg < $legs} {incr leg} {
    set net [ring_buffer ${name}_$leg [expr {$from_x + ($to_x - $from_x) * $leg / $legs}] $y $net]
  }
  return $net
}

set ::ring_cells {}
set ring_port [$block findBTerm ring_clk]
set ring_port_net [$ring_port getNet]
set ring_sinks {}
foreach iterm [$ring_port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend ring_sinks $iterm
  }
}
foreach iterm $ring_sinks {
  $iterm disconnect
}
set ring_x {}
foreach inst $lanes {
  lappend ring_x [[$inst findITerm ring_clk] getBBox]
}
set ring_x [lsort -integer -unique [lmap box $ring_x {$box xCenter}]]
if {[llength $ring_x] != 4} {
  error "clock: expected 4 lane ring_clk pin columns, found [llength $ring_x]"
}
set ring_width [[[ord::get_db] findMaster $::env(CLOCK_RING_BUFFER)] getWidth]
set ring_entry_x [expr {[$die xMin] + $ring_width}]
set ring_root_x [expr {([lindex $ring_x 0] + [lindex $ring_x 3]) / 2}]
set entry [ring_buffer ring_entry $ring_entry_x $spine_y $ring_port_net]
set feed [ring_chain ring_feed $ring_entry_x $ring_root_x $spine_y $entry]
set ring_taps {}
set ring_tree_nets {}
foreach {side columns sign} {west {0 1} -1 east {2 3} 1} {
  lassign $columns first second
  set branch_x [expr {([lindex $ring_x $first] + [lindex $ring_x $second]) / 2}]
  set root [ring_buffer ring_root_$side [expr {$ring_root_x + $sign * $ring_width}] $spine_y $feed]
  set side_net [ring_chain ring_$side $ring_root_x $branch_x $spine_y $root]
  foreach column $columns {
    set tap_x [lindex $ring_x $column]
    set toward [expr {$tap_x < $branch_x ? -1 : 1}]
    set branch [ring_buffer ring_branch_$column [expr {$branch_x + $toward * $ring_width}] $spine_y $side_net]
    dict set ring_taps $column [ring_buffer ring_tap_$column $tap_x $spine_y \
      [ring_chain ring_leg_$column $branch_x $tap_x $spine_y $branch]]
  }
}
puts "clock: ring_clk spine of [llength $::ring_cells] buffers"

# Hang the lanes' ring_clk pins on their taps and the other sinks on trees
# The top's own sinks of a column hang on a tree whose first buffer stands at their
# mean x on the spine, led there from the tap in legs of at most CLOCK_RING_LEG.
set ring_tree_sinks [dict create]
foreach iterm $ring_sinks {
  set box [[$iterm getInst] getBBox]
  set nearest 0
  set distance ""
  for {set column 0} {$column < 4} {incr column} {
    set gap [expr {abs([$box xCenter] - [lindex $ring_x $column])}]
    if {$distance eq "" || $gap < $distance} {
      set distance $gap
      set nearest $column
    }
  }
  if {[[[$iterm getInst] getMaster] getName] eq "seed_lane"} {
    $iterm connect [dict get $ring_taps $nearest]
  } else {
    dict lappend ring_tree_sinks $nearest $iterm
  }
}
foreach column [lsort -integer [dict keys $ring_tree_sinks]] {
  set sinks [dict get $ring_tree_sinks $column]
  set centre_x 0
  foreach iterm $sinks {
    incr centre_x [[[$iterm getInst] getBBox] xCenter]
  }
  set centre_x [expr {$centre_x / [llength $sinks]}]
  set tap_x [lindex $ring_x $column]
  set stem [ring_chain ring_stem_$column $tap_x $centre_x $spine_y [dict get $ring_taps $column]]
  set tree [ring_buffer ring_tree_$column $centre_x $spine_y $stem]
  foreach iterm $sinks {
    $iterm connect $tree
  }
  lappend ring_tree_nets [$tree getName]
  puts [format "clock: ring_clk tap %d drives a tree of %d sinks from %.1f um" $column [llength $sinks] [expr {$centre_x / double($dbu)}]]
}
create_ndr -name ring_trunk -spacing *2
foreach inst $::ring_cells {
  set output [[$inst findITerm Y] getNet]
  assign_ndr -ndr ring_trunk -net [$output getName]
  set_dont_touch [get_cells [$inst getName]]
}

# Bring the lanes' clock pins to one arrival
# The tree builder hangs each lane pin on a leaf of its tap's tree, and a column with
# a deeper tree put its lanes one buffer, about 25 ps, later than the others. A lane
# pin that arrives more than LANE_PIN_SPREAD after the earliest one moves up to the
# input of its leaf buffer, and a leaf left without loads is removed.
proc level_lane_pins {} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set arrivals [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "seed_lane"} {
      dict set arrivals $inst [late_arrival [$inst getName]/clk]
    }
  }
  set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
  set moved 0
  dict for {inst arrival} $arrivals {
    if {$arrival - $earliest <= $::env(LANE_PIN_SPREAD)} {
      continue
    }
    set iterm [$inst findITerm clk]
    set leaf_net [$iterm getNet]
    set leaf ""
    foreach term [$leaf_net getITerms] {
      if {[$term isOutputSignal]} {
        set leaf [$term getInst]
      }
    }
    if {$leaf eq "" || [lsearch -exact $::trunk_cells $leaf] >= 0} {
      continue
    }
    set upper_net [[$leaf findITerm A] getNet]
    if {[late_arrival [$leaf getName]/A] < $earliest - $::env(LANE_PIN_SPREAD)} {
      continue
    }
    $iterm disconnect
    $iterm connect $upper_net
    incr moved
    if {[llength [$leaf_net getITerms]] == 1} {
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $leaf_net
    }
  }
  puts "clock: $moved lane clock pins moved up one level"
}

proc late_arrival {pin} {
  with_output_to_variable text {report_arrival -scene func_SS -digits 1 [get_pins $pin]}
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "clock: no arrival at $pin"
  }
  return $late
}

# Keep the tree's buffers off the M5 strap columns
# A tree buffer whose input pin stood beside an M5 strap pair could not be reached by a
# via stack from M6, and its net came down to M4 a micron away to pass under the
# straps (K3). Every tree cell whose input pin lies within 0.2 um of a strap column
# moves sideways until it clears, by whole sites, and is legalized again afterwards.
proc clear_strap_columns {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round(0.2 * $dbu)}]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]

  # Find the strap columns from the supply wires
  set columns {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > 10 * $dbu} {
          lappend columns [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
        }
      }
    }
  }

  # Move each tree cell whose input pin meets a column
  set moved 0
  foreach net [clock_trunk_nets] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]
          || ![regexp {^(BUF|INV|CKINV|ICG|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set pin [$iterm getBBox]
      foreach column $columns {
        lassign $column low high
        if {[$pin xMax] <= $low || [$pin xMin] >= $high} {
          continue
        }
        set left [expr {[$pin xMax] - $low}]
        set right [expr {$high - [$pin xMin]}]
        set shift [expr {$left < $right ? -$left : $right}]
        set sites [expr {int(ceil(abs($shift) / double($site_width)))}]
        set step [expr {($shift < 0 ? -1 : 1) * $sites * $site_width}]
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $step}] $y
        $inst setPlacementStatus PLACED
        incr moved
        break
      }
    }
  }
  puts "clock: $moved tree cells moved off the M5 strap columns"
}

# Keep the tree's input pins on one trunk net apart
# The router may join two input pins of one net that stand close together with a wire
# on the pin layer, below the trunk layers and longer than either pin's access. Where
# two tree cells on one trunk net stand in one row with their input pins closer than
# TRUNK_PIN_GAP, the eastern cell moves east by whole sites until they are that far
# apart, and is legalized afterwards.
proc space_trunk_pins {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {round($::env(TRUNK_PIN_GAP) * $dbu)}]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set moved 0
  foreach net [clock_trunk_nets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]
          || ![regexp {^(BUF|INV|CKINV|ICG|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set box [$iterm getBBox]
      lappend pins [list [lindex [$inst getLocation] 1] [$box xMin] [$box xMax] $inst]
    }
    set pins [lsort -integer -index 0 [lsort -integer -index 1 $pins]]
    for {set index 1} {$index < [llength $pins]} {incr index} {
      lassign [lindex $pins [expr {$index - 1}]] west_row west_low west_high
      lassign [lindex $pins $index] row low high inst
      if {$row != $west_row || $low - $west_high >= $gap} {
        continue
      }
      set sites [expr {int(ceil(($gap - ($low - $west_high)) / double($site_width)))}]
      set step [expr {$sites * $site_width}]
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $step}] $y
      $inst setPlacementStatus PLACED
      lset pins $index [list $row [expr {$low + $step}] [expr {$high + $step}] $inst]
      incr moved
    }
  }
  puts "clock: $moved tree cells moved apart from another input pin of their trunk net"
  return $moved
}

