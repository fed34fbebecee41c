module wcb_tracker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         core_enable,
  input  logic [5:0]   core_low_water,
  input  logic [15:0]  core_timeout,

  // beats from the ingress, stage 4
  input  logic         beat_valid,
  input  logic [39:3]  beat_address,
  input  logic [63:0]  beat_data,
  input  logic [7:0]   beat_be,
  input  logic [2:0]   beat_write,
  input  logic         beat_last,
  output logic         beat_credit,
  output logic         write_retire,
  output logic [2:0]   write_retire_index,

  // stage 6 to the line buffer
  output logic         merge_valid,
  output logic [4:0]   merge_slot,
  output logic [4:0]   merge_beat,
  output logic [63:0]  merge_data,
  output logic [7:0]   merge_be,

  // drain choice
  input  logic         drain_ready,
  output logic         commit_valid,
  output logic [4:0]   commit_slot,
  output logic [39:8]  commit_line,
  input  logic         slot_free,
  input  logic [4:0]   slot_free_index,

  // oldest read not yet issued
  input  logic         check_valid,
  input  logic         check_waiting,
  input  logic [39:12] check_page,
  input  logic [3:0]   check_first,
  input  logic [3:0]   check_last,
  input  logic [7:0]   check_earlier,
  output logic         tag_match,

  // one queued read a cycle, for flushes
  input  logic         scan_valid,
  input  logic [39:12] scan_page,
  input  logic [3:0]   scan_first,
  input  logic [3:0]   scan_last,

  output logic         empty
);

  localparam int SLOTS = 32;
  localparam int BEAT_WIDTH = 113;

  // line state
  logic [SLOTS-1:0] slot_is_free;
  logic [SLOTS-1:0] slot_is_open;
  logic [39:8]      tag [SLOTS];
  logic [15:0]      stamp [SLOTS];
  logic [SLOTS-1:0] flush_request;
  logic [5:0]       unopened_count;
  logic [15:0]      now;
  logic             epoch;
  logic [SLOTS-1:0] stamp_epoch;

  // drain choice registers
  logic             pick_valid;
  logic [SLOTS-1:0] pick_onehot;
  logic [4:0]       pick_slot;
  logic [39:8]      pick_line;
  logic [SLOTS-1:0] committing;

  assign commit_valid = pick_valid & drain_ready;
  assign commit_slot = pick_slot;
  assign commit_line = pick_line;
  assign committing = commit_valid ? pick_onehot : '0;

  // stage 5 input buffer, head register and spare entries
  logic                  stage5_valid;
  logic [39:3]           stage5_address;
  logic [63:0]           stage5_data;
  logic [7:0]            stage5_be;
  logic [2:0]            stage5_write;
  logic                  stage5_last;
  logic                  stage5_pass;
  logic                  stage5_advance;
  logic                  spare_valid;
  logic [BEAT_WIDTH-1:0] spare_data;
  logic                  spare_push;
  logic                  stage5_clk;

  assign stage5_advance = ~stage5_valid | stage5_pass;
  assign spare_push = beat_valid & ~(stage5_advance & ~spare_valid);

  wcb_fifo #(
    .WIDTH (BEAT_WIDTH),
    .DEPTH (5)
  ) u_spare (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (spare_push),
    .push_data ({beat_address, beat_data, beat_be, beat_write, beat_last}),
    .pop       (stage5_advance),
    .out_valid (spare_valid),
    .out_data  (spare_data),
    .full      (),
    .count     ()
  );

  wcb_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (stage5_advance & (spare_valid | beat_valid)),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    if (spare_valid) begin
      {stage5_address, stage5_data, stage5_be, stage5_write, stage5_last} <= spare_data;
    end else begin
      {stage5_address, stage5_data, stage5_be, stage5_write, stage5_last} <= {beat_address, beat_data, beat_be, beat_write, beat_last};
    end
  end

  // stage 6 registers
  logic        stage6_valid;
  logic        stage6_allocating;
  logic [4:0]  stage6_slot;
  logic [39:8] stage6_line;
  logic [4:0]  stage6_beat;
  logic [63:0] stage6_data;
  logic [7:0]  stage6_be;
  logic [2:0]  stage6_write;
  logic        stage6_last;
  logic        stage6_advance;
  logic        stage6_ready;
  logic        stage6_clk;

  // free slot for stage 6, lowest index
  logic [SLOTS-1:0] allocate_onehot;
  logic [4:0]       allocate_slot;
  logic             any_free;
  logic             allocate_fire;

  always_comb begin
    allocate_onehot = '0;
    allocate_slot = 5'd0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (slot_is_free[i]) begin
        allocate_onehot = SLOTS'(1) << i;
        allocate_slot = 5'(i);
      end
    end
  end

  assign any_free = |slot_is_free;
  assign allocate_fire = stage6_valid & stage6_allocating & any_free;
  assign stage6_advance = stage6_valid & (~stage6_allocating | any_free);
  assign stage6_ready = ~stage6_valid | stage6_advance;

  // stage 5 compare
  logic [39:8]      stage5_line;
  logic [SLOTS-1:0] hit;
  logic             hit_any;
  logic [4:0]       hit_slot;
  logic             bypass;
  logic             held;

  assign stage5_line = stage5_address[39:8];

  for (genvar i = 0; i < SLOTS; i++) begin : g_compare
    assign hit[i] = slot_is_open[i] & ~committing[i] & (tag[i] == stage5_line);
  end

  always_comb begin
    hit_slot = 5'd0;
    for (int i = 0; i < SLOTS; i++) begin
      if (hit[i]) begin
        hit_slot = hit_slot | 5'(i);
      end
    end
  end

  assign hit_any = |hit;
  assign bypass = allocate_fire & (stage6_line == stage5_line);

  // a later write is held while the waiting read covers its line
  assign held = check_waiting
              & ~check_earlier[stage5_write]
              & (check_page == stage5_line[39:12])
              & (stage5_line[11:8] >= check_first)
              & (stage5_line[11:8] <= check_last);

  assign stage5_pass = stage5_valid & stage6_ready & ~held;

  wcb_clock_gate u_stage6_gate (
    .clk         (clk),
    .enable      (stage5_pass),
    .test_enable (scan_en),
    .gated_clk   (stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    stage6_allocating <= ~hit_any & ~bypass;
    stage6_slot <= bypass ? allocate_slot : hit_slot;
    stage6_line <= stage5_line;
    stage6_beat <= stage5_address[7:3];
    stage6_data <= stage5_data;
    stage6_be <= stage5_be;
    stage6_write <= stage5_write;
    stage6_last <= stage5_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
      beat_credit <= 1'b0;
    end else begin
      if (stage5_advance) begin
        stage5_valid <= spare_valid | beat_valid;
      end
      stage6_valid <= stage5_pass | (stage6_valid & ~stage6_advance);
      beat_credit <= stage5_pass;
    end
  end

  // stage 6 outputs
  assign merge_valid = stage6_advance;
  assign merge_slot = stage6_allocating ? allocate_slot : stage6_slot;
  assign merge_beat = stage6_beat;
  assign merge_data = stage6_data;
  assign merge_be = stage6_be;
  assign write_retire = stage6_advance & stage6_last;
  assign write_retire_index = stage6_write;

  // tags and allocation stamps
  logic [SLOTS-1:0] entry_clk;
  logic [SLOTS-1:0] freed;

  for (genvar i = 0; i < SLOTS; i++) begin : g_entry
    logic [39:8] stored_tag;
    logic [15:0] stored_stamp;
    logic        stored_epoch;

    wcb_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate_fire & allocate_onehot[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      stored_tag <= stage6_line;
      stored_stamp <= now;
      stored_epoch <= epoch;
    end

    assign tag[i] = stored_tag;
    assign stamp[i] = stored_stamp;
    assign stamp_epoch[i] = stored_epoch;
    assign freed[i] = slot_free & (slot_free_index == 5'(i));
  end

  // allocation order, one bit for each pair i < j, set when slot i was allocated before slot j
  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;

  function automatic int pair_index(int i, int j);
    return i * SLOTS - i * (i + 1) / 2 + (j - i - 1);
  endfunction

  logic [PAIRS-1:0] allocated_before;
  logic             older [SLOTS][SLOTS];
  logic             order_clk;

  // these gates also open in reset: a two-state simulation that starts with rst_n low sees no falling
  // edge, so the reset value of a gated flop is loaded only by a clock edge
  wcb_clock_gate u_order_gate (
    .clk         (clk),
    .enable      (~rst_n | allocate_fire),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge order_clk or negedge rst_n) begin
    if (!rst_n) begin
      allocated_before <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        for (int j = i + 1; j < SLOTS; j++) begin
          if (allocate_onehot[j]) begin
            allocated_before[pair_index(i, j)] <= 1'b1;
          end else if (allocate_onehot[i]) begin
            allocated_before[pair_index(i, j)] <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = 0; j < SLOTS; j++) begin
        if (i < j) begin
          older[i][j] = allocated_before[pair_index(i, j)];
        end else if (i > j) begin
          older[i][j] = ~allocated_before[pair_index(j, i)];
        end else begin
          older[i][j] = 1'b1;
        end
      end
    end
  end

  // oldest open line, and oldest line with a flush request
  logic [SLOTS-1:0] open_candidates;
  logic [SLOTS-1:0] flush_candidates;
  logic [SLOTS-1:0] oldest_open;
  logic [SLOTS-1:0] oldest_flush;

  assign open_candidates = slot_is_open & ~committing;
  assign flush_candidates = open_candidates & flush_request;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      oldest_open[i] = open_candidates[i];
      oldest_flush[i] = flush_candidates[i];
      for (int j = 0; j < SLOTS; j++) begin
        if (j != i) begin
          oldest_open[i] = oldest_open[i] & (~open_candidates[j] | older[i][j]);
          oldest_flush[i] = oldest_flush[i] & (~flush_candidates[j] | older[i][j]);
        end
      end
    end
  end

  // candidates registered for the choice in the next cycle
  logic [SLOTS-1:0] oldest_open_q;
  logic [SLOTS-1:0] oldest_flush_q;
  logic [15:0]      oldest_stamp_q;
  logic [15:0]      oldest_stamp;

  always_comb begin
    oldest_stamp = 16'd0;
    for (int i = 0; i < SLOTS; i++) begin
      oldest_stamp = oldest_stamp | (oldest_open[i] ? stamp[i] : 16'd0);
    end
  end

  // timeout of the oldest open line, three cycles behind, so a line drains late and never early
  logic [SLOTS-1:0] age_onehot_q;
  logic [15:0]      age_q;
  logic             age_wrapped_q;
  logic [SLOTS-1:0] expired_onehot_q;
  logic             expired_q;
  logic [SLOTS-1:0] timed_out;

  // drain choice, registered for the next cycle
  logic             below_low_water;
  logic [SLOTS-1:0] flush_choice;
  logic [SLOTS-1:0] oldest_choice;
  logic [SLOTS-1:0] expired_choice;
  logic [SLOTS-1:0] pick_next;
  logic [4:0]       pick_slot_next;
  logic [39:8]      pick_line_next;

  // lines already chosen for drain count as free here, so a low-water drain stops once enough are on their way
  assign below_low_water = ({1'b0, unopened_count} <= {1'b0, core_low_water});
  assign flush_choice = oldest_flush_q & open_candidates;
  assign oldest_choice = oldest_open_q & open_candidates;
  // a line that has timed out stays so until it drains, even if its age wraps while drains are held up
  assign expired_choice = oldest_open_q & (timed_out | (expired_q ? expired_onehot_q : '0)) & open_candidates;

  always_comb begin
    if (|flush_choice) begin
      pick_next = flush_choice;
    end else if (~core_enable | below_low_water) begin
      pick_next = oldest_choice;
    end else begin
      pick_next = expired_choice;
    end
    pick_slot_next = 5'd0;
    pick_line_next = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (pick_next[i]) begin
        pick_slot_next = pick_slot_next | 5'(i);
        pick_line_next = pick_line_next | tag[i];
      end
    end
  end

  // epoch flips at each wrap of now. a line stamped in the epoch before is at least 65,536 cycles
  // old once now is back at its stamp, and the next wrap marks it timed out
  logic now_wraps;
  logic oldest_wrapped;

  assign now_wraps = &now;
  assign oldest_wrapped = ((|(oldest_open_q & stamp_epoch)) ^ epoch) & (now >= oldest_stamp_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest_open_q <= '0;
      oldest_flush_q <= '0;
      oldest_stamp_q <= 16'd0;
      age_q <= 16'd0;
      age_wrapped_q <= 1'b0;
      expired_q <= 1'b0;
    end else begin
      oldest_open_q <= oldest_open;
      oldest_flush_q <= oldest_flush;
      oldest_stamp_q <= oldest_stamp;
      age_q <= now - oldest_stamp_q;
      age_wrapped_q <= oldest_wrapped;
      expired_q <= (|age_onehot_q) & (age_wrapped_q | (age_q >= core_timeout));
    end
  end

  // the delayed copies of the oldest line load only when the line ahead of them differs
  logic age_clk;
  logic expired_clk;
  logic timeout_clk;

  wcb_clock_gate u_age_gate (
    .clk         (clk),
    .enable      (~rst_n | |(oldest_open_q ^ age_onehot_q)),
    .test_enable (scan_en),
    .gated_clk   (age_clk)
  );

  always_ff @(posedge age_clk or negedge rst_n) begin
    if (!rst_n) begin
      age_onehot_q <= '0;
    end else begin
      age_onehot_q <= oldest_open_q;
    end
  end

  wcb_clock_gate u_expired_gate (
    .clk         (clk),
    .enable      (~rst_n | |(age_onehot_q ^ expired_onehot_q)),
    .test_enable (scan_en),
    .gated_clk   (expired_clk)
  );

  always_ff @(posedge expired_clk or negedge rst_n) begin
    if (!rst_n) begin
      expired_onehot_q <= '0;
    end else begin
      expired_onehot_q <= age_onehot_q;
    end
  end

  wcb_clock_gate u_timeout_gate (
    .clk         (clk),
    .enable      (~rst_n | allocate_fire | now_wraps | (expired_q & (|(expired_onehot_q & ~timed_out)))),
    .test_enable (scan_en),
    .gated_clk   (timeout_clk)
  );

  always_ff @(posedge timeout_clk or negedge rst_n) begin
    if (!rst_n) begin
      timed_out <= '0;
    end else begin
      timed_out <= (timed_out | (expired_q ? expired_onehot_q : '0)
                    | (now_wraps ? (stamp_epoch ^ {SLOTS{epoch}}) & ~slot_is_free : '0))
                   & ~(allocate_fire ? allocate_onehot : '0);
    end
  end

  // flush requests for reads not yet issued
  logic [SLOTS-1:0] check_range;
  logic [SLOTS-1:0] scan_range;
  logic             stage6_in_range;

  for (genvar i = 0; i < SLOTS; i++) begin : g_read_compare
    assign check_range[i] = (tag[i][39:12] == check_page) & (tag[i][11:8] >= check_first) & (tag[i][11:8] <= check_last);
    assign scan_range[i] = (tag[i][39:12] == scan_page) & (tag[i][11:8] >= scan_first) & (tag[i][11:8] <= scan_last);
  end

  assign stage6_in_range = (stage6_line[39:12] == check_page) & (stage6_line[11:8] >= check_first) & (stage6_line[11:8] <= check_last);
  assign tag_match = (|(~slot_is_free & check_range)) | (stage6_valid & stage6_allocating & stage6_in_range);

  // line state, each group clocked only in the cycles that can change it
  logic free_clk;
  logic open_clk;
  logic flush_clk;

  wcb_clock_gate u_free_gate (
    .clk         (clk),
    .enable      (~rst_n | allocate_fire | slot_free),
    .test_enable (scan_en),
    .gated_clk   (free_clk)
  );

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_is_free <= '1;
    end else begin
      slot_is_free <= (slot_is_free & ~(allocate_fire ? allocate_onehot : '0)) | freed;
    end
  end

  wcb_clock_gate u_open_gate (
    .clk         (clk),
    .enable      (~rst_n | allocate_fire | commit_valid),
    .test_enable (scan_en),
    .gated_clk   (open_clk)
  );

  always_ff @(posedge open_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_is_open <= '0;
      unopened_count <= 6'd32;
    end else begin
      slot_is_open <= (slot_is_open | (allocate_fire ? allocate_onehot : '0)) & ~committing;
      unopened_count <= unopened_count - 6'(allocate_fire) + 6'(commit_valid);
    end
  end

  wcb_clock_gate u_flush_gate (
    .clk         (clk),
    .enable      (~rst_n | check_valid | scan_valid | commit_valid),
    .test_enable (scan_en),
    .gated_clk   (flush_clk)
  );

  always_ff @(posedge flush_clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_request <= '0;
    end else begin
      flush_request <= (flush_request
                        | ({SLOTS{check_valid}} & slot_is_open & check_range)
                        | ({SLOTS{scan_valid}} & slot_is_open & scan_range))
                       & ~committing;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= 16'd0;
      epoch <= 1'b0;
      pick_valid <= 1'b0;
      pick_onehot <= '0;
      pick_slot <= 5'd0;
      pick_line <= '0;
    end else begin
      now <= now + 16'd1;
      epoch <= epoch ^ now_wraps;
      pick_valid <= |pick_next;
      pick_onehot <= pick_next;
      pick_slot <= pick_slot_next;
      pick_line <= pick_line_next;
    end
  end

  assign empty = (&slot_is_free) & ~stage5_valid & ~stage6_valid & ~spare_valid;

  // a line address is open in one slot at most
  // checked once reset has been seen low, since a start from all ones can read rst_n high before its first fall
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  single_open_line : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) stage5_valid |-> $onehot0(hit));

endmodule
