# Layout picture of an ECO

source [file dirname [info script]]/settings.tcl
read_settings $::env(FLOW_SETTINGS)

set platform [setting PLATFORM_DIR]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt [setting VT_FLAVORS] {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [setting MACRO_LEFS] {
  read_lef $lef
}
set design [setting DESIGN_NAME]
read_def [setting RESULTS_DIR]/final/$design.def
set block [ord::get_db_block]

# Read the cells that the ECO added from its change report
set channel [open $::env(ECO_CHANGES)]
set section ""
set added {}
foreach line [split [read $channel] \n] {
  if {[regexp {^(added|removed|resized) } $line -> section]} {
    continue
  }
  if {$section eq "added" && [regexp {^\s+(\S+)\s} $line -> name]} {
    lappend added $name
  }
}
close $channel
if {[llength $added] == 0} {
  error "picture: no added cells in $::env(ECO_CHANGES)"
}

# Find the extent of the new cells
set dbu [$block getDbUnitsPerMicron]
set x0 ""
set keep [dict create]
foreach name $added {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "picture: added cell $name is not in the layout"
  }
  dict set keep $name 1
  set box [$inst getBBox]
  lappend centers_x [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend centers_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x0 eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  } else {
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
set margin [expr {5 * $dbu}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
  expr {double($value) / $dbu}
}]

# Take a close-up of 40 x 26 um around the median new cell
set middle_x [lindex [lsort -integer $centers_x] [expr {[llength $centers_x] / 2}]]
set middle_y [lindex [lsort -integer $centers_y] [expr {[llength $centers_y] / 2}]]
set close [list [expr {double($middle_x) / $dbu - 20}] [expr {double($middle_y) / $dbu - 13}] \
  [expr {double($middle_x) / $dbu + 20}] [expr {double($middle_y) / $dbu + 13}]]

# Draw both areas, then the new cells alone
# The viewer marks no cells without its window, so the make rule lays the pictures of
# the new cells over grey copies of the others.
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false}}
save_image -width 1000 -area $area {*}$options $::env(PICTURE_OUT)_extent_all.png
save_image -width 1000 -area $close {*}$options $::env(PICTURE_OUT)_close_all.png
foreach inst [$block getInsts] {
  if {![dict exists $keep [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
save_image -width 1000 -area $area {*}$options $::env(PICTURE_OUT)_extent_new.png
save_image -width 1000 -area $close {*}$options $::env(PICTURE_OUT)_close_new.png
puts "picture: [llength $added] added cells drawn, within $area um and close up in $close um"
