# port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -include_internal_latency -digits 1
report_clock_latency -include_internal_latency -digits 1

repair_timing_helper -setup -skip_last_gasp

# Hold is repaired here only where it fails, with the hold cells HB*xp67 freed for it: they take
# the larger repairs (port paths and scan links) in one cell each. Hold slacks move by several ps
# between these estimates and the global routes, so the margin is added there, once.
set hold_cells [get_lib_cells */HB*xp67_*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 0 -verbose
set_dont_use $hold_cells

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_clock_skew -include_internal_latency -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
