# Power grid

source [file dirname [info script]]/load.tcl

open_stage scan

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails at the cells' own supply width, repeated every two rows
set rail_width 0.018
set row_pair 0.54

if {$::env(FLOW_LEVEL) eq "lane"} {

  # Build the lane grid
  # M5 and M6 straps repeat every 5.4 um (20 rows) at the kit's strap widths. The M5
  # straps carry the rails up to M6, whose straps are the lane's pins.
  define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
  add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
  lassign $::env(LANE_M5_STRAPS) strap_width strap_spacing strap_pitch strap_offset
  add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_offset
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # Strap each SRAM's M4 supply pins on M5
  # The straps run across every VDD and VSS bar of the array at half the core pitch,
  # so that the six SRAMs (1.5 mW each) see a short path to the M6 straps.
  define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTER) -voltage_domains CORE -halo {0.3 0.3 0.3 0.3} \
    -grid_over_boundary
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}

} else {

  # Build the strip grid
  # The top's rails rise on M5 and M6 straps in the spine and channels like a lane's.
  # M7 straps (M7_STRAPS, 0.544 um every 10.8 um) cross every lane's M6 straps and
  # meet the M8 and M9 mesh (1.6 um, M8 every 10 um and M9 every 20 um), whose M9
  # straps are the pins. M8 every 10 um halves the length of M7 that a lane's current
  # runs along to reach M8. The cut pitches keep the V6 and V8 vias apart as the rule
  # deck asks, where the default arrays come too close.
  lassign $::env(M7_STRAPS) strap_width strap_spacing strap_pitch strap_offset
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_offset
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 2.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 2.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

  # Join each lane's M6 straps from M7
  # The drop analysis of sign-off draws each lane's current from its M6 straps at the
  # middle of the lane, which lay 2.5 um from the nearest VDD strap, and the drop along
  # the lane's M6 straps took the top to 1.27% against its 1.0% share. More straps of
  # the usual width stand side by side at the middle, VDD west of it up to the lane
  # grid's own VDD strap (two) and VSS east of it (four), each group ending 0.112 um from
  # the middle. With M8 every 20 um they left 1.05% (K11), and with M8 every 10 um 0.70%
  # (K12). One pair three times as wide broke the rule deck's 640 nm limit on M7's width
  # (K8), and moving the whole lane grid put its straps across the port wires over the
  # lanes (153 router markers).
  set lane_width [expr {[[[ord::get_db] findMaster seed_lane] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set group_pitch [expr {$strap_width + $strap_spacing}]
  set middle [expr {$lane_width / 2}]
  define_pdn_grid -name lane -macro -cells seed_lane -voltage_domains CORE -halo {0 0 0 0} \
    -grid_over_boundary
  add_pdn_stripe -grid lane -layer M7 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_offset
  add_pdn_stripe -grid lane -layer M7 -nets VDD -width $strap_width -spacing $strap_spacing -pitch $group_pitch \
    -offset [format %.3f [expr {$middle - $group_pitch / 2 - $group_pitch}]] -number_of_straps 2
  add_pdn_stripe -grid lane -layer M7 -nets VSS -width $strap_width -spacing $strap_spacing -pitch $group_pitch \
    -offset [format %.3f [expr {$middle + $group_pitch / 2}]] -number_of_straps 4
  add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid lane -layers {M7 M8}
}

pdngen

# Check each supply
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# Close the lane's pin band to every other wire
# M2 to M6 are closed over the band, after the grid so that the straps keep their
# length. Each pin keeps an open channel of the band's depth on its own layer, as wide
# as the layer's spacing to a wide shape on either side (PIN_CHANNEL), and on M5 a
# narrow strip beside the pin closes the neighbouring tracks inside that channel. The
# lane's wire can then reach a pin only along the pin's own track. M3 to M5 leave the
# M5 strap columns open, where the straps' via stacks come down to the first rail.
if {$::env(FLOW_LEVEL) eq "lane"} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {[[$block getDieArea] xMax] / double($dbu)}]
  set band $::env(PIN_BAND)
  set channels $::env(PIN_CHANNEL)
  lassign $::env(LANE_M5_STRAPS) strap_width strap_spacing strap_pitch strap_offset
  set strap_columns {}
  for {set x $strap_offset} {$x < $width} {set x [expr {$x + $strap_pitch}]} {
    lappend strap_columns [list [expr {$x - $strap_width / 2 - 0.048}] \
      [expr {$x + $strap_width * 1.5 + $strap_spacing + 0.048}]]
  }
  proc band_obstruction {layer low high} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] [expr {round($low * $dbu)}] 0 \
      [expr {round($high * $dbu)}] [expr {round($::env(PIN_BAND) * $dbu)}]
  }
  set closed 0
  foreach layer {M2 M3 M4 M5 M6} {
    set openings {}
    if {$layer in {M3 M4 M5}} {
      set openings $strap_columns
    }
    if {[dict exists $channels $layer]} {
      lassign [dict get $channels $layer] side gap strip
      foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $layer} {
              continue
            }
            set x0 [expr {[$box xMin] / double($dbu)}]
            set x1 [expr {[$box xMax] / double($dbu)}]
            lappend openings [list [expr {$x0 - $side}] [expr {$x1 + $side}]]
            if {$strip > 0} {
              band_obstruction $layer [expr {$x0 - $gap - $strip}] [expr {$x0 - $gap}]
              band_obstruction $layer [expr {$x1 + $gap}] [expr {$x1 + $gap + $strip}]
              incr closed 2
            }
          }
        }
      }
    }
    set x 0.0
    foreach opening [lsort -real -index 0 $openings] {
      lassign $opening low high
      if {$low > $x} {
        band_obstruction $layer $x $low
        incr closed
      }
      set x [expr {max($x, $high)}]
    }
    if {$x < $width} {
      band_obstruction $layer $x $width
      incr closed
    }
  }
  puts [format "pdn: pin band of %.3f um closed by %d obstructions" $band $closed]
}

save_stage pdn
