# Floorplan and scan check

# Targets of the specification that the settings files do not hold
# The tolerance covers what repair and sizing add at placement, which differs from
# run to run by a few points.
set utilization_target 52.0
set utilization_tolerance 3.0
set channel_limit 12.0
set supply_only_layers {M8 M9}

set failures 0
set checks 0

proc result {ok item detail} {
  incr ::checks
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    incr ::failures
    puts "FAIL $item: $detail"
  }
}

proc give_up {message} {
  puts "FAIL cannot check: $message"
  exit 1
}

# Read the settings
# Without FLOW_SETTINGS, the level's own file is taken, as a flow stage would.
source [file dirname [info script]]/settings.tcl
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  set settings_files $::env(FLOW_SETTINGS)
} elseif {[info exists ::env(DESIGN_NAME)]} {
  set settings_files flow/$::env(DESIGN_NAME).mk
} else {
  give_up "neither FLOW_SETTINGS nor DESIGN_NAME names a settings file"
}
if {[catch {read_settings $settings_files} message]} {
  give_up $message
}
rename setting file_setting
proc setting {name} {
  if {[catch {file_setting $name} value]} {
    give_up $value
  }
  return $value
}

set level [setting FLOW_LEVEL]
set design [setting DESIGN_NAME]
if {![info exists ::env(DEF)] || $::env(DEF) eq ""} {
  give_up "DEF names no layout"
}
set def $::env(DEF)
puts "checking $design ($level) from $def"

# Read the locked limits for the layers
set limits_file signoff/$design.limits.toml
if {[catch {open $limits_file} channel]} {
  give_up "cannot read $limits_file"
}
set limits [read $channel]
close $channel
if {![regexp {(?n)^top_layer\s*=\s*"(M\d)"} $limits -> limit_layer]
    || ![regexp {(?n)^top_supply_layer\s*=\s*"(M\d)"} $limits -> limit_supply_layer]} {
  give_up "no top_layer or top_supply_layer in $limits_file"
}

# Read the layout
set platform [setting PLATFORM_DIR]
if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt [setting VT_FLAVORS] {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef [setting MACRO_LEFS] {
    read_lef $lef
  }
  read_def $def
} message]} {
  give_up "reading $def: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "no design in $def"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Routing layers
set max_layer [setting MAX_ROUTING_LAYER]
set layer_number [string range $max_layer 1 end]
set limit_number [string range $limit_layer 1 end]
result [expr {$layer_number <= $limit_number}] "signal layers" \
  "[setting MIN_ROUTING_LAYER]-$max_layer against the limit M1-$limit_layer"
set pin_layer [setting PDN_PIN_LAYER]
result [expr {[string range $pin_layer 1 end] <= [string range $limit_supply_layer 1 end]}] "grid pins" \
  "$pin_layer against the supply limit $limit_supply_layer"
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer in $supply_only_layers || [string range $layer 1 end] > $limit_number} {
        lappend misplaced "[$bterm getName] on $layer"
      }
    }
  }
}
result [expr {[llength $misplaced] == 0}] "signal pin layers" \
  "[llength $misplaced] signal pins above $limit_layer or on [join $supply_only_layers /] [lrange $misplaced 0 4]"

# Macros
set macros {}
set cells_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER}} {
    set cells_area [expr {$cells_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
result [expr {$unplaced == 0}] "placement" "$unplaced instances unplaced"

set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
result [expr {$floating == 0}] "supply pins" "$floating supply pins on no net"

lassign [setting MACRO_HALO] halo_x halo_y
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - round($halo_x * $dbu)}]
  set y0 [expr {[$box yMin] - round($halo_y * $dbu)}]
  set x1 [expr {[$box xMax] + round($halo_x * $dbu)}]
  set y1 [expr {[$box yMax] + round($halo_y * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr intruders
    }
  }
}
result [expr {$intruders == 0}] "macro keep-outs" \
  "$intruders cells within $halo_x x $halo_y um of [llength $macros] macros"

set macro_area 0.0
foreach macro $macros {
  set master [$macro getMaster]
  set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

if {$level eq "lane"} {

  # Utilization of the lane core
  set utilization [expr {100.0 * ($cells_area + $macro_area) / $core_area}]
  result [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] "utilization" \
    [format "%.1f%% (cells %.0f, macros %.0f, core %.0f um2) against %.0f +- %.0f%%" \
      $utilization $cells_area $macro_area $core_area $utilization_target $utilization_tolerance]

  # Pins on the spine edge
  set side [setting PIN_SIDE]
  set off_edge {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set on_edge [dict get [dict create \
        bottom [expr {[$box yMin] == [$die yMin]}] \
        top    [expr {[$box yMax] == [$die yMax]}] \
        left   [expr {[$box xMin] == [$die xMin]}] \
        right  [expr {[$box xMax] == [$die xMax]}]] $side]
      if {!$on_edge} {
        lappend off_edge [$bterm getName]
      }
    }
  }
  result [expr {[llength $off_edge] == 0 && [$block getBTerms] ne ""}] "pin edge" \
    "[llength $off_edge] signal pins off the $side edge [lrange $off_edge 0 4]"

  # SRAM pairs face each other
  set srams {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq [setting SRAM_MASTER]} {
      lappend srams [list [[$macro getBBox] xMin] $macro]
    }
  }
  set srams [lsort -integer -index 0 $srams]
  set pairs_ok [expr {[llength $srams] == 6}]
  set orientations {}
  foreach {west east} $srams {
    set west [lindex $west 1]
    set east [lindex $east 1]
    lappend orientations "[$west getOrient]/[$east getOrient]"
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
      set pairs_ok 0
    }
  }
  result $pairs_ok "SRAM orientations" "[llength $srams] SRAMs, pairs west to east [join $orientations {, }]"

} else {

  # Lanes in two rows, facing the spine
  set lanes {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "seed_lane"} {
      lappend lanes $macro
    }
  }
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set rows_ok [expr {[llength $lanes] == 8}]
  set columns {}
  foreach lane $lanes {
    set box [$lane getBBox]
    set north [expr {[$box yMin] > $middle}]
    if {($north && [$lane getOrient] ne "R0") || (!$north && [$lane getOrient] ne "MX")} {
      set rows_ok 0
    }
    dict lappend columns [$box xMin] [$box xMax]
  }
  result $rows_ok "lane orientations" "[llength $lanes] lanes, north R0 and south MX"

  # Channels between the lane columns
  set edges [lsort -integer [dict keys $columns]]
  set widths {}
  set channels_ok [expr {[llength $edges] == 4}]
  for {set column 1} {$column < [llength $edges]} {incr column} {
    set previous_end [lindex [lsort -integer [dict get $columns [lindex $edges [expr {$column - 1}]]]] end]
    set width [microns [expr {[lindex $edges $column] - $previous_end}]]
    lappend widths [format %.3f $width]
    if {$width > $channel_limit || $width <= 0} {
      set channels_ok 0
    }
  }
  result $channels_ok "channels" "widths $widths um against at most $channel_limit um"
}

# Scan chains
proc driver_inst {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_inst $net]
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Follow a net through buffers and inverters to the scan input or port that it feeds.
# After the tree and its repairs a link may also pass hold buffers and clock inverters.
proc next_scan_load {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach term [$current getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set pin [[$term getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found $inst
      } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found port:[$bterm getName]
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set on_chains 0
foreach entry [setting SCAN_CHAINS] {
  lassign [split $entry :] clock chains
  foreach chain [split $chains ,] {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      result 0 "chain $chain" "no scan_in\[$chain\] net"
      continue
    }
    set net [$bterm getNet]
    set members {}
    set clocks {}
    set ended ""
    while {1} {
      set loads [next_scan_load $net]
      set flops [lsearch -all -inline -not $loads port:*]
      set ports [lsearch -all -inline $loads port:*]
      if {[llength $flops] == 1} {
        set flop [lindex $flops 0]
        if {[lsearch -exact $members $flop] >= 0} {
          set ended "loop at [$flop getName]"
          break
        }
        lappend members $flop
        dict set clocks [clock_source [$flop findITerm CLK]] 1
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
          set ended "open after [$flop getName]"
          break
        }
      } elseif {[llength $flops] == 0 && [lsearch -exact $ports "port:scan_out\[$chain\]"] >= 0} {
        set ended ok
        break
      } else {
        set ended "[llength $flops] scan inputs and ports {$ports} after [llength $members] flops"
        break
      }
    }
    incr on_chains [llength $members]
    set last_name [expr {[llength $members] ? [[lindex $members end] getName] : ""}]
    set last_is_first_stage [expr {[regsub {stage1(\$|$)} $last_name {stage2\1} partner]
      && [$block findInst $partner] ne "NULL"}]
    result [expr {$ended eq "ok" && [dict keys $clocks] eq [list $clock] && !$last_is_first_stage
        && [llength $members] > 0}] "chain $chain" \
      "[llength $members] flops on [join [dict keys $clocks] {, }] (expected $clock), end: $ended[expr {$last_is_first_stage ? ", ends on synchronizer first stage $last_name" : ""}]"
  }
}
result [expr {$on_chains == $scan_flops && $scan_flops > 0}] "chain coverage" "$on_chains of $scan_flops scan flops on chains"

puts "$checks checks, $failures failed"
if {$failures > 0} {
  exit 1
}
exit 0
