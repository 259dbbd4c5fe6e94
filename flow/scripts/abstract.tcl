# Lane abstract and timing view

source [file dirname [info script]]/load.tcl

set stage [env_or ABSTRACT_SOURCE place]
set corner [env_or LIB_CORNER SS]
read_libraries
read_db [stage_file $stage odb]

# Read the constraints without the neighbours' drivers
# The view must carry the lane's own input pin loads and no driver from the slow
# library, or the fast view takes slow input transitions.
rename ::set_driving_cell ::set_driving_cell_kept
proc ::set_driving_cell {args} {}
read_constraints
rename ::set_driving_cell {}
rename ::set_driving_cell_kept ::set_driving_cell

estimate_parasitics -placement

set out $::env(RESULTS_DIR)/abstract
file mkdir $out
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $out/$::env(DESIGN_NAME)_$corner.lib
puts "wrote $out/$::env(DESIGN_NAME)_$corner.lib"

# Write the abstract once, from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
  puts "wrote $out/$::env(DESIGN_NAME).lef"
}
