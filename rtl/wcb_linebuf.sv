module wcb_linebuf (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // merges from the tracker
  input  logic             merge_valid,
  input  logic [4:0]       merge_slot,
  input  logic [4:0]       merge_beat,
  input  logic [63:0]      merge_data,
  input  logic [7:0]       merge_be,

  // drain reads
  input  logic             drain_read,
  input  logic [4:0]       drain_slot,
  input  logic [4:0]       drain_beat,
  output logic [3:0][63:0] bank_capture,
  output logic [31:0]      map_capture,

  output logic             map_clear_done
);

  // map clear after reset
  logic       clearing;
  logic [6:0] clear_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_index <= 7'd0;
      map_clear_done <= 1'b0;
    end else if (clearing) begin
      clear_index <= clear_index + 7'd1;
      if (clear_index == 7'd127) begin
        clearing <= 1'b0;
        map_clear_done <= 1'b1;
      end
    end
  end

  // port a registers, merges
  logic [3:0]  bank_a_en;
  logic [7:0]  a_addr;
  logic [63:0] a_data;
  logic [7:0]  a_be;
  logic [63:0] a_mask;
  logic        map_a_en;
  logic        map_a_set;
  logic [31:0] map_a_mask;
  logic        a_clk;

  wcb_clock_gate u_port_a_gate (
    .clk         (clk),
    .enable      (merge_valid | clearing),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  always_ff @(posedge a_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_addr <= 8'd0;
      a_data <= 64'd0;
      a_be <= 8'd0;
      map_a_set <= 1'b0;
      map_a_mask <= 32'd0;
    end else if (clearing) begin
      a_addr <= {clear_index, 1'b0};
      map_a_set <= 1'b0;
      map_a_mask <= 32'hffff_ffff;
    end else begin
      a_addr <= {merge_slot, merge_beat[4:2]};
      a_data <= merge_data;
      a_be <= merge_be;
      map_a_set <= 1'b1;
      map_a_mask <= {24'd0, merge_be} << {merge_beat[1:0], 3'b000};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_a_en <= 4'd0;
      map_a_en <= 1'b0;
    end else begin
      bank_a_en <= (merge_valid & ~clearing) ? (4'd1 << merge_beat[1:0]) : 4'd0;
      map_a_en <= merge_valid | clearing;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_mask
    assign a_mask[8 * i +: 8] = {8{a_be[i]}};
  end

  // port b registers, drain reads and map clears
  logic [3:0]  bank_b_en;
  logic [7:0]  b_addr;
  logic        map_b_en;
  logic        map_b_we;
  logic [3:0]  bank_read;
  logic        map_read;
  logic        b_clk;

  wcb_clock_gate u_port_b_gate (
    .clk         (clk),
    .enable      (drain_read | clearing),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  always_ff @(posedge b_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_addr <= 8'd0;
    end else if (clearing) begin
      b_addr <= {clear_index, 1'b1};
    end else begin
      b_addr <= {drain_slot, drain_beat[4:2]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_b_en <= 4'd0;
      map_b_en <= 1'b0;
      map_b_we <= 1'b0;
      bank_read <= 4'd0;
      map_read <= 1'b0;
    end else begin
      bank_b_en <= (drain_read & ~clearing) ? (4'd1 << drain_beat[1:0]) : 4'd0;
      map_b_en <= clearing | (drain_read & (drain_beat[1:1] == 1'b0));
      map_b_we <= clearing | (drain_read & (drain_beat[1:0] == 2'd1));
      bank_read <= bank_b_en;
      map_read <= map_b_en & ~map_b_we;
    end
  end

  // capture beside the macros
  logic [3:0][63:0] bank_rdata;
  logic [31:0]      map_rdata;
  logic [3:0]       capture_clk;
  logic             map_capture_clk;

  for (genvar k = 0; k < 4; k++) begin : g_capture
    wcb_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_read[k]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk[k])
    );

    logic [63:0] stored;

    always_ff @(posedge capture_clk[k]) begin
      stored <= bank_rdata[k];
    end

    assign bank_capture[k] = stored;
  end

  wcb_clock_gate u_map_capture_gate (
    .clk         (clk),
    .enable      (map_read),
    .test_enable (scan_en),
    .gated_clk   (map_capture_clk)
  );

  always_ff @(posedge map_capture_clk) begin
    map_capture <= map_rdata;
  end

  // banks
  wcb_sram_2p u_bank0_low (
    .clk     (clk),
    .rst_n   (rst_n),
    .a_en    (bank_a_en[0]),
    .a_we    (1'b1),
    .a_addr  (a_addr),
    .a_wdata (a_data[31:0]),
    .a_wmask (a_mask[31:0]),
    .a_rdata (),
    .b_en    (bank_b_en[0]),
    .b_we    (1'b0),
    .b_addr  (b_addr),
    .b_wdata (32'd0),
    .b_wmask (32'd0),
    .b_rdata (bank_rdata[0][31:0])
  );

  wcb_sram_2p u_bank0_high (
    .clk     (clk),
    .rst_n   (rst_n),
    .a_en    (bank_a_en[0]),
    .a_we    (1'b1),
    .a_addr  (a_addr),
    .a_wdata (a_data[63:32]),
    .a_wmask (a_mask[63:32]),
    .a_rdata (),
    .b_en    (bank_b_en[0]),
    .b_we    (1'b0),
    .b_addr  (b_addr),
    .b_wdata (32'd0),
    .b_wmask (32'd0),
    .b_rdata (bank_rdata[0][63:32])
  );

  wcb_sram_2p u_bank1_low (
    .clk     (clk),
    .rst_n   (rst_n),
    .a_en    (bank_a_en[1]),
    .a_we    (1'b1),
    .a_addr  (a_addr),
    .a_wdata (a_data[31:0]),
    .a_wmask (a_mask[31:0]),
    .a_rdata (),
    .b_en    (bank_b_en[1]),
    .b_we    (1'b0),
    .b_addr  (b_addr),
    .b_wdata (32'd0),
    .b_wmask (32'd0),
    .b_rdata (bank_rdata[1][31:0])
  );

  wcb_sram_2p u_bank1_high (
    .clk     (clk),
    .rst_n   (rst_n),
    .a_en    (bank_a_en[1]),
    .a_we    (1'b1),
    .a_addr  (a_addr),
    .a_wdata (a_data[63:32]),
    .a_wmask (a_mask[63:32]),
    .a_rdata (),
    .b_en    (bank_b_en[1]),
    .b_we    (1'b0),
    .b_addr  (b_addr),
    .b_wdata (32'd0),
    .b_wmask (32'd0),
    .b_rdata (bank_rdata[1][63:32])
  );

  wcb_sram_2p u_bank2_low (
    .clk     (clk),
    .rst_n   (rst_n),
    .a_en    (bank_a_en[2]),
    .a_we    (1'b1),
    .a_addr  (a_addr),
    .a_wdata (a_data[31:0]),
    .a_wmask (a_mask[31:0]),
    .a_rdata (),
    .b_en    (bank_b_en[2]),
    .b_we    (1'b0),
    .b_addr  (b_addr),
    .b_wdata (32'd0),
    .b_wmask (32'd0),
    .b_rdata (bank_rdata[2][31:0])
  );

  wcb_sram_2p u_bank2_high (
    .clk     (clk),
    .rst_n   (rst_n),
    .a_en    (bank_a_en[2]),
    .a_we    (1'b1),
    .a_addr  (a_addr),
    .a_wdata (a_data[63:32]),
    .a_wmask (a_mask[63:32]),
    .a_rdata (),
    .b_en    (bank_b_en[2]),
    .b_we    (1'b0),
    .b_addr  (b_addr),
    .b_wdata (32'd0),
    .b_wmask (32'd0),
    .b_rdata (bank_rdata[2][63:32])
  );

  wcb_sram_2p u_bank3_low (
    .clk     (clk),
    .rst_n   (rst_n),
    .a_en    (bank_a_en[3]),
    .a_we    (1'b1),
    .a_addr  (a_addr),
    .a_wdata (a_data[31:0]),
    .a_wmask (a_mask[31:0]),
    .a_rdata (),
    .b_en    (bank_b_en[3]),
    .b_we    (1'b0),
    .b_addr  (b_addr),
    .b_wdata (32'd0),
    .b_wmask (32'd0),
    .b_rdata (bank_rdata[3][31:0])
  );

  wcb_sram_2p u_bank3_high (
    .clk     (clk),
    .rst_n   (rst_n),
    .a_en    (bank_a_en[3]),
    .a_we    (1'b1),
    .a_addr  (a_addr),
    .a_wdata (a_data[63:32]),
    .a_wmask (a_mask[63:32]),
    .a_rdata (),
    .b_en    (bank_b_en[3]),
    .b_we    (1'b0),
    .b_addr  (b_addr),
    .b_wdata (32'd0),
    .b_wmask (32'd0),
    .b_rdata (bank_rdata[3][63:32])
  );

  // byte-valid map
  wcb_sram_2p u_map (
    .clk     (clk),
    .rst_n   (rst_n),
    .a_en    (map_a_en),
    .a_we    (1'b1),
    .a_addr  (a_addr),
    .a_wdata ({32{map_a_set}}),
    .a_wmask (map_a_mask),
    .a_rdata (),
    .b_en    (map_b_en),
    .b_we    (map_b_we),
    .b_addr  (b_addr),
    .b_wdata (32'd0),
    .b_wmask (32'hffff_ffff),
    .b_rdata (map_rdata)
  );

endmodule
