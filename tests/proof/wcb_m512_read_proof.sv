// the drain and the line buffer of wcb_m512 together, as wcb connects them, with the tracker, the
// scoreboard and the AXI slave left free
module wcb_m512_read_proof (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        merge_valid,
  input  logic [4:0]  merge_slot,
  input  logic [4:0]  merge_beat,
  input  logic [63:0] merge_data,
  input  logic [7:0]  merge_be,

  input  logic        commit_valid,
  input  logic [4:0]  commit_slot,
  input  logic [39:8] commit_line,
  input  logic        scoreboard_full,

  input  logic        axi_awready,
  input  logic        axi_wready
);

  logic             drain_ready;
  logic             drain_read;
  logic [4:0]       drain_slot;
  logic [4:0]       drain_beat;
  logic [1:0][63:0] bank_capture;
  logic [31:0]      map_capture;
  logic             map_clear_done;
  logic             slot_free;
  logic [4:0]       slot_free_index;
  logic             busy;
  logic             axi_awvalid;
  logic [39:0]      axi_awaddr;
  logic             axi_wvalid;
  logic [63:0]      axi_wdata;
  logic [7:0]       axi_wstrb;
  logic             axi_wlast;

  wcb_linebuf u_linebuf (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .merge_valid    (merge_valid),
    .merge_slot     (merge_slot),
    .merge_beat     (merge_beat),
    .merge_data     (merge_data),
    .merge_be       (merge_be),
    .drain_read     (drain_read),
    .drain_slot     (drain_slot),
    .drain_beat     (drain_beat),
    .bank_capture   (bank_capture),
    .map_capture    (map_capture),
    .map_clear_done (map_clear_done)
  );

  wcb_drain u_drain (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .drain_ready     (drain_ready),
    .commit_valid    (commit_valid),
    .commit_slot     (commit_slot),
    .commit_line     (commit_line),
    .scoreboard_full (scoreboard_full),
    .drain_read      (drain_read),
    .drain_slot      (drain_slot),
    .drain_beat      (drain_beat),
    .bank_capture    (bank_capture),
    .map_capture     (map_capture),
    .slot_free       (slot_free),
    .slot_free_index (slot_free_index),
    .busy            (busy),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast)
  );

  // reset low in the first cycle, then released once and for all
  logic started = 1'b0;
  logic released = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (rst_n) begin
      released <= 1'b1;
    end
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (released) begin
      assume (rst_n);
    end
  end

  // functional mode, and the tracker commits a line only while the drain is ready
  always_comb begin
    assume (!scan_en);
    assume (!commit_valid || drain_ready);
  end

  // the drain steps its beat by one per read, so consecutive reads alternate between the banks
  logic       read_q = 1'b0;
  logic [4:0] beat_q = 5'd0;

  always_ff @(posedge clk) begin
    read_q <= drain_read;
    beat_q <= drain_beat;
  end

  always_comb begin
    if (released && rst_n && read_q && drain_read) begin
      drain_beat_alternates : assert (drain_beat[0] != beat_q[0]);
    end
  end

  // helper invariant for the induction: every credit is either free, on a beat in the read pipeline or
  // on an entry of the W buffer
  always_comb begin
    if (released && rst_n) begin
      credits_conserved : assert (32'(u_drain.credits) + 32'(u_drain.stage2_valid) + 32'(u_drain.stage3_valid)
                                  + 32'(u_drain.stage3b_valid) + 32'(u_drain.stage4_valid)
                                  + 32'(u_drain.select_valid) + 32'(u_drain.buffer_count) == 32'(u_drain.W_CREDITS));
    end
  end

  // reachability of the tightest cases, so that the assumptions are seen not to block the reads: a bank
  // read again on the edge that captures its previous read, and a line following the last beat of another
  always_comb begin
    if (released && rst_n) begin
      read_at_capture : cover (u_linebuf.bank_capture_en[1] && u_linebuf.bank_b_en[1] && u_linebuf.bank_read[0]);
      line_after_line : cover (u_drain.current_finish && u_drain.current_load);
    end
  end

endmodule
