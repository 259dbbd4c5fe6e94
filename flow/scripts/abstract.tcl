# Lane abstract and timing view

source [file dirname [info script]]/load.tcl

set stage [env_or ABSTRACT_SOURCE place]
set corner [env_or LIB_CORNER SS]
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
read_libraries
read_db [stage_file $stage odb]
set ::clock_tree_built [expr {$stage ni {floorplan scan pdn place}}]

# Read the constraints without the neighbours' drivers
# The view must carry the lane's own input pin loads and no driver from the slow
# library, or the fast view takes slow input transitions.
rename ::set_driving_cell ::set_driving_cell_kept
proc ::set_driving_cell {args} {}
read_constraints
rename ::set_driving_cell {}
rename ::set_driving_cell_kept ::set_driving_cell

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Take the extracted wires of the final stage, or estimate them
set spef [stage_file $stage spef]
if {[file exists $spef]} {
  read_spef $spef
  puts "parasitics from $spef"
} else {
  estimate_parasitics -placement
}

set out $::env(RESULTS_DIR)/abstract
file mkdir $out
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $out/$::env(DESIGN_NAME)_$corner.lib
puts "wrote $out/$::env(DESIGN_NAME)_$corner.lib"

# Write the abstract once, from the slow session
# Shapes within 1 um of the edge are kept as drawn and the rest of each layer is
# closed. A lane closed in full, or with its edge shapes merged, left the top's router
# no access to 2,858 of the lanes' pins (DRT-0073).
if {$corner eq "SS"} {
  set lef $out/$::env(DESIGN_NAME).lef
  write_abstract_lef -edge_detail 1.0 -bloat_factor 0 $lef.full

  # Collect each signal pin's channel through the band by layer
  # The band along the pin edge holds only the pins and the lane's wire into each
  # pin's inner end, so the obstructions there are cut back over each pin's channel,
  # which reaches past the pin's end-of-line keep-out sideways and beyond its inner
  # end, and no further than the band. What the cut opens is either empty in the lane
  # or the pin's own wire, which the top can reach only through the pin, since the band
  # is closed on the layers above and below.
  # Supply pins cut nothing: the obstruction over a strap pin is the lane's wiring
  # below it, and without it the top's straps short to that wiring.
  set band $::env(PIN_BAND)
  set channels $::env(PIN_CHANNEL)
  set channel [open $lef.full]
  set lines [split [read $channel] \n]
  close $channel
  set pins [dict create]
  set section ""
  set signal 1
  foreach line $lines {
    if {[regexp {^\s*PIN\s} $line]} {
      set section pin
      set signal 1
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
    } elseif {$section eq "pin" && [regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
      set signal 0
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set current $layer
    } elseif {$section eq "pin" && $signal && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]
        && [dict exists $channels $current]} {
      set side [lindex [dict get $channels $current] 0]
      dict lappend pins $current [list [expr {$x0 - $side}] $y0 [expr {$x1 + $side}] $band]
    }
  }

  # Cut a rectangle out of a list of rectangles
  proc cut_rects {rects hole} {
    lassign $hole hx0 hy0 hx1 hy1
    set result {}
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if {$x0 >= $hx1 || $x1 <= $hx0 || $y0 >= $hy1 || $y1 <= $hy0} {
        lappend result $rect
        continue
      }
      if {$y0 < $hy0} {
        lappend result [list $x0 $y0 $x1 $hy0]
      }
      if {$y1 > $hy1} {
        lappend result [list $x0 $hy1 $x1 $y1]
      }
      set my0 [expr {max($y0, $hy0)}]
      set my1 [expr {min($y1, $hy1)}]
      if {$x0 < $hx0} {
        lappend result [list $x0 $my0 $hx0 $my1]
      }
      if {$x1 > $hx1} {
        lappend result [list $hx1 $my0 $x1 $my1]
      }
    }
    return $result
  }

  # Cut the pins' channels out of the obstructions
  set kept {}
  set cut 0
  set section ""
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set current $layer
    } elseif {$section eq "obs" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> indent x0 y0 x1 y1]
        && [dict exists $pins $current]} {
      set rects [list [list $x0 $y0 $x1 $y1]]
      foreach pin [dict get $pins $current] {
        set rects [cut_rects $rects $pin]
      }
      if {$rects ne [list [list $x0 $y0 $x1 $y1]]} {
        incr cut
        foreach rect $rects {
          lassign $rect rx0 ry0 rx1 ry1
          if {$rx1 - $rx0 > 1e-6 && $ry1 - $ry0 > 1e-6} {
            lappend kept [format "%sRECT %.4f %.4f %.4f %.4f ;" $indent $rx0 $ry0 $rx1 $ry1]
          }
        }
        continue
      }
    }
    lappend kept $line
  }
  # Close the edges without pins on the lane's routing layers
  # Every signal pin is on the pin edge (y = 0), but the edge detail keeps the drawn
  # shapes along the other three edges too, with gaps between them. The top's router
  # ran M6 jogs of port nets through those gaps over the south lanes, 0.1 to 0.5 um
  # inside the lane, and two of them left V6 cut spacing markers (K9). The band of the
  # edge detail along the far edge and the two sides, clear of the pin edge's own band,
  # is closed on M1 to M6, as the lane's inside already is.
  set detail 1.0
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set lane_x [expr {[$die xMax] / double($dbu)}]
  set lane_y [expr {[$die yMax] / double($dbu)}]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box yMin] > 0} {
          error "abstract: pin [$bterm getName] is off the pin edge"
        }
        if {[$box xMin] < $detail * $dbu || [$box xMax] > ($lane_x - $detail) * $dbu} {
          error "abstract: pin [$bterm getName] lies in a side band"
        }
      }
    }
  }
  set edges [list \
    [list 0 $detail $detail $lane_y] \
    [list [expr {$lane_x - $detail}] $detail $lane_x $lane_y] \
    [list $detail [expr {$lane_y - $detail}] [expr {$lane_x - $detail}] $lane_y]]
  set closing {}
  foreach layer {M1 M2 M3 M4 M5 M6} {
    lappend closing "    LAYER $layer ;"
    foreach edge $edges {
      lappend closing [format "      RECT %.4f %.4f %.4f %.4f ;" {*}$edge]
    }
  }
  set obs [lsearch -regexp $kept {^\s*OBS\s*$}]
  if {$obs < 0} {
    error "abstract: no OBS section in $lef.full"
  }
  set kept [linsert $kept [expr {$obs + 1}] {*}$closing]

  set channel [open $lef w]
  puts -nonewline $channel [join $kept \n]
  close $channel
  file delete $lef.full
  puts "wrote $lef, $cut obstruction shapes cut back around the signal pins, the edges without pins closed"
}
