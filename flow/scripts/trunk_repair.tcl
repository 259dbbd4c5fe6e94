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
# nearest to the low shape moves one row in the shape's direction, so that the pin comes
# within reach of the track. The other cells are locked while it is legalized, and
# the nets of each moved cell are routed again.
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
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y + $direction * $row_height}]
    lappend moved $inst
    puts "eco: [$inst getName] moved one row toward the track of [$net getName]"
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
