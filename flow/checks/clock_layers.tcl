# Clock layer report

# Set the trunk layers of each level and the cells of a tree
set lowest_trunk_layer [dict create lane 5 top 6]
set hardened_blocks {seed_lane}
set tree_cell_pattern {^(BUF|INV|CKINV|ICG|HB)\w*_ASAP7}
# Wires and vias that lie within this distance of one of the net's own pins are the
# pin's access, which the router may take on any layer. A tree cell's pin on M1, or a
# lane's pin on M5, is reached by a via stack from the trunk layer, which the router may
# set a few tracks off the pin to reach a free access point. On the routed levels such
# access reached at most 0.48 um beyond its pin (top K1, lane L3), so 0.5 um takes
# every stack and leaves any longer low wire in the report.
set pin_access_um 0.5

proc give_up {message} {
  puts "FAIL cannot check: $message"
  exit 1
}

# Read the layout
foreach name {DEF REPORT FLOW_LEVEL PLATFORM_DIR VT_FLAVORS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
if {![dict exists $lowest_trunk_layer $::env(FLOW_LEVEL)]} {
  give_up "unknown level $::env(FLOW_LEVEL)"
}
set lowest [dict get $lowest_trunk_layer $::env(FLOW_LEVEL)]
set clock_ports {clk ring_clk}
if {[info exists ::env(CLOCK_PORTS)]} {
  set clock_ports $::env(CLOCK_PORTS)
}
puts "clock layers: reading $::env(DEF), trunks must stay on M$lowest and above"
if {[catch {
  read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(VT_FLAVORS) {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  if {[info exists ::env(MACRO_LEFS)]} {
    foreach lef $::env(MACRO_LEFS) {
      read_lef $lef
    }
  }
  read_def $::env(DEF)
} message]} {
  give_up "reading $::env(DEF): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "no design in $::env(DEF)"
}
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($pin_access_um * $dbu)}]

proc layer_number {layer} {
  if {![regexp {^M(\d+)$} [$layer getName] -> number]} {
    return -1
  }
  return $number
}

# Walk the clock networks from the ports through buffers, inverters and gates
set pending {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    give_up "no net on clock port $port"
  }
  lappend pending [$bterm getNet]
}
set clock_nets [dict create]
set gated [dict create]
set other_loads {}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }
  set drives_tree 0
  set gate_outputs {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] in $hardened_blocks} {
      set drives_tree 1
      continue
    }
    if {![regexp $tree_cell_pattern [$master getName]]} {
      if {[[$iterm getMTerm] getName] ni {CLK clk}} {
        lappend other_loads "[$inst getName]/[[$iterm getMTerm] getName]"
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
        if {[string match ICG* [$master getName]]} {
          lappend gate_outputs [[$output getNet] getName]
        } else {
          set drives_tree 1
        }
      }
    }
  }
  dict set clock_nets [$net getName] [list $net $drives_tree]
  dict set gated [$net getName] $gate_outputs
}

# A net that feeds only registers and clock gates is a leaf, unless a gate heads a tree
# of its own, which makes the net above it part of the trunk too.
set changed 1
while {$changed} {
  set changed 0
  dict for {name entry} $clock_nets {
    lassign $entry net drives_tree
    if {$drives_tree} {
      continue
    }
    foreach output [dict get $gated $name] {
      if {[lindex [dict get $clock_nets $output] 1]} {
        dict set clock_nets $name [list $net 1]
        set changed 1
        break
      }
    }
  }
}
set above_leaf {}
set leaf_nets 0
dict for {name entry} $clock_nets {
  lassign $entry net drives_tree
  if {$drives_tree} {
    lappend above_leaf $net
  } else {
    incr leaf_nets
  }
}
puts "clock layers: [llength $above_leaf] nets above the leaf level, $leaf_nets leaf nets"
if {[llength $other_loads] > 0} {
  puts "clock layers: note: the clocks also reach [llength $other_loads] pins that are neither clock pins nor tree cells,\
    such as [lrange $other_loads 0 2], and the walk stops there"
}
if {[llength $above_leaf] == 0} {
  give_up "no clock net drives a buffer, inverter or block"
}

# Collect the pin boxes of a net, grown by the access margin
proc pin_boxes {net margin} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  return $boxes
}

proc inside_any {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 >= $bx0 && $y0 >= $by0 && $x1 <= $bx1 && $y1 <= $by1} {
      return 1
    }
  }
  return 0
}

# Measure how far a shape reaches beyond the nearest of the pins
proc pin_offset {x0 y0 x1 y1 boxes} {
  set nearest ""
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    set reach [expr {max(0, $bx0 - $x0, $by0 - $y0, $x1 - $bx1, $y1 - $by1)}]
    if {$nearest eq "" || $reach < $nearest} {
      set nearest $reach
    }
  }
  return $nearest
}

# Judge every wire and via of the nets above the leaf level
set lines {}
set unrouted {}
set shapes_checked 0
set pin_access 0
set farthest 0
set low_nets [dict create]
foreach net $above_leaf {
  set boxes [pin_boxes $net $margin]
  set shapes {}

  # Gather the routed shapes
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          give_up "net [$net getName] has a via that is not a technology via"
        }
        set layer [$via getBottomLayer]
        set kind [$via getName]
      } else {
        set layer [$shape getTechLayer]
        set kind [$layer getName]
      }
      lappend shapes [list [layer_number $layer] $kind [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set layer [[$sbox getTechVia] getBottomLayer]
        set kind [[$sbox getTechVia] getName]
      } else {
        set layer [$sbox getTechLayer]
        set kind [$layer getName]
      }
      lappend shapes [list [layer_number $layer] $kind [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
  if {[llength $shapes] == 0} {
    lappend unrouted [$net getName]
    continue
  }

  # Report each low shape away from the pins of the net
  foreach item $shapes {
    lassign $item number kind x0 y0 x1 y1
    incr shapes_checked
    if {$number < 0} {
      give_up "net [$net getName] has a shape on an unknown layer $kind"
    }
    if {$number >= $lowest} {
      continue
    }
    if {[inside_any $x0 $y0 $x1 $y1 $boxes]} {
      incr pin_access
      set farthest [expr {max($farthest, [pin_offset $x0 $y0 $x1 $y1 [pin_boxes $net 0]])}]
      continue
    }
    dict incr low_nets [$net getName]
    lappend lines [format "%s %s %.3f %.3f %.3f %.3f %.3f" [$net getName] $kind \
      [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
      [expr {max($x1 - $x0, $y1 - $y0) / double($dbu)}]]
  }
}

# Write the report
set channel [open $::env(REPORT) w]
puts $channel "# net shape x0 y0 x1 y1 length (um): clock wires above the leaf level below M$lowest, pin access aside"
foreach line $lines {
  puts $channel $line
}
close $channel
puts [format "clock layers: %d shapes on %d nets, %d taken as pin access within %.1f um, reaching at most %.3f um beyond the pin" \
  $shapes_checked [llength $above_leaf] $pin_access $pin_access_um [expr {$farthest / double($dbu)}]]
foreach line [lrange $lines 0 9] {
  puts "  $line"
}
puts "clock layers: report $::env(REPORT) has [llength $lines] shapes on [dict size $low_nets] nets"
if {[llength $unrouted] > 0} {
  puts "FAIL clock layers: [llength $unrouted] nets above the leaf level have no wires: [lrange $unrouted 0 4]"
  exit 1
}
if {[llength $lines] > 0} {
  puts "FAIL clock layers: [llength $lines] shapes below M$lowest on [dict size $low_nets] nets"
  exit 1
}
puts "PASS clock layers: the report is empty"
exit 0
