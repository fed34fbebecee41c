module wcb_drain #(
  parameter int W_CREDITS = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // lines chosen by the tracker
  output logic             drain_ready,
  input  logic             commit_valid,
  input  logic [4:0]       commit_slot,
  input  logic [39:8]      commit_line,
  input  logic             scoreboard_full,

  // line buffer reads
  output logic             drain_read,
  output logic [4:0]       drain_slot,
  output logic [4:0]       drain_beat,
  input  logic [3:0][63:0] bank_capture,
  input  logic [31:0]      map_capture,

  output logic             slot_free,
  output logic [4:0]       slot_free_index,
  output logic             busy,

  output logic             axi_awvalid,
  input  logic             axi_awready,
  output logic [39:0]      axi_awaddr,
  output logic             axi_wvalid,
  input  logic             axi_wready,
  output logic [63:0]      axi_wdata,
  output logic [7:0]       axi_wstrb,
  output logic             axi_wlast
);

  localparam int CREDIT_WIDTH = $clog2(W_CREDITS + 1);

  // address channel
  logic        address_ready;
  logic [39:8] awaddr_line;

  wcb_outreg #(
    .WIDTH (32)
  ) u_address_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (commit_valid),
    .in_ready  (address_ready),
    .in_data   (commit_line),
    .out_valid (axi_awvalid),
    .out_ready (axi_awready),
    .out_data  (awaddr_line)
  );

  assign axi_awaddr = {awaddr_line, 8'h00};

  // lines chosen and announced on AW, in AW order, waiting for their bank reads
  // two lines at most wait behind the one streaming on W. a line is then chosen shortly before W needs it, so it
  // merges writes until then and a read's flush does not wait behind a long row of bursts.
  logic                    queue_valid;
  logic [4:0]              queue_slot;
  logic                    queue_full;
  logic [1:0]              queue_count;
  logic                    current_valid;
  logic [4:0]              current_slot;
  logic [4:0]              current_beat;
  logic                    issue;
  logic                    current_finish;
  logic                    current_load;
  logic [CREDIT_WIDTH-1:0] credits;
  logic                    credit_return;

  wcb_fifo #(
    .WIDTH (5),
    .DEPTH (2)
  ) u_line_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (commit_valid),
    .push_data (commit_slot),
    .pop       (current_load),
    .out_valid (queue_valid),
    .out_data  (queue_slot),
    .full      (queue_full),
    .count     (queue_count)
  );

  assign drain_ready = ~queue_full & address_ready & ~scoreboard_full;
  assign issue = current_valid & (credits != '0);
  assign current_finish = issue & (current_beat == 5'd31);
  assign current_load = queue_valid & (~current_valid | current_finish);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_slot <= 5'd0;
      current_beat <= 5'd0;
      credits <= CREDIT_WIDTH'(W_CREDITS);
    end else begin
      if (current_load) begin
        current_valid <= 1'b1;
        current_slot <= queue_slot;
      end else if (current_finish) begin
        current_valid <= 1'b0;
      end
      if (issue) begin
        current_beat <= current_beat + 5'd1;
      end
      credits <= credits - CREDIT_WIDTH'(issue) + CREDIT_WIDTH'(credit_return);
    end
  end

  assign drain_read = issue;
  assign drain_slot = current_slot;
  assign drain_beat = current_beat;

  // read pipeline, stage 2 port registers to stage 4 select
  logic        stage2_valid;
  logic [4:0]  stage2_beat;
  logic [4:0]  stage2_slot;
  logic        stage3_valid;
  logic [4:0]  stage3_beat;
  logic [4:0]  stage3_slot;
  logic        stage4_valid;
  logic [1:0]  stage4_bank;
  logic        stage4_last;
  logic        select_valid;
  logic [63:0] select_data;
  logic [7:0]  select_strobe;
  logic        select_last;
  logic        select_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_beat <= 5'd0;
      stage2_slot <= 5'd0;
      stage3_valid <= 1'b0;
      stage3_beat <= 5'd0;
      stage3_slot <= 5'd0;
      stage4_valid <= 1'b0;
      stage4_bank <= 2'd0;
      stage4_last <= 1'b0;
      select_valid <= 1'b0;
      slot_free <= 1'b0;
      slot_free_index <= 5'd0;
    end else begin
      stage2_valid <= issue;
      stage2_beat <= current_beat;
      stage2_slot <= current_slot;
      stage3_valid <= stage2_valid;
      stage3_beat <= stage2_beat;
      stage3_slot <= stage2_slot;
      stage4_valid <= stage3_valid;
      stage4_bank <= stage3_beat[1:0];
      stage4_last <= (stage3_beat == 5'd31);
      select_valid <= stage4_valid;
      slot_free <= stage3_valid & (stage3_beat == 5'd31);
      slot_free_index <= stage3_slot;
    end
  end

  // bank select and strobes
  wcb_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (stage4_valid),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  // bytes without a strobe are sent as 0, since the banks are never cleared
  logic [7:0]  stage4_strobe;
  logic [63:0] stage4_mask;

  assign stage4_strobe = map_capture[8 * stage4_bank +: 8];

  for (genvar i = 0; i < 8; i++) begin : g_mask
    assign stage4_mask[8 * i +: 8] = {8{stage4_strobe[i]}};
  end

  always_ff @(posedge select_clk) begin
    select_data <= bank_capture[stage4_bank] & stage4_mask;
    select_strobe <= stage4_strobe;
    select_last <= stage4_last;
  end

  // write data buffer and output register
  logic        buffer_valid;
  logic [72:0] buffer_data;
  logic        data_ready;
  logic [CREDIT_WIDTH-1:0] buffer_count;

  wcb_fifo #(
    .WIDTH (73),
    .DEPTH (W_CREDITS)
  ) u_write_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (select_valid),
    .push_data ({select_last, select_strobe, select_data}),
    .pop       (data_ready),
    .out_valid (buffer_valid),
    .out_data  (buffer_data),
    .full      (),
    .count     (buffer_count)
  );

  assign credit_return = buffer_valid & data_ready;

  wcb_outreg #(
    .WIDTH (73)
  ) u_data_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (buffer_valid),
    .in_ready  (data_ready),
    .in_data   (buffer_data),
    .out_valid (axi_wvalid),
    .out_ready (axi_wready),
    .out_data  ({axi_wlast, axi_wstrb, axi_wdata})
  );

  assign busy = queue_valid | current_valid | stage2_valid | stage3_valid | stage4_valid | select_valid
              | (buffer_count != '0) | axi_wvalid | axi_awvalid;

endmodule
