# Routed timing repair

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/hooks.tcl

open_scenes route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_TRUNK_LAYERS)

set reports $::env(RESULTS_DIR)/eco
file mkdir $reports
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Time the routed wires
extract_parasitics -for_timing -ext_model_file $rules
report_scenes $reports/slack_routed.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits_routed.rpt
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: routed setup %.1f ps, hold %.1f ps, %d slew and load violations" $setup $hold $limits]

# Repair what the routed wires break
# Each round sizes and buffers on the extracted wires, routes the touched nets again
# and extracts, and a round that loses is taken back. The router's closing pass then
# mends the markers that the rounds leave. Extraction drops the router's patches, so
# the database is saved before the last extraction, and copied unchanged when
# nothing needs repair.
if {$setup < 0 || $hold < $::env(HOLD_MARGIN) || $limits > 0} {
  set ::eco_rules $rules
  run_hook routed_repair
  run_hook route_closing
  save_stage eco
  extract_parasitics -for_timing -ext_model_file $rules
  report_scenes $reports/slack.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
} else {
  puts "eco: nothing to repair, the routed database is kept"
  # Date the copies now, since a copy keeps the routed files' dates and make would
  # then take the stage for out of date on every call
  foreach suffix {odb def} {
    file copy -force [stage_file route $suffix] [stage_file eco $suffix]
    file mtime [stage_file eco $suffix] [clock seconds]
  }
}
