# Long-life grade

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# End-of-life ageing on top of the late cell derate
# Hold is judged at the fast corner on fresh silicon, so a fast-corner session takes no
# ageing. A session that names no corner takes it, which is pessimistic for hold.
set end_of_life 1.04
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) eq "fast"} {
  set end_of_life 1.0
}
set_timing_derate -late -cell_delay [expr {1.05 * $end_of_life}]

# The SRAM has a typical view only, so it takes 10% each way and ages like the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay [expr {1.10 * $end_of_life}] [get_lib_cells */fakeram_256x64]

# Transition limits at SS
set_max_transition 120 [current_design]
set_max_transition -clock_path 60 [all_clocks]
