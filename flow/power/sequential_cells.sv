// scan flops and clock gate of the kit, by their Liberty functions, for the activity run

`define YMIR_SCAN_FLOP(name) \
module name (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK); \
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D); \
endmodule

`define YMIR_CLOCK_GATE(name) \
module name (output logic GCLK, input logic ENA, input logic SE, input logic CLK); \
  logic open; \
  always_latch if (!CLK) open = ENA | SE; \
  assign GCLK = CLK & open; \
endmodule

`YMIR_SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`YMIR_SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`YMIR_SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`YMIR_SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`YMIR_SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`YMIR_SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`YMIR_SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`YMIR_SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`YMIR_SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`YMIR_SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`YMIR_SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`YMIR_SCAN_FLOP(SDFHx4_ASAP7_75t_SL)
`YMIR_CLOCK_GATE(ICGx1_ASAP7_75t_R)
