# Routing

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/clock_trunks.tcl

open_scenes cts
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_TRUNK_LAYERS)

set reports $::env(RESULTS_DIR)/route
file mkdir $reports

# Hold the clock trunks on their layers
# The trunk layers above catch only nets that reach no clock pin. A net that feeds a
# clock gate, or a lane's clock pin at the top, also belongs to a trunk.
hold_clock_trunks

# Route globally
# Without -allow_congestion the router stops with an error on any overflow.
puts "route: global route on $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes $reports/slack_groute_before_repair.rpt

# Repair on the global routes
# The nets are repaired again after timing, as after the clock tree.
global_route -start_incremental
run_hook fanout_limit
repair_design -case_ports -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_pin_swap
repair_design -case_ports -slew_margin $::env(SLEW_MARGIN)
strengthen_port_tree scan_en
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# Judge the global route
# Detailed routing starts only when setup and hold are within ROUTE_START_SLACK of
# being met at every scene, because a far miss is not closed later.
estimate_parasitics -global_routing
report_scenes $reports/slack_groute.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits_groute.rpt
write_db $reports/$::env(DESIGN_NAME)_groute.odb
set worst_setup [sta::worst_slack -max]
set worst_hold [sta::worst_slack -min]
puts [format "route: worst setup %.1f ps, worst hold %.1f ps at global route" $worst_setup $worst_hold]
if {$worst_setup < -$::env(ROUTE_START_SLACK) || $worst_hold < -$::env(ROUTE_START_SLACK)} {
  error "route: timing at global route is more than $::env(ROUTE_START_SLACK) ps from closing, detailed route not started"
}

# Route in detail
detailed_route -output_drc $reports/drc.rpt -verbose 1
check_antennas -report_file $reports/antenna.rpt

# Count what the router's checker finds
detailed_route -check_only -output_drc $reports/drc_check.rpt
set channel [open $reports/drc_check.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "route: $violations router violations left"

save_stage route
