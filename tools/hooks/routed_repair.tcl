# Repair rounds on the routed database

repair_routed_timing -rounds 3 -hold_margin $::eco_hold_margin \
  -extract_args [list -ext_model_file $::eco_rules] \
  -repair_args {-skip_pin_swap} -hold_args {-skip_pin_swap}
