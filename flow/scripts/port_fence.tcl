# Port register fences

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]}]
}

# Walk from a port net through at most DEPTH cells to the registers that it meets,
# and take the cells on the way too. The port buffer counts as one of them.
proc port_cells {bterm depth} {
  set found {}
  set nets [list [$bterm getNet]]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  for {set level 0} {$level <= $depth && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      foreach term [$net getITerms] {
        if {$input != [$term isInputSignal]} {
          continue
        }
        set inst [$term getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        if {[is_register $inst]} {
          dict set found [$inst getName] $inst
          continue
        }
        dict set found [$inst getName] $inst
        foreach other [$inst getITerms] {
          if {($input && [$other isOutputSignal]) || (!$input && [$other isInputSignal])} {
            if {[$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return [dict values $found]
}

# Buffer each output that a tie cell drives
# Port buffering passes over constant outputs, so the tie cell or the small buffer
# behind it drove the port's M7 wire across the lane, and 16 index outputs reached
# 129 ps at SS. Each such port gets a strong buffer of its own, which joins the fence
# of its port like the other port buffers.
proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc buffer_constant_outputs {buffer_name} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $buffer_name]
  if {$buffer_master eq "NULL"} {
    error "no cell $buffer_name for the constant outputs"
  }
  set added 0
  set sized 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }

    # Size up a buffer that a tie cell drives
    if {[string match BUF* [[$driver getMaster] getName]]} {
      set input [[$driver findITerm A] getNet]
      if {$input ne "NULL" && [tie_driven $input]} {
        $driver swapMaster $buffer_master
        incr sized
      }
      continue
    }

    # Put a buffer after a tie cell
    if {![tie_driven $net]} {
      continue
    }
    set port_net [odb::dbNet_create $block constant_port_$added]
    $bterm disconnect
    $bterm connect $port_net
    set buffer [odb::dbInst_create $block $buffer_master constant_port_buffer_$added]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    incr added
  }
  puts "ports: constant outputs buffered with $buffer_name, $added buffers added and $sized sized up"
}

# Buffer the constant outputs
buffer_constant_outputs $::env(CONSTANT_PORT_BUFFER)

# Find the spine between the lane rows
set die [$block getDieArea]
set spine_low [$die yMin]
set spine_high [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "seed_lane"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > ([$die yMin] + [$die yMax]) / 2} {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  } else {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  }
}
lassign $::env(MACRO_HALO) halo_x halo_y
set spine_low [expr {$spine_low + round($halo_y * $dbu)}]
set spine_high [expr {$spine_high - round($halo_y * $dbu)}]

# Collect each group's port cells and the span of its pins, and keep repair off the
# port nets themselves
# A buffer that repair puts near such a pin stands over a lane, where the legalizer
# cannot keep it. It was moved into the channel, and about 600 index nets then turned
# along the die edge to reach it. Hold repair stays off them too. Freed for it, they
# took 3,224 hold buffers, some at the pin, where a BUFx4 drove the M7 wire across the
# lane in 196 ps at SS, and setup at global route fell from +65.9 to -55.3 ps. Held,
# the buffers go between the port buffer and the register.
set groups {host {reads_* cand_* rst_n} top idx0 {idx0_*} bottom idx1 {idx1_*} bottom}
set owners [dict create]
set held 0
foreach {name patterns side} $groups {
  set port_members($name) [dict create]
  set pin_span($name) [list [$die xMax] [$die xMin]]
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {![string match $pattern [$bterm getName]]} {
        continue
      }
      lassign $pin_span($name) x0 x1
      foreach bpin [$bterm getBPins] {
        set x0 [expr {min($x0, [[$bpin getBBox] xMin])}]
        set x1 [expr {max($x1, [[$bpin getBBox] xMax])}]
      }
      set pin_span($name) [list $x0 $x1]
      if {[$bterm getNet] ne "NULL"} {
        [$bterm getNet] setDoNotTouch 1
        incr held
      }
      foreach inst [port_cells $bterm 3] {
        dict set port_members($name) [$inst getName] $inst
        dict set owners [$inst getName] $name 1
      }
    }
  }
}

puts "port nets kept from repair: $held"

# Fence each group's port registers in the spine, in front of its pins
# A port net crosses a lane on M7 alone, which is vertical, and the lane leaves no
# horizontal track above it. Each fence therefore spans the pins of its group along
# the spine edge that faces them, so that every port net runs straight from its pin
# to its register. A fence takes twice its cells' area at the placement density, for
# the buffers that placement and repair add among them. A cell that serves two groups,
# such as the reset registers that open the ports, stays free.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach {name patterns side} $groups {
  lassign $pin_span($name) x0 x1
  if {[dict size $port_members($name)] == 0 || $x1 <= $x0} {
    error "no placed pins or port cells for the $name fence"
  }
  set fenced {}
  set shared 0
  set area 0.0
  foreach {cell inst} $port_members($name) {
    if {[dict size [dict get $owners $cell]] > 1} {
      incr shared
      continue
    }
    lappend fenced $inst
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set rows [expr {int(ceil(2.0 * $area / $::env(PLACE_DENSITY) / ($x1 - $x0) / $row_height))}]
  if {$side eq "top"} {
    set y1 $spine_high
    set y0 [expr {$y1 - $rows * $row_height}]
  } else {
    set y0 $spine_low
    set y1 [expr {$y0 + $rows * $row_height}]
  }
  if {$y0 < $spine_low || $y1 > $spine_high} {
    error "the $name fence needs $rows rows, more than the spine has"
  }
  set region [odb::dbRegion_create $block ${name}_ports]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region ${name}_ports]
  foreach inst $fenced {
    $group addInst $inst
  }
  puts [format "%s port cells: %d fenced in x %.2f-%.2f, y %.2f-%.2f um, %d shared left free" $name \
    [llength $fenced] [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
    [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}] $shared]
}

# Move each fenced cell on a port net to the column of its pin
# The placer left some index registers up to 93 um along the spine from their pins.
# Their port nets are kept from repair, so the long leg on the spine's lower layers
# broke the slew limit. A cell on several port nets goes to the mean of their pins.
proc align_port_cells {} {
  set block [ord::get_db_block]
  set columns [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || ![$net isDoNotTouch]} {
      continue
    }
    set x [[$bterm getBBox] xCenter]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$inst getGroup] ne "NULL"} {
        dict lappend columns [$inst getName] $x
      }
    }
  }
  dict for {name xs} $columns {
    set inst [$block findInst $name]
    set fence [lindex [[[$inst getGroup] getRegion] getBoundaries] 0]
    set width [[$inst getMaster] getWidth]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs])) - $width / 2}]
    set x [expr {max([$fence xMin], min($x, [$fence xMax] - $width))}]
    $inst setLocation $x [lindex [$inst getLocation] 1]
  }
  puts "ports: [dict size $columns] fenced cells moved to their pins' columns"
}
