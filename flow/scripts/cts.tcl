# Clock tree

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/clock_trunks.tcl

open_scenes place

# Keep trunks on the upper pair
# Nets that reach no register or macro clock pin take the clock range, so only the
# leaf nets come down to the signal layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_TRUNK_LAYERS)

# Size up the clock gates
# The RTL instantiates ICGx1, which took 42 ps to drive the buffer below it and set the
# latest registers of both levels. The function is the same at every size.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set gates_sized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
    incr gates_sized
  }
}
puts "clock: $gates_sized clock gates sized to $::env(CLOCK_GATE_CELL)"

# Build the trees of clk and ring_clk
# The skew limit is the level's own budget. Left open, the builder spends skew on
# timing.
estimate_parasitics -placement
set tree_options [list -max_skew $::env(CLOCK_MAX_SKEW) -max_slew $::env(CLOCK_MAX_SLEW) \
  -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_BUFFER)]
if {[env_or CLOCK_BUFFER_DISTANCE ""] ne ""} {
  lappend tree_options -distance_between_buffers $::env(CLOCK_BUFFER_DISTANCE)
}
if {$::env(FLOW_LEVEL) eq "top"} {

  # Lay the clk trunk and H-tree by hand
  source [file dirname [info script]]/clock_spine.tcl
  source [file dirname [info script]]/clock_gates.tcl

  # Build trees below the clk taps, behind the clock gates and beside the ring_clk taps
  # A gated net gets a tree only if it is listed. The lanes' clk pins stand on the clk
  # taps, and the builder balances the top's registers against the insertion delay
  # that the lane's timing view gives. The lanes' ring_clk pins hang on the ring_clk
  # taps themselves.
  set clock_nets $tap_nets
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
  lappend clock_nets {*}$ring_tree_nets
  puts "clock: trees on [llength $clock_nets] nets"
  clock_tree_synthesis -clk_nets $clock_nets {*}$tree_options

} else {
  clock_tree_synthesis {*}$tree_options
}

# Legalize the new clock cells and hold the trunks on their layers
detailed_placement
global_connect
hold_clock_trunks

# Read the port delays against the built tree
set ::clock_tree_built 1
read_scene_constraints
estimate_parasitics -placement

# Bring the top's lane pins and gated registers to one arrival
if {$::env(FLOW_LEVEL) eq "top"} {
  level_lane_pins
  level_clock_gates
  clear_strap_columns
  space_trunk_pins
  detailed_placement
  estimate_parasitics -placement
}

set reports $::env(RESULTS_DIR)/cts
file mkdir $reports
report_clock_latency -digits 1 > $reports/latency_before_repair.rpt
report_scenes $reports/slack_before_repair.rpt

# Repair setup at SS, then hold at FF
# The nets are repaired again after timing, because setup repair builds buffer trees
# of its own and leaves their slew to the limit without the margin.
proc repair_tree_timing {} {
  repair_design -case_ports -slew_margin $::env(SLEW_MARGIN)
  repair_timing -setup -skip_pin_swap
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_pin_swap
  repair_design -case_ports -slew_margin $::env(SLEW_MARGIN)
  strengthen_port_tree scan_en
  detailed_placement
}
run_hook fanout_limit
repair_tree_timing

# Level the clock gates again on the repaired tree, and repair once more if one moved
# In K8 the first pass left the ring station's snapshot registers at 633.9 ps against
# 637.6 ps for the other ring_clk registers, but the saved stage, measured the same
# way, had them at 635 ps against 555 ps, and the routed top clocked them at 603.6 ps,
# 80 ps after the others and over the 600 ps total. A second pass measures the
# arrivals of the repaired tree.
if {$::env(FLOW_LEVEL) eq "top"} {
  if {[level_clock_gates] > 0} {
    detailed_placement
    estimate_parasitics -placement
    repair_tree_timing
  }
}
check_placement -verbose
global_connect

# Report the tree and the slack of every scene
estimate_parasitics -placement
report_clock_latency -digits 1 > $reports/latency.rpt
report_clock_skew -digits 1 > $reports/skew.rpt
report_clock_skew -hold -digits 1 >> $reports/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
report_checks -path_delay max -scenes func_SS -group_path_count 10 -sort_by_slack -digits 1 > $reports/setup.rpt
report_checks -path_delay min -scenes func_FF -group_path_count 10 -sort_by_slack -digits 1 > $reports/hold.rpt
report_scenes $reports/slack.rpt
puts [read [open $reports/latency.rpt]]
report_block_clocks clk $reports/block_clocks.rpt

save_stage cts
