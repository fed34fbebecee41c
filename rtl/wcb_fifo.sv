module wcb_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int POINTER_WIDTH = $clog2(DEPTH),
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic                   out_valid,
  output logic [WIDTH-1:0]       out_data,
  output logic                   full,
  output logic [COUNT_WIDTH-1:0] count
);

  logic [WIDTH-1:0]         entry_data [DEPTH];
  logic [DEPTH-1:0]         entry_clk;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic                     do_pop;

  assign out_valid = (count != '0);
  assign out_data = entry_data[read_pointer];
  assign full = (count == COUNT_WIDTH'(DEPTH));
  assign do_pop = pop & out_valid;

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    wcb_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == POINTER_WIDTH'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= push_data;
    end

    assign entry_data[i] = stored;
  end

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (do_pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(do_pop);
    end
  end

  // credits keep every push within the depth
  no_overflow : assert property (@(posedge clk) disable iff (!rst_n) !(push && full && !pop));

endmodule
