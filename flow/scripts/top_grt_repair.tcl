# Repair on the global routes, in the flow's order, with the hold cells freed for the hold
# margin: the flow's own repair at this stage bars them and pads the port paths with BUFx2
# and BUFx4, at two to three times the area for the same delay.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper -setup
set hold_cells [get_lib_cells */HB*xp67_*]
unset_dont_use $hold_cells
repair_timing_helper -hold
set_dont_use $hold_cells

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

source [file join [file dirname [info script]] top_strips_check.tcl]
