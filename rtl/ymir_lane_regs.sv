module ymir_lane_regs
  import ymir_pkg::*;
#(
  localparam int RANKS = 8
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            cfg_req_q,
  input  logic                            cfg_write_q,
  input  logic [7:0]                      cfg_addr_q,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                     cfg_wdata_q,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]                     cfg_rdata,

  output logic                            manual,
  output logic [2:0]                      step,
  output logic [3:0]                      integ_log2,
  output logic [ENERGY_BITS-1:0]          hysteresis,
  output logic [SEGMENTS-1:0]             place_write,
  output logic [1:0]                      place_ref,
  output logic [5:0]                      place_idx,
  output logic [5:0]                      coef_sel,
  input  logic [COEF_BITS-1:0]            coef_rd,

  input  logic                            err_drop,
  input  logic                            mismatch,
  input  logic                            sweep_apply,

  input  logic [1:0]                      corr_status_ref,
  input  logic [4:0]                      corr_status_window,
  input  logic [1:0]                      corr_status_state,
  input  logic [SEGMENTS*2-1:0]           seg_ref,
  input  logic [SEGMENTS*6-1:0]           seg_idx,
  input  logic [SEGMENTS-1:0]             seg_active,
  input  logic [SEGMENTS*ENERGY_BITS-1:0] rating,
  input  logic [RANKS-1:0]                rank_valid,
  input  logic [RANKS*2-1:0]              rank_ref,
  input  logic [RANKS*6-1:0]              rank_idx,
  input  logic [RANKS*ENERGY_BITS-1:0]    rank_energy
);

  localparam int COUNTER_BITS = 16;
  localparam int SLOTS = 8;
  localparam logic [7:0] CONTROL_ADDR = 8'h00;
  localparam logic [7:0] HYSTERESIS_ADDR = 8'h01;
  localparam logic [7:0] DROPPED_ADDR = 8'h02;
  localparam logic [7:0] MISMATCH_ADDR = 8'h03;
  localparam logic [7:0] SWEEPS_ADDR = 8'h04;
  localparam logic [7:0] CORRELATOR_ADDR = 8'h05;
  localparam logic [7:0] INFO_ADDR = 8'h06;
  localparam logic [4:0] PLACEMENT_BLOCK = 5'h02;
  localparam logic [4:0] RANK_BLOCK = 5'h03;
  localparam logic [4:0] RANK_ENERGY_BLOCK = 5'h04;
  localparam logic [4:0] RATING_BLOCK = 5'h05;
  localparam logic [1:0] COEFFICIENT_BLOCK = 2'h1;
  localparam logic [3:0] INTEG_LOG2_MIN = 4'd4;
  localparam logic [3:0] INTEG_LOG2_MAX = 4'd12;

  logic write;
  logic regs_clk;

  assign write = cfg_req_q && cfg_write_q;

  ymir_clock_gate u_gate (
    .clk(clk),
    .enable(cfg_req_q | err_drop | mismatch | sweep_apply | !rst_n),
    .test_enable(scan_en),
    .clk_gated(regs_clk)
  );

  // control and hysteresis
  logic [3:0] integ_log2_write;

  always_comb begin
    integ_log2_write = cfg_wdata_q[11:8];
    if (integ_log2_write < INTEG_LOG2_MIN) begin
      integ_log2_write = INTEG_LOG2_MIN;
    end else if (integ_log2_write > INTEG_LOG2_MAX) begin
      integ_log2_write = INTEG_LOG2_MAX;
    end
  end

  always_ff @(posedge regs_clk) begin
    if (!rst_n) begin
      manual <= 1'b0;
      step <= 3'd2;
      integ_log2 <= 4'd8;
      hysteresis <= ENERGY_BITS'(4096);
    end else if (write) begin
      if (cfg_addr_q == CONTROL_ADDR) begin
        manual <= cfg_wdata_q[0];
        step <= cfg_wdata_q[6:4];
        integ_log2 <= integ_log2_write;
      end
      if (cfg_addr_q == HYSTERESIS_ADDR) begin
        hysteresis <= cfg_wdata_q[ENERGY_BITS-1:0];
      end
    end
  end

  // placement writes move the segment in this cycle
  always_comb begin
    for (int s = 0; s < SEGMENTS; s++) begin
      place_write[s] = write && cfg_addr_q == {PLACEMENT_BLOCK, 3'(s)};
    end
  end

  assign place_ref = cfg_wdata_q[1:0];
  assign place_idx = cfg_wdata_q[13:8] > 6'(OFFSET_INDEX_MAX) ? 6'(OFFSET_INDEX_MAX) : cfg_wdata_q[13:8];

  // event counters
  logic [COUNTER_BITS-1:0] dropped;
  logic [COUNTER_BITS-1:0] mismatches;
  logic [COUNTER_BITS-1:0] sweeps;

  always_ff @(posedge regs_clk) begin
    if (!rst_n) begin
      dropped <= '0;
      mismatches <= '0;
      sweeps <= '0;
    end else begin
      if (err_drop && dropped != '1) begin
        dropped <= dropped + COUNTER_BITS'(1);
      end
      if (mismatch && mismatches != '1) begin
        mismatches <= mismatches + COUNTER_BITS'(1);
      end
      if (sweep_apply) begin
        sweeps <= sweeps + COUNTER_BITS'(1);
      end
    end
  end

  // per-segment and per-rank words, zero above SEGMENTS
  logic [31:0] placement_word [SLOTS];
  logic [31:0] rating_word [SLOTS];
  logic [31:0] rank_word [SLOTS];
  logic [31:0] rank_energy_word [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      placement_word[s] = '0;
      rating_word[s] = '0;
      if (s < SEGMENTS) begin
        placement_word[s] = {seg_active[s], 17'd0, seg_idx[6*s +: 6], 6'd0, seg_ref[2*s +: 2]};
        rating_word[s] = 32'(rating[ENERGY_BITS*s +: ENERGY_BITS]);
      end
    end
    for (int r = 0; r < RANKS; r++) begin
      rank_word[r] = {rank_valid[r], 17'd0, rank_idx[6*r +: 6], 6'd0, rank_ref[2*r +: 2]};
      rank_energy_word[r] = 32'(rank_energy[ENERGY_BITS*r +: ENERGY_BITS]);
    end
  end

  // read data
  assign coef_sel = cfg_addr_q[5:0];

  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    if (cfg_addr_q[7:6] == COEFFICIENT_BLOCK) begin
      read_word = 32'(signed'(coef_rd));
    end else begin
      case (cfg_addr_q[7:3])
        PLACEMENT_BLOCK: read_word = placement_word[cfg_addr_q[2:0]];
        RANK_BLOCK: read_word = rank_word[cfg_addr_q[2:0]];
        RANK_ENERGY_BLOCK: read_word = rank_energy_word[cfg_addr_q[2:0]];
        RATING_BLOCK: read_word = rating_word[cfg_addr_q[2:0]];
        default: begin
          case (cfg_addr_q)
            CONTROL_ADDR: read_word = {20'd0, integ_log2, 1'b0, step, 3'd0, manual};
            HYSTERESIS_ADDR: read_word = 32'(hysteresis);
            DROPPED_ADDR: read_word = 32'(dropped);
            MISMATCH_ADDR: read_word = 32'(mismatches);
            SWEEPS_ADDR: read_word = 32'(sweeps);
            CORRELATOR_ADDR: read_word = {14'd0, corr_status_state, 3'd0, corr_status_window, 6'd0, corr_status_ref};
            INFO_ADDR: read_word = 32'(SEGMENTS);
            default: read_word = '0;
          endcase
        end
      endcase
    end
  end

  always_ff @(posedge regs_clk) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else if (cfg_req_q) begin
      cfg_rdata <= read_word;
    end
  end

  // a CORRELATOR read in a window's energy step
  cover property (@(posedge clk) disable iff (rst_n !== 1'b1)
    cfg_req_q && !cfg_write_q && cfg_addr_q == CORRELATOR_ADDR && corr_status_state == 2'd2);

endmodule
