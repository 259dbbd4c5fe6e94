# Top constraints at a 300 ps clock

create_clock -name clk -period 300 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
source flow/constraints/grade.sdc
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_clock_groups -asynchronous -group clk -group ring_clk
