hierarchy -top ymir_lane
proc

# outputs of the history, the read schedule, the correlator, the update unit and the allocator
cd ymir_lane
expose -input w:read_words w:reload w:read_load w:read_ref w:read_valid
expose -input w:corr_status_ref w:corr_status_window w:corr_status_state w:rank_valid w:rank_ref w:rank_idx w:rank_energy
expose -input w:coef_used w:err_drop w:sweep_apply w:rating
delete c:u_history c:u_read_sched c:u_correlator
cd ..
flatten

# what the rest of the lane reads
expose w:strobe w:lane_rst_n w:error_valid w:ref_symbol_q w:err_data_q w:gen_segment?*?.window w:corr_window
expose w:step w:integ_log2 w:manual w:hysteresis w:place_write w:seg_ref w:seg_idx w:seg_move w:seg_active

# pipeline values in the cycles that read them
memory_map
cd ymir_lane
connect -set u_hold_view.segment_sums[20:0] u_sum_tree.segment_sum[0]
connect -set u_hold_view.segment_sums[41:21] u_sum_tree.segment_sum[1]
connect -set u_hold_view.segment_sums[62:42] u_sum_tree.segment_sum[2]
connect -set u_hold_view.segment_sums[83:63] u_sum_tree.segment_sum[3]
connect -set u_hold_view.segment_sums[104:84] u_sum_tree.segment_sum[4]
cd ..
expose w:u_hold_view.products_seen w:u_hold_view.sums_seen w:u_hold_view.estimate_seen

# coefficients and the allocator's search, inside their units
opt -fast
expose -input w:u_lms.coefficients w:u_allocator.allocator_move w:u_allocator.target_ref?*? w:u_allocator.target_idx?*?

# Each multiplier is the same function of the same window, coefficients and tap select in both
# lanes, so its output is cut as well, which leaves the solver the registers behind it.
expose -input w:gen_segment?*?.gen_mult?*?.u_mult.product

opt_clean
check -assert
