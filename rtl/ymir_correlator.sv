module ymir_correlator
  import ymir_pkg::*;
#(
  localparam int RANKS = 8
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  input  logic                                    strobe,
  input  logic                                    err_apply,
  input  logic [3:0]                              err_lag,
  input  logic signed [ERROR_BITS-1:0]            err_value,
  input  logic [CORR_WINDOW*SYMBOL_BITS-1:0]      corr_window,
  input  logic [3:0]                              integ_log2,
  input  logic [SEGMENTS*2-1:0]                   seg_ref,
  input  logic [SEGMENTS*6-1:0]                   seg_idx,
  input  logic [SEGMENTS*TAPS*COEF_USED_BITS-1:0] coef_used,
  input  logic                                    sweep_apply,

  output logic [1:0]                              corr_ref,
  output logic [5:0]                              corr_start,
  output logic [1:0]                              corr_status_ref,
  output logic [4:0]                              corr_status_window,
  output logic [1:0]                              corr_status_state,

  output logic                                    sweep_end,
  output logic [SEGMENTS-1:0]                     residual_load,
  output logic [ENERGY_BITS-1:0]                  residual_energy,

  output logic [RANKS-1:0]                        rank_valid,
  output logic [RANKS*2-1:0]                      rank_ref,
  output logic [RANKS*6-1:0]                      rank_idx,
  output logic [RANKS*ENERGY_BITS-1:0]            rank_energy
);

  localparam int DELAYS = 16;
  localparam int CLUSTER = 8;
  localparam int LAST_WINDOW = 28;
  localparam int TAP_OFFSET = LEAD;
  localparam int TERM_BITS = ERROR_BITS + SYMBOL_BITS;
  localparam int COUNT_BITS = 12;
  localparam int AVERAGE_BITS = 14;
  localparam int MAGNITUDE_BITS = 13;
  localparam int SQUARE_BITS = 25;
  localparam int MAGNITUDE_LIMIT = 4096;
  localparam int COEF_SCALE = 43;
  localparam int COEF_SCALE_SHIFT = 6;
  localparam int SCALED_BITS = COEF_USED_BITS + COEF_SCALE_SHIFT;

  // energy step phases after the last integrated error, the upper cluster one behind
  localparam int CLUSTERS = 2;
  localparam int SHIFT_FIRST = 2;
  localparam int SQUARE_FIRST = SHIFT_FIRST + 1;
  localparam int SUM_FIRST = SHIFT_FIRST + 2;
  localparam int REPORT_PHASE = SUM_FIRST + CLUSTER;
  localparam int LAST_PHASE = REPORT_PHASE + CLUSTERS - 1;

  // window sequence
  logic [1:0]            window_ref;
  logic [4:0]            window_index;
  logic                  window_fresh;
  logic                  integrating;
  logic [5:0]            fill_count;
  logic [COUNT_BITS-1:0] error_count;
  logic [3:0]            average_shift;
  logic [COUNT_BITS-1:0] count_mask;
  logic                  fill_strobe;
  logic                  fill_done;
  logic                  integrate_error;
  logic                  last_error;

  assign fill_strobe = !integrating && !window_fresh && strobe;
  assign fill_done = fill_strobe && fill_count == 6'(FILL_STROBES - 1);
  assign integrate_error = integrating && err_apply;

  always_comb begin
    for (int i = 0; i < COUNT_BITS; i++) begin
      count_mask[i] = 4'(i) < average_shift;
    end
  end

  assign last_error = integrate_error && &(error_count | ~count_mask);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_ref <= '0;
      window_index <= '0;
      window_fresh <= 1'b1;
      integrating <= 1'b0;
      fill_count <= '0;
      error_count <= '0;
      average_shift <= 4'd8;
    end else begin
      window_fresh <= last_error;
      if (last_error) begin
        integrating <= 1'b0;
        fill_count <= '0;
        if (window_index == 5'(LAST_WINDOW)) begin
          window_index <= '0;
          window_ref <= window_ref + 2'd1;
        end else begin
          window_index <= window_index + 5'd1;
        end
      end else if (fill_done) begin
        integrating <= 1'b1;
        error_count <= '0;
        average_shift <= integ_log2;
      end else if (fill_strobe) begin
        fill_count <= fill_count + 6'd1;
      end
      if (integrate_error) begin
        error_count <= error_count + COUNT_BITS'(1);
      end
    end
  end

  // window 28 starts at 472 so that its upper cluster ends at delay 487
  assign corr_ref = window_ref;
  assign corr_start = window_index == 5'(LAST_WINDOW) ? 6'd59 : {window_index + 5'd2, 1'b0};

  // energy step
  logic [3:0]          energy_phase;
  logic [1:0]          report_ref;
  logic [4:0]          report_window;
  logic [CLUSTERS-1:0] mac_cluster;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      energy_phase <= '0;
      report_ref <= '0;
      report_window <= '0;
      mac_cluster <= '0;
    end else begin
      mac_cluster <= {mac_cluster[0], integrate_error};
      if (last_error) begin
        energy_phase <= 4'd1;
        report_ref <= window_ref;
        report_window <= window_index;
      end else if (energy_phase == 4'(LAST_PHASE)) begin
        energy_phase <= '0;
      end else if (energy_phase != '0) begin
        energy_phase <= energy_phase + 4'd1;
      end
    end
  end

  assign corr_status_state = energy_phase != '0 ? 2'd2 : {1'b0, integrating};
  assign corr_status_ref = energy_phase != '0 ? report_ref : window_ref;
  assign corr_status_window = energy_phase != '0 ? report_window : window_index;

  // the status shows the reporting window from the cycle after its last integrated error
  // through the upper report in u + 13, while the next window already fills
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    last_error |=> corr_status_state == 2'd2 && corr_status_ref == $past(window_ref)
      && corr_status_window == $past(window_index));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(rst_n) && $past(corr_status_state) == 2'd2 && corr_status_state == 2'd2
      |-> $stable(corr_status_ref) && $stable(corr_status_window));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(rst_n) && $past(corr_status_state) == 2'd2 && corr_status_state != 2'd2 |-> $past(last_error, 14));

  assign sweep_end = energy_phase == 4'd1 && report_ref == 2'(REFERENCES - 1) && report_window == 5'(LAST_WINDOW);

  logic [CLUSTERS-1:0] shifting;
  logic [CLUSTERS-1:0] squaring;
  logic [CLUSTERS-1:0] summing;

  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      shifting[c] = energy_phase >= 4'(SHIFT_FIRST + c) && energy_phase < 4'(SHIFT_FIRST + c + CLUSTER);
      squaring[c] = energy_phase >= 4'(SQUARE_FIRST + c) && energy_phase < 4'(SQUARE_FIRST + c + CLUSTER);
      summing[c] = energy_phase >= 4'(SUM_FIRST + c) && energy_phase < 4'(SUM_FIRST + c + CLUSTER);
    end
  end

  // clock gate for the datapath and the ranked table
  logic corr_clk;

  ymir_clock_gate u_gate (
    .clk(clk),
    .enable(integrate_error | mac_cluster != '0 | energy_phase != '0 | sweep_apply | !rst_n),
    .test_enable(scan_en),
    .clk_gated(corr_clk)
  );

  // lag-selected taps
  logic [CORR_WINDOW*SYMBOL_BITS-1:0] lagged_window;
  logic signed [SYMBOL_BITS-1:0]      tap [DELAYS];
  logic signed [ERROR_BITS-1:0]       error_sample;

  always_comb begin
    lagged_window = corr_window;
    for (int b = 0; b < 4; b++) begin
      if (err_lag[b]) begin
        lagged_window = lagged_window >> (SYMBOL_BITS << b);
      end
    end
  end

  always_ff @(posedge corr_clk) begin
    if (integrate_error) begin
      error_sample <= err_value;
      for (int k = 0; k < DELAYS; k++) begin
        tap[k] <= lagged_window[SYMBOL_BITS*(TAP_OFFSET+k) +: SYMBOL_BITS];
      end
    end
  end

  // one cluster per cycle through eight multiply-accumulates, so an error needs the next cycle free
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(err_apply && $past(err_apply)));

  logic signed [SYMBOL_BITS-1:0] half_tap [CLUSTER];
  logic signed [ACC_BITS-1:0]    half_accumulator [CLUSTER];
  logic signed [TERM_BITS-1:0]   term [CLUSTER];
  logic signed [ACC_BITS-1:0]    half_sum [CLUSTER];
  logic signed [ACC_BITS-1:0]    accumulator [DELAYS];

  always_comb begin
    for (int j = 0; j < CLUSTER; j++) begin
      half_tap[j] = mac_cluster[1] ? tap[CLUSTER + j] : tap[j];
      half_accumulator[j] = mac_cluster[1] ? accumulator[CLUSTER + j] : accumulator[j];
      term[j] = half_tap[j] * error_sample;
      half_sum[j] = half_accumulator[j] + ACC_BITS'(term[j]);
    end
  end

  // each cluster shifts out through its first accumulator and fills with zeros
  always_ff @(posedge corr_clk) begin
    if (!rst_n) begin
      for (int k = 0; k < DELAYS; k++) begin
        accumulator[k] <= '0;
      end
    end else begin
      for (int c = 0; c < CLUSTERS; c++) begin
        for (int j = 0; j < CLUSTER; j++) begin
          if (mac_cluster[c]) begin
            accumulator[CLUSTER*c + j] <= half_sum[j];
          end else if (shifting[c]) begin
            if (j == CLUSTER - 1) begin
              accumulator[CLUSTER*c + j] <= '0;
            end else begin
              accumulator[CLUSTER*c + j] <= accumulator[CLUSTER*c + (j < CLUSTER - 1 ? j + 1 : j)];
            end
          end
        end
      end
    end
  end

  // coverage of each cluster and the coefficients of its lowest segment, taken in phase 1
  logic                             capture;
  logic [5:0]                       cluster_idx [CLUSTERS];
  logic [SEGMENTS-1:0]              on_cluster [CLUSTERS];
  logic signed [COEF_USED_BITS-1:0] first_coef [CLUSTERS][CLUSTER];
  logic [SEGMENTS-1:0]              covered [CLUSTERS];
  logic signed [COEF_USED_BITS-1:0] snapshot [CLUSTERS][CLUSTER];

  assign capture = energy_phase == 4'd1;

  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      cluster_idx[c] = report_window == 5'(LAST_WINDOW) ? 6'(OFFSET_INDEX_MAX) : {report_window, 1'(c)};
      for (int s = 0; s < SEGMENTS; s++) begin
        on_cluster[c][s] = seg_ref[2*s +: 2] == report_ref && seg_idx[6*s +: 6] == cluster_idx[c];
      end
      for (int j = 0; j < CLUSTER; j++) begin
        first_coef[c][j] = '0;
        for (int s = SEGMENTS - 1; s >= 0; s--) begin
          if (on_cluster[c][s]) begin
            first_coef[c][j] = coef_used[(s*TAPS+j)*COEF_USED_BITS +: COEF_USED_BITS];
          end
        end
      end
    end
  end

  // the snapshot shifts out with its cluster's accumulators
  always_ff @(posedge corr_clk) begin
    for (int c = 0; c < CLUSTERS; c++) begin
      if (capture) begin
        covered[c] <= on_cluster[c];
      end
      for (int j = 0; j < CLUSTER; j++) begin
        if (capture) begin
          snapshot[c][j] <= first_coef[c][j];
        end else if (shifting[c] && j < CLUSTER - 1) begin
          snapshot[c][j] <= snapshot[c][j < CLUSTER - 1 ? j + 1 : j];
        end
      end
    end
  end

  // averages with the scaled coefficient of the same tap, squares and sums
  logic signed [AVERAGE_BITS-1:0] average [CLUSTERS];
  logic signed [SCALED_BITS-1:0]  scaled_coef [CLUSTERS];
  logic signed [AVERAGE_BITS-1:0] tap_level [CLUSTERS];
  logic [MAGNITUDE_BITS-1:0]      level_magnitude [CLUSTERS];
  logic [SQUARE_BITS-1:0]         square [CLUSTERS];
  logic [ENERGY_BITS-1:0]         energy [CLUSTERS];

  function automatic logic [MAGNITUDE_BITS-1:0] magnitude(input logic signed [AVERAGE_BITS-1:0] value);
    return value[AVERAGE_BITS-1] ? MAGNITUDE_BITS'(-value) : value[MAGNITUDE_BITS-1:0];
  endfunction

  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      average[c] = AVERAGE_BITS'(accumulator[CLUSTER*c] >>> average_shift);
      scaled_coef[c] = SCALED_BITS'(snapshot[c][0]) * SCALED_BITS'(COEF_SCALE);
      tap_level[c] = average[c] + AVERAGE_BITS'(scaled_coef[c] >>> COEF_SCALE_SHIFT);
    end
  end

  always_ff @(posedge corr_clk) begin
    for (int c = 0; c < CLUSTERS; c++) begin
      if (shifting[c]) begin
        level_magnitude[c] <= magnitude(tap_level[c]);
      end
      // the limit is applied at the square to keep it off the shift stage's path
      if (squaring[c]) begin
        if (level_magnitude[c] > MAGNITUDE_BITS'(MAGNITUDE_LIMIT)) begin
          square[c] <= SQUARE_BITS'(MAGNITUDE_LIMIT * MAGNITUDE_LIMIT);
        end else begin
          square[c] <= SQUARE_BITS'(level_magnitude[c] * level_magnitude[c]);
        end
      end
      if (summing[c]) begin
        if (energy_phase == 4'(SUM_FIRST + c)) begin
          energy[c] <= ENERGY_BITS'(square[c]);
        end else begin
          energy[c] <= energy[c] + ENERGY_BITS'(square[c]);
        end
      end
    end
  end

  // cluster reports, window 28 gives only its upper cluster
  logic                   report;
  logic                   report_upper;
  logic [5:0]             report_idx;
  logic [ENERGY_BITS-1:0] report_energy;

  assign report_upper = energy_phase == 4'(LAST_PHASE);
  assign report = report_upper || (energy_phase == 4'(REPORT_PHASE) && report_window != 5'(LAST_WINDOW));
  assign report_idx = report_window == 5'(LAST_WINDOW) ? 6'(OFFSET_INDEX_MAX) : {report_window, report_upper};
  assign report_energy = energy[report_upper];

  assign residual_load = report ? covered[report_upper] : '0;
  assign residual_energy = report_energy;

  ymir_rank_table u_rank_table (
    .clk(corr_clk),
    .rst_n(rst_n),
    .insert(report && covered[report_upper] == '0),
    .insert_ref(report_ref),
    .insert_idx(report_idx),
    .insert_energy(report_energy),
    .clear(sweep_apply),
    .rank_valid(rank_valid),
    .rank_ref(rank_ref),
    .rank_idx(rank_idx),
    .rank_energy(rank_energy)
  );

  // a window's last integrated error in cycle u reports the lower cluster in u + 12 and the upper
  // one in u + 13, so the ranked table is unchanged in u + 12 and holds no upper cluster in u + 13
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(last_error, 12) && $past(rst_n) |-> $stable({rank_valid, rank_ref, rank_idx, rank_energy}));
  for (genvar r = 0; r < RANKS; r++) begin : gen_upper_report
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      $past(last_error, 13) |-> !(rank_valid[r] && rank_ref[2*r +: 2] == $past(window_ref, 13) && rank_idx[6*r +: 6] ==
        ($past(window_index, 13) == 5'(LAST_WINDOW) ? 6'(OFFSET_INDEX_MAX) : {$past(window_index, 13), 1'b1})));
  end
  cover property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(last_error, 13) && !$stable({rank_valid, rank_ref, rank_idx, rank_energy}));
  cover property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(last_error, 14) && !$stable({rank_valid, rank_ref, rank_idx, rank_energy}));

  // the sweep's last integrated error in u_e clears the whole table at the end of u_e + 32
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(last_error && window_ref == 2'(REFERENCES - 1) && window_index == 5'(LAST_WINDOW), 32) && $past(rst_n)
    |-> $stable({rank_valid, rank_ref, rank_idx, rank_energy}));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(last_error && window_ref == 2'(REFERENCES - 1) && window_index == 5'(LAST_WINDOW), 33)
    |-> {rank_valid, rank_ref, rank_idx, rank_energy} == '0);
  cover property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(last_error && window_ref == 2'(REFERENCES - 1) && window_index == 5'(LAST_WINDOW), 33)
    && $past(rank_valid) != '0);

endmodule
