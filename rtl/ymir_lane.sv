module ymir_lane
  import ymir_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rx_valid,
  input  logic [9:0]  rx_sample,
  input  logic        ref_valid,
  input  logic [23:0] ref_symbol,
  input  logic        err_valid,
  input  logic [7:0]  err_data,
  output logic        out_valid,
  output logic [11:0] out_sample,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]  scan_out
);

  localparam int RANKS = 8;
  localparam int WORD_BITS = 8 * SYMBOL_BITS;
  localparam int WINDOW_BITS = WINDOW * SYMBOL_BITS;
  localparam int SPAN_BITS = (TAPS + MAX_LAG) * SYMBOL_BITS;

  // scan chains are stitched in the netlist
  assign scan_out = '0;

  // lane reset, one register behind the pin
  logic rst_n_q;
  logic lane_rst_n;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign lane_rst_n = test_mode ? rst_n : rst_n_q;

  // input registers
  logic                     rx_valid_q;
  logic [SAMPLE_BITS-1:0]   rx_sample_q;
  logic                     ref_valid_q;
  logic [23:0]              ref_symbol_q;
  logic                     err_valid_q;
  logic [ERROR_BITS-1:0]    err_data_q;
  logic                     cfg_req_ungated;
  logic                     cfg_write_q;
  logic [7:0]               cfg_addr_q;
  logic [31:0]              cfg_wdata_q;

  always_ff @(posedge clk) begin
    rx_valid_q <= rx_valid;
    rx_sample_q <= rx_sample;
    ref_valid_q <= ref_valid;
    ref_symbol_q <= ref_symbol;
    err_valid_q <= err_valid;
    err_data_q <= err_data;
    cfg_req_ungated <= cfg_req;
    cfg_write_q <= cfg_write;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  logic strobe;
  logic error_valid;
  logic mismatch;
  logic cfg_req_q;

  assign strobe = ref_valid_q && lane_rst_n;
  assign error_valid = err_valid_q && lane_rst_n;
  assign mismatch = lane_rst_n && rx_valid_q != ref_valid_q;
  assign cfg_req_q = cfg_req_ungated && lane_rst_n;

  // strobe delays for the estimate pipeline, the first one copied per
  // segment to keep the multiplier selects shallow
  logic [SEGMENTS-1:0] even_tap;
  logic [5:2]          strobe_delay;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      even_tap <= '0;
      strobe_delay <= '0;
    end else begin
      even_tap <= {SEGMENTS{strobe}};
      strobe_delay <= {strobe_delay[4:2], even_tap[0]};
    end
  end

  // control outputs
  logic [SEGMENTS*2-1:0]                seg_ref;
  logic [SEGMENTS*6-1:0]                seg_idx;
  logic [SEGMENTS-1:0]                  seg_move;
  logic [SEGMENTS-1:0]                  seg_active;
  logic [1:0]                           corr_ref;
  logic [5:0]                           corr_start;
  logic [2:0]                           step;
  logic [5:0]                           coef_sel;

  // history and reads
  logic [2:0]                           symbol_pos;
  logic                                 reload;
  logic [REFERENCES-1:0]                read_enable;
  logic [5:0]                           read_address;
  logic [SEGMENTS:0]                    read_load;
  logic [1:0]                           read_ref;
  logic                                 read_valid;
  logic [REFERENCES*WORD_BITS-1:0]      read_words;
  logic [WORD_BITS-1:0]                 feed_word;
  logic [SEGMENTS:0]                    feed_load;

  ymir_history u_history (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .strobe(strobe),
    .symbols(ref_symbol_q),
    .symbol_pos(symbol_pos),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_words(read_words)
  );

  ymir_read_sched u_read_sched (
    .clk(clk),
    .rst_n(lane_rst_n),
    .strobe(strobe),
    .symbol_pos(symbol_pos),
    .seg_ref(seg_ref),
    .seg_idx(seg_idx),
    .corr_ref(corr_ref),
    .corr_start(corr_start),
    .reload(reload),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_load(read_load),
    .read_ref(read_ref),
    .read_valid(read_valid)
  );

  ymir_crossbar u_crossbar (
    .clk(clk),
    .rst_n(lane_rst_n),
    .read_words(read_words),
    .read_load(read_load),
    .read_ref(read_ref),
    .read_valid(read_valid),
    .feed_word(feed_word),
    .feed_load(feed_load)
  );

  // segment windows and multipliers
  logic [SEGMENTS*TAPS*COEF_USED_BITS-1:0] coef_used;
  logic [SEGMENTS*SPAN_BITS-1:0]           update_window;
  logic [SEGMENTS*TAPS*PRODUCT_BITS-1:0]   products;

  for (genvar s = 0; s < SEGMENTS; s++) begin : gen_segment
    logic [WINDOW_BITS-1:0] window;

    ymir_segment u_segment (
      .clk(clk),
      .rst_n(lane_rst_n),
      .scan_en(scan_en),
      .shift(strobe),
      .reload(reload),
      .feed_load(feed_load[s]),
      .feed_word(feed_word),
      .window(window)
    );

    // update taps are S[4] to S[23]
    assign update_window[s*SPAN_BITS +: SPAN_BITS] = window[LEAD*SYMBOL_BITS +: SPAN_BITS];

    for (genvar k = 0; k < TAPS / 2; k++) begin : gen_mult
      localparam int EVEN_TAP = s * TAPS + 2 * k;

      ymir_tap_mult u_mult (
        .clk(clk),
        .even(even_tap[s]),
        .symbol_even(window[2*k*SYMBOL_BITS +: SYMBOL_BITS]),
        .symbol_odd(window[(2*k+1)*SYMBOL_BITS +: SYMBOL_BITS]),
        .coef_even(coef_used[EVEN_TAP*COEF_USED_BITS +: COEF_USED_BITS]),
        .coef_odd(coef_used[(EVEN_TAP+1)*COEF_USED_BITS +: COEF_USED_BITS]),
        .product_even(products[EVEN_TAP*PRODUCT_BITS +: PRODUCT_BITS]),
        .product_odd(products[(EVEN_TAP+1)*PRODUCT_BITS +: PRODUCT_BITS])
      );
    end
  end

  // correlator window
  logic [CORR_WINDOW*SYMBOL_BITS-1:0] corr_window;

  ymir_segment #(
    .LENGTH(CORR_WINDOW)
  ) u_corr_window (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .shift(strobe),
    .reload(reload),
    .feed_load(feed_load[SEGMENTS]),
    .feed_word(feed_word),
    .window(corr_window)
  );

  // estimate and output
  logic signed [ESTIMATE_BITS-1:0] estimate;

  ymir_sum_tree u_sum_tree (
    .clk(clk),
    .products(products),
    .estimate(estimate)
  );

  ymir_cancel u_cancel (
    .clk(clk),
    .rst_n(lane_rst_n),
    .push(strobe_delay[5]),
    .estimate(estimate),
    .strobe(strobe),
    .sample(rx_sample_q),
    .out_valid(out_valid),
    .out_sample(out_sample)
  );

  // update
  logic                                 err_apply;
  logic [3:0]                           err_lag;
  logic signed [ERROR_BITS-1:0]         err_value;
  logic                                 err_drop;
  logic [SEGMENTS*COEF_ENERGY_BITS-1:0] ce;
  logic [COEF_BITS-1:0]                 coef_rd;

  ymir_lms u_lms (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .strobe(strobe),
    .error_valid(error_valid),
    .error_data(err_data_q),
    .update_window(update_window),
    .seg_move(seg_move),
    .seg_active(seg_active),
    .step(step),
    .coef_sel(coef_sel),
    .err_apply(err_apply),
    .err_lag(err_lag),
    .err_value(err_value),
    .err_drop(err_drop),
    .coef_used(coef_used),
    .ce(ce),
    .coef_rd(coef_rd)
  );

  // correlator, allocator and registers
  logic [3:0]                        integ_log2;
  logic                              manual;
  logic [ENERGY_BITS-1:0]            hysteresis;
  logic [SEGMENTS-1:0]               place_write;
  logic [1:0]                        place_ref;
  logic [5:0]                        place_idx;
  logic [1:0]                        corr_status_ref;
  logic [4:0]                        corr_status_window;
  logic [1:0]                        corr_status_state;
  logic                              sweep_end;
  logic                              sweep_apply;
  logic [SEGMENTS-1:0]               residual_load;
  logic [ENERGY_BITS-1:0]            residual_energy;
  logic [RANKS-1:0]                  rank_valid;
  logic [RANKS*2-1:0]                rank_ref;
  logic [RANKS*6-1:0]                rank_idx;
  logic [RANKS*ENERGY_BITS-1:0]      rank_energy;
  logic [SEGMENTS*ENERGY_BITS-1:0]   rating;

  ymir_correlator u_correlator (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .strobe(strobe),
    .err_apply(err_apply),
    .err_lag(err_lag),
    .err_value(err_value),
    .corr_window(corr_window),
    .integ_log2(integ_log2),
    .seg_ref(seg_ref),
    .seg_idx(seg_idx),
    .coef_used(coef_used),
    .sweep_apply(sweep_apply),
    .corr_ref(corr_ref),
    .corr_start(corr_start),
    .corr_status_ref(corr_status_ref),
    .corr_status_window(corr_status_window),
    .corr_status_state(corr_status_state),
    .sweep_end(sweep_end),
    .residual_load(residual_load),
    .residual_energy(residual_energy),
    .rank_valid(rank_valid),
    .rank_ref(rank_ref),
    .rank_idx(rank_idx),
    .rank_energy(rank_energy)
  );

  ymir_allocator u_allocator (
    .clk(clk),
    .rst_n(lane_rst_n),
    .strobe(strobe),
    .ce(ce),
    .sweep_end(sweep_end),
    .residual_load(residual_load),
    .residual_energy(residual_energy),
    .rank_ref(rank_ref),
    .rank_idx(rank_idx),
    .rank_energy(rank_energy),
    .manual(manual),
    .hysteresis(hysteresis),
    .place_write(place_write),
    .place_ref(place_ref),
    .place_idx(place_idx),
    .seg_ref(seg_ref),
    .seg_idx(seg_idx),
    .seg_move(seg_move),
    .seg_active(seg_active),
    .rating(rating),
    .sweep_apply(sweep_apply)
  );

  ymir_lane_regs u_lane_regs (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .cfg_req_q(cfg_req_q),
    .cfg_write_q(cfg_write_q),
    .cfg_addr_q(cfg_addr_q),
    .cfg_wdata_q(cfg_wdata_q),
    .cfg_rdata(cfg_rdata),
    .manual(manual),
    .step(step),
    .integ_log2(integ_log2),
    .hysteresis(hysteresis),
    .place_write(place_write),
    .place_ref(place_ref),
    .place_idx(place_idx),
    .coef_sel(coef_sel),
    .coef_rd(coef_rd),
    .err_drop(err_drop),
    .mismatch(mismatch),
    .sweep_apply(sweep_apply),
    .corr_status_ref(corr_status_ref),
    .corr_status_window(corr_status_window),
    .corr_status_state(corr_status_state),
    .seg_ref(seg_ref),
    .seg_idx(seg_idx),
    .seg_active(seg_active),
    .rating(rating),
    .rank_valid(rank_valid),
    .rank_ref(rank_ref),
    .rank_idx(rank_idx),
    .rank_energy(rank_energy)
  );

endmodule
