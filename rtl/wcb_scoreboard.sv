module wcb_scoreboard #(
  parameter int SB_DEPTH = 48,
  localparam int POINTER_WIDTH = $clog2(SB_DEPTH),
  localparam int COUNT_WIDTH = $clog2(SB_DEPTH + 1)
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push,
  input  logic [39:8]  push_line,
  output logic         full,
  output logic         empty,

  // overlap check of the waiting read
  input  logic [39:12] check_page,
  input  logic [3:0]   check_first,
  input  logic [3:0]   check_last,
  output logic         check_match,

  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp,

  output logic         event_berr
);

  logic response_valid;
  logic response_error;
  logic retire;

  // B response register
  // a B response always finds its burst counted already, because the AW is registered at the push, so it never
  // waits and axi_bready stays high once reset is released
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_bready <= 1'b0;
      response_valid <= 1'b0;
      response_error <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      response_valid <= axi_bvalid & axi_bready;
      response_error <= axi_bresp[1];
    end
  end

  assign retire = response_valid & ~empty;

  // bursts in issue order
  logic [POINTER_WIDTH-1:0] head;
  logic [POINTER_WIDTH-1:0] tail;
  logic [COUNT_WIDTH-1:0]   count;
  logic [COUNT_WIDTH-1:0]   count_next;
  logic [SB_DEPTH-1:0]      entry_valid;
  logic [SB_DEPTH-1:0]      entry_clk;
  logic [SB_DEPTH-1:0]      entry_match;
  logic [39:8]              entry_line [SB_DEPTH];

  for (genvar i = 0; i < SB_DEPTH; i++) begin : g_entry
    wcb_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (tail == POINTER_WIDTH'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [39:8] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= push_line;
    end

    assign entry_line[i] = stored;

    assign entry_match[i] = entry_valid[i]
                          & (entry_line[i][39:12] == check_page)
                          & (entry_line[i][11:8] >= check_first)
                          & (entry_line[i][11:8] <= check_last);
  end

  assign check_match = |entry_match;
  assign count_next = count + COUNT_WIDTH'(push) - COUNT_WIDTH'(retire);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      full <= 1'b0;
      empty <= 1'b1;
      event_berr <= 1'b0;
    end else begin
      if (push) begin
        tail <= (tail == POINTER_WIDTH'(SB_DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (retire) begin
        head <= (head == POINTER_WIDTH'(SB_DEPTH - 1)) ? '0 : head + 1'b1;
      end
      count <= count_next;
      full <= (count_next == COUNT_WIDTH'(SB_DEPTH));
      empty <= (count_next == '0);
      event_berr <= retire & response_error;
    end
  end

  // these gates also open in reset: a two-state simulation that starts with rst_n low sees no falling
  // edge, so the reset value of a gated flop is loaded only by a clock edge
  // entry flags change only on a push or a retire
  logic valid_clk;

  wcb_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (~rst_n | push | retire),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < SB_DEPTH; i++) begin
        if (push && tail == POINTER_WIDTH'(i)) begin
          entry_valid[i] <= 1'b1;
        end else if (retire && head == POINTER_WIDTH'(i)) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  no_push_when_full : assert property (@(posedge clk) disable iff (!rst_n) !(push && full));

endmodule
