module power_pipeline (
  input logic         rst_n,
  input logic         rx_valid,
  input logic [9:0]   rx_sample,
  input logic         ref_valid,
  input logic [23:0]  ref_symbol,
  input logic         err_valid,
  input logic [7:0]   err_data,
  input logic         cfg_req,
  input logic         cfg_write,
  input logic [7:0]   cfg_addr,
  input logic [31:0]  cfg_wdata,
  input logic         scan_en,
  input logic         test_mode,
  input logic [1:0]   scan_in,

  // cut points, the same for both lanes
  input logic [191:0] read_words,
  input logic         reload,
  input logic [5:0]   read_load,
  input logic [1:0]   read_ref,
  input logic         read_valid,
  input logic [1:0]   corr_status_ref,
  input logic [4:0]   corr_status_window,
  input logic [1:0]   corr_status_state,
  input logic [7:0]   rank_valid,
  input logic [15:0]  rank_ref,
  input logic [47:0]  rank_idx,
  input logic [223:0] rank_energy,
  input logic [479:0] coef_used,
  input logic [719:0] coefficients,
  input logic         err_drop,
  input logic         sweep_apply,
  input logic [139:0] rating,
  input logic [4:0]   allocator_move,
  input logic [9:0]   target_ref,
  input logic [29:0]  target_idx,
  input logic [359:0] products
);

  // clk turns in every solver step, low in the first
  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // both lanes, with every output and register pair compared
  logic       differ;
  logic       ref_valid_q;
  logic       strobe;
  logic [4:0] even_tap;
  logic [3:0] strobe_delay;

  power_miter u_miter (
    .in_clk(clk),
    .in_rst_n(rst_n),
    .in_rx_valid(rx_valid),
    .in_rx_sample(rx_sample),
    .in_ref_valid(ref_valid),
    .in_ref_symbol(ref_symbol),
    .in_err_valid(err_valid),
    .in_err_data(err_data),
    .in_cfg_req(cfg_req),
    .in_cfg_write(cfg_write),
    .in_cfg_addr(cfg_addr),
    .in_cfg_wdata(cfg_wdata),
    .in_scan_en(scan_en),
    .in_test_mode(test_mode),
    .in_scan_in(scan_in),
    .in_read_words(read_words),
    .in_reload(reload),
    .in_read_load(read_load),
    .in_read_ref(read_ref),
    .in_read_valid(read_valid),
    .in_corr_status_ref(corr_status_ref),
    .in_corr_status_window(corr_status_window),
    .in_corr_status_state(corr_status_state),
    .in_rank_valid(rank_valid),
    .in_rank_ref(rank_ref),
    .in_rank_idx(rank_idx),
    .in_rank_energy(rank_energy),
    .in_coef_used(coef_used),
    .\in_u_lms.coefficients (coefficients),
    .in_err_drop(err_drop),
    .in_sweep_apply(sweep_apply),
    .in_rating(rating),
    .\in_u_allocator.allocator_move (allocator_move),
    .\in_u_allocator.target_ref[0] (target_ref[1:0]),
    .\in_u_allocator.target_ref[1] (target_ref[3:2]),
    .\in_u_allocator.target_ref[2] (target_ref[5:4]),
    .\in_u_allocator.target_ref[3] (target_ref[7:6]),
    .\in_u_allocator.target_ref[4] (target_ref[9:8]),
    .\in_u_allocator.target_idx[0] (target_idx[5:0]),
    .\in_u_allocator.target_idx[1] (target_idx[11:6]),
    .\in_u_allocator.target_idx[2] (target_idx[17:12]),
    .\in_u_allocator.target_idx[3] (target_idx[23:18]),
    .\in_u_allocator.target_idx[4] (target_idx[29:24]),
    .\in_gen_segment[0].gen_mult[0].u_mult.product (products[17:0]),
    .\in_gen_segment[0].gen_mult[1].u_mult.product (products[35:18]),
    .\in_gen_segment[0].gen_mult[2].u_mult.product (products[53:36]),
    .\in_gen_segment[0].gen_mult[3].u_mult.product (products[71:54]),
    .\in_gen_segment[1].gen_mult[0].u_mult.product (products[89:72]),
    .\in_gen_segment[1].gen_mult[1].u_mult.product (products[107:90]),
    .\in_gen_segment[1].gen_mult[2].u_mult.product (products[125:108]),
    .\in_gen_segment[1].gen_mult[3].u_mult.product (products[143:126]),
    .\in_gen_segment[2].gen_mult[0].u_mult.product (products[161:144]),
    .\in_gen_segment[2].gen_mult[1].u_mult.product (products[179:162]),
    .\in_gen_segment[2].gen_mult[2].u_mult.product (products[197:180]),
    .\in_gen_segment[2].gen_mult[3].u_mult.product (products[215:198]),
    .\in_gen_segment[3].gen_mult[0].u_mult.product (products[233:216]),
    .\in_gen_segment[3].gen_mult[1].u_mult.product (products[251:234]),
    .\in_gen_segment[3].gen_mult[2].u_mult.product (products[269:252]),
    .\in_gen_segment[3].gen_mult[3].u_mult.product (products[287:270]),
    .\in_gen_segment[4].gen_mult[0].u_mult.product (products[305:288]),
    .\in_gen_segment[4].gen_mult[1].u_mult.product (products[323:306]),
    .\in_gen_segment[4].gen_mult[2].u_mult.product (products[341:324]),
    .\in_gen_segment[4].gen_mult[3].u_mult.product (products[359:342]),
    .trigger(differ),
    .gold_ref_valid_q(ref_valid_q),
    .gold_strobe(strobe),
    .gold_even_tap(even_tap),
    .gold_strobe_delay(strobe_delay)
  );

  // strobes of the last eight cycles, as the flops take them before each rising edge
  logic [7:0] strobes = '0;
  logic [2:0] cycles = '0;

  always @($global_clock) begin
    if (!clk) begin
      strobes <= {strobes[6:0], ref_valid};
      if (cycles != 3'd7) begin
        cycles <= cycles + 3'd1;
      end
    end
  end

  // strobe spacing and the power-up reset, functional mode
  logic [3:0] strobe_count;

  always @* begin
    strobe_count = {3'd0, ref_valid};
    for (int i = 0; i < 8; i++) begin
      strobe_count = strobe_count + {3'd0, strobes[i]};
    end
  end

  always @* begin
    assume (!test_mode);
    if (!clk) begin
      if (cycles == 3'd0) begin
        assume (!rst_n);
      end
      if (ref_valid) begin
        assume (!strobes[0]);
        assume (strobe_count <= 4'd4);
      end
    end
  end

  // The lane registers clear at the edge after the one that takes the reset pin, so both lanes
  // agree from the second rising edge on.
  always @* begin
    if (cycles >= 3'd2) begin
      assert (!differ);
    end
  end

  // The strobe record must keep the rules and follow the lane's input register and strobe delays,
  // so that an induction step cannot start from strobes closer than the rules allow.
  always @* begin
    if (cycles >= 3'd1) begin
      assert (ref_valid_q == strobes[0]);
      for (int i = 0; i < 7; i++) begin
        assert (!(strobes[i] && strobes[i+1]));
      end
    end
    if (cycles >= 3'd2) begin
      assert (!strobe || strobes[0]);
      assert (!even_tap[0] || strobes[1]);
      for (int i = 0; i < 4; i++) begin
        assert (!strobe_delay[i] || strobes[i+2]);
      end
    end
  end

endmodule
