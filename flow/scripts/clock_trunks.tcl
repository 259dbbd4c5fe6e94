# Clock trunk layers

source [file dirname [info script]]/hooks.tcl

# List the clock nets above the leaf level
# A net is part of a trunk when it drives a buffer, an inverter, a hardened block's
# clock pin, or a clock gate whose own net is part of a trunk. A net that drives only
# registers, macros and gates of leaf nets is a leaf.
proc clock_trunk_nets {} {
  set block [ord::get_db_block]
  set pending {}
  foreach port {clk ring_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend pending [$bterm getNet]
    }
  }
  set order {}
  set trunk [dict create]
  set gates [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $trunk [$net getName]]} {
      continue
    }
    set drives_tree 0
    set gate_nets {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        if {[$master getType] eq "BLOCK" && ![string match fakeram* [$master getName]]} {
          set drives_tree 1
        }
        continue
      }
      if {![regexp {^(BUF|INV|CKINV|ICG|HB)} [$master getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
          if {[string match ICG* [$master getName]]} {
            lappend gate_nets [$output getNet]
          } else {
            set drives_tree 1
          }
        }
      }
    }
    dict set trunk [$net getName] $drives_tree
    dict set gates [$net getName] $gate_nets
    lappend order $net
  }

  # A gate that heads a tree makes the net above it part of the trunk
  set changed 1
  while {$changed} {
    set changed 0
    foreach net $order {
      if {[dict get $trunk [$net getName]]} {
        continue
      }
      foreach gate_net [dict get $gates [$net getName]] {
        if {[dict get $trunk [$gate_net getName]]} {
          dict set trunk [$net getName] 1
          set changed 1
          break
        }
      }
    }
  }
  set nets {}
  foreach net $order {
    if {[dict get $trunk [$net getName]]} {
      lappend nets $net
    }
  }
  return $nets
}

# Keep the clock trunks on their layers
# Each trunk net goes on the level's trunk layers. Only the leaf nets come down to the
# signal layers.
proc hold_clock_trunks {} {
  set ::hook_net_layers {}
  set held 0
  foreach net [clock_trunk_nets] {
    dict lappend ::hook_net_layers $::env(CLOCK_TRUNK_LAYERS) [$net getName]
    incr held
  }
  puts "clock: $held trunk nets to hold on their layers"
  run_hook net_layers
}
