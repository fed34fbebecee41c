module wcb_regs_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        increment,
  output logic [15:0] count
);

  logic count_load;
  logic count_clk;

  // saturating count
  assign count_load = increment & ~(&count);

  wcb_clock_gate u_gate (
    .clk         (clk),
    .enable      (count_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 16'd1;
    end
  end

endmodule
