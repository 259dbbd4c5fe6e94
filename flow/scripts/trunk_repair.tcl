# Trunk net repair on the routed top

# Take the wide spacing off trunk nets that keep stepping below the trunk layers
# Where the spine's M6 tracks over a tree cell's input pin are taken, a net at double
# spacing found no free track within the pin's reach and stepped on M5 0.57 to 0.72 um
# to one farther off, on every second route. At the default spacing more tracks
# serve.
proc relax_trunk_rules {nets} {
  set trunk [lmap net [clock_trunk_nets] {$net getName}]
  foreach net $nets {
    if {[$net getName] in $trunk && [$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      puts "eco: [$net getName] routed again at the default spacing"
    }
  }
}

# Move a tree cell one row toward the track that its trunk net steps down from
# Where no track over a tree cell's input pin frees up, the cell whose pin lies
# nearest to the low shape moves to the nearest free sites of the next row in the
# shape's direction, so that the pin comes within reach of the track. The other cells
# are locked while it is legalized, and the nets of each moved cell are routed again.
proc free_sites {inst row_y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  set x [lindex [$inst getLocation] 0]
  set target ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $row_y && $x >= [$box xMin] && $x + $width <= [$box xMax]} {
      set target $row
      break
    }
  }
  if {$target eq ""} {
    return {}
  }
  set box [$target getBBox]
  set site_width [[$target getSite] getWidth]
  set reach [expr {10 * $dbu}]
  set taken {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]
        && [$other_box xMax] > $x - $reach && [$other_box xMin] < $x + $width + $reach} {
      lappend taken [list [$other_box xMin] [$other_box xMax]]
    }
  }
  set origin [$box xMin]
  set start [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
  for {set step 0} {$step * $site_width <= $reach} {incr step} {
    foreach candidate [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
      if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} {
        continue
      }
      set clear 1
      foreach interval $taken {
        lassign $interval low high
        if {$candidate < $high && $candidate + $width > $low} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return [list $candidate $row_y [$target getOrient]]
      }
    }
  }
  return {}
}

proc move_trunk_pins {nets} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set moved {}
  foreach net $nets {
    if {![dict exists $::low_shapes [$net getName]]} {
      continue
    }
    lassign [dict get $::low_shapes [$net getName]] x0 y0 x1 y1
    set shape_x [expr {($x0 + $x1) / 2}]
    set shape_y [expr {($y0 + $y1) / 2}]
    set nearest ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
        continue
      }
      set box [$iterm getBBox]
      set distance [expr {abs([$box xCenter] - $shape_x) + abs([$box yCenter] - $shape_y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $inst [expr {$shape_y < [$box yCenter] ? -1 : 1}]]
      }
    }
    if {$nearest eq ""} {
      continue
    }
    lassign $nearest distance inst direction
    set spot [free_sites $inst [expr {[lindex [$inst getLocation] 1] + $direction * $row_height}]]
    if {$spot eq ""} {
      puts "eco: no free sites next to [$inst getName]"
      continue
    }
    lassign $spot x y orient
    $inst setLocation $x $y
    $inst setOrient $orient
    lappend moved $inst
    puts [format "eco: %s moved to (%.3f, %.3f) toward the track of %s" [$inst getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$net getName]]
  }
  if {[llength $moved] == 0} {
    return {}
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $moved $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set touched {}
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend touched [$iterm getNet]
      }
    }
  }
  return $touched
}
