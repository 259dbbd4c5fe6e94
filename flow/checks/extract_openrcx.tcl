# OpenRCX extraction of a routed level

# The layout tool's own extraction reads clock nets faster than sign-off does: at one
# tree buffer of the top, 47.3 ps of slew against 64.5 ps, and 572.4 ps of insertion at
# the last ring_clk register against 602.6 ps. Sign-off extracts in OpenRCX with the via
# resistances of the kit's setRC.tcl, so the clock checks extract the same way.

proc give_up {message} {
  puts "FAIL cannot extract: $message"
  exit 1
}

foreach name {DEF LEFS SPEF PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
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
  read_def $::env(DEF)
} message]} {
  give_up "reading $::env(DEF): $message"
}

# Take the via resistances from the kit's estimates, in kilohms there
set channel [open $platform/setRC.tcl]
set text [read $channel]
close $channel
set vias [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text]
if {[llength $vias] == 0} {
  give_up "no via resistance in $platform/setRC.tcl"
}
foreach {line layer kilohms} $vias {
  set cut [[ord::get_db_tech] findLayer $layer]
  if {$cut eq "NULL"} {
    give_up "no cut layer $layer in the technology"
  }
  $cut setResistance [expr {$kilohms * 1000.0}]
}
puts "extraction: [expr {[llength $vias] / 3}] via resistances from setRC.tcl"

# Extract and write the parasitics
if {[catch {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(SPEF)
} message]} {
  give_up "extracting $::env(DEF): $message"
}
puts "extraction: $::env(DEF) to $::env(SPEF)"
