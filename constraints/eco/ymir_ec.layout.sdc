source [file join [file dirname [info script]] .. .. flow top ymir_ec.sdc]

# aging margins of the extended-temperature SKU
set_clock_uncertainty -hold 10 [all_clocks]

# Clock nets keep the base's 80 ps, the tighter of the two limits.
set_max_transition 100 [current_design]
