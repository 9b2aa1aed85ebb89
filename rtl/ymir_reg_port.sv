module ymir_reg_port (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_port_n,
  output logic        access,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_data,
  input  logic        busy,
  input  logic        complete,
  input  logic [31:0] read_data
);

  // port inputs
  logic        request;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  always_ff @(posedge clk_reg) begin
    request_write <= reg_write;
    request_address <= reg_addr;
    request_data <= reg_wdata;
  end

  // request into clk
  logic request_seen;

  ymir_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_port_n),
    .async_in(request),
    .sync_out(request_seen)
  );

  // core side
  logic        done;
  logic [31:0] hold;

  assign access = request_seen & ~done & ~busy;

  // the master holds these while the request is high
  always_ff @(posedge clk) begin
    if (access) begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data;
    end
  end

  // done and hold ignore the core reset, so an acknowledge under way is never
  // cut short, while an access still running when the core reset arrives
  // raises no done and starts again after it
  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      done <= 1'b0;
    end else begin
      done <= request_seen & (done | (complete & rst_n));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      hold <= '0;
    end else if (complete) begin
      hold <= read_data;
    end
  end

  // done into clk_reg
  logic done_seen;
  logic done_taken;

  ymir_sync u_done_sync (
    .clk(clk_reg),
    .rst_n(rst_reg_n),
    .async_in(done),
    .sync_out(done_seen)
  );

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      done_taken <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      done_taken <= done_seen;
      reg_ack <= done_seen & done_taken;
    end
  end

  // hold is stable from the rise of done until the request falls
  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_rdata <= '0;
    end else if (done_seen & ~done_taken) begin
      reg_rdata <= hold;
    end
  end

endmodule
