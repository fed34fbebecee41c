module wcb_ingress #(
  parameter int BEAT_CREDITS = 6
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              accept_enable,
  input  logic              core_enable,

  input  logic              tlp_hdr_valid,
  output logic              tlp_hdr_ready,
  input  logic [127:0]      tlp_hdr_data,
  input  logic              tlp_pld_valid,
  output logic              tlp_pld_ready,
  input  logic [63:0]       tlp_pld_data,
  input  logic [7:0]        tlp_pld_be,
  input  logic              tlp_pld_last,
  output logic              tlp_cpl_valid,
  input  logic              tlp_cpl_ready,
  output logic [63:0]       tlp_cpl_data,
  output logic [7:0]        tlp_cpl_tag,
  output logic [15:0]       tlp_cpl_req_id,
  output logic [2:0]        tlp_cpl_status,
  output logic              tlp_cpl_last,

  // completions from the read unit
  input  logic              cpl_valid,
  output logic              cpl_ready,
  input  logic [63:0]       cpl_data,
  input  logic [7:0]        cpl_tag,
  input  logic [15:0]       cpl_req_id,
  input  logic [2:0]        cpl_status,
  input  logic              cpl_last,

  // decoded reads
  input  logic              read_space,
  output logic              read_push,
  output logic [39:3]       read_address,
  output logic [3:0]        read_line_last,
  output logic [6:0]        read_length,
  output logic [7:0]        read_tag,
  output logic [15:0]       read_req_id,
  output logic              read_unsupported,

  // writes waiting in the header queue
  output logic [7:0]        write_pending,
  output logic [7:0]        write_release,
  output logic [7:0][27:0]  write_page,
  output logic [7:0][3:0]   write_line_first,
  output logic [7:0][3:0]   write_line_last,
  input  logic              write_retire,
  input  logic [2:0]        write_retire_index,

  // beats to the tracker
  output logic              beat_valid,
  output logic [39:3]       beat_address,
  output logic [63:0]       beat_data,
  output logic [7:0]        beat_be,
  output logic [2:0]        beat_write,
  output logic              beat_last,
  input  logic              beat_credit,

  output logic              header_queue_empty,
  output logic              event_unsupported,
  output logic              event_malformed
);

  localparam int MAX_STORED_BEATS = 34;

  // input skid buffers
  logic         header_allow;
  logic [1:0]   skid_writes;
  logic [1:0]   skid_writes_next;
  logic         write_arrives;
  logic         header_valid;
  logic         header_take;
  logic [127:0] header;
  logic [103:0] header_kept;
  logic         payload_valid;
  logic         payload_take;
  logic [63:0]  payload_data;
  logic [7:0]   payload_be;
  logic         payload_last;

  // header bits that decode never reads are not stored
  wcb_skid #(
    .WIDTH (104)
  ) u_header_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .allow     (header_allow),
    .in_valid  (tlp_hdr_valid),
    .in_ready  (tlp_hdr_ready),
    .in_data   ({tlp_hdr_data[127:98], tlp_hdr_data[95:40], tlp_hdr_data[31:24], tlp_hdr_data[9:0]}),
    .out_valid (header_valid),
    .out_ready (header_take),
    .out_data  (header_kept)
  );

  assign header = {header_kept[103:74], 2'b00, header_kept[73:18], 8'h00, header_kept[17:10], 14'd0, header_kept[9:0]};

  wcb_skid #(
    .WIDTH (73)
  ) u_payload_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .allow     (accept_enable),
    .in_valid  (tlp_pld_valid),
    .in_ready  (tlp_pld_ready),
    .in_data   ({tlp_pld_last, tlp_pld_be, tlp_pld_data}),
    .out_valid (payload_valid),
    .out_ready (payload_take),
    .out_data  ({payload_last, payload_be, payload_data})
  );

  // header decode
  logic [2:0]  format;
  logic [4:0]  kind;
  logic [9:0]  length;
  logic        four_dw;
  logic [31:0] address_upper;
  logic [29:0] address_lower;
  logic [39:2] address;
  logic        address_too_high;
  logic [10:0] length_dw;
  logic [11:0] end_dw_short;
  logic [11:0] end_dw_long;
  logic [11:0] end_dw;
  logic        crosses_page;
  logic [9:0]  last_dw;
  logic [10:0] beat_count;
  logic        is_memory;
  logic        is_write;
  logic        is_read;
  logic        has_payload;
  logic        write_too_long;
  logic        write_unsupported;
  logic        read_bad;
  logic        write_normal;

  assign format = header[31:29];
  assign kind = header[28:24];
  assign length = header[9:0];
  assign four_dw = format[0];
  assign address_upper = four_dw ? header[95:64] : 32'd0;
  assign address_lower = four_dw ? header[127:98] : header[95:66];
  assign address_too_high = |address_upper[31:8];
  assign address = {address_upper[7:0], address_lower};
  assign length_dw = (length == 10'd0) ? 11'd1024 : {1'b0, length};
  // both header formats are summed at once, so the format only selects the result
  assign end_dw_short = {2'b00, header[75:66]} + {1'b0, length_dw};
  assign end_dw_long = {2'b00, header[107:98]} + {1'b0, length_dw};
  assign end_dw = four_dw ? end_dw_long : end_dw_short;
  assign crosses_page = four_dw ? (end_dw_long > 12'd1024) : (end_dw_short > 12'd1024);
  assign last_dw = end_dw[9:0] - 10'd1;
  assign beat_count = (length_dw + {10'd0, address[2]} + 11'd1) >> 1;

  assign is_memory = (kind == 5'd0);
  assign is_write = (format[2:1] == 2'b01) & is_memory;
  assign is_read = (format[2:1] == 2'b00) & is_memory;
  assign has_payload = format[1];
  assign write_too_long = (length_dw > 11'd64);
  assign write_unsupported = address_too_high | crosses_page;
  assign read_bad = address_too_high | (length_dw > 11'd128) | crosses_page;
  assign write_normal = is_write & ~write_too_long & ~write_unsupported;

  // header queue, entries freed in order so that the tail entry is free whenever the queue has room
  logic [2:0]  queue_tail;
  logic [2:0]  queue_head;
  logic [3:0]  queue_count;
  logic [3:0]  queue_count_next;
  logic        queue_head_free;
  logic [7:0]  queue_allocated;
  logic [7:0]  queue_done;
  logic [7:0]  queue_unpaired;
  logic [7:0]  queue_clk;
  logic        queue_push;
  logic [7:0]  queue_normal;
  logic [7:0]  queue_malformed;
  logic [7:0]  queue_unsupported;
  logic [39:3] queue_address [8];
  logic [5:0]  queue_beats [8];
  logic [3:0]  queue_line_last [8];
  logic [7:0]  pair_release;
  logic [7:0]  retire_release;

  always_comb begin
    header_take = 1'b0;
    if (header_valid) begin
      if (has_payload) begin
        header_take = ~queue_allocated[queue_tail];
      end else if (is_read) begin
        header_take = read_space;
      end else begin
        header_take = 1'b1;
      end
    end
  end

  assign queue_push = header_take & has_payload;

  for (genvar i = 0; i < 8; i++) begin : g_queue
    wcb_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push & (queue_tail == i[2:0])),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[i])
    );

    logic        stored_normal;
    logic        stored_malformed;
    logic        stored_unsupported;
    logic [39:3] stored_address;
    logic [5:0]  stored_beats;
    logic [3:0]  stored_line_last;

    always_ff @(posedge queue_clk[i]) begin
      stored_normal <= write_normal;
      stored_malformed <= is_write & write_too_long;
      stored_unsupported <= is_write & ~write_too_long & write_unsupported;
      stored_address <= address[39:3];
      stored_beats <= beat_count[5:0];
      stored_line_last <= last_dw[9:6];
    end

    assign queue_normal[i] = stored_normal;
    assign queue_malformed[i] = stored_malformed;
    assign queue_unsupported[i] = stored_unsupported;
    assign queue_address[i] = stored_address;
    assign queue_beats[i] = stored_beats;
    assign queue_line_last[i] = stored_line_last;

    assign retire_release[i] = write_retire & (write_retire_index == i[2:0]);
    assign write_pending[i] = queue_allocated[i] & ~queue_done[i] & queue_normal[i];
    assign write_page[i] = queue_address[i][39:12];
    assign write_line_first[i] = queue_address[i][11:8];
    assign write_line_last[i] = queue_line_last[i];
  end

  assign write_release = pair_release | retire_release;
  assign header_queue_empty = ~|queue_allocated;
  assign queue_head_free = queue_allocated[queue_head] & queue_done[queue_head];
  assign queue_count_next = queue_count + 4'(queue_push) - 4'(queue_head_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_tail <= 3'd0;
      queue_head <= 3'd0;
      queue_count <= 4'd0;
      queue_allocated <= 8'd0;
      queue_done <= 8'd0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (queue_head_free) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count_next;
      queue_allocated <= (queue_allocated & ~({7'd0, queue_head_free} << queue_head)) | ({7'd0, queue_push} << queue_tail);
      queue_done <= (queue_done | write_release) & ~({7'd0, queue_push} << queue_tail);
    end
  end

  // a header is taken into the skid buffer only while every write in it, and the new one, finds a queue entry,
  // so a write waiting for the queue never holds up a read behind it
  assign write_arrives = tlp_hdr_valid & tlp_hdr_ready & tlp_hdr_data[30];
  assign skid_writes_next = skid_writes + {1'b0, write_arrives} - {1'b0, queue_push};
  assign header_allow = accept_enable & core_enable & ({2'b00, skid_writes_next} < (4'd8 - queue_count_next));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_writes <= 2'd0;
    end else begin
      skid_writes <= skid_writes_next;
    end
  end

  // reads
  assign read_push = header_take & ~has_payload & is_read;
  assign read_address = address[39:3];
  assign read_line_last = last_dw[9:6];
  assign read_length = beat_count[6:0] - 7'd1;
  assign read_tag = header[47:40];
  assign read_req_id = header[63:48];
  assign read_unsupported = read_bad;

  // staging writer
  logic        staging_a_en;
  logic [7:0]  staging_a_addr;
  logic [63:0] staging_a_data;
  logic [7:0]  staging_write_pointer;
  logic [8:0]  staging_free;
  logic [8:0]  staging_release;
  logic [5:0]  segment_count;
  logic [7:0]  segment_first_be;
  logic        segment_middle_bad;
  logic        segment_store;
  logic        segment_push;
  logic [5:0]  segment_length;
  logic        segment_bad_next;
  logic        segment_queue_full;
  logic        segment_valid;
  logic        segment_pop;
  logic [5:0]  segment_head_length;
  logic [7:0]  segment_head_first_be;
  logic [7:0]  segment_head_last_be;
  logic        segment_head_bad;
  logic        staging_store;
  logic        staging_a_clk;

  assign segment_store = (segment_count < 6'(MAX_STORED_BEATS));
  assign payload_take = payload_valid & ~segment_queue_full & (~segment_store | (staging_free != 9'd0));
  assign staging_store = payload_take & segment_store;
  assign segment_push = payload_take & payload_last;
  assign segment_length = segment_store ? segment_count + 6'd1 : segment_count;
  assign segment_bad_next = segment_middle_bad | ((segment_count != 6'd0) & ~payload_last & (payload_be != 8'hff));

  wcb_fifo #(
    .WIDTH (23),
    .DEPTH (8)
  ) u_segment_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (segment_push),
    .push_data ({segment_length,
                 (segment_count == 6'd0) ? payload_be : segment_first_be,
                 payload_be,
                 segment_bad_next}),
    .pop       (segment_pop),
    .out_valid (segment_valid),
    .out_data  ({segment_head_length, segment_head_first_be, segment_head_last_be, segment_head_bad}),
    .full      (segment_queue_full),
    .count     ()
  );

  wcb_clock_gate u_staging_a_gate (
    .clk         (clk),
    .enable      (staging_store),
    .test_enable (scan_en),
    .gated_clk   (staging_a_clk)
  );

  always_ff @(posedge staging_a_clk) begin
    staging_a_addr <= staging_write_pointer;
    staging_a_data <= payload_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging_a_en <= 1'b0;
      staging_write_pointer <= 8'd0;
      staging_free <= 9'd256;
      segment_count <= 6'd0;
      segment_first_be <= 8'd0;
      segment_middle_bad <= 1'b0;
    end else begin
      staging_a_en <= staging_store;
      if (staging_store) begin
        staging_write_pointer <= staging_write_pointer + 8'd1;
      end
      staging_free <= staging_free - {8'd0, staging_store} + staging_release;
      if (payload_take) begin
        if (payload_last) begin
          segment_count <= 6'd0;
          segment_middle_bad <= 1'b0;
        end else begin
          segment_count <= segment_length;
          segment_middle_bad <= segment_bad_next;
        end
        if (segment_count == 6'd0) begin
          segment_first_be <= payload_be;
        end
      end
    end
  end

  // pairing of headers with payload segments
  logic [2:0]  pair_pointer;
  logic        pair_fire;
  logic        segment_good;
  logic        pair_good;
  logic        prefetch_valid;
  logic        prefetch_take;
  logic        prefetch_skip;
  logic [5:0]  prefetch_count;
  logic [39:3] prefetch_address;
  logic [7:0]  prefetch_first_be;
  logic [7:0]  prefetch_last_be;
  logic [2:0]  prefetch_write;
  logic        prefetch_clk;
  logic        malformed_pulse;
  logic        pair_unsupported;

  assign pair_fire = queue_unpaired[pair_pointer] & segment_valid & (~prefetch_valid | prefetch_take);
  assign segment_good = (segment_head_length == queue_beats[pair_pointer]) & ~segment_head_bad;
  assign pair_good = queue_normal[pair_pointer] & segment_good;
  assign segment_pop = pair_fire;
  assign pair_release = {7'd0, pair_fire & ~pair_good} << pair_pointer;

  // a write with an address bit above 39 or across a 4-KB boundary is counted here, as malformed when its segment fails
  assign malformed_pulse = pair_fire
                         & (((queue_normal[pair_pointer] | queue_unsupported[pair_pointer]) & ~segment_good)
                            | queue_malformed[pair_pointer]);
  assign pair_unsupported = pair_fire & queue_unsupported[pair_pointer] & segment_good;

  wcb_clock_gate u_prefetch_gate (
    .clk         (clk),
    .enable      (pair_fire),
    .test_enable (scan_en),
    .gated_clk   (prefetch_clk)
  );

  always_ff @(posedge prefetch_clk) begin
    prefetch_skip <= ~pair_good;
    prefetch_count <= segment_head_length;
    prefetch_address <= queue_address[pair_pointer];
    prefetch_first_be <= segment_head_first_be;
    prefetch_last_be <= segment_head_last_be;
    prefetch_write <= pair_pointer;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_pointer <= 3'd0;
      queue_unpaired <= 8'd0;
      prefetch_valid <= 1'b0;
    end else begin
      if (pair_fire) begin
        pair_pointer <= pair_pointer + 3'd1;
      end
      queue_unpaired <= (queue_unpaired & ~({7'd0, pair_fire} << pair_pointer)) | ({7'd0, queue_push} << queue_tail);
      if (pair_fire) begin
        prefetch_valid <= 1'b1;
      end else if (prefetch_take) begin
        prefetch_valid <= 1'b0;
      end
    end
  end

  // beat sequencer
  logic        current_valid;
  logic        current_skip;
  logic [5:0]  current_remaining;
  logic        current_first;
  logic [39:12] current_page;
  logic [11:3] current_offset;
  logic [7:0]  current_first_be;
  logic [7:0]  current_last_be;
  logic [2:0]  current_write;
  logic        current_done;
  logic        issue;
  logic [7:0]  staging_read_pointer;
  logic [2:0]  credits;
  logic [7:0]  issue_be;
  logic        current_clk;

  assign issue = current_valid & ~current_skip & (credits != 3'd0);
  assign current_done = (current_valid & current_skip) | (issue & (current_remaining == 6'd1));
  assign prefetch_take = prefetch_valid & (~current_valid | current_done);

  always_comb begin
    if (current_first) begin
      issue_be = current_first_be;
    end else if (current_remaining == 6'd1) begin
      issue_be = current_last_be;
    end else begin
      issue_be = 8'hff;
    end
  end

  always_comb begin
    staging_release = 9'd0;
    if (current_valid & current_skip) begin
      staging_release = {3'd0, current_remaining};
    end else if (issue) begin
      staging_release = 9'd1;
    end
  end

  wcb_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (prefetch_take),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_skip <= prefetch_skip;
    current_first_be <= prefetch_first_be;
    current_last_be <= prefetch_last_be;
    current_write <= prefetch_write;
    current_page <= prefetch_address[39:12];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_remaining <= 6'd0;
      current_first <= 1'b0;
      current_offset <= 9'd0;
      staging_read_pointer <= 8'd0;
      credits <= 3'(BEAT_CREDITS);
    end else begin
      if (prefetch_take) begin
        current_valid <= 1'b1;
        current_remaining <= prefetch_count;
        current_first <= 1'b1;
        current_offset <= prefetch_address[11:3];
      end else begin
        if (current_done) begin
          current_valid <= 1'b0;
        end
        if (issue) begin
          current_remaining <= current_remaining - 6'd1;
          current_first <= 1'b0;
          current_offset <= current_offset + 9'd1;
        end
      end
      staging_read_pointer <= staging_read_pointer + staging_release[7:0];
      credits <= credits - {2'd0, issue} + {2'd0, beat_credit};
    end
  end

  // staging read, capture beside the macros
  logic        stage2_valid;
  logic [7:0]  staging_b_addr;
  logic [31:0] staging_low_rdata;
  logic [31:0] staging_high_rdata;
  logic [39:3] stage2_address;
  logic [7:0]  stage2_be;
  logic [2:0]  stage2_write;
  logic        stage2_last;
  logic        stage3_valid;
  logic [39:3] stage3_address;
  logic [7:0]  stage3_be;
  logic [2:0]  stage3_write;
  logic        stage3_last;
  logic        stage4_valid;
  logic [39:3] stage4_address;
  logic [7:0]  stage4_be;
  logic [2:0]  stage4_write;
  logic        stage4_last;
  logic [63:0] stage4_data;
  logic        stage2_clk;
  logic        stage3_clk;
  logic        stage4_clk;

  wcb_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    staging_b_addr <= staging_read_pointer;
    stage2_address <= {current_page, current_offset};
    stage2_be <= issue_be;
    stage2_write <= current_write;
    stage2_last <= (current_remaining == 6'd1);
  end

  wcb_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_address <= stage2_address;
    stage3_be <= stage2_be;
    stage3_write <= stage2_write;
    stage3_last <= stage2_last;
  end

  wcb_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    stage4_address <= stage3_address;
    stage4_be <= stage3_be;
    stage4_write <= stage3_write;
    stage4_last <= stage3_last;
    stage4_data <= {staging_high_rdata, staging_low_rdata};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage2_valid <= issue;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  assign beat_valid = stage4_valid;
  assign beat_address = stage4_address;
  assign beat_data = stage4_data;
  assign beat_be = stage4_be;
  assign beat_write = stage4_write;
  assign beat_last = stage4_last;

  // staging macros
  wcb_sram_2p u_staging_low (
    .clk     (clk),
    .rst_n   (rst_n),
    .a_en    (staging_a_en),
    .a_we    (1'b1),
    .a_addr  (staging_a_addr),
    .a_wdata (staging_a_data[31:0]),
    .a_wmask (32'hffff_ffff),
    .a_rdata (),
    .b_en    (stage2_valid),
    .b_we    (1'b0),
    .b_addr  (staging_b_addr),
    .b_wdata (32'd0),
    .b_wmask (32'd0),
    .b_rdata (staging_low_rdata)
  );

  wcb_sram_2p u_staging_high (
    .clk     (clk),
    .rst_n   (rst_n),
    .a_en    (staging_a_en),
    .a_we    (1'b1),
    .a_addr  (staging_a_addr),
    .a_wdata (staging_a_data[63:32]),
    .a_wmask (32'hffff_ffff),
    .a_rdata (),
    .b_en    (stage2_valid),
    .b_we    (1'b0),
    .b_addr  (staging_b_addr),
    .b_wdata (32'd0),
    .b_wmask (32'd0),
    .b_rdata (staging_high_rdata)
  );

  // completion output
  // status bit 1 is never set, so it is not registered
  wcb_outreg #(
    .WIDTH (91)
  ) u_completion_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (cpl_valid),
    .in_ready  (cpl_ready),
    .in_data   ({cpl_data, cpl_tag, cpl_req_id, cpl_status[2], cpl_status[0], cpl_last}),
    .out_valid (tlp_cpl_valid),
    .out_ready (tlp_cpl_ready),
    .out_data  ({tlp_cpl_data, tlp_cpl_tag, tlp_cpl_req_id, tlp_cpl_status[2], tlp_cpl_status[0], tlp_cpl_last})
  );

  assign tlp_cpl_status[1] = 1'b0;

  // event pulses
  // a request counted at decode and a write counted at pairing can meet in one cycle, and the counter takes one
  // a cycle, so the second waits here. at most eight wait, one for each write in the header queue
  logic       decode_unsupported;
  logic       decoded_unsupported_q;
  logic       paired_unsupported_q;
  logic       unsupported_any;
  logic [3:0] unsupported_owed;

  assign decode_unsupported = header_take & ~is_write & (~is_read | read_bad);
  assign unsupported_any = decoded_unsupported_q | paired_unsupported_q | (unsupported_owed != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoded_unsupported_q <= 1'b0;
      paired_unsupported_q <= 1'b0;
      unsupported_owed <= 4'd0;
      event_unsupported <= 1'b0;
      event_malformed <= 1'b0;
    end else begin
      decoded_unsupported_q <= decode_unsupported;
      paired_unsupported_q <= pair_unsupported;
      unsupported_owed <= unsupported_owed + 4'(decoded_unsupported_q) + 4'(paired_unsupported_q) - 4'(unsupported_any);
      event_unsupported <= unsupported_any;
      event_malformed <= malformed_pulse;
    end
  end

endmodule
