module wcb #(
  parameter int SB_DEPTH = 48
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_fabric,
  input  logic         rst_fabric_n,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         tlp_hdr_valid,
  output logic         tlp_hdr_ready,
  input  logic [127:0] tlp_hdr_data,
  input  logic         tlp_pld_valid,
  output logic         tlp_pld_ready,
  input  logic [63:0]  tlp_pld_data,
  input  logic [7:0]   tlp_pld_be,
  input  logic         tlp_pld_last,
  output logic         tlp_cpl_valid,
  input  logic         tlp_cpl_ready,
  output logic [63:0]  tlp_cpl_data,
  output logic [7:0]   tlp_cpl_tag,
  output logic [15:0]  tlp_cpl_req_id,
  output logic [2:0]   tlp_cpl_status,
  output logic         tlp_cpl_last,
  output logic         tlp_np_ok,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [63:0]  axi_wdata,
  output logic [7:0]   axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [63:0]  axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata
);

  // scan chains are stitched after placement
  for (genvar i = 0; i < 8; i++) begin : g_scan_out
    assign scan_out[i] = 1'b0;
  end

  // resets
  logic core_reset_n;
  logic fabric_reset_n;

  wcb_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_n)
  );

  wcb_reset_sync u_fabric_reset_sync (
    .clk        (clk_fabric),
    .rst_n      (rst_fabric_n),
    .test_mode  (test_mode),
    .rst_sync_n (fabric_reset_n)
  );

  // registers
  logic       core_ctrl_valid;
  logic       core_enable;
  logic [5:0] core_low_water;
  logic [15:0] core_timeout;
  logic       core_idle;
  logic       map_clear_done;
  logic       event_unsupported;
  logic       event_malformed;
  logic       event_berr;
  logic       event_rerr;

  wcb_regs u_regs (
    .clk_fabric             (clk_fabric),
    .rst_fabric_n           (fabric_reset_n),
    .clk_core               (clk_core),
    .rst_core_n             (core_reset_n),
    .scan_en                (scan_en),
    .ahb_hsel               (ahb_hsel),
    .ahb_haddr              (ahb_haddr),
    .ahb_htrans             (ahb_htrans),
    .ahb_hwrite             (ahb_hwrite),
    .ahb_hsize              (ahb_hsize),
    .ahb_hwdata             (ahb_hwdata),
    .ahb_hready             (ahb_hready),
    .ahb_hreadyout          (ahb_hreadyout),
    .ahb_hresp              (ahb_hresp),
    .ahb_hrdata             (ahb_hrdata),
    .core_ctrl_valid        (core_ctrl_valid),
    .core_enable            (core_enable),
    .core_low_water         (core_low_water),
    .core_timeout           (core_timeout),
    .core_idle              (core_idle),
    .core_map_clear_done    (map_clear_done),
    .core_event_unsupported (event_unsupported),
    .core_event_malformed   (event_malformed),
    .core_event_berr        (event_berr),
    .core_event_rerr        (event_rerr)
  );

  // ready outputs rise only after the map clear and the first control transfer
  logic accept_enable;
  logic tracker_empty;
  logic scoreboard_empty;
  logic read_queue_empty;
  logic header_queue_empty;
  logic drain_busy;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      accept_enable <= 1'b0;
      core_idle <= 1'b0;
    end else begin
      accept_enable <= core_ctrl_valid & map_clear_done;
      core_idle <= tracker_empty & scoreboard_empty & read_queue_empty & header_queue_empty & ~drain_busy;
    end
  end

  // ingress
  logic              cpl_valid;
  logic              cpl_ready;
  logic [63:0]       cpl_data;
  logic [7:0]        cpl_tag;
  logic [15:0]       cpl_req_id;
  logic [2:0]        cpl_status;
  logic              cpl_last;
  logic              read_space;
  logic              read_push;
  logic [39:3]       read_address;
  logic [3:0]        read_line_last;
  logic [6:0]        read_length;
  logic [7:0]        read_tag;
  logic [15:0]       read_req_id;
  logic              read_unsupported;
  logic [7:0]        write_pending;
  logic [7:0]        write_release;
  logic [7:0][27:0]  write_page;
  logic [7:0][3:0]   write_line_first;
  logic [7:0][3:0]   write_line_last;
  logic              write_retire;
  logic [2:0]        write_retire_index;
  logic              beat_valid;
  logic [39:3]       beat_address;
  logic [63:0]       beat_data;
  logic [7:0]        beat_be;
  logic [2:0]        beat_write;
  logic              beat_last;
  logic              beat_credit;

  wcb_ingress u_ingress (
    .clk                (clk_core),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .accept_enable      (accept_enable),
    .core_enable        (core_enable),
    .tlp_hdr_valid      (tlp_hdr_valid),
    .tlp_hdr_ready      (tlp_hdr_ready),
    .tlp_hdr_data       (tlp_hdr_data),
    .tlp_pld_valid      (tlp_pld_valid),
    .tlp_pld_ready      (tlp_pld_ready),
    .tlp_pld_data       (tlp_pld_data),
    .tlp_pld_be         (tlp_pld_be),
    .tlp_pld_last       (tlp_pld_last),
    .tlp_cpl_valid      (tlp_cpl_valid),
    .tlp_cpl_ready      (tlp_cpl_ready),
    .tlp_cpl_data       (tlp_cpl_data),
    .tlp_cpl_tag        (tlp_cpl_tag),
    .tlp_cpl_req_id     (tlp_cpl_req_id),
    .tlp_cpl_status     (tlp_cpl_status),
    .tlp_cpl_last       (tlp_cpl_last),
    .cpl_valid          (cpl_valid),
    .cpl_ready          (cpl_ready),
    .cpl_data           (cpl_data),
    .cpl_tag            (cpl_tag),
    .cpl_req_id         (cpl_req_id),
    .cpl_status         (cpl_status),
    .cpl_last           (cpl_last),
    .read_space         (read_space),
    .read_push          (read_push),
    .read_address       (read_address),
    .read_line_last     (read_line_last),
    .read_length        (read_length),
    .read_tag           (read_tag),
    .read_req_id        (read_req_id),
    .read_unsupported   (read_unsupported),
    .write_pending      (write_pending),
    .write_release      (write_release),
    .write_page         (write_page),
    .write_line_first   (write_line_first),
    .write_line_last    (write_line_last),
    .write_retire       (write_retire),
    .write_retire_index (write_retire_index),
    .beat_valid         (beat_valid),
    .beat_address       (beat_address),
    .beat_data          (beat_data),
    .beat_be            (beat_be),
    .beat_write         (beat_write),
    .beat_last          (beat_last),
    .beat_credit        (beat_credit),
    .header_queue_empty (header_queue_empty),
    .event_unsupported  (event_unsupported),
    .event_malformed    (event_malformed)
  );

  // tracker
  logic             merge_valid;
  logic [4:0]       merge_slot;
  logic [4:0]       merge_beat;
  logic [63:0]      merge_data;
  logic [7:0]       merge_be;
  logic             drain_ready;
  logic             commit_valid;
  logic [4:0]       commit_slot;
  logic [39:8]      commit_line;
  logic             slot_free;
  logic [4:0]       slot_free_index;
  logic             check_valid;
  logic             check_waiting;
  logic [39:12]     check_page;
  logic [3:0]       check_first;
  logic [3:0]       check_last;
  logic [7:0]       check_earlier;
  logic             tag_match;
  logic             scoreboard_match;
  logic             scan_valid;
  logic [39:12]     scan_page;
  logic [3:0]       scan_first;
  logic [3:0]       scan_last;

  wcb_tracker u_tracker (
    .clk                (clk_core),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .core_enable        (core_enable),
    .core_low_water     (core_low_water),
    .core_timeout       (core_timeout),
    .beat_valid         (beat_valid),
    .beat_address       (beat_address),
    .beat_data          (beat_data),
    .beat_be            (beat_be),
    .beat_write         (beat_write),
    .beat_last          (beat_last),
    .beat_credit        (beat_credit),
    .write_retire       (write_retire),
    .write_retire_index (write_retire_index),
    .merge_valid        (merge_valid),
    .merge_slot         (merge_slot),
    .merge_beat         (merge_beat),
    .merge_data         (merge_data),
    .merge_be           (merge_be),
    .drain_ready        (drain_ready),
    .commit_valid       (commit_valid),
    .commit_slot        (commit_slot),
    .commit_line        (commit_line),
    .slot_free          (slot_free),
    .slot_free_index    (slot_free_index),
    .check_valid        (check_valid),
    .check_waiting      (check_waiting),
    .check_page         (check_page),
    .check_first        (check_first),
    .check_last         (check_last),
    .check_earlier      (check_earlier),
    .tag_match          (tag_match),
    .scan_valid         (scan_valid),
    .scan_page          (scan_page),
    .scan_first         (scan_first),
    .scan_last          (scan_last),
    .empty              (tracker_empty)
  );

  // line buffer
  logic             drain_read;
  logic [4:0]       drain_slot;
  logic [4:0]       drain_beat;
  logic [3:0][63:0] bank_capture;
  logic [31:0]      map_capture;

  wcb_linebuf u_linebuf (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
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

  // drain
  logic scoreboard_full;

  wcb_drain u_drain (
    .clk             (clk_core),
    .rst_n           (core_reset_n),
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
    .busy            (drain_busy),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast)
  );

  assign axi_awlen = 8'd31;
  assign axi_awsize = 3'd3;
  assign axi_awburst = 2'b01;

  // scoreboard
  wcb_scoreboard #(
    .SB_DEPTH (SB_DEPTH)
  ) u_scoreboard (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .push        (commit_valid),
    .push_line   (commit_line),
    .full        (scoreboard_full),
    .empty       (scoreboard_empty),
    .check_page  (check_page),
    .check_first (check_first),
    .check_last  (check_last),
    .check_match (scoreboard_match),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .event_berr  (event_berr)
  );

  // read unit
  wcb_read u_read (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .accept_enable    (accept_enable),
    .read_space       (read_space),
    .read_push        (read_push),
    .read_address     (read_address),
    .read_line_last   (read_line_last),
    .read_length      (read_length),
    .read_tag         (read_tag),
    .read_req_id      (read_req_id),
    .read_unsupported (read_unsupported),
    .write_pending    (write_pending),
    .write_release    (write_release),
    .write_page       (write_page),
    .write_line_first (write_line_first),
    .write_line_last  (write_line_last),
    .check_valid      (check_valid),
    .check_waiting    (check_waiting),
    .check_page       (check_page),
    .check_first      (check_first),
    .check_last       (check_last),
    .check_earlier    (check_earlier),
    .tag_match        (tag_match),
    .scoreboard_match (scoreboard_match),
    .scan_valid       (scan_valid),
    .scan_page        (scan_page),
    .scan_first       (scan_first),
    .scan_last        (scan_last),
    .cpl_valid        (cpl_valid),
    .cpl_ready        (cpl_ready),
    .cpl_data         (cpl_data),
    .cpl_tag          (cpl_tag),
    .cpl_req_id       (cpl_req_id),
    .cpl_status       (cpl_status),
    .cpl_last         (cpl_last),
    .np_ok            (tlp_np_ok),
    .empty            (read_queue_empty),
    .event_rerr       (event_rerr),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast)
  );

  assign axi_arsize = 3'd3;
  assign axi_arburst = 2'b01;

endmodule
