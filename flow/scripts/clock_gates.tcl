# Clock gate leveling

# Bring the registers behind each clock gate to the arrival of the others
# The tree builder does not balance a gated branch against the rest of its clock. The
# ring station's hold register, behind a gate that stood at the leaf level, was
# clocked 136 ps after the other registers, and hold repair padded every counter
# path into it. A gate moves up one level of its clock's tree at a time while that
# brings the mean arrival of its registers closer to the mean of the ungated ones,
# and a leaf buffer left without loads is removed.
proc gated_registers {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach term [$current getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[$master findMTerm CLK] ne "NULL" && [$term getMTerm] eq [$master findMTerm CLK]} {
        lappend pins "[$inst getName]/CLK"
      }
    }
  }
  return $pins
}

proc mean_arrival {pins clock} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin $clock]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc clock_arrival {pin clock} {
  with_output_to_variable text {report_arrival -scene func_SS -digits 1 [get_pins $pin]}
  if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
    error "clock: no $clock arrival at $pin"
  }
  return $late
}

proc level_clock_gates {{routed 0}} {
  set block [ord::get_db_block]
  if {!$routed} {
    estimate_parasitics -placement
  }
  set ::gate_nets {}
  set total 0
  foreach clock {clk ring_clk} {

    # Find the gates of the clock and the mean arrival of its other registers
    set gates {}
    set gated [dict create]
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      with_output_to_variable text {report_arrival -scene func_SS [get_pins [$inst getName]/CLK]}
      if {![regexp "\\($clock \\^\\) r" $text]} {
        continue
      }
      set pins [gated_registers [[$inst findITerm GCLK] getNet]]
      if {[llength $pins] == 0} {
        continue
      }
      lappend gates $inst
      foreach pin $pins {
        dict set gated $pin 1
      }
      dict set members [$inst getName] $pins
    }
    set others {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "direction == input"] {
      set name [get_full_name $pin]
      if {[get_property $pin is_clock] == 1 && ![dict exists $gated $name] && [string match */CLK $name]} {
        lappend others $name
      }
    }
    if {[llength $others] == 0} {
      continue
    }
    set target [mean_arrival $others $clock]

    # Move each late gate up while that helps
    foreach inst $gates {
      set pins [dict get $members [$inst getName]]
      set arrival [mean_arrival $pins $clock]
      set start $arrival
      set moves 0
      while {1} {
        set iterm [$inst findITerm CLK]
        set net [$iterm getNet]
        set driver ""
        foreach term [$net getITerms] {
          if {[$term isOutputSignal]} {
            set driver [$term getInst]
          }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
          break
        }
        set upper [[$driver findITerm A] getNet]
        set step [expr {[clock_arrival [$driver getName]/A $clock] - [clock_arrival [$inst getName]/CLK $clock]}]
        # A group more than 10 ps late moves up even past the target, because its
        # latest registers set the insertion delay of the whole clock
        if {$arrival - $target <= 10.0 && abs($arrival + $step - $target) >= abs($arrival - $target)} {
          break
        }
        $iterm disconnect
        $iterm connect $upper
        set arrival [expr {$arrival + $step}]
        incr moves
        lappend ::gate_nets [$upper getName]
        if {[llength [$net getITerms]] == 1} {
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $net
        } else {
          lappend ::gate_nets [$net getName]
        }
        if {!$routed} {
          estimate_parasitics -placement
        }
      }
      if {$moves > 0} {
        puts [format "clock: gate %s moved up %d levels, its registers from %.1f to %.1f ps against %.1f" \
          [$inst getName] $moves $start [mean_arrival $pins $clock] $target]
      } else {
        puts [format "clock: gate %s stays, its registers at %.1f ps against %.1f" [$inst getName] $arrival $target]
      }
      incr total $moves
    }
  }
  set ::gate_nets [lsort -unique $::gate_nets]
  return $total
}
