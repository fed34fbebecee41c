// the gate is modelled as always open, so that the proof runs on one clock. This is sound for these
// assertions only because every flop in their cone is on the ungated clock, and the gated flops hold data
// (line buffer and map words, port addresses, W buffer entries)
module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule

// the macro wrapper without its array or its collision checks; read data is zero, since no assertion
// of the proof depends on it
module wcb_sram_2p #(
  parameter int DEPTH = 256,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          a_en,
  input  logic          a_we,
  input  logic [AW-1:0] a_addr,
  input  logic [31:0]   a_wdata,
  input  logic [31:0]   a_wmask,
  output logic [31:0]   a_rdata,
  input  logic          b_en,
  input  logic          b_we,
  input  logic [AW-1:0] b_addr,
  input  logic [31:0]   b_wdata,
  input  logic [31:0]   b_wmask,
  output logic [31:0]   b_rdata
);

  assign a_rdata = 32'd0;
  assign b_rdata = 32'd0;

endmodule
