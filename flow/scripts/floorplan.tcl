# Floorplan

source [file dirname [info script]]/load.tcl

read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Round the channels down to whole sites, so that they stay within their width, and
# the spine up to whole rows.
set channel_sites [expr {int(floor($::env(LANE_CHANNEL) / $site_width + 1e-6))}]
set channel [expr {$channel_sites * $site_width}]
set spine_rows [expr {int(ceil($::env(SPINE_HEIGHT) / $row_height - 1e-6))}]
set spine [expr {$spine_rows * $row_height}]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

if {$::env(FLOW_LEVEL) eq "lane"} {

  # Sum the area to place
  set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP)]
  set buffer_master [[ord::get_db] findMaster $::env(HOLD_BUFFER_CELL)]
  set cell_area 0.0
  set macro_area 0.0
  set flops 0
  set scan_growth 0.0
  set srams {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [master_area $master]}]
      if {[$master getName] eq $::env(SRAM_MASTER)} {
        lappend srams $inst
      }
      continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[string match DFFHQN* [$master getName]]} {
      incr flops
      set scan_growth [expr {$scan_growth + [master_area $scan_master] - [master_area $master]}]
    }
  }

  # Reserve the hold buffers on every SRAM input
  set hold_area 0.0
  foreach inst $srams {
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        set hold_area [expr {$hold_area + $::env(HOLD_BUFFERS_PER_SRAM_INPUT) * [master_area $buffer_master]}]
      }
    }
  }

  # Size the core for the utilization and the strip
  # A lane of width W and height H makes a strip (4 W + 3 channel) by (2 H + spine),
  # so the strip aspect a gives W = a H / 2 + (a spine - 3 channel) / 4.
  set growth [expr {1.0 + $::env(PLACE_GROWTH) / 100.0}]
  set total [expr {($cell_area + $scan_growth) * $growth + $hold_area + $macro_area}]
  set core_target [expr {$total / ($::env(CORE_UTILIZATION) / 100.0)}]
  set aspect $::env(STRIP_ASPECT)
  set slope [expr {$aspect / 2.0}]
  set offset [expr {($aspect * $spine - 3 * $channel) / 4.0}]
  set height [expr {(-$offset + sqrt($offset * $offset + 4 * $slope * $core_target)) / (2 * $slope)}]
  set rows [expr {int(round($height / $row_height))}]
  set height [expr {$rows * $row_height}]
  set sites [expr {int(round(($slope * $height + $offset) / $site_width))}]
  set width [expr {$sites * $site_width}]

  # Widen the lane to the top's M7 strap pitch
  # The top lays its M7 straps on one pitch from the strip's west edge over the spine and
  # channels, and on the same pitch from each lane's west edge over the lanes. A column
  # pitch that is not a whole number of strap pitches leaves tracks that are free over a
  # lane but end at a strap in the spine, and the top's router left 17 shorts there. The
  # top rounds the column pitch down to 0.432 um, so the lane is made just wide enough
  # for that to land on the next whole strap pitch.
  set column_pitch [expr {ceil(($width + $channel) / $::env(STRIP_STRAP_PITCH) - 1e-6) * $::env(STRIP_STRAP_PITCH)}]
  set sites [expr {int(ceil(($column_pitch - $channel) / $site_width - 1e-6))}]
  set width [expr {$sites * $site_width}]
  puts [format "area: cells %.1f, scan growth %.1f, placement growth %.0f%%, hold reserve %.1f, macros %.1f (%d SRAMs, %d flops)" \
    $cell_area $scan_growth $::env(PLACE_GROWTH) $hold_area $macro_area [llength $srams] $flops]
  puts [format "core: %.3f x %.3f um (%d rows of %d sites), %.1f%% utilization" \
    $width $height $rows $sites [expr {100.0 * $total / ($width * $height)}]]

  # Keep one row clear below and above the core, so that the edge rails stay inside
  # the lane's outline.
  set margin $row_height
  initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space [list $margin $margin 0 0]
  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

  # Place the SRAM pairs along the north edge
  # Each pair is an MY and an R0 copy whose pin edges face a shared channel. The cache
  # pair stands at the west end next to the probe, the hit-buffer pairs at the east end
  # next to the merge, and each pair abuts its neighbour back to back.
  set sram_master [[ord::get_db] findMaster $::env(SRAM_MASTER)]
  set slot [expr {ceil([$sram_master getWidth] / double($dbu) / $site_width - 1e-6) * $site_width}]
  set pair_gap [expr {round($::env(SRAM_CHANNEL) / $site_width) * $site_width}]
  set pair_width [expr {2 * $slot + $pair_gap}]
  set sram_y [expr {$margin + floor(($height - [$sram_master getHeight] / double($dbu)) / $row_height + 1e-6) * $row_height}]
  set cache {}
  set hits {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams] {
    if {[string match $::env(CACHE_SRAMS) [$inst getName]]} {
      lappend cache $inst
    } elseif {[string match $::env(HIT_SRAMS) [$inst getName]]} {
      lappend hits $inst
    } else {
      error "SRAM [$inst getName] matches neither CACHE_SRAMS nor HIT_SRAMS"
    }
  }
  if {[llength $cache] != 2 || [llength $hits] != 4} {
    error "expected 2 cache and 4 hit-buffer SRAMs, found [llength $cache] and [llength $hits]"
  }
  # Leave one site between the back-to-back hit-buffer pairs. Their obstructions cover
  # M1 to M4 in full, and the 20 nm that the slot rounding left between them broke the
  # M4 spacing rule in the detailed route.
  set pair_x [list 0.0 [expr {$width - 2 * $pair_width - $site_width}] [expr {$width - $pair_width}]]
  foreach {west east} [concat $cache $hits] x $pair_x {
    set x [expr {floor($x / $site_width + 1e-6) * $site_width}]
    place_macro -macro_name [$west getName] -location [list $x $sram_y] -orientation MY
    place_macro -macro_name [$east getName] -location [list [expr {$x + $slot + $pair_gap}] $sram_y] -orientation R0
    puts "pair [$west getName] (MY) and [$east getName] (R0) at x $x"
  }
  foreach inst $srams {
    $inst setPlacementStatus FIRM
  }

  # Insert taps and keep rows off the SRAMs
  lassign $::env(MACRO_HALO) halo_x halo_y
  tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo_x -halo_width_y $halo_y

  # Lay the pins along the spine edge
  # Fractions of the edge, west to east, follow the data flow: ring in, reads, index
  # requests and responses around the clock, candidates, ring out. Scan inputs enter
  # at the west end and leave at the east end, as the chains run.
  set pin_groups {
    {ring_in_* ring_clk ring_rst_n scan_in*}  0.00 0.06
    {read_*}                                   0.06 0.26
    {ireq_*}                                   0.26 0.34
    {irsp_* rst_n test_mode scan_en}           0.34 0.78
    {cand_*}                                   0.78 0.96
    {ring_out_* scan_out*}                     0.96 1.00
  }
  foreach {patterns low high} $pin_groups {
    set names {}
    foreach pattern $patterns {
      foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
      }
    }
    set_io_pin_constraint -pin_names $names \
      -region $::env(PIN_SIDE):[format %.3f [expr {$low * $width}]]-[format %.3f [expr {$high * $width}]]
  }

  # Size the pins for a band along the pin edge
  # The band holds nothing but the pins and the lane's own wire into each of them
  # (see the power grid stage), so that the lane's abstract is true there. Each pin
  # stops short of the band's inner edge by the end-of-line keep-out of M5, the larger
  # of the two pin layers, and the lane's wire joins it at that inner end along the
  # pin's own track. Pins that ended where their lane wires went on gave the top's
  # wires 3,024 end-of-line markers against the abstract.
  set pin_length [expr {$::env(PIN_BAND) - $::env(PIN_END_KEEPOUT)}]
  set_pin_length -ver_length $pin_length

  # Put the clock at the middle of the edge, on an M5 track (0.048 um pitch, 0.012
  # offset), with the pin length that the other pins get.
  set clock_x [expr {round($width / 2.0 / 0.048) * 0.048 + 0.012}]
  place_pin -pin_name clk -layer [lindex $::env(PIN_VER_LAYERS) 0] -location [list $clock_x [expr {$pin_length / 2}]] \
    -pin_size [list 0.024 $pin_length]

  # Keep the pins out of the M5 strap columns
  # A long pin under a strap pair ended 7 nm from the strap or from the via stack at
  # the first rail, and with M2 and M4 closed in the margin its wire had no room to
  # turn (71 router violations). Each interval covers the pair with 0.25 um to spare.
  lassign $::env(LANE_M5_STRAPS) strap_width strap_spacing strap_pitch strap_offset
  set pair [expr {2 * $strap_width + $strap_spacing}]
  set exclusions {}
  for {set x $strap_offset} {$x < $width} {set x [expr {$x + $strap_pitch}]} {
    set low [expr {max(0.0, $x - $strap_width / 2 - 0.25)}]
    set high [expr {min($width, $x + $pair + 0.25)}]
    lappend exclusions -exclude bottom:[format %.3f-%.3f $low $high]
  }
  place_pins -hor_layers $::env(PIN_HOR_LAYERS) -ver_layers $::env(PIN_VER_LAYERS) -corner_avoidance 1.0 \
    {*}$exclusions

} else {

  # Size the strip from the lane
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "seed_lane"} {
      lappend lanes $inst
    }
  }
  if {[llength $lanes] != 8} {
    error "expected 8 lanes, found [llength $lanes]"
  }
  set lane_master [[lindex $lanes 0] getMaster]
  set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
  set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
  # Keep the lanes two rows off the north and south edges, so that the pins there
  # have slots in front of the lanes and the rows left beside them fall in the halo.
  set edge_margin [expr {2 * $row_height}]

  # Round the column pitch down to the lanes' pin grid
  # A lane's pins stand on its own M3 and M5 tracks, which meet the top's tracks only
  # where the lane's west edge lies on both pitches (36 and 48 nm) and on a site, every
  # 0.432 um. With the lanes off that grid the router left 2,005 violations at their
  # pins.
  set column_step 0.432
  set column_pitch [expr {floor(($lane_width + $channel) / $column_step + 1e-6) * $column_step}]
  set channel [expr {$column_pitch - $lane_width}]
  set width [expr {4 * $lane_width + 3 * $channel}]
  set height [expr {2 * $lane_height + $spine + 2 * $edge_margin}]
  puts [format "strip: %.3f x %.3f um, lanes %.3f x %.3f, channels %.3f, spine %.3f" \
    $width $height $lane_width $lane_height $channel $spine]

  initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
    -core_area [list 0 0 $width $height]
  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

  # Place the lanes in two rows
  # Lane n stands in column n / 2, north for even n (R0) and south for odd n (MX),
  # so every lane faces the spine with its pin edge.
  foreach inst $lanes {
    if {![regexp {(\d+)$} [$inst getName] -> number]} {
      error "lane [$inst getName] has no number"
    }
    set column [expr {$number / 2}]
    set x [expr {$column * ($lane_width + $channel)}]
    if {$number % 2 == 0} {
      place_macro -macro_name [$inst getName] -location [list $x [expr {$height - $edge_margin - $lane_height}]] \
        -orientation R0 -exact
    } else {
      place_macro -macro_name [$inst getName] -location [list $x $edge_margin] -orientation MX -exact
    }
    $inst setPlacementStatus FIRM
  }

  # Block placement over the lanes and their keep-outs, so that the top's cells stay
  # in the spine and the channels
  lassign $::env(MACRO_HALO) halo_x halo_y
  foreach inst $lanes {
    set box [$inst getBBox]
    create_blockage -region [list \
      [expr {max(0.0, [$box xMin] / double($dbu) - $halo_x)}] [expr {max(0.0, [$box yMin] / double($dbu) - $halo_y)}] \
      [expr {min($width, [$box xMax] / double($dbu) + $halo_x)}] [expr {min($height, [$box yMax] / double($dbu) + $halo_y)}]]
  }

  # Keep the top's wires out of the strips between the lanes and the long edges
  # The lanes block M2 to M6, so a pin over a lane can only go straight in on M7. The
  # router still ran the horizontal leg of about 370 port nets along these strips,
  # where they crowded. All horizontal wiring of the top belongs in the spine.
  set die [$block getDieArea]
  foreach inst $lanes {
    set box [$inst getBBox]
    if {[$box yMin] > [$die yCenter]} {
      set strip [list [$box xMin] [$box yMax] [$box xMax] [$die yMax]]
    } else {
      set strip [list [$box xMin] [$die yMin] [$box xMax] [$box yMin]]
    }
    foreach layer {M2 M3 M4 M5 M6} {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$strip
    }
  }

  # Insert taps in the spine and the channels
  tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo_x -halo_width_y $halo_y

  # Lay the pins
  # The host side (reads, candidates, clock, reset) is at the middle of the north
  # edge and the memory side (idx0 west, idx1 east) at the middle of the south edge,
  # both on M7 over the centre channel and lanes 2 to 5. The ring, its clock and the
  # test controls enter in the spine at the west end, and the ring leaves at the east
  # end. The top's own chains run the spine from west to east.
  # Give each centre group the width its pins need at four M7 tracks a pin, plus the
  # share of the edge that the M7 straps take with their margins and a pin slot lost
  # at each end, so that the group stays close to the centre channel.
  # Keep four tracks between a pin and a strap. At two, the net of a pin that shared
  # its routing cell with a strap stepped sideways over the lane.
  lassign $::env(M7_STRAPS) strap_width strap_spacing strap_pitch strap_offset
  set strap_margin [expr {4 * 0.064}]
  set pin_slot [expr {4 * 0.064}]
  set strap_share [expr {(2 * $strap_width + $strap_spacing + 2 * $strap_margin + $pin_slot) / $strap_pitch}]
  set middle [expr {$width / 2.0}]
  set pin_pitch [expr {$pin_slot / (1.0 - $strap_share)}]
  set host_reach [expr {[llength [get_ports {reads_* cand_* rst_n}]] * $pin_pitch / 2.0 + 2.0}]
  set memory_reach [expr {[llength [get_ports idx0_*]] * $pin_pitch + 2.0}]
  set spine_low [expr {$edge_margin + $lane_height}]
  set spine_high [expr {$height - $edge_margin - $lane_height}]
  set pin_regions [list \
    {reads_* cand_* rst_n}   top:[expr {$middle - $host_reach}]-[expr {$middle + $host_reach}] \
    {idx0_*}                 bottom:[expr {$middle - $memory_reach}]-[expr {$middle - 1.0}] \
    {idx1_*}                 bottom:[expr {$middle + 1.0}]-[expr {$middle + $memory_reach}] \
    {ring_in_* ring_clk ring_rst_n scan_en test_mode scan_in[32] scan_in[33] scan_in[34] scan_in[35]} \
                             left:$spine_low-$spine_high \
    {ring_out_* scan_out[32] scan_out[33] scan_out[34] scan_out[35]} \
                             right:$spine_low-$spine_high]
  # Put each lane's scan pins beside its own: inputs in the channel or the spine end
  # west of the lane, outputs east of it. A scan net that crossed a lane had its
  # buffer at the spine edge and 112 um of wire to the pin, which breaks the slew
  # limit whatever drives it.
  for {set lane 0} {$lane < 8} {incr lane} {
    set column [expr {$lane / 2}]
    set edge [expr {$lane % 2 == 0 ? "top" : "bottom"}]
    set ins {}
    set outs {}
    for {set chain 0} {$chain < 4} {incr chain} {
      lappend ins "scan_in\[[expr {4 * $lane + $chain}]\]"
      lappend outs "scan_out\[[expr {4 * $lane + $chain}]\]"
    }
    set west [expr {$column * ($lane_width + $channel)}]
    set east [expr {$west + $lane_width}]
    if {$column == 0} {
      lappend pin_regions $ins left:$spine_low-$spine_high
    } else {
      lappend pin_regions $ins $edge:[expr {$west - $channel + 1.0}]-[expr {$west - 1.0}]
    }
    if {$column == 3} {
      lappend pin_regions $outs right:$spine_low-$spine_high
    } else {
      lappend pin_regions $outs $edge:[expr {$east + 1.0}]-[expr {$east + $channel - 1.0}]
    }
  }
  foreach {patterns region} $pin_regions {
    set names {}
    foreach pattern $patterns {
      foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
      }
    }
    set_io_pin_constraint -pin_names $names -region $region
  }

  # Keep the north and south pins off the M7 straps
  # The grid lays a pair of straps every pitch over each lane, counted from the lane's
  # west edge, and over the channels, counted from the die's. A pin under a strap has
  # no straight way north or south on M7, and its net turned over the lane, where no
  # horizontal track is free.
  set spans {}
  for {set column 0} {$column < 4} {incr column} {
    set west [expr {$column * ($lane_width + $channel)}]
    set east [expr {$west + $lane_width}]
    lappend spans [list $west $east $west]
    if {$column < 3} {
      lappend spans [list $east [expr {$east + $channel}] 0.0]
    }
  }
  set exclusions {}
  foreach span $spans {
    lassign $span low high origin
    set pair [expr {int(floor(($low - $origin) / $strap_pitch)) - 1}]
    while {1} {
      set start [expr {$origin + $pair * $strap_pitch + $strap_offset - $strap_width / 2.0 - $strap_margin}]
      set end [expr {$start + 2 * $strap_width + $strap_spacing + 2 * $strap_margin}]
      incr pair
      if {$start >= $high} {
        break
      }
      if {$end <= $low} {
        continue
      }
      set interval [format %.3f-%.3f [expr {max($start, $low)}] [expr {min($end, $high)}]]
      lappend exclusions -exclude top:$interval -exclude bottom:$interval
    }
  }
  # The power grid adds straps side by side within four strap pitches of each lane's
  # middle (see the power grid stage), which the pins keep clear of too.
  for {set column 0} {$column < 4} {incr column} {
    set centre [expr {$column * ($lane_width + $channel) + $lane_width / 2}]
    set reach [expr {3.5 * ($strap_width + $strap_spacing) + $strap_width / 2.0 + $strap_margin}]
    set interval [format %.3f-%.3f [expr {$centre - $reach}] [expr {$centre + $reach}]]
    lappend exclusions -exclude top:$interval -exclude bottom:$interval
  }
  puts "pins: [expr {[llength $exclusions] / 4}] strap intervals kept clear on each long edge"

  # Put the clock at the middle of the north edge, on an M7 track (0.064 um pitch,
  # 0.016 offset).
  set clock_x [expr {round($middle / 0.064) * 0.064 + 0.016}]
  place_pin -pin_name clk -layer M7 -location [list $clock_x [expr {$height - 0.064}]] -pin_size {0.032 0.128}
  # Space the pins four tracks apart, as the groups were sized. At the default of two
  # they bunched four or five to a routing cell, and with the strips closed eight nets
  # still overflowed there.
  place_pins -hor_layers $::env(PIN_HOR_LAYERS) -ver_layers $::env(PIN_VER_LAYERS) -corner_avoidance 1.0 \
    -min_distance 4 -min_distance_in_tracks {*}$exclusions
}

save_stage floorplan
