# Design loading

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc read_libraries {} {
  set platform $::env(PLATFORM_DIR)
  set corner [env_or LIB_CORNER SS]

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(VT_FLAVORS) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef [env_or MACRO_LEFS ""] {
    read_lef $lef
  }

  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
}

# List the Liberty files of one corner
# The kit holds two dated SIMPLE files of the fast RVT cells, with the same cells. The
# older one is taken, as at the other corners. A macro's view at another corner is
# named like its slow view, with the corner in place of SS.
proc corner_libraries {corner} {
  set platform $::env(PLATFORM_DIR)
  set files {}
  foreach vt $::env(VT_FLAVORS) {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend files [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]] 0]
    }
  }
  foreach lib [env_or MACRO_LIBS ""] {
    set view [string map [list _SS. _$corner.] $lib]
    lappend files [expr {[file exists $view] ? $view : $lib}]
  }
  return $files
}

proc stage_file {stage suffix} {
  return $::env(RESULTS_DIR)/$stage/$::env(DESIGN_NAME).$suffix
}

# Open the database of an earlier stage with its timing set up.
proc open_stage {stage} {
  read_libraries
  read_db [stage_file $stage odb]
  read_constraints
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# Open a stage with each mode at the slow and the fast corner
# Setup is repaired at SS with the long-life grade and hold at FF on fresh silicon, as
# sign-off times them, so every mode gets a scene at each corner.
set scene_corners {SS slow FF fast}
set scene_modes {func shift}

proc open_scenes {stage} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(VT_FLAVORS) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef [env_or MACRO_LEFS ""] {
    read_lef $lef
  }
  foreach {corner role} $::scene_corners {
    set ::scene_libraries($corner) [corner_libraries $corner]
    foreach lib $::scene_libraries($corner) {
      read_liberty $lib
    }
  }
  read_db [stage_file $stage odb]
  set ::clock_tree_built [expr {$stage ni {floorplan scan pdn place}}]
  read_scene_constraints 1
}

# Read the SDC once for each mode and corner
# A second call, after the clock tree, reads the port delays again against the
# registers' mean clock arrival.
proc read_scene_constraints {{define 0}} {
  foreach mode $::scene_modes {
    foreach {corner role} $::scene_corners {
      set ::sdc_mode $mode
      set ::env(SIGNOFF_ROLE) $role
      read_sdc -mode ${mode}_$corner $::env(SDC_FILE)
      if {$define} {
        define_scene ${mode}_$corner -mode ${mode}_$corner -liberty $::scene_libraries($corner)
      }
    }
  }
  unset ::sdc_mode
  unset ::env(SIGNOFF_ROLE)
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# Report the worst setup and hold slack of every scene
proc report_scenes {file} {
  set channel [open $file w]
  foreach mode $::scene_modes {
    foreach {corner role} $::scene_corners {
      set scene ${mode}_$corner
      puts $channel [format "%-10s setup_ps %8.1f hold_ps %8.1f" $scene \
        [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
    }
  }
  close $channel
  puts [read [open $file]]
}

# Size up the buffers and inverters of a constant port's tree
# Case analysis holds scan_en constant in both modes, so the repairs see no slew on
# its tree, and sign-off found 304 scan-enable pins over the slew limit at SS, behind
# INVx1 and BUFx2 cells with up to 23 loads. Every buffer or inverter that the port
# reaches through such cells becomes an x8 cell of its own flavour.
proc strengthen_port_tree {port} {
  set drive 8
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port] getNet]]
  set sized 0
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set name [[$inst getMaster] getName]
      if {![$term isInputSignal] || [dict exists $seen [$inst getName]]
          || ![regexp {^(BUF|INV)x\d+[a-z]*_ASAP7_75t_(\S+)$} $name -> kind flavour]} {
        continue
      }
      dict set seen [$inst getName] 1
      set stronger [[ord::get_db] findMaster ${kind}x${drive}_ASAP7_75t_$flavour]
      if {$stronger ne "NULL" && $stronger ne [$inst getMaster]} {
        $inst swapMaster $stronger
        incr sized
      }
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  puts "$port: $sized cells of its tree sized to x$drive"
}

# Report the clock arrival at each block's clock pin
# Each line gives the early and the late arrival of the rising edge at SS and FF, and
# the last lines the spread of the late arrivals.
proc report_block_clocks {pin_name file} {
  set channel [open $file w]
  foreach corner {SS FF} {
    set late {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/$pin_name"]
      if {$pin eq ""} {
        continue
      }
      with_output_to_variable text {report_arrival -scene func_$corner -digits 1 $pin}
      if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early latest]} {
        continue
      }
      puts $channel [format "%-4s %-40s early %6.1f late %6.1f" $corner [$inst getName] $early $latest]
      lappend late $latest
    }
    if {[llength $late] > 0} {
      puts $channel [format "%-4s late arrival from %.1f to %.1f ps, spread %.1f ps" $corner \
        [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
        [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]]
    }
  }
  close $channel
  puts [read [open $file]]
}

proc save_stage {stage} {
  file mkdir $::env(RESULTS_DIR)/$stage
  write_db [stage_file $stage odb]
  write_def [stage_file $stage def]
  puts "saved [stage_file $stage odb] and .def"
}

set_thread_count [env_or NUM_THREADS 8]
