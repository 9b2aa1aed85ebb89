module power_hold_view
  import ymir_pkg::*;
(
  input logic [5:2]                            strobe_delay,
  input logic [SEGMENTS*TAPS*PRODUCT_BITS-1:0] products,
  input logic [ESTIMATE_BITS-1:0]              estimate,
  input logic [SEGMENTS*(PRODUCT_BITS+3)-1:0]  segment_sums
);

  // each pipeline value in the cycles that read it, zero in the others
  logic [SEGMENTS*TAPS*PRODUCT_BITS-1:0] products_seen;
  logic [SEGMENTS*(PRODUCT_BITS+3)-1:0]  sums_seen;
  logic [ESTIMATE_BITS-1:0]              estimate_seen;

  assign products_seen = strobe_delay[3] ? products : '0;
  assign sums_seen = strobe_delay[4] ? segment_sums : '0;
  assign estimate_seen = strobe_delay[5] ? estimate : '0;

endmodule

// The sums sit inside the sum tree, so the miter's script connects segment_sums.
bind ymir_lane power_hold_view u_hold_view (
  .strobe_delay(strobe_delay),
  .products(products),
  .estimate(estimate),
  .segment_sums()
);
