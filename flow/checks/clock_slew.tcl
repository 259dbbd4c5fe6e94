# Clock pin slew against the SDC's clock-path limit

# Sign-off's electrical check reads the SDC's data limit but holds no clock pin to the
# limit that set_max_transition -clock_path gives. This check times one mode at one
# corner in a session of its own, with the libraries of that corner alone, on the
# OpenRCX extraction of extract_openrcx.tcl.
#
# DEF, LEFS (the macros' abstracts), SPEF, SDC_FILE, MODE, LIB_CORNER, VT_FLAVORS,
# MACRO_LIBS (the macros' slow views, whose other corners are found beside them), LABEL.
# Every pin that a clock reaches through buffers, inverters and clock gates is held to
# its clock's limit as the SDC sets it, and any pin over it fails the check.

set tree_cell_pattern {^(BUF|INV|CKINV|ICG|HB)\w*_ASAP7}

proc give_up {message} {
  puts "FAIL cannot check: $message"
  exit 1
}

foreach name {DEF LEFS SPEF PLATFORM_DIR SDC_FILE MODE LIB_CORNER VT_FLAVORS LABEL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
set platform $::env(PLATFORM_DIR)

# Read the routed layout
if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
} message]} {
  give_up "reading the abstracts: $message"
}
set label $::env(LABEL)
source [file join [file dirname [info script]] .. scripts load.tcl]
if {[catch {
  foreach lib [corner_libraries $::env(LIB_CORNER)] {
    read_liberty $lib
  }
  read_def $::env(DEF)
  set ::env(SIGNOFF_MODE) $::env(MODE)
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
} message]} {
  give_up "reading $::env(DEF) in $label: $message"
}

# Take each clock's limit as the timer read it
set written [file dirname $::env(SPEF)]/clock_slew_[string map {/ _} $label].sdc
if {[catch {write_sdc $written} message]} {
  give_up "writing the constraints as read: $message"
}
set channel [open $written]
set text [read $channel]
close $channel
set limits [dict create]
foreach {line value clocks} [regexp -all -inline -line \
    {^set_max_transition\s+-clock_path\s+(\S+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]} $text] {
  foreach clock $clocks {
    dict set limits $clock $value
  }
}

# Walk each clock's network from its source ports
set checked 0
set over {}
set worst {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $limits $name]} {
    give_up "no clock-path slew limit for $name in $::env(SDC_FILE)"
  }
  set limit [dict get $limits $name]
  set seen [dict create]
  set front {}
  foreach source [get_property $clock sources] {
    lappend front [get_nets [get_full_name $source]]
  }
  set pins 0
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set pin_name [get_full_name $pin]
        if {[dict exists $seen $pin_name]} {
          continue
        }
        dict set seen $pin_name 1
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
          give_up "no slew at $pin_name"
        }
        incr pins
        if {$worst eq "" || $slew > [lindex $worst 0]} {
          set worst [list $slew $pin_name $limit]
        }
        if {$slew > $limit} {
          lappend over [list $slew $pin_name $limit]
        }
        set cell [get_cells -of_objects $pin]
        if {[regexp $tree_cell_pattern [get_property $cell ref_name]]} {
          foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            set output_net [get_nets -quiet -of_objects $output]
            if {$output_net ne ""} {
              lappend next $output_net
            }
          }
        }
      }
    }
    set front $next
  }
  if {$pins == 0} {
    give_up "clock $name reaches no pin"
  }
  puts "clock slew: $label $name reaches $pins pins, limit [format %g $limit] ps"
  incr checked $pins
}

if {[llength $over] > 0} {
  set over [lsort -real -decreasing -index 0 $over]
  puts [format "FAIL clock slew %s: %d of %d clock pins over the limit" $label [llength $over] $checked]
  foreach item $over {
    lassign $item slew pin limit
    puts [format "  %s %.2f ps against %g" $pin $slew $limit]
  }
  exit 1
}
lassign $worst slew pin limit
puts [format "PASS clock slew %s: %d clock pins, worst %s %.2f ps against %g" $label $checked $pin $slew $limit]
