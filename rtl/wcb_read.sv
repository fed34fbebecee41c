module wcb_read (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              accept_enable,

  // decoded reads from the ingress
  output logic              read_space,
  input  logic              read_push,
  input  logic [39:3]       read_address,
  input  logic [3:0]        read_line_last,
  input  logic [6:0]        read_length,
  input  logic [7:0]        read_tag,
  input  logic [15:0]       read_req_id,
  input  logic              read_unsupported,

  // writes in the header queue
  input  logic [7:0]        write_pending,
  input  logic [7:0]        write_release,
  input  logic [7:0][27:0]  write_page,
  input  logic [7:0][3:0]   write_line_first,
  input  logic [7:0][3:0]   write_line_last,

  // overlap check of the oldest read not yet issued
  output logic              check_valid,
  output logic              check_waiting,
  output logic [39:12]      check_page,
  output logic [3:0]        check_first,
  output logic [3:0]        check_last,
  output logic [7:0]        check_earlier,
  input  logic              tag_match,
  input  logic              scoreboard_match,
  output logic              scan_valid,
  output logic [39:12]      scan_page,
  output logic [3:0]        scan_first,
  output logic [3:0]        scan_last,

  // completions to the ingress
  output logic              cpl_valid,
  input  logic              cpl_ready,
  output logic [63:0]       cpl_data,
  output logic [7:0]        cpl_tag,
  output logic [15:0]       cpl_req_id,
  output logic [2:0]        cpl_status,
  output logic              cpl_last,

  output logic              np_ok,
  output logic              empty,
  output logic              event_rerr,

  output logic              axi_arvalid,
  input  logic              axi_arready,
  output logic [39:0]       axi_araddr,
  output logic [7:0]        axi_arlen,
  input  logic              axi_rvalid,
  output logic              axi_rready,
  input  logic [63:0]       axi_rdata,
  input  logic [1:0]        axi_rresp,
  input  logic              axi_rlast
);

  localparam logic [2:0] STATUS_SC = 3'b000;
  localparam logic [2:0] STATUS_UR = 3'b001;
  localparam logic [2:0] STATUS_CA = 3'b100;

  // read queue
  logic [7:0]  entry_valid;
  logic [7:0]  entry_issued;
  logic [7:0]  entry_earlier [8];
  logic [7:0]  entry_clk;
  logic [39:3] entry_address [8];
  logic [3:0]  entry_line_last [8];
  logic [6:0]  entry_length [8];
  logic [7:0]  entry_tag [8];
  logic [15:0] entry_req_id [8];
  logic [7:0]  entry_unsupported;
  logic [2:0]  tail;
  logic [2:0]  head;
  logic [2:0]  completion;
  logic [2:0]  scan_pointer;
  logic [3:0]  used;
  logic [3:0]  used_next;

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic [39:3] stored_address;
    logic [3:0]  stored_line_last;
    logic [6:0]  stored_length;
    logic [7:0]  stored_tag;
    logic [15:0] stored_req_id;
    logic        stored_unsupported;

    wcb_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_push & (tail == i[2:0])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      stored_address <= read_address;
      stored_line_last <= read_line_last;
      stored_length <= read_length;
      stored_tag <= read_tag;
      stored_req_id <= read_req_id;
      stored_unsupported <= read_unsupported;
    end

    assign entry_address[i] = stored_address;
    assign entry_line_last[i] = stored_line_last;
    assign entry_length[i] = stored_length;
    assign entry_tag[i] = stored_tag;
    assign entry_req_id[i] = stored_req_id;
    assign entry_unsupported[i] = stored_unsupported;
  end

  assign read_space = ~entry_valid[tail];
  assign empty = ~|entry_valid;

  // overlap check
  logic       head_present;
  logic [7:0] write_overlap;
  logic       queue_match;
  logic       overlap;
  logic       issue;
  logic       address_ready;
  logic       waiting;

  assign head_present = entry_valid[head] & ~entry_issued[head];
  assign check_valid = head_present & ~entry_unsupported[head];
  assign check_waiting = waiting;
  // the oldest read's range is kept in its own registers, loaded for the read that is oldest in the next cycle,
  // so the compares in the tracker, the scoreboard and here start from flops
  logic [2:0]  head_next;
  logic [39:3] head_address;
  logic [3:0]  head_line_last;
  logic [7:0]  head_earlier;

  assign head_next = issue ? head + 3'd1 : head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_address <= '0;
      head_line_last <= 4'd0;
      head_earlier <= 8'd0;
    end else if (read_push && tail == head_next) begin
      head_address <= read_address;
      head_line_last <= read_line_last;
      head_earlier <= write_pending & ~write_release;
    end else begin
      head_address <= entry_address[head_next];
      head_line_last <= entry_line_last[head_next];
      head_earlier <= entry_earlier[head_next] & ~write_release;
    end
  end

  assign check_page = head_address[39:12];
  assign check_first = head_address[11:8];
  assign check_last = head_line_last;
  assign check_earlier = head_earlier;

  for (genvar k = 0; k < 8; k++) begin : g_write_compare
    assign write_overlap[k] = head_earlier[k]
                            & write_pending[k]
                            & (write_page[k] == head_address[39:12])
                            & (write_line_first[k] <= head_line_last)
                            & (head_address[11:8] <= write_line_last[k]);
  end

  assign queue_match = |write_overlap;
  assign overlap = tag_match | scoreboard_match | queue_match;
  assign issue = head_present & (entry_unsupported[head] | (~overlap & address_ready));

  // address channel
  wcb_outreg #(
    .WIDTH (44)
  ) u_address_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (issue & ~entry_unsupported[head]),
    .in_ready  (address_ready),
    .in_data   ({head_address, entry_length[head]}),
    .out_valid (axi_arvalid),
    .out_ready (axi_arready),
    .out_data  ({axi_araddr[39:3], axi_arlen[6:0]})
  );

  assign axi_araddr[2:0] = 3'b000;
  assign axi_arlen[7] = 1'b0;

  // one queued read a cycle is compared with the open lines for flushes
  logic [35:0] scan_range_next;
  logic        scan_clk;

  assign scan_range_next = {entry_address[scan_pointer][39:8], entry_line_last[scan_pointer]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_pointer <= 3'd0;
      scan_valid <= 1'b0;
    end else begin
      if (used != 4'd0) begin
        scan_pointer <= scan_pointer + 3'd1;
      end
      scan_valid <= entry_valid[scan_pointer] & ~entry_issued[scan_pointer] & ~entry_unsupported[scan_pointer];
    end
  end

  // these gates also open in reset: a two-state simulation that starts with rst_n low sees no falling
  // edge, so the reset value of a gated flop is loaded only by a clock edge
  wcb_clock_gate u_scan_gate (
    .clk         (clk),
    .enable      (~rst_n | |(scan_range_next ^ {scan_page, scan_first, scan_last})),
    .test_enable (scan_en),
    .gated_clk   (scan_clk)
  );

  always_ff @(posedge scan_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_page <= '0;
      scan_first <= 4'd0;
      scan_last <= 4'd0;
    end else begin
      {scan_page, scan_first, scan_last} <= scan_range_next;
    end
  end

  // read data buffer
  logic        response_valid;
  logic        response_take;
  logic        response_push;
  logic        response_pop;
  logic [63:0] response_data;
  logic        response_error;
  logic [2:0]  response_count;
  logic [2:0]  response_count_next;
  logic        reserve_open;
  logic        reserve_open_next;
  logic        forward_ready;

  // the beat count of the read, not rlast, marks its last beat
  wcb_fifo #(
    .WIDTH (65),
    .DEPTH (4)
  ) u_response_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (response_push),
    .push_data ({axi_rresp[1], axi_rdata}),
    .pop       (response_take),
    .out_valid (response_valid),
    .out_data  ({response_error, response_data}),
    .full      (),
    .count     (response_count)
  );

  // beats still owed by reads accepted on AR, so a beat that no read asked for is taken and dropped
  logic [9:0] beats_owed;

  logic owed_clk;

  wcb_clock_gate u_owed_gate (
    .clk         (clk),
    .enable      (~rst_n | (axi_arvalid & axi_arready) | response_push),
    .test_enable (scan_en),
    .gated_clk   (owed_clk)
  );

  always_ff @(posedge owed_clk or negedge rst_n) begin
    if (!rst_n) begin
      beats_owed <= 10'd0;
    end else begin
      beats_owed <= beats_owed
                  + ((axi_arvalid & axi_arready) ? 10'(axi_arlen[6:0]) + 10'd1 : 10'd0)
                  - 10'(response_push);
    end
  end

  assign response_push = axi_rvalid & axi_rready & (beats_owed != 10'd0);
  assign response_pop = response_take & response_valid;
  assign response_count_next = response_count + 3'(response_push) - 3'(response_pop);

  // two spare entries take the beats held back while unsupported reads' completions go out, so rready stays
  // high. after a tlp_cpl_ready stall rready falls until one beat is left, which frees the spares again.
  assign reserve_open_next = forward_ready & (reserve_open | (response_count_next <= 3'd1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserve_open <= 1'b0;
      axi_rready <= 1'b0;
    end else begin
      reserve_open <= reserve_open_next;
      axi_rready <= (response_count_next <= 3'd1) | (reserve_open_next & (response_count_next != 3'd4));
    end
  end

  // completions in acceptance order
  logic        completion_present;
  logic        completion_unsupported;
  logic        forward_valid;
  logic        completion_done;
  logic [6:0]  beat_count;
  logic        beat_final;
  logic        error_seen;
  logic [2:0]  beat_status;

  assign completion_present = entry_valid[completion] & entry_issued[completion];
  assign completion_unsupported = entry_unsupported[completion];
  assign response_take = completion_present & ~completion_unsupported & forward_ready;
  assign forward_valid = completion_present & (completion_unsupported | response_valid);
  assign beat_final = completion_unsupported | (beat_count == entry_length[completion]);
  assign completion_done = forward_valid & forward_ready & beat_final;
  assign beat_status = completion_unsupported ? STATUS_UR : (response_error ? STATUS_CA : STATUS_SC);

  wcb_outreg #(
    .WIDTH (91)
  ) u_completion_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (forward_valid),
    .in_ready  (forward_ready),
    .in_data   ({completion_unsupported ? 64'd0 : response_data,
                 entry_tag[completion],
                 entry_req_id[completion],
                 beat_status[2],
                 beat_status[0],
                 beat_final}),
    .out_valid (cpl_valid),
    .out_ready (cpl_ready),
    .out_data  ({cpl_data, cpl_tag, cpl_req_id, cpl_status[2], cpl_status[0], cpl_last})
  );

  assign cpl_status[1] = 1'b0;

  // writes ahead of each queued read, changed only by a new read or a retired write
  logic earlier_clk;

  wcb_clock_gate u_earlier_gate (
    .clk         (clk),
    .enable      (~rst_n | read_push | (|write_release)),
    .test_enable (scan_en),
    .gated_clk   (earlier_clk)
  );

  always_ff @(posedge earlier_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        entry_earlier[i] <= 8'd0;
      end
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (read_push && tail == 3'(i)) begin
          entry_earlier[i] <= write_pending & ~write_release;
        end else begin
          entry_earlier[i] <= entry_earlier[i] & ~write_release;
        end
      end
    end
  end

  // queue state, tlp_np_ok counts an entry freed in this cycle only from the next cycle on
  assign used_next = used + 4'(read_push) - 4'(completion_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 8'd0;
      entry_issued <= 8'd0;
      tail <= 3'd0;
      head <= 3'd0;
      completion <= 3'd0;
      waiting <= 1'b0;
      beat_count <= 7'd0;
      error_seen <= 1'b0;
      used <= 4'd0;
      np_ok <= 1'b0;
      event_rerr <= 1'b0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (read_push && tail == 3'(i)) begin
          entry_valid[i] <= 1'b1;
          entry_issued[i] <= 1'b0;
        end else begin
          if (completion_done && completion == 3'(i)) begin
            entry_valid[i] <= 1'b0;
          end
          if (issue && head == 3'(i)) begin
            entry_issued[i] <= 1'b1;
          end
        end
      end
      if (read_push) begin
        tail <= tail + 3'd1;
      end
      if (issue) begin
        head <= head + 3'd1;
      end
      if (completion_done) begin
        completion <= completion + 3'd1;
      end
      waiting <= check_valid & ~issue & (waiting | overlap);
      if (forward_valid & forward_ready) begin
        if (beat_final) begin
          beat_count <= 7'd0;
          error_seen <= 1'b0;
        end else begin
          beat_count <= beat_count + 7'd1;
          error_seen <= error_seen | response_error;
        end
      end
      used <= used_next;
      np_ok <= accept_enable & ((used + 4'(read_push)) < 4'd4);
      event_rerr <= completion_done & ~completion_unsupported & (error_seen | response_error);
    end
  end

endmodule
