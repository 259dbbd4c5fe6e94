# Hand-off read-back

source [file join [file dirname [info script]] .. scripts load.tcl]

set design $::env(DESIGN_NAME)
set corner $::env(LIB_CORNER)
set views $::env(VIEWS_DIR)
set failed 0
set judged 0

# Run a step with its messages caught
# The step's own output goes to the log. Every warning or error that it gives is
# returned, apart from those that match the given pattern.
proc caught {step {ignore {^$}}} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $step} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  set problems {}
  foreach line [split $text \n] {
    if {[regexp {\[(WARNING|ERROR) [A-Z]+-\d+\]} $line] && ![regexp $ignore $line]} {
      lappend problems [string trim $line]
    }
  }
  if {$status != 0} {
    lappend problems "error: $message"
  }
  return $problems
}

# Print a view's verdict
proc judge {view problems detail} {
  incr ::judged
  if {[llength $problems] == 0} {
    puts "PASS $::design $::corner $view: $detail"
    return
  }
  incr ::failed
  puts "FAIL $::design $::corner $view: [llength $problems] mismatches, [join [lrange $problems 0 4] {; }]"
}

proc need_file {path} {
  if {![file exists $path]} {
    puts "FAIL $::design $::corner read back: $path is missing"
    exit 1
  }
  return $path
}

# Compare two lists of names both ways
proc compare_names {problems what left left_name right right_name} {
  upvar 1 $problems list
  set right_set [dict create]
  foreach name $right {
    dict set right_set $name 1
  }
  set left_set [dict create]
  foreach name $left {
    dict set left_set $name 1
    if {![dict exists $right_set $name]} {
      lappend list "$what $name of the $left_name is not in the $right_name"
    }
  }
  foreach name $right {
    if {![dict exists $left_set $name]} {
      lappend list "$what $name of the $right_name is not in the $left_name"
    }
  }
}

puts "read back: $design at $corner from $views"

# Read the kit, the SRAM and, at the top, the lane's views
# A macro's view of another corner must be there, as the library reader would
# otherwise fall back to the slow view.
foreach lef $::env(MACRO_LEFS) {
  need_file $lef
}
foreach lib $::env(MACRO_LIBS) {
  if {[string match *_SS.* [file tail $lib]]} {
    need_file [string map [list _SS. _$corner.] $lib]
  }
}
set problems [caught {read_libraries}]
judge libraries $problems "kit and macro views read at $corner, macros [lmap path $::env(MACRO_LEFS) {file tail $path}]"

# Read the level's own abstract and timing model
puts "read back: reading the abstract and the $corner timing model"
set lef [need_file $views/$design.lef]
judge lef_read [caught {read_lef $lef}] "$lef read"
set lib [need_file $views/${design}_$corner.lib]
judge lib_read [caught {read_liberty $lib} {STA-9716}] "$lib read"

# Link the netlist
# A LEF master without a Liberty cell is judged below, for the masters in use.
puts "read back: linking the netlist"
set netlist [need_file $views/$design.v]
set problems [caught {
  read_verilog $netlist
  link_design $design
} {ORD-2011}]
set block [ord::get_db_block]
if {$block eq "NULL"} {
  lappend problems "no design linked"
  judge netlist $problems ""
  puts "read back: $judged views, $failed failed"
  exit 1
}

# Check that every cell and pin in use has a Liberty view of this corner
# Fillers and taps have supply pins only and need no timing view.
set masters [dict create]
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
set physical 0
dict for {name count} $masters {
  set lef_pins {}
  foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend lef_pins [$mterm getName]
    }
  }
  if {[llength $lef_pins] == 0} {
    incr physical $count
    continue
  }
  if {[get_lib_cells -quiet */$name] eq ""} {
    lappend problems "cell $name has no Liberty view at $corner"
    continue
  }
  # Leave out the flops' internal state pins, which have no shape
  set lib_pins {}
  foreach pin [get_lib_pins -quiet */$name/*] {
    if {[get_property $pin direction] ne "internal"} {
      lappend lib_pins [get_name $pin]
    }
  }
  compare_names problems "pin of $name" $lef_pins LEF $lib_pins Liberty
}
judge netlist $problems "[llength [$block getInsts]] instances of [dict size $masters] cells, every pin found,\
  $physical fillers and taps without signal pins"

# Compare the ports with the abstract and the timing model
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [$bterm getName]
}
set problems {}
set supplies {}
set abstract [[ord::get_db] findMaster $design]
if {$abstract eq "NULL"} {
  lappend problems "no macro $design in $lef"
} else {
  set lef_pins {}
  foreach mterm [$abstract getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getName]
    } else {
      lappend lef_pins [$mterm getName]
    }
  }
  compare_names problems port $ports netlist $lef_pins LEF
  if {[llength $supplies] == 0} {
    lappend problems "no supply pins in $lef"
  }

  # Check that every signal pin reaches the outline
  set width [$abstract getWidth]
  set height [$abstract getHeight]
  foreach mterm [$abstract getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set on_edge 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box xMin] <= 0 || [$box yMin] <= 0 || [$box xMax] >= $width || [$box yMax] >= $height} {
          set on_edge 1
        }
      }
    }
    if {!$on_edge} {
      lappend problems "pin [$mterm getName] does not reach the outline"
    }
  }
}
judge lef $problems "[llength $ports] ports match the netlist and reach the outline, supplies [lsort $supplies]"

set problems {}
set lib_pins {}
foreach pin [get_lib_pins -quiet */$design/*] {
  lappend lib_pins [get_name $pin]
}
compare_names problems port $ports netlist $lib_pins Liberty

# Find the outputs that the model gives no timing group
# The reader only warns of them (STA-9716). Each must be a constant of the netlist, a
# tie cell seen through buffers and inverters, since a path would otherwise be lost.
set channel [open $lib]
set depth 0
set pin ""
set untimed {}
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
    set pin $name
    set pin_depth $depth
    set timed 0
    set output 0
  }
  if {$pin ne "" && [regexp {^\s*timing\s*\(} $line]} {
    set timed 1
  }
  if {$pin ne "" && [regexp {^\s*direction\s*:\s*output} $line]} {
    set output 1
  }
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$pin ne "" && $depth <= $pin_depth} {
    if {$output && !$timed} {
      lappend untimed $pin
    }
    set pin ""
  }
}
close $channel
foreach name $untimed {
  set bterm [$block findBTerm $name]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set constant 0
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[regexp {^TIE(HI|LO)} $cell]} {
      set constant 1
      break
    }
    if {![regexp {^(BUF|INV|HB)} $cell]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {!$constant} {
    lappend problems "output $name has no timing group and is not a constant"
  }
}
judge lib_$corner $problems "[llength $lib_pins] pins match the netlist, [llength $untimed] constant outputs without arcs"

# Read the parasitics
# Every net that has a driver must be annotated, in full.
puts "read back: reading the parasitics"
set spef [need_file $views/$::env(SPEF_NAME)]
set problems [caught {read_spef $spef}]
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
puts $annotation
set reported 0
foreach {pattern what} {{Found (\d+) unannotated drivers} unannotated {Found (\d+) partially unannotated drivers} partial} {
  if {![regexp $pattern $annotation -> count]} {
    lappend problems "no count of $what drivers in the annotation report"
  } else {
    incr reported $count
  }
}

# Skip the drivers whose net has no load
# The router lays no wire on such a net, so the SPEF has nothing for it.
set unloaded 0
set listed 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)/(\S+)\s*$} $line -> inst_name pin_name]} {
    continue
  }
  incr listed
  set inst [$block findInst $inst_name]
  set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $pin_name] getNet]}]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    incr unloaded
  } else {
    lappend problems "driver $inst_name/$pin_name has no parasitics"
  }
}
if {$listed != $reported} {
  lappend problems "the annotation report lists $listed of $reported drivers without parasitics"
}
judge spef $problems "[file tail $spef] annotates every driven net, $unloaded drivers without load"

# Read the constraints of each mode
foreach mode $::env(MODES) {
  puts "read back: reading the $mode constraints"
  set sdc [need_file $views/${design}_$mode.sdc]
  judge sdc_$mode [caught {read_sdc -mode $mode $sdc}] "[file tail $sdc] read, every object found"
}

if {$failed > 0} {
  puts "read back: $judged views, $failed failed"
  exit 1
}
puts "read back: $judged views, all passed"
