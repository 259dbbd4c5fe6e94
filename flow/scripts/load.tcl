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

  foreach vt $::env(VT_FLAVORS) {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]
    }
  }
  foreach lib [env_or MACRO_LIBS ""] {
    read_liberty $lib
  }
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

proc save_stage {stage} {
  file mkdir $::env(RESULTS_DIR)/$stage
  write_db [stage_file $stage odb]
  write_def [stage_file $stage def]
  puts "saved [stage_file $stage odb] and .def"
}

set_thread_count [env_or NUM_THREADS 8]
