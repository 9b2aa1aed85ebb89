module ymir_history
  import ymir_pkg::*;
#(
  localparam int WORD_SYMBOLS = 8,
  localparam int WORD_BITS = WORD_SYMBOLS * SYMBOL_BITS,
  localparam int MACRO_BITS = 64
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              strobe,
  input  logic [REFERENCES*SYMBOL_BITS-1:0] symbols,
  output logic [2:0]                        symbol_pos,

  input  logic [REFERENCES-1:0]             read_enable,
  input  logic [5:0]                        read_address,
  output logic [REFERENCES*WORD_BITS-1:0]   read_words
);

  localparam int ASSEMBLY_BITS = WORD_BITS - SYMBOL_BITS;

  logic       write_enable;
  logic [5:0] write_address;

  assign write_enable = strobe && symbol_pos == 3'd7;

  // symbol and word pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_pos <= '0;
      write_address <= '0;
    end else if (strobe) begin
      symbol_pos <= symbol_pos + 3'd1;
      if (write_enable) begin
        write_address <= write_address + 6'd1;
      end
    end
  end

  for (genvar q = 0; q < REFERENCES; q++) begin : gen_reference
    logic [SYMBOL_BITS-1:0]   symbol;
    logic [ASSEMBLY_BITS-1:0] assembly;
    logic [MACRO_BITS-1:0]    write_data;
    // verilator lint_off UNUSEDSIGNAL
    logic [MACRO_BITS-1:0]    read_data;
    // verilator lint_on UNUSEDSIGNAL

    assign symbol = symbols[q*SYMBOL_BITS +: SYMBOL_BITS];

    // symbols 0 to 6 of the word, oldest at the bottom
    always_ff @(posedge clk) begin
      if (strobe) begin
        assembly <= {symbol, assembly[ASSEMBLY_BITS-1:SYMBOL_BITS]};
      end
    end

    // symbol 7 goes straight from the input register
    assign write_data = {(MACRO_BITS - WORD_BITS)'(0), symbol, assembly};

    ymir_sram_64x64 u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .read_enable(read_enable[q]),
      .read_address(read_address),
      .read_data(read_data),
      .write_enable(write_enable),
      .write_address(write_address),
      .write_data(write_data),
      .write_mask({(MACRO_BITS - WORD_BITS)'(0), {WORD_BITS{1'b1}}})
    );

    assign read_words[q*WORD_BITS +: WORD_BITS] = read_data[WORD_BITS-1:0];
  end

  // a word is written at the strobe of its last symbol, and strobes are at least two cycles apart,
  // so writes eight strobes apart are at least 16 cycles apart
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) write_enable |-> strobe);
  for (genvar distance = 1; distance < 2 * WORD_SYMBOLS; distance++) begin : gen_write_spacing
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) write_enable |-> !$past(write_enable, distance));
  end
  cover property (@(posedge clk) disable iff (rst_n !== 1'b1) symbol_pos == 3'd7 && !strobe && $past(strobe));
  cover property (@(posedge clk) disable iff (rst_n !== 1'b1) symbol_pos == 3'd7 && !strobe && $past(!strobe));

endmodule
