module wcb_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             allow,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             head_valid;
  logic             spare_valid;
  logic             spare_valid_next;
  logic [WIDTH-1:0] head_data;
  logic [WIDTH-1:0] spare_data;
  logic             ready_q;
  logic             push;
  logic             advance;
  logic             spare_load;
  logic             head_load;
  logic             head_clk;
  logic             spare_clk;

  assign in_ready = ready_q;
  assign out_valid = head_valid;
  assign out_data = head_data;

  assign push = in_valid & ready_q;
  assign advance = ~head_valid | out_ready;
  assign spare_load = push & ~advance;
  assign spare_valid_next = ~advance & (spare_valid | push);
  assign head_load = advance & (spare_valid | push);

  wcb_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  wcb_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    if (spare_valid) begin
      head_data <= spare_data;
    end else begin
      head_data <= in_data;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (advance) begin
        head_valid <= spare_valid | push;
      end
      spare_valid <= spare_valid_next;
      ready_q <= allow & ~spare_valid_next;
    end
  end

endmodule
