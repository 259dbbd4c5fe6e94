# Lane constraints with a clock-path slew limit of 20 ps
# The clock slew check must fail on this input: no clock tree of the kit's cells holds
# its pins to 20 ps.
source [file join [file dirname [info script]] .. .. .. flow constraints seed_lane.sdc]
set_max_transition -clock_path 20 [all_clocks]
