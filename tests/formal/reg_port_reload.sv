module reg_port_reload (
  input  logic             clk,
  input  logic             clk_reg,
  input  logic             rst_n,
  input  logic             rst_reg_n,
  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [11:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  input  logic [7:0][31:0] cfg_rdata
);

  // resets as in the top, test mode off
  logic core_rst_n;
  logic port_rst_n;
  logic port_core_rst_n;

  ymir_reset_sync u_core_reset (
    .clk(clk),
    .test_mode(1'b0),
    .rst_in_n(rst_n),
    .rst_out_n(core_rst_n)
  );

  ymir_reset_sync u_port_reset (
    .clk(clk_reg),
    .test_mode(1'b0),
    .rst_in_n(rst_reg_n),
    .rst_out_n(port_rst_n)
  );

  ymir_reset_sync u_port_core_reset (
    .clk(clk),
    .test_mode(1'b0),
    .rst_in_n(rst_reg_n),
    .rst_out_n(port_core_rst_n)
  );

  // register port and global registers, lanes left free
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        access;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_data;
  logic        busy;
  logic        complete;
  logic [31:0] read_data;
  logic [7:0]  cfg_req;
  logic        cfg_write;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;

  ymir_reg_port u_reg_port (
    .clk_reg(clk_reg),
    .rst_reg_n(port_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .rst_n(core_rst_n),
    .rst_port_n(port_core_rst_n),
    .access(access),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .busy(busy),
    .complete(complete),
    .read_data(read_data)
  );

  ymir_regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(1'b0),
    .access(access),
    .write(access_write),
    .address(access_address),
    .write_data(access_data),
    .busy(busy),
    .complete(complete),
    .read_data(read_data),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata)
  );

  // previous step
  logic       past_valid = 1'b0;
  logic       past_clk;
  logic       past_clk_reg;
  logic       past_rst_reg_n;
  logic       past_req;
  logic       past_ack;
  logic [3:0] reg_steps = 4'd0;

  always @($global_clock) begin
    past_valid <= 1'b1;
    past_clk <= clk;
    past_clk_reg <= clk_reg;
    past_rst_reg_n <= rst_reg_n;
    past_req <= reg_req;
    past_ack <= reg_ack;
    reg_steps <= clk_reg != past_clk_reg ? 4'd1 : reg_steps + 4'd1;
  end

  // clk turns every step and clk_reg every 8 to 10 steps, with a free phase
  always @* begin
    if (past_valid) begin
      assume (clk != past_clk);
      if (clk_reg != past_clk_reg) begin
        assume (reg_steps >= 4'd8);
      end else begin
        assume (reg_steps < 4'd10);
      end
    end
  end

  // power-up reset and four-phase master
  always @* begin
    if (!past_valid) begin
      assume (!rst_n && !rst_reg_n && !reg_req);
    end else begin
`ifdef EARLY_REQUEST
      if (reg_req && !past_req) assume (past_rst_reg_n && rst_reg_n);
`else
      if (reg_req && !past_req) assume (!past_ack && past_rst_reg_n && rst_reg_n);
`endif
      if (!reg_req && past_req) assume (past_ack || !past_rst_reg_n || !rst_reg_n);
      if (rst_reg_n && !past_rst_reg_n) assume (!past_req);
    end
  end

  // acknowledged reads of ID and of other data
  always @* begin
    if (past_valid) begin
      cover (reg_ack && !past_ack && reg_rdata == 32'h5945_4301);
      cover (reg_ack && !past_ack && reg_rdata != 32'h5945_4301 && reg_rdata != '0);
    end
  end

endmodule
