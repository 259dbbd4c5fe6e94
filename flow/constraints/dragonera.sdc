# Dragonera-SLU top constraints

# Pick the mode
set top_mode func
if {[info exists ::sdc_mode]} {
    set top_mode $::sdc_mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set top_mode $::env(SIGNOFF_MODE)
}
if {$top_mode ni {func shift}} {
    error "dragonera.sdc: unknown mode $top_mode"
}

# Core clock
set core_period [dict get {func 1000 shift 10000} $top_mode]
create_clock -name clk -period $core_period [get_ports clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates and limits
source [file join [file dirname [info script]] grade.sdc]

# Scan shift holds the scan enable at 1 and functional mode holds it at 0.
set_case_analysis [expr {$top_mode eq "shift"}] [get_ports scan_en]

# Test mode bypasses the reset synchronizers in scan shift and is 0 in functional mode.
set_case_analysis [expr {$top_mode eq "shift"}] [get_ports test_mode]

# Neighbours' drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the top's registers.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

# Read stream from the host
set stream_budget 450
set stream_in [get_ports {reads_tvalid reads_tdata[*] reads_tlast}]
set_input_delay {*}$core_arrival -max $stream_budget $stream_in
set_input_delay {*}$core_arrival -min 0 $stream_in
set_output_delay {*}$core_arrival -max $stream_budget [get_ports reads_tready]
set_output_delay {*}$core_arrival -min 0 [get_ports reads_tready]

# Candidate link to the host
set candidate_budget 450
set candidate_out [get_ports {cand_valid cand_data[*]}]
set_output_delay {*}$core_arrival -max $candidate_budget $candidate_out
set_output_delay {*}$core_arrival -min 0 $candidate_out
set_input_delay {*}$core_arrival -max $candidate_budget [get_ports cand_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports cand_ready]

# Index masters to the HBM controller
set index_budget 400
set index_out [get_ports {idx?_arvalid idx?_araddr[*] idx?_arid[*] idx?_arlen[*] idx?_arsize[*] idx?_arburst[*] idx?_rready}]
set index_in [get_ports {idx?_arready idx?_rvalid idx?_rdata[*] idx?_rid[*] idx?_rresp[*] idx?_rlast}]
set_output_delay {*}$core_arrival -max $index_budget $index_out
set_output_delay {*}$core_arrival -min 0 $index_out
set_input_delay {*}$core_arrival -max $index_budget $index_in
set_input_delay {*}$core_arrival -min 0 $index_in

# Test controls have no budget of their own, so they take the tightest one of the core.
set scan_budget 400
set_input_delay {*}$core_arrival -max $scan_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$core_arrival -min 0 [get_ports {scan_en test_mode}]

# Chain 4n+c runs through chain c of lane n, and every fourth chain shifts on the ring clock.
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
    if {$chain % 4 == 3} {
        set ring_scan_in [concat $ring_scan_in [get_ports "scan_in\[$chain\]"]]
        set ring_scan_out [concat $ring_scan_out [get_ports "scan_out\[$chain\]"]]
    } else {
        set core_scan_in [concat $core_scan_in [get_ports "scan_in\[$chain\]"]]
        set core_scan_out [concat $core_scan_out [get_ports "scan_out\[$chain\]"]]
    }
}

# Core scan chains
set_input_delay {*}$core_arrival -max $scan_budget $core_scan_in
set_input_delay {*}$core_arrival -min 0 $core_scan_in
set_output_delay {*}$core_arrival -max $scan_budget $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out

# Register ring and the ring scan chains
set ring_budget 5000
set ring_inputs [concat [get_ports {ring_in_valid ring_in_first ring_in_data[*] ring_out_ready}] $ring_scan_in]
set ring_outputs [concat [get_ports {ring_in_ready ring_out_valid ring_out_first ring_out_data[*]}] $ring_scan_out]
set_input_delay {*}$ring_arrival -max $ring_budget $ring_inputs
set_input_delay {*}$ring_arrival -min 0 $ring_inputs
set_output_delay {*}$ring_arrival -max $ring_budget $ring_outputs
set_output_delay {*}$ring_arrival -min 0 $ring_outputs

# Both resets are asynchronous in functional mode and enter through reset_sync, whose
# second stage absorbs a late release. Each is bounded to one period of its own clock
# at the synchronizer's asynchronous pins.
# In scan shift test_mode passes the resets straight through, and they are timed like
# the test controls.
if {$top_mode eq "func"} {
    # Bound the asynchronous core reset
    set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
    # Bound the asynchronous ring reset
    set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
    # Drop hold on the asynchronous resets, which have no launching clock
    set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
} else {
    set_input_delay {*}$core_arrival -max $scan_budget [get_ports rst_n]
    set_input_delay {*}$core_arrival -min 0 [get_ports rst_n]
    set_input_delay {*}$ring_arrival -max $scan_budget [get_ports ring_rst_n]
    set_input_delay {*}$ring_arrival -min 0 [get_ports ring_rst_n]
}

# In scan shift both clocks come from the tester in phase, so paths between them,
# chain hops included, keep their setup and hold checks there. In functional mode the
# clocks are asynchronous and meet only at sync_cell inputs and at words that the ring
# stations hold steady through their apply and snapshot handshakes. Those paths are
# bounded to one core period, which lands held data ahead of the synchronized strobe.
if {$top_mode eq "func"} {
    # Bound the ring to core crossing
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
    # Bound the core to ring crossing
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
    # Drop hold on the ring to core crossing, whose capture clock is asynchronous
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
    # Drop hold on the core to ring crossing, whose capture clock is asynchronous
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
}
