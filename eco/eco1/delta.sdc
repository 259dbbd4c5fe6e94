# ECO 1 logic, for its synthesis

# Core and ring clocks
# The core clock is asked for at 600 ps, so that the counter's incrementer is built for
# speed. At 1000 ps the synthesis estimate met with 13 ps to spare, and the placed and
# routed incrementer missed setup by 269 ps at SS.
create_clock -name clk -period 600 [get_ports {probe_clk counter_clk hold_clk}]
create_clock -name ring_clk -period 10000 [get_ports snapshot_clk]
set_clock_groups -asynchronous -group clk -group ring_clk
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Released flops on both sides
# count_dropped_next and read_word_next come through the released logic, late in the
# cycle. The inputs take a buffer in the layout.
set_input_delay 150 -clock clk [get_ports {queue_error_n* queue_read_n* head_total_n* core_reset}]
set_input_delay 300 -clock clk [get_ports count_dropped_next]
set_input_delay 150 -clock ring_clk [get_ports {snapshot_clear_n skid* in_frame_n next_index_n* out_valid_n}]
set_input_delay 5000 -clock ring_clk [get_ports {ring_out_ready read_word_next*}]
set_output_delay 0 -clock ring_clk [get_ports read_word_eco_next*]
