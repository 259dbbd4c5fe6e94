# Top abstract and timing view

source [file dirname [info script]]/load.tcl

set corner [env_or LIB_CORNER SS]
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
set design $::env(DESIGN_NAME)
set out $::env(HANDOFF_DIR)
file mkdir $out

# Open the final top with the lane views of this corner alone
# The library reader falls back to a macro's slow view when the corner's view is
# missing, so a missing view stops the session here.
foreach lib $::env(MACRO_LIBS) {
  set view [string map [list _SS. _$corner.] $lib]
  if {![file exists $view]} {
    error "no $corner view $view"
  }
}
read_libraries
read_db [stage_file final odb]
set ::clock_tree_built 1

# Read the constraints without the drivers of the neighbours
# The timing model would count the driving cell of the clock port into every arc, so
# each set_driving_cell of the SDC is skipped in this session.
rename ::set_driving_cell ::set_driving_cell_kept
proc ::set_driving_cell {args} {}
read_constraints
rename ::set_driving_cell {}
rename ::set_driving_cell_kept ::set_driving_cell
set_propagated_clock [all_clocks]

# Take the top's own extracted wires
read_spef [stage_file final spef]
report_parasitic_annotation

# Write the timing model of this corner
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
puts "wrote $out/${design}_$corner.lib"

# Write the abstract once, from the slow session
if {$corner eq "SS"} {
  set lef $out/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef.full
  set channel [open $lef.full]
  set lines [split [read $channel] \n]
  close $channel

  # Keep the supply pins on M8 and M9 only
  # The rails and straps below also end in pin shapes at the die edge. The chip joins
  # the mesh on M8 and M9, so the lower shapes stay inside the obstructions.
  set trimmed {}
  set pins [dict create]
  set section ""
  set supply 0
  set dropped 0
  foreach line $lines {
    if {[regexp {^\s*PIN\s} $line]} {
      set section pin
      set supply 0
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
    } elseif {$section eq "pin" && [regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
      set supply 1
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set current $layer
      if {$section eq "pin" && $supply && $current ni {M8 M9}} {
        incr dropped
        continue
      }
    } elseif {[regexp {^\s*(RECT|POLYGON)\s} $line] && $section eq "pin" && $supply && $current ni {M8 M9}} {
      continue
    }

    # Collect the pin shapes by layer
    if {$section eq "pin" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      dict lappend pins $current [list $x0 $y0 $x1 $y1]
    }
    lappend trimmed $line
  }
  puts "left $dropped supply pin layers below M8 out of the pins"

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

  # Open every pin in the obstruction of its layer
  # The closed layers would cover the edge pins and the supply straps, and the chip's
  # router then finds no access to them.
  set kept {}
  set section ""
  foreach line $trimmed {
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
      foreach rect $rects {
        lassign $rect rx0 ry0 rx1 ry1
        if {$rx1 - $rx0 > 1e-6 && $ry1 - $ry0 > 1e-6} {
          lappend kept [format "%sRECT %.4f %.4f %.4f %.4f ;" $indent $rx0 $ry0 $rx1 $ry1]
        }
      }
      puts "$current: obstruction cut into [llength $rects] rectangles around [llength [dict get $pins $current]] pin shapes"
      continue
    }
    lappend kept $line
  }
  set channel [open $lef w]
  puts -nonewline $channel [join $kept \n]
  close $channel
  file delete $lef.full
  puts "wrote $lef"
}
