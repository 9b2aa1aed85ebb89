module reg_port_reload_check (
  input logic        clk_reg,
  input logic        rst_reg_n,
  input logic        done_seen,
  input logic        done_taken,
  input logic [31:0] reg_rdata,
  input logic [31:0] hold
);

  // no reload needed while done is seen
  assert property (@(posedge clk_reg) disable iff (rst_reg_n !== 1'b1) !(done_seen && done_taken && reg_rdata != hold));

endmodule

bind ymir_reg_port reg_port_reload_check u_reload_check (.*);
