# Placement

source [file dirname [info script]]/load.tcl

open_stage pdn
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Buffer the top's ports and fence the port registers of the centre groups
# Sign-off wants a buffer at every port that switches. At the top the buffers go in
# first, so that each one joins the fence of its port and drives the M7 wire across
# the lane itself. Registers within three cells of a host or index port, and the
# cells between, are kept at the spine edge in front of their pins, so that the M7
# wire to the pin is the only long part of the port's path. The rest of their logic
# stays free in the spine.
if {$::env(FLOW_LEVEL) eq "top"} {
  buffer_ports
  source [file dirname [info script]]/port_fence.tcl
}

# Add new cells that stand in a fence to its group
# Buffers that placement and repair add join no group, and the legalizer moves a
# cell that is not a member out of every fence. The buffers on the port registers'
# nets then ended up to 110 um away, at the spine edge, and broke the slew limit.
# A cell left on a blockage goes to the fence if that is the free stretch of its row
# nearest to it, because the legalizer would otherwise take it past the fence.
proc join_fences {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set fences {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend fences [list [lindex [$region getGroups] 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $fences] == 0} {
    return
  }
  set blockages {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y

    # Find the free stretch of the row nearest to the cell
    set free [list [list [$die xMin] [$die xMax]]]
    set blocked 0
    foreach box $blockages {
      lassign $box x0 y0 x1 y1
      if {$y < $y0 || $y >= $y1} {
        continue
      }
      if {$x >= $x0 && $x < $x1} {
        set blocked 1
      }
      set cut {}
      foreach stretch $free {
        lassign $stretch low high
        if {$x1 <= $low || $x0 >= $high} {
          lappend cut $stretch
          continue
        }
        if {$x0 > $low} {
          lappend cut [list $low $x0]
        }
        if {$x1 < $high} {
          lappend cut [list $x1 $high]
        }
      }
      set free $cut
    }
    set target_x $x
    if {$blocked} {
      set best ""
      foreach stretch $free {
        lassign $stretch low high
        set distance [expr {$x < $low ? $low - $x : $x - $high}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set target_x [expr {$x < $low ? $low : $high - 1}]
        }
      }
    }

    # Join the fence that holds the cell or that nearest stretch
    foreach fence $fences {
      lassign $fence group x0 y0 x1 y1
      if {$target_x >= $x0 && $target_x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "fences: $joined new cells joined"
}

# Place once to order the chains
global_placement -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED) -skip_io

# Stitch chains and buffer scan_en
source [file dirname [info script]]/scan_stitch.tcl

# Buffer the lane's ports
# Sign-off wants a buffer at every port that switches. The top keeps its port nets
# from repair instead, so that no buffer lands over a lane, and gets none here.
if {$::env(FLOW_LEVEL) eq "lane"} {
  buffer_ports
}

# Place with the chains and timing
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED) \
  -skip_initial_place

# Bring the fenced port cells in front of their pins
if {$::env(FLOW_LEVEL) eq "top"} {
  align_port_cells
}
join_fences

# Repair and legalize
# The scan enable tree is constant in both modes, and without -case_ports repair left
# its nets alone, with slews up to 297 ps at sign-off.
estimate_parasitics -placement
repair_design -case_ports
join_fences
detailed_placement

# Repair setup and legalize again
# The slack at placement must leave room for the clock tree's skew and the routes.
# Pins are not swapped, so that the logic keeps the form that the equivalence
# proof of the placed netlist starts from.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
join_fences
detailed_placement

# Repair the nets again from the legal places
# Buffers that repair left over the lanes were moved out to the spine edge, up to
# 112 um from where their nets were repaired, and broke the slew limit.
estimate_parasitics -placement
repair_design -case_ports
join_fences
detailed_placement
check_placement -verbose

# Connect the supplies of the new buffers
global_connect

# Report placed timing at the slow corner
set reports $::env(RESULTS_DIR)/place
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} \
  -digits 1 > $reports/setup.rpt
report_checks -unconstrained -path_delay max -format end > $reports/unconstrained.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt

# Count cells, flavours and area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set report [open $reports/summary.rpt w]
puts $report [format "wns_ps %.1f" [sta::worst_slack -max]]
puts $report [format "tns_ps %.1f" [sta::total_negative_slack -max]]
puts $report "cells $cells"
puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_area_um2 %.1f" $core_area]
puts $report [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report
puts [read [open $reports/summary.rpt]]
report_wns
report_tns
report_design_area
check_setup -verbose

save_stage place
