# Seed lane constraints

# Pick the mode
set lane_mode func
if {[info exists ::sdc_mode]} {
    set lane_mode $::sdc_mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set lane_mode $::env(SIGNOFF_MODE)
}
if {$lane_mode ni {func shift}} {
    error "seed_lane.sdc: unknown mode $lane_mode"
}

# Core clock
set core_period [dict get {func 1000 shift 10000} $lane_mode]
create_clock -name clk -period $core_period [get_ports clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates and limits
source [file join [file dirname [info script]] grade.sdc]

# Scan shift holds the scan enable at 1 and functional mode holds it at 0.
set_case_analysis [expr {$lane_mode eq "shift"}] [get_ports scan_en]

# Neighbours' drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the lane's registers.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]
set lane_budget 650
set ring_budget 5000

# Core reset and test controls
set core_controls [get_ports {rst_n scan_en test_mode}]
set_input_delay {*}$core_arrival -max $lane_budget $core_controls
set_input_delay {*}$core_arrival -min 0 $core_controls

# Scan chains 0 to 2 shift on the core clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$core_arrival -max $lane_budget $core_scan_in
set_input_delay {*}$core_arrival -min 0 $core_scan_in
set_output_delay {*}$core_arrival -max $lane_budget $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out

# Read input from the distributor
set read_in [get_ports {read_valid read_data[*] read_last}]
set_input_delay {*}$core_arrival -max $lane_budget $read_in
set_input_delay {*}$core_arrival -min 0 $read_in
set_output_delay {*}$core_arrival -max $lane_budget [get_ports read_credit]
set_output_delay {*}$core_arrival -min 0 [get_ports read_credit]

# Index requests to the arbiter
set request_out [get_ports {ireq_valid ireq_addr[*] ireq_len[*] ireq_array}]
set_output_delay {*}$core_arrival -max $lane_budget $request_out
set_output_delay {*}$core_arrival -min 0 $request_out
set_input_delay {*}$core_arrival -max $lane_budget [get_ports ireq_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports ireq_ready]

# Index responses from the router
set response_in [get_ports {irsp_valid irsp_data[*] irsp_last irsp_array irsp_err}]
set_input_delay {*}$core_arrival -max $lane_budget $response_in
set_input_delay {*}$core_arrival -min 0 $response_in
set_output_delay {*}$core_arrival -max $lane_budget [get_ports irsp_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports irsp_ready]

# Candidates to the collector
set candidate_out [get_ports {cand_valid cand_data[*]}]
set_output_delay {*}$core_arrival -max $lane_budget $candidate_out
set_output_delay {*}$core_arrival -min 0 $candidate_out
set_input_delay {*}$core_arrival -max $lane_budget [get_ports cand_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports cand_ready]

# Register ring, its reset and scan chain 3
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_first ring_in_data[*] ring_out_ready scan_in[3]}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_first ring_out_data[*] scan_out[3]}]
set_input_delay {*}$ring_arrival -max $ring_budget $ring_inputs
set_input_delay {*}$ring_arrival -min 0 $ring_inputs
set_output_delay {*}$ring_arrival -max $ring_budget $ring_outputs
set_output_delay {*}$ring_arrival -min 0 $ring_outputs

# In scan shift both clocks come from the tester in phase, so paths between them,
# chain hops included, keep their setup and hold checks there. In functional mode the
# clocks are asynchronous and meet only at sync_cell inputs and at words that the ring
# station holds steady through its apply and snapshot handshakes. Those paths are
# bounded to one core period, which lands held data ahead of the synchronized strobe.
if {$lane_mode eq "func"} {
    # Bound the ring to core crossing
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
    # Bound the core to ring crossing
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
    # Drop hold on the ring to core crossing, whose capture clock is asynchronous
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
    # Drop hold on the core to ring crossing, whose capture clock is asynchronous
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
} else {
    # Allow for the top's lag of ring_clk behind clk at the pins
    # In scan shift both clocks come from the tester in phase. ring_clk crosses the top
    # from the west edge and reaches the lane pins up to 60 ps after clk, where the
    # top's clk trunk comes from the middle of the north edge. Hold from clk to ring_clk
    # takes that lag on top of the 8 ps of uncertainty, and hold the other way allows
    # ring_clk to arrive up to 20 ps before clk.
    set_clock_uncertainty -hold 68 -from [get_clocks clk] -to [get_clocks ring_clk]
    set_clock_uncertainty -hold 28 -from [get_clocks ring_clk] -to [get_clocks clk]
}
