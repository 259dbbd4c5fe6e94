# Port register fences

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]}]
}

# Walk from a port net through at most DEPTH cells to the registers that it meets,
# and take the cells on the way too.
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

# Find the centre channel between the middle lane columns
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "seed_lane"} {
    lappend lanes $inst
  }
}
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set channel_low [$die xMin]
set channel_high [$die xMax]
set spine_low [$die yMin]
set spine_high [$die yMax]
foreach lane $lanes {
  set box [$lane getBBox]
  if {[$box xMax] <= $middle} {
    set channel_low [expr {max($channel_low, [$box xMax])}]
  } else {
    set channel_high [expr {min($channel_high, [$box xMin])}]
  }
  if {[$box yMin] > ([$die yMin] + [$die yMax]) / 2} {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  } else {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  }
}
lassign $::env(MACRO_HALO) halo_x halo_y
set x0 [expr {$channel_low + round($halo_x * $dbu)}]
set x1 [expr {$channel_high - round($halo_x * $dbu)}]

# Fence each side's port registers at its end of the channel
# A fence takes twice its cells' area at the placement density, for the buffers
# that placement and repair add among them, and ends there. The rest of the channel
# is left to the cells that pass through it. With a fence over the whole channel, the
# legalizer moved the scan buffers there out to the spine, up to 113 um away.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach {name patterns side} {host {reads_* cand_*} top memory {idx0_* idx1_*} bottom} {
  set members [dict create]
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        foreach inst [port_cells $bterm 2] {
          dict set members [$inst getName] $inst
        }
      }
    }
  }
  set area 0.0
  foreach inst [dict values $members] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set rows [expr {int(ceil(2.0 * $area / $::env(PLACE_DENSITY) / ($x1 - $x0) / $row_height))}]
  if {$side eq "top"} {
    set y1 [$die yMax]
    set y0 [expr {max($spine_high, $y1 - $rows * $row_height)}]
  } else {
    set y0 [$die yMin]
    set y1 [expr {min($spine_low, $y0 + $rows * $row_height)}]
  }
  set region [odb::dbRegion_create $block ${name}_ports]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region ${name}_ports]
  foreach inst [dict values $members] {
    $group addInst $inst
  }
  puts [format "%s port cells: %d fenced in x %.2f-%.2f, y %.2f-%.2f um" $name [dict size $members] \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
