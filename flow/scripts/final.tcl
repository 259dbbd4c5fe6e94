# Final views

source [file dirname [info script]]/load.tcl

open_scenes eco

set out $::env(RESULTS_DIR)/final
file mkdir $out
set design $::env(DESIGN_NAME)

# Fill the rows
# The kit's fillers carry only the rails, so they go in after routing. Decap cells
# have first-metal shapes that could touch the wires. Each flavour's rows take its
# own fillers.
set fillers {}
foreach name $::env(FILL_CELLS) {
  foreach vt $::env(VT_FLAVORS) {
    lappend fillers [regsub {_R$} $name _$vt]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Write the netlist without physical cells
set physical {}
foreach pattern [concat $fillers $::env(TAP_CELL)] {
  foreach cell [get_lib_cells -quiet */$pattern] {
    lappend physical [get_name $cell]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $out/$design.v

# Save before extraction, which drops the router's patches
save_stage final

# Extract the wires
# The kit has one set of extraction rules, so one SPEF serves every corner. A layout
# with shorts or opens is still extracted, so that its views and reports are written,
# and the faults are listed in the log (RCX-0572) for the routing check to judge.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
if {[catch {extract_parasitics -ext_model_file $rules} message]} {
  puts "final: extraction found faults of the layout ($message), extracted with the faults kept"
  extract_parasitics -ext_model_file $rules -allow_connection_faults
}
write_spef $out/$design.spef
read_spef $out/$design.spef

# Write the constraints of each mode as read
foreach mode $::scene_modes {
  write_sdc -mode ${mode}_SS $out/${design}_$mode.sdc
}

# Report the final timing
report_scenes $out/slack.rpt
report_clock_latency -digits 1 > $out/latency.rpt
report_clock_skew -digits 1 > $out/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
report_checks -path_delay max -scenes func_SS -group_path_count 10 -sort_by_slack -digits 1 > $out/setup.rpt
report_checks -path_delay min -scenes func_FF -group_path_count 10 -sort_by_slack -digits 1 > $out/hold.rpt
report_block_clocks clk $out/block_clocks.rpt
report_design_area
puts "final: wrote $out/$design.v, $design.spef and the constraints of each mode"
