module ymir_allocator
  import ymir_pkg::*;
#(
  localparam int RANKS = 8
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic                                 strobe,
  input  logic [SEGMENTS*COEF_ENERGY_BITS-1:0] ce,

  input  logic                                 sweep_end,
  input  logic [SEGMENTS-1:0]                  residual_load,
  input  logic [ENERGY_BITS-1:0]               residual_energy,
  input  logic [RANKS*2-1:0]                   rank_ref,
  input  logic [RANKS*6-1:0]                   rank_idx,
  input  logic [RANKS*ENERGY_BITS-1:0]         rank_energy,

  input  logic                                 manual,
  input  logic [ENERGY_BITS-1:0]               hysteresis,
  input  logic [SEGMENTS-1:0]                  place_write,
  input  logic [1:0]                           place_ref,
  input  logic [5:0]                           place_idx,

  output logic [SEGMENTS*2-1:0]                seg_ref,
  output logic [SEGMENTS*6-1:0]                seg_idx,
  output logic [SEGMENTS-1:0]                  seg_move,
  output logic [SEGMENTS-1:0]                  seg_active,
  output logic [SEGMENTS*ENERGY_BITS-1:0]      rating,
  output logic                                 sweep_apply
);

  localparam int STEPS = SEGMENTS < RANKS ? SEGMENTS : RANKS;
  localparam int TICK_BITS = 6;
  localparam int POINTER_BITS = 3;

  // cycles after the sweep's last integrated error; at eight segments the walk ends in tick 31
  localparam int CAPTURE_TICK = 2;
  localparam int TOTAL_TICK = 14;
  localparam int RANK_TICK = TOTAL_TICK + 1;
  localparam int SELECT_TICK = RANK_TICK + SEGMENTS;
  localparam int APPLY_TICK = ALLOC_DELAY;

  logic [TICK_BITS-1:0] tick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick <= '0;
    end else if (sweep_end) begin
      tick <= TICK_BITS'(CAPTURE_TICK);
    end else if (tick == TICK_BITS'(APPLY_TICK)) begin
      tick <= '0;
    end else if (tick != '0) begin
      tick <= tick + TICK_BITS'(1);
    end
  end

  assign sweep_apply = tick == TICK_BITS'(APPLY_TICK);

  // ratings: the larger of the residual and half the coefficient energy
  logic [ENERGY_BITS-1:0] work [SEGMENTS];
  logic [ENERGY_BITS-1:0] snapshot [SEGMENTS];
  logic [ENERGY_BITS-1:0] rating_q [SEGMENTS];
  logic [ENERGY_BITS-1:0] hysteresis_q;
  logic                   capture;
  logic                   total;

  assign capture = tick == TICK_BITS'(CAPTURE_TICK);
  assign total = tick == TICK_BITS'(TOTAL_TICK);

  // rank of each rating, lowest index first among equals
  logic                    ranking;
  logic [ENERGY_BITS-1:0]  turn_rating;
  logic [SEGMENTS-1:0]     ahead;
  logic [POINTER_BITS-1:0] rank [SEGMENTS];

  assign ranking = tick >= TICK_BITS'(RANK_TICK) && tick < TICK_BITS'(SELECT_TICK);

  always_comb begin
    turn_rating = '0;
    for (int t = 0; t < SEGMENTS; t++) begin
      if (tick == TICK_BITS'(RANK_TICK + t)) begin
        turn_rating = turn_rating | work[t];
      end
    end
    for (int s = 0; s < SEGMENTS; s++) begin
      ahead[s] = {turn_rating, 1'b0} < {work[s], tick < TICK_BITS'(RANK_TICK + s)};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SEGMENTS; s++) begin
        rank[s] <= '0;
      end
    end else if (total) begin
      for (int s = 0; s < SEGMENTS; s++) begin
        rank[s] <= '0;
      end
    end else if (ranking) begin
      for (int s = 0; s < SEGMENTS; s++) begin
        rank[s] <= rank[s] + POINTER_BITS'(ahead[s]);
      end
    end
  end

  // walk, one entry per cycle in two stages. A moved segment's new rating is at least every later
  // entry's energy, so entry r can only win against the r-th smallest starting rating.
  logic                    selecting;
  logic [POINTER_BITS-1:0] select_index;
  logic [SEGMENTS-1:0]     choice;
  logic [ENERGY_BITS-1:0]  chosen_rating;
  logic [SEGMENTS-1:0]     walk_choice;
  logic [ENERGY_BITS:0]    walk_sum;
  logic                    walk_check;
  logic                    walking;

  assign selecting = tick >= TICK_BITS'(SELECT_TICK) && tick < TICK_BITS'(SELECT_TICK + STEPS);
  assign select_index = POINTER_BITS'(tick - TICK_BITS'(SELECT_TICK));

  always_comb begin
    chosen_rating = '0;
    for (int s = 0; s < SEGMENTS; s++) begin
      choice[s] = rank[s] == select_index;
      if (choice[s]) begin
        chosen_rating = chosen_rating | work[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_check <= 1'b0;
      walk_choice <= '0;
    end else begin
      walk_check <= selecting;
      if (selecting) begin
        walk_choice <= choice;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (selecting) begin
      walk_sum <= {1'b0, chosen_rating} + {1'b0, hysteresis_q};
    end
  end

  logic [POINTER_BITS-1:0] entry_index;
  logic [1:0]              entry_ref;
  logic [5:0]              entry_idx;
  logic [ENERGY_BITS-1:0]  entry_energy;
  logic                    wins;

  assign entry_index = POINTER_BITS'(tick - TICK_BITS'(SELECT_TICK + 1));
  assign entry_ref = rank_ref[2*entry_index +: 2];
  assign entry_idx = rank_idx[6*entry_index +: 6];
  assign entry_energy = rank_energy[ENERGY_BITS*entry_index +: ENERGY_BITS];
  // an empty entry holds zero energy, so it never wins and the walk stops there
  assign wins = walk_check && walking && {1'b0, entry_energy} > walk_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
    end else if (total) begin
      walking <= 1'b1;
    end else if (walk_check) begin
      walking <= wins;
    end
  end

  // moves decided by the walk, applied at the sweep end
  logic [SEGMENTS-1:0] pending;
  logic [1:0]          target_ref [SEGMENTS];
  logic [5:0]          target_idx [SEGMENTS];
  logic [SEGMENTS-1:0] allocator_move;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (sweep_apply) begin
      pending <= '0;
    end else if (wins) begin
      pending <= pending | walk_choice;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SEGMENTS; s++) begin
      if (wins && walk_choice[s]) begin
        target_ref[s] <= entry_ref;
        target_idx[s] <= entry_idx;
      end
    end
  end

  // the snapshot holds ce / 2 until the total, then the rating that a move gives
  always_ff @(posedge clk) begin
    for (int s = 0; s < SEGMENTS; s++) begin
      if (capture) begin
        snapshot[s] <= ENERGY_BITS'(ce[COEF_ENERGY_BITS*s + 1 +: COEF_ENERGY_BITS - 1]);
      end else if (wins && walk_choice[s]) begin
        snapshot[s] <= entry_energy;
      end
    end
    if (capture) begin
      hysteresis_q <= hysteresis;
    end
  end

  // the residual until the total, then the rating
  always_ff @(posedge clk) begin
    for (int s = 0; s < SEGMENTS; s++) begin
      if (!rst_n || sweep_apply) begin
        work[s] <= '0;
      end else if (residual_load[s]) begin
        work[s] <= residual_energy;
      end else if (total && snapshot[s] > work[s]) begin
        work[s] <= snapshot[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SEGMENTS; s++) begin
      if (!rst_n) begin
        rating_q[s] <= '0;
      end else if (sweep_apply) begin
        rating_q[s] <= allocator_move[s] ? snapshot[s] : work[s];
      end
    end
  end

  // placement, a register write wins over the allocator
  logic [1:0] place_ref_q [SEGMENTS];
  logic [5:0] place_idx_q [SEGMENTS];

  assign allocator_move = sweep_apply && !manual ? pending : '0;
  assign seg_move = place_write | allocator_move;

  // a register move in the cycle of an allocator move of the same segment
  cover property (@(posedge clk) disable iff (rst_n !== 1'b1) |(place_write & allocator_move));

  always_ff @(posedge clk) begin
    for (int s = 0; s < SEGMENTS; s++) begin
      if (!rst_n) begin
        place_ref_q[s] <= 2'(s % REFERENCES);
        place_idx_q[s] <= 6'(s / REFERENCES);
      end else if (place_write[s]) begin
        place_ref_q[s] <= place_ref;
        place_idx_q[s] <= place_idx;
      end else if (allocator_move[s]) begin
        place_ref_q[s] <= target_ref[s];
        place_idx_q[s] <= target_idx[s];
      end
    end
  end

  // inactive for the 56 strobes after a move
  logic [SEGMENTS-1:0] active;
  logic [5:0]          fill_count [SEGMENTS];

  always_ff @(posedge clk) begin
    for (int s = 0; s < SEGMENTS; s++) begin
      if (!rst_n) begin
        active[s] <= 1'b1;
        fill_count[s] <= '0;
      end else if (seg_move[s]) begin
        active[s] <= 1'b0;
        fill_count[s] <= '0;
      end else if (!active[s] && strobe) begin
        if (fill_count[s] == 6'(FILL_STROBES - 1)) begin
          active[s] <= 1'b1;
        end else begin
          fill_count[s] <= fill_count[s] + 6'd1;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SEGMENTS; s++) begin
      seg_ref[2*s +: 2] = place_ref_q[s];
      seg_idx[6*s +: 6] = place_idx_q[s];
      rating[ENERGY_BITS*s +: ENERGY_BITS] = rating_q[s];
    end
  end

  assign seg_active = active;

endmodule
