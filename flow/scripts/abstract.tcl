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
# no access to 2,858 of the lanes' pins (DRT-0073). The pin margin's obstructions
# only keep the lane's own wires out, so they are left out of the abstract, and so is
# each wire that lies on a pin, which is the pin's own net.
if {$corner eq "SS"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box yMin] == 0 && [[$box getTechLayer] getName] in {M2 M4}} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  set lef $out/$::env(DESIGN_NAME).lef
  write_abstract_lef -edge_detail 1.0 -bloat_factor 0 $lef.full

  # Collect the pin shapes by layer
  set channel [open $lef.full]
  set lines [split [read $channel] \n]
  close $channel
  set pins [dict create]
  set section ""
  foreach line $lines {
    if {[regexp {^\s*PIN\s} $line]} {
      set section pin
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set current $layer
    } elseif {$section eq "pin" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      dict lappend pins $current [list $x0 $y0 $x1 $y1]
    }
  }

  # Drop the obstruction shapes that lie on a pin
  set kept {}
  set dropped 0
  set section ""
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set current $layer
    } elseif {$section eq "obs" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]
        && [dict exists $pins $current]} {
      set on_pin 0
      foreach pin [dict get $pins $current] {
        lassign $pin px0 py0 px1 py1
        if {$x0 < $px1 && $x1 > $px0 && $y0 < $py1 && $y1 > $py0} {
          set on_pin 1
          break
        }
      }
      if {$on_pin} {
        incr dropped
        continue
      }
    }
    lappend kept $line
  }
  set channel [open $lef w]
  puts -nonewline $channel [join $kept \n]
  close $channel
  file delete $lef.full
  puts "wrote $lef, $dropped obstruction shapes on pins left out"
}
