diff -ruN a/rtl/ymir_allocator.sv b/rtl/ymir_allocator.sv
--- a/rtl/ymir_allocator.sv
+++ b/rtl/ymir_allocator.sv
@@ -5,6 +5,7 @@
 ) (
   input  logic                                 clk,
   input  logic                                 rst_n,
+  input  logic                                 scan_en,
 
   input  logic                                 strobe,
   input  logic [SEGMENTS*COEF_ENERGY_BITS-1:0] ce,
@@ -44,7 +45,19 @@
 
   logic [TICK_BITS-1:0] tick;
 
-  always_ff @(posedge clk) begin
+  // The tick runs from the sweep end to the apply, and the ranking, the walk, the ratings and the
+  // moves change only while it runs. Their gate opens with the tick, which keeps the exact
+  // conditions with their energy comparisons off the enable.
+  logic sweep_clk;
+
+  ymir_clock_gate u_sweep_gate (
+    .clk(clk),
+    .enable(sweep_end | tick != '0 | !rst_n),
+    .test_enable(scan_en),
+    .clk_gated(sweep_clk)
+  );
+
+  always_ff @(posedge sweep_clk) begin
     if (!rst_n) begin
       tick <= '0;
     end else if (sweep_end) begin
@@ -58,6 +71,10 @@
 
   assign sweep_apply = tick == TICK_BITS'(APPLY_TICK);
 
+  // the sweep gate is closed in every cycle outside a sweep end and its tick
+  sweep_gate_closed: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    !sweep_end && tick == '0 |-> !u_sweep_gate.enable);
+
   // ratings: the larger of the residual and half the coefficient energy
   logic [ENERGY_BITS-1:0] work [SEGMENTS];
   logic [ENERGY_BITS-1:0] snapshot [SEGMENTS];
@@ -89,7 +106,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge sweep_clk) begin
     if (!rst_n) begin
       for (int s = 0; s < SEGMENTS; s++) begin
         rank[s] <= '0;
@@ -141,7 +158,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge sweep_clk) begin
     if (selecting) begin
       walk_sum <= {1'b0, chosen_rating} + {1'b0, hysteresis_q};
     end
@@ -183,7 +200,7 @@
   logic [5:0]          target_idx [SEGMENTS];
   logic [SEGMENTS-1:0] allocator_move;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge sweep_clk) begin
     if (!rst_n) begin
       pending <= '0;
     end else if (sweep_apply) begin
@@ -193,7 +210,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge sweep_clk) begin
     for (int s = 0; s < SEGMENTS; s++) begin
       if (wins && walk_choice[s]) begin
         target_ref[s] <= entry_ref;
@@ -203,7 +220,7 @@
   end
 
   // the snapshot holds ce / 2 until the total, then the rating that a move gives
-  always_ff @(posedge clk) begin
+  always_ff @(posedge sweep_clk) begin
     for (int s = 0; s < SEGMENTS; s++) begin
       if (capture) begin
         snapshot[s] <= ENERGY_BITS'(ce[COEF_ENERGY_BITS*s + 1 +: COEF_ENERGY_BITS - 1]);
@@ -217,7 +234,16 @@
   end
 
   // the residual until the total, then the rating
-  always_ff @(posedge clk) begin
+  logic work_clk;
+
+  ymir_clock_gate u_work_gate (
+    .clk(clk),
+    .enable(sweep_apply | total | residual_load != '0 | !rst_n),
+    .test_enable(scan_en),
+    .clk_gated(work_clk)
+  );
+
+  always_ff @(posedge work_clk) begin
     for (int s = 0; s < SEGMENTS; s++) begin
       if (!rst_n || sweep_apply) begin
         work[s] <= '0;
@@ -229,7 +255,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge sweep_clk) begin
     for (int s = 0; s < SEGMENTS; s++) begin
       if (!rst_n) begin
         rating_q[s] <= '0;
@@ -249,7 +275,18 @@
   // a register move in the cycle of an allocator move of the same segment
   cover property (@(posedge clk) disable iff (rst_n !== 1'b1) |(place_write & allocator_move));
 
-  always_ff @(posedge clk) begin
+  // placement and fill move only on moves and on the strobes of a fill
+  logic [SEGMENTS-1:0] active;
+  logic                place_clk;
+
+  ymir_clock_gate u_place_gate (
+    .clk(clk),
+    .enable(seg_move != '0 | strobe & active != '1 | !rst_n),
+    .test_enable(scan_en),
+    .clk_gated(place_clk)
+  );
+
+  always_ff @(posedge place_clk) begin
     for (int s = 0; s < SEGMENTS; s++) begin
       if (!rst_n) begin
         place_ref_q[s] <= 2'(s % REFERENCES);
@@ -265,10 +302,9 @@
   end
 
   // inactive for the 56 strobes after a move
-  logic [SEGMENTS-1:0] active;
-  logic [5:0]          fill_count [SEGMENTS];
+  logic [5:0] fill_count [SEGMENTS];
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge place_clk) begin
     for (int s = 0; s < SEGMENTS; s++) begin
       if (!rst_n) begin
         active[s] <= 1'b1;
diff -ruN a/rtl/ymir_cancel.sv b/rtl/ymir_cancel.sv
--- a/rtl/ymir_cancel.sv
+++ b/rtl/ymir_cancel.sv
@@ -3,6 +3,7 @@
 (
   input  logic                           clk,
   input  logic                           rst_n,
+  input  logic                           scan_en,
 
   input  logic                           push,
   input  logic signed [ESTIMATE_BITS-1:0] estimate,
@@ -29,8 +30,16 @@
   logic signed [ROUNDED_BITS-1:0] queue [LEAD];
   logic [1:0]                     write_pos;
   logic [1:0]                     read_pos;
+  logic                           queue_clk;
 
-  always_ff @(posedge clk) begin
+  ymir_clock_gate u_gate (
+    .clk(clk),
+    .enable(push | strobe | ~rst_n),
+    .test_enable(scan_en),
+    .clk_gated(queue_clk)
+  );
+
+  always_ff @(posedge queue_clk) begin
     if (!rst_n) begin
       for (int i = 0; i < LEAD; i++) begin
         queue[i] <= '0;
diff -ruN a/rtl/ymir_correlator.sv b/rtl/ymir_correlator.sv
--- a/rtl/ymir_correlator.sv
+++ b/rtl/ymir_correlator.sv
@@ -90,7 +90,18 @@
 
   assign last_error = integrate_error && &(error_count | ~count_mask);
 
-  always_ff @(posedge clk) begin
+  // The sequence moves only on fill strobes and integrated errors, and window_fresh falls in the
+  // cycle after it rises.
+  logic sequence_clk;
+
+  ymir_clock_gate u_sequence_gate (
+    .clk(clk),
+    .enable(integrate_error | fill_strobe | window_fresh | !rst_n),
+    .test_enable(scan_en),
+    .clk_gated(sequence_clk)
+  );
+
+  always_ff @(posedge sequence_clk) begin
     if (!rst_n) begin
       window_ref <= '0;
       window_index <= '0;
@@ -182,14 +193,23 @@
     end
   end
 
-  // clock gate for the datapath and the ranked table
-  logic corr_clk;
+  // clock gates for the taps, and the energy step with the ranked table; each cluster's
+  // accumulators have their own below
+  logic tap_clk;
+  logic step_clk;
 
-  ymir_clock_gate u_gate (
+  ymir_clock_gate u_tap_gate (
     .clk(clk),
-    .enable(integrate_error | mac_cluster != '0 | energy_phase != '0 | sweep_apply | !rst_n),
+    .enable(integrate_error),
     .test_enable(scan_en),
-    .clk_gated(corr_clk)
+    .clk_gated(tap_clk)
+  );
+
+  ymir_clock_gate u_step_gate (
+    .clk(clk),
+    .enable(energy_phase != '0 | sweep_apply | !rst_n),
+    .test_enable(scan_en),
+    .clk_gated(step_clk)
   );
 
   // lag-selected taps
@@ -206,7 +226,7 @@
     end
   end
 
-  always_ff @(posedge corr_clk) begin
+  always_ff @(posedge tap_clk) begin
     if (integrate_error) begin
       error_sample <= err_value;
       for (int k = 0; k < DELAYS; k++) begin
@@ -233,26 +253,38 @@
     end
   end
 
-  // each cluster shifts out through its first accumulator and fills with zeros
-  always_ff @(posedge corr_clk) begin
-    if (!rst_n) begin
-      for (int k = 0; k < DELAYS; k++) begin
-        accumulator[k] <= '0;
-      end
-    end else begin
-      for (int c = 0; c < CLUSTERS; c++) begin
-        for (int j = 0; j < CLUSTER; j++) begin
-          if (mac_cluster[c]) begin
-            accumulator[CLUSTER*c + j] <= half_sum[j];
-          end else if (shifting[c]) begin
-            if (j == CLUSTER - 1) begin
-              accumulator[CLUSTER*c + j] <= '0;
-            end else begin
-              accumulator[CLUSTER*c + j] <= accumulator[CLUSTER*c + (j < CLUSTER - 1 ? j + 1 : j)];
-            end
+  // Each cluster shifts out through its first accumulator and fills with zeros. Its clock runs
+  // only in the cycles in which it takes a sum or shifts, which are all the cycles that load it.
+  // Each accumulator lies in its own branch, since an array written on several clocks reads as a
+  // memory.
+  logic [CLUSTERS-1:0] cluster_clk;
+
+  for (genvar c = 0; c < CLUSTERS; c++) begin : gen_cluster
+    ymir_clock_gate u_gate (
+      .clk(clk),
+      .enable(mac_cluster[c] | shifting[c] | !rst_n),
+      .test_enable(scan_en),
+      .clk_gated(cluster_clk[c])
+    );
+
+    for (genvar j = 0; j < CLUSTER; j++) begin : gen_accumulator
+      logic signed [ACC_BITS-1:0] value;
+
+      always_ff @(posedge cluster_clk[c]) begin
+        if (!rst_n) begin
+          value <= '0;
+        end else if (mac_cluster[c]) begin
+          value <= half_sum[j];
+        end else if (shifting[c]) begin
+          if (j == CLUSTER - 1) begin
+            value <= '0;
+          end else begin
+            value <= accumulator[CLUSTER*c + (j < CLUSTER - 1 ? j + 1 : j)];
           end
         end
       end
+
+      assign accumulator[CLUSTER*c + j] = value;
     end
   end
 
@@ -284,7 +316,7 @@
   end
 
   // the snapshot shifts out with its cluster's accumulators
-  always_ff @(posedge corr_clk) begin
+  always_ff @(posedge step_clk) begin
     for (int c = 0; c < CLUSTERS; c++) begin
       if (capture) begin
         covered[c] <= on_cluster[c];
@@ -319,7 +351,7 @@
     end
   end
 
-  always_ff @(posedge corr_clk) begin
+  always_ff @(posedge step_clk) begin
     for (int c = 0; c < CLUSTERS; c++) begin
       if (shifting[c]) begin
         level_magnitude[c] <= magnitude(tap_level[c]);
@@ -357,7 +389,7 @@
   assign residual_energy = report_energy;
 
   ymir_rank_table u_rank_table (
-    .clk(corr_clk),
+    .clk(step_clk),
     .rst_n(rst_n),
     .insert(report && covered[report_upper] == '0),
     .insert_ref(report_ref),
diff -ruN a/rtl/ymir_crossbar.sv b/rtl/ymir_crossbar.sv
--- a/rtl/ymir_crossbar.sv
+++ b/rtl/ymir_crossbar.sv
@@ -5,6 +5,7 @@
 ) (
   input  logic                            clk,
   input  logic                            rst_n,
+  input  logic                            scan_en,
 
   input  logic [REFERENCES*WORD_BITS-1:0] read_words,
   input  logic [SEGMENTS:0]               read_load,
@@ -15,15 +16,6 @@
   output logic [SEGMENTS:0]               feed_load
 );
 
-  // one register behind each macro output, no logic in between
-  logic [WORD_BITS-1:0] word [REFERENCES];
-
-  always_ff @(posedge clk) begin
-    for (int q = 0; q < REFERENCES; q++) begin
-      word[q] <= read_words[q*WORD_BITS +: WORD_BITS];
-    end
-  end
-
   // the read's destination follows it through the macro and the register
   logic [SEGMENTS:0] macro_load;
   logic [1:0]        macro_ref;
@@ -49,6 +41,36 @@
     end
   end
 
+  // One register behind each macro output, no logic in between. It loads only in the cycle after
+  // a read of its macro, whose output holds between reads. Each register lies in its own branch,
+  // since an array written on several clocks reads as a memory.
+  logic [WORD_BITS-1:0]  word [REFERENCES];
+  logic [REFERENCES-1:0] word_load;
+
+  for (genvar q = 0; q < REFERENCES; q++) begin : gen_word
+    logic                 word_clk;
+    logic [WORD_BITS-1:0] stored;
+
+    assign word_load[q] = macro_valid && |macro_load && macro_ref == 2'(q);
+
+    ymir_clock_gate u_gate (
+      .clk(clk),
+      .enable(word_load[q]),
+      .test_enable(scan_en),
+      .clk_gated(word_clk)
+    );
+
+    always_ff @(posedge word_clk) begin
+      stored <= read_words[q*WORD_BITS +: WORD_BITS];
+    end
+
+    assign word[q] = stored;
+  end
+
   assign feed_word = feed_valid ? word[feed_ref] : '0;
 
+  // every word that a window takes was loaded in the cycle before
+  word_source: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    feed_valid && |feed_load |-> $past(word_load) == REFERENCES'(1) << feed_ref);
+
 endmodule
diff -ruN a/rtl/ymir_history.sv b/rtl/ymir_history.sv
--- a/rtl/ymir_history.sv
+++ b/rtl/ymir_history.sv
@@ -22,11 +22,20 @@
 
   logic       write_enable;
   logic [5:0] write_address;
+  logic       symbol_clk;
 
   assign write_enable = strobe && symbol_pos == 3'd7;
 
+  // pointers and assembly move only on strobes
+  ymir_clock_gate u_gate (
+    .clk(clk),
+    .enable(strobe | ~rst_n),
+    .test_enable(scan_en),
+    .clk_gated(symbol_clk)
+  );
+
   // symbol and word pointers
-  always_ff @(posedge clk) begin
+  always_ff @(posedge symbol_clk) begin
     if (!rst_n) begin
       symbol_pos <= '0;
       write_address <= '0;
@@ -49,7 +58,7 @@
     assign symbol = symbols[q*SYMBOL_BITS +: SYMBOL_BITS];
 
     // symbols 0 to 6 of the word, oldest at the bottom
-    always_ff @(posedge clk) begin
+    always_ff @(posedge symbol_clk) begin
       if (strobe) begin
         assembly <= {symbol, assembly[ASSEMBLY_BITS-1:SYMBOL_BITS]};
       end
diff -ruN a/rtl/ymir_lane.sv b/rtl/ymir_lane.sv
--- a/rtl/ymir_lane.sv
+++ b/rtl/ymir_lane.sv
@@ -65,11 +65,30 @@
     err_valid_q <= err_valid;
     err_data_q <= err_data;
     cfg_req_ungated <= cfg_req;
+  end
+
+  // The access fields are valid only with cfg_req and read only in the cycle after it, so they
+  // load with the request alone. The enable comes straight from the pin.
+  logic cfg_load;
+  logic cfg_clk;
+
+  assign cfg_load = cfg_req;
+
+  ymir_clock_gate u_cfg_gate (
+    .clk(clk),
+    .enable(cfg_load),
+    .test_enable(scan_en),
+    .clk_gated(cfg_clk)
+  );
+
+  always_ff @(posedge cfg_clk) begin
     cfg_write_q <= cfg_write;
     cfg_addr_q <= cfg_addr;
     cfg_wdata_q <= cfg_wdata;
   end
 
+  cfg_source: assert property (@(posedge clk) disable iff (lane_rst_n !== 1'b1) cfg_req_ungated |-> $past(cfg_load));
+
   logic strobe;
   logic error_valid;
   logic mismatch;
@@ -95,6 +114,34 @@
     end
   end
 
+  // Each pipeline register loads only in the cycle before the next stage takes its value, and holds
+  // a stale value in the other cycles: the even products in the first cycle after the strobe, the
+  // odd products in the second, the sums in the third and the estimate in the fourth, which the
+  // queue takes in the fifth. Strobes are never in consecutive cycles, so the even products hold
+  // through the second cycle.
+  logic [SEGMENTS-1:0] even_load;
+  logic                odd_load;
+  logic                sum_load;
+  logic                estimate_load;
+
+  assign even_load = even_tap;
+  assign odd_load = strobe_delay[2];
+  assign sum_load = strobe_delay[3];
+  assign estimate_load = strobe_delay[4];
+
+  strobe_spacing: assert property (@(posedge clk) disable iff (lane_rst_n !== 1'b1) strobe |=> !strobe);
+
+  // each load takes registers loaded for it and not loaded again since
+  sum_source: assert property (@(posedge clk) disable iff (lane_rst_n !== 1'b1)
+    sum_load |-> $past(odd_load) && &$past(even_load, 2) && !(|$past(even_load)));
+  estimate_source: assert property (@(posedge clk) disable iff (lane_rst_n !== 1'b1)
+    estimate_load |-> $past(sum_load));
+  queue_source: assert property (@(posedge clk) disable iff (lane_rst_n !== 1'b1)
+    strobe_delay[5] |-> $past(estimate_load));
+
+  // strobes two cycles apart, the closest spacing
+  cover property (@(posedge clk) disable iff (lane_rst_n !== 1'b1) sum_load && even_load[0]);
+
   // control outputs
   logic [SEGMENTS*2-1:0]                seg_ref;
   logic [SEGMENTS*6-1:0]                seg_idx;
@@ -132,6 +179,7 @@
   ymir_read_sched u_read_sched (
     .clk(clk),
     .rst_n(lane_rst_n),
+    .scan_en(scan_en),
     .strobe(strobe),
     .symbol_pos(symbol_pos),
     .seg_ref(seg_ref),
@@ -149,6 +197,7 @@
   ymir_crossbar u_crossbar (
     .clk(clk),
     .rst_n(lane_rst_n),
+    .scan_en(scan_en),
     .read_words(read_words),
     .read_load(read_load),
     .read_ref(read_ref),
@@ -164,6 +213,8 @@
 
   for (genvar s = 0; s < SEGMENTS; s++) begin : gen_segment
     logic [WINDOW_BITS-1:0] window;
+    logic                   odd_clk;
+    logic                   even_clk;
 
     ymir_segment u_segment (
       .clk(clk),
@@ -179,11 +230,27 @@
     // update taps are S[4] to S[23]
     assign update_window[s*SPAN_BITS +: SPAN_BITS] = window[LEAD*SYMBOL_BITS +: SPAN_BITS];
 
+    // product gates
+    ymir_clock_gate u_odd_gate (
+      .clk(clk),
+      .enable(odd_load),
+      .test_enable(scan_en),
+      .clk_gated(odd_clk)
+    );
+
+    ymir_clock_gate u_even_gate (
+      .clk(clk),
+      .enable(even_load[s]),
+      .test_enable(scan_en),
+      .clk_gated(even_clk)
+    );
+
     for (genvar k = 0; k < TAPS / 2; k++) begin : gen_mult
       localparam int EVEN_TAP = s * TAPS + 2 * k;
 
       ymir_tap_mult u_mult (
-        .clk(clk),
+        .odd_clk(odd_clk),
+        .even_clk(even_clk),
         .even(even_tap[s]),
         .symbol_even(window[2*k*SYMBOL_BITS +: SYMBOL_BITS]),
         .symbol_odd(window[(2*k+1)*SYMBOL_BITS +: SYMBOL_BITS]),
@@ -216,6 +283,9 @@
 
   ymir_sum_tree u_sum_tree (
     .clk(clk),
+    .scan_en(scan_en),
+    .sum_load(sum_load),
+    .estimate_load(estimate_load),
     .products(products),
     .estimate(estimate)
   );
@@ -223,6 +293,7 @@
   ymir_cancel u_cancel (
     .clk(clk),
     .rst_n(lane_rst_n),
+    .scan_en(scan_en),
     .push(strobe_delay[5]),
     .estimate(estimate),
     .strobe(strobe),
@@ -314,6 +385,7 @@
   ymir_allocator u_allocator (
     .clk(clk),
     .rst_n(lane_rst_n),
+    .scan_en(scan_en),
     .strobe(strobe),
     .ce(ce),
     .sweep_end(sweep_end),
diff -ruN a/rtl/ymir_lms.sv b/rtl/ymir_lms.sv
--- a/rtl/ymir_lms.sv
+++ b/rtl/ymir_lms.sv
@@ -52,28 +52,60 @@
     end
   end
 
+  // The backlog moves only when a strobe comes without a paired error or the other way round, so
+  // its clock runs in those cycles alone.
+  logic backlog_clk;
+
+  ymir_clock_gate u_backlog_gate (
+    .clk(clk),
+    .enable((strobe ^ advance) | ~rst_n),
+    .test_enable(scan_en),
+    .clk_gated(backlog_clk)
+  );
+
+  always_ff @(posedge backlog_clk) begin
+    if (!rst_n) begin
+      backlog <= '0;
+    end else begin
+      backlog <= backlog_next;
+    end
+  end
+
   // lag and reach are registered so that the update starts from flops
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      backlog <= '0;
       in_reach <= 1'b0;
       lag <= '0;
     end else begin
-      backlog <= backlog_next;
       in_reach <= backlog_next != '0 && backlog_next <= BACKLOG_BITS'(MAX_LAG + 1);
       lag <= 4'(backlog_next - BACKLOG_BITS'(1));
     end
   end
 
+  // lag and reach always follow the backlog that the gated register holds
+  lag_follows_backlog: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    $past(rst_n) |-> lag == 4'(backlog - BACKLOG_BITS'(1))
+      && in_reach == (backlog != '0 && backlog <= BACKLOG_BITS'(MAX_LAG + 1)));
+
   assign err_apply = error_valid && in_reach;
   assign err_drop = error_valid && !in_reach;
   assign err_lag = lag;
   assign err_value = error_data;
 
+  // turn and the energy's copy of the new coefficients move only on applied errors
+  logic update_clk;
+
+  ymir_clock_gate u_update_gate (
+    .clk(clk),
+    .enable(err_apply | ~rst_n),
+    .test_enable(scan_en),
+    .clk_gated(update_clk)
+  );
+
   // segment in turn, one-hot
   logic [SEGMENTS-1:0] turn;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge update_clk) begin
     if (!rst_n) begin
       turn <= SEGMENTS'(1);
     end else if (err_apply) begin
@@ -176,7 +208,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge update_clk) begin
     if (|updates) begin
       for (int j = 0; j < TAPS; j++) begin
         energy_c12[j] <= updated[j*COEF_BITS+USED_SHIFT +: COEF_USED_BITS];
@@ -193,9 +225,17 @@
   end
 
   for (genvar s = 0; s < SEGMENTS; s++) begin : gen_energy
+    logic                        energy_clk;
     logic [COEF_ENERGY_BITS-1:0] segment_energy;
 
-    always_ff @(posedge clk) begin
+    ymir_clock_gate u_gate (
+      .clk(clk),
+      .enable(clears[s] | energy_due[s]),
+      .test_enable(scan_en),
+      .clk_gated(energy_clk)
+    );
+
+    always_ff @(posedge energy_clk) begin
       if (clears[s]) begin
         segment_energy <= '0;
       end else if (energy_due[s]) begin
diff -ruN a/rtl/ymir_read_sched.sv b/rtl/ymir_read_sched.sv
--- a/rtl/ymir_read_sched.sv
+++ b/rtl/ymir_read_sched.sv
@@ -3,6 +3,7 @@
 (
   input  logic                  clk,
   input  logic                  rst_n,
+  input  logic                  scan_en,
 
   input  logic                  strobe,
   input  logic [2:0]            symbol_pos,
@@ -49,8 +50,16 @@
   // word k + 2 of frame k, and whether 64 words have been written
   logic [5:0] frame_word;
   logic       frame_wrapped;
+  logic       frame_clk;
 
-  always_ff @(posedge clk) begin
+  ymir_clock_gate u_gate (
+    .clk(clk),
+    .enable(reload | ~rst_n),
+    .test_enable(scan_en),
+    .clk_gated(frame_clk)
+  );
+
+  always_ff @(posedge frame_clk) begin
     if (!rst_n) begin
       frame_word <= 6'd1;
       frame_wrapped <= 1'b0;
diff -ruN a/rtl/ymir_segment.sv b/rtl/ymir_segment.sv
--- a/rtl/ymir_segment.sv
+++ b/rtl/ymir_segment.sv
@@ -17,6 +17,7 @@
 );
 
   logic                 window_clk;
+  logic                 spare_clk;
   logic [WORD_BITS-1:0] feed;
   logic [WORD_BITS-1:0] spare;
 
@@ -43,7 +44,14 @@
   end
 
   // spare word, loaded in the window's read slot
-  always_ff @(posedge clk) begin
+  ymir_clock_gate u_spare_gate (
+    .clk(clk),
+    .enable(feed_load | ~rst_n),
+    .test_enable(scan_en),
+    .clk_gated(spare_clk)
+  );
+
+  always_ff @(posedge spare_clk) begin
     if (!rst_n) begin
       spare <= '0;
     end else if (feed_load) begin
diff -ruN a/rtl/ymir_sum_tree.sv b/rtl/ymir_sum_tree.sv
--- a/rtl/ymir_sum_tree.sv
+++ b/rtl/ymir_sum_tree.sv
@@ -2,6 +2,9 @@
   import ymir_pkg::*;
 (
   input  logic                                  clk,
+  input  logic                                  scan_en,
+  input  logic                                  sum_load,
+  input  logic                                  estimate_load,
   input  logic [SEGMENTS*TAPS*PRODUCT_BITS-1:0] products,
   output logic signed [ESTIMATE_BITS-1:0]       estimate
 );
@@ -11,6 +14,8 @@
   logic signed [SEGMENT_SUM_BITS-1:0] segment_sum_next [SEGMENTS];
   logic signed [SEGMENT_SUM_BITS-1:0] segment_sum [SEGMENTS];
   logic signed [ESTIMATE_BITS-1:0]    estimate_next;
+  logic                               sum_clk;
+  logic                               estimate_clk;
 
   // eight products of each segment
   always_comb begin
@@ -22,7 +27,14 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  ymir_clock_gate u_sum_gate (
+    .clk(clk),
+    .enable(sum_load),
+    .test_enable(scan_en),
+    .clk_gated(sum_clk)
+  );
+
+  always_ff @(posedge sum_clk) begin
     for (int s = 0; s < SEGMENTS; s++) begin
       segment_sum[s] <= segment_sum_next[s];
     end
@@ -36,7 +48,14 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  ymir_clock_gate u_estimate_gate (
+    .clk(clk),
+    .enable(estimate_load),
+    .test_enable(scan_en),
+    .clk_gated(estimate_clk)
+  );
+
+  always_ff @(posedge estimate_clk) begin
     estimate <= estimate_next;
   end
 
diff -ruN a/rtl/ymir_tap_mult.sv b/rtl/ymir_tap_mult.sv
--- a/rtl/ymir_tap_mult.sv
+++ b/rtl/ymir_tap_mult.sv
@@ -1,7 +1,8 @@
 module ymir_tap_mult
   import ymir_pkg::*;
 (
-  input  logic                              clk,
+  input  logic                              odd_clk,
+  input  logic                              even_clk,
 
   input  logic                              even,
   input  logic signed [SYMBOL_BITS-1:0]     symbol_even,
@@ -23,9 +24,12 @@
 
   // even tap in the first cycle after the strobe, odd tap in the second,
   // so both products stand side by side in the third
-  always_ff @(posedge clk) begin
+  always_ff @(posedge even_clk) begin
+    product_even <= product;
+  end
+
+  always_ff @(posedge odd_clk) begin
     product_odd <= product;
-    product_even <= product_odd;
   end
 
 endmodule
