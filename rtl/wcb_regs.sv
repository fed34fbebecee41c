module wcb_regs (
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  // htrans[0] and the upper data half are not needed
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        core_ctrl_valid,
  output logic        core_enable,
  output logic [5:0]  core_low_water,
  output logic [15:0] core_timeout,
  input  logic        core_idle,
  input  logic        core_map_clear_done,
  input  logic        core_event_unsupported,
  input  logic        core_event_malformed,
  input  logic        core_event_berr,
  input  logic        core_event_rerr
);

  localparam logic [31:0] BLOCK_ID = 32'h57CB_0100;
  localparam logic [5:0] LOW_WATER_RESET = 6'd4;
  localparam logic [15:0] TIMEOUT_RESET = 16'd256;

  // the gates of groups with a reset are held open during reset, because a reset that is
  // low from time zero has no falling edge in simulation and a closed group keeps its start value

  // address phase
  logic       phase_clk;
  logic       phase_valid;
  logic       phase_write;
  logic [7:0] phase_offset;
  logic [2:0] phase_size;

  wcb_clock_gate u_gate_phase (
    .clk         (clk_fabric),
    .enable      (ahb_hready | ~rst_fabric_n),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      phase_valid <= 1'b0;
      phase_write <= 1'b0;
      phase_offset <= '0;
      phase_size <= '0;
    end else begin
      phase_valid <= ahb_hsel & ahb_htrans[1];
      phase_write <= ahb_hwrite;
      phase_offset <= ahb_haddr;
      phase_size <= ahb_hsize;
    end
  end

  // data phase response
  logic phase_mapped;
  logic phase_size_legal;
  logic error_first;
  logic error_second;

  assign phase_mapped = phase_offset[7:5] == 3'd0;
  assign phase_size_legal = ~phase_size[2] & ~(phase_size[1] & phase_size[0]);
  assign error_first = phase_valid & ~(phase_mapped & phase_size_legal) & ~error_second;
  assign ahb_hreadyout = ~error_first;
  assign ahb_hresp = error_first | error_second;

  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      error_second <= 1'b0;
    end else begin
      error_second <= error_first;
    end
  end

  // write lanes
  logic       write_access;
  logic [1:0] write_lanes;
  logic       ctrl_lane0_write;
  logic       ctrl_lane1_write;
  logic       timeout_lane0_write;
  logic       timeout_lane1_write;

  assign write_access = phase_valid & phase_write & phase_mapped & phase_size_legal;

  always_comb begin
    case (phase_size[1:0])
      2'd0: write_lanes = {phase_offset[1:0] == 2'd1, phase_offset[1:0] == 2'd0};
      2'd1: write_lanes = {2{~phase_offset[1]}};
      default: write_lanes = 2'b11;
    endcase
  end

  assign ctrl_lane0_write = write_access & (phase_offset[4:2] == 3'd0) & write_lanes[0];
  assign ctrl_lane1_write = write_access & (phase_offset[4:2] == 3'd0) & write_lanes[1];
  assign timeout_lane0_write = write_access & (phase_offset[4:2] == 3'd1) & write_lanes[0];
  assign timeout_lane1_write = write_access & (phase_offset[4:2] == 3'd1) & write_lanes[1];

  // control registers
  logic        ctrl_clk;
  logic        ctrl_enable;
  logic [5:0]  ctrl_low_water;
  logic        timeout_clk;
  logic [15:0] timeout_cycles;

  wcb_clock_gate u_gate_ctrl (
    .clk         (clk_fabric),
    .enable      (ctrl_lane0_write | ctrl_lane1_write | ~rst_fabric_n),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      ctrl_enable <= 1'b0;
      ctrl_low_water <= LOW_WATER_RESET;
    end else begin
      if (ctrl_lane0_write) begin
        ctrl_enable <= ahb_hwdata[0];
      end
      if (ctrl_lane1_write) begin
        ctrl_low_water <= ahb_hwdata[13:8];
      end
    end
  end

  wcb_clock_gate u_gate_timeout (
    .clk         (clk_fabric),
    .enable      (timeout_lane0_write | timeout_lane1_write | ~rst_fabric_n),
    .test_enable (scan_en),
    .gated_clk   (timeout_clk)
  );

  always_ff @(posedge timeout_clk or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      timeout_cycles <= TIMEOUT_RESET;
    end else begin
      if (timeout_lane0_write) begin
        timeout_cycles[7:0] <= ahb_hwdata[7:0];
      end
      if (timeout_lane1_write) begin
        timeout_cycles[15:8] <= ahb_hwdata[15:8];
      end
    end
  end

  // control crossing, fabric side
  logic        control_sender_ready;
  logic        control_request;
  logic        control_ack;
  logic        control_ack_synced;
  logic        control_load;
  logic        control_hold_clk;
  logic [22:0] control_hold;

  wcb_sync u_sync_control_ack (
    .clk   (clk_fabric),
    .rst_n (rst_fabric_n),
    .d     (control_ack),
    .q     (control_ack_synced)
  );

  assign control_load = control_sender_ready & ~control_request & ~control_ack_synced;

  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      control_sender_ready <= 1'b0;
      control_request <= 1'b0;
    end else begin
      control_sender_ready <= 1'b1;
      control_request <= control_sender_ready & ~control_ack_synced;
    end
  end

  wcb_clock_gate u_gate_control_hold (
    .clk         (clk_fabric),
    .enable      (control_load),
    .test_enable (scan_en),
    .gated_clk   (control_hold_clk)
  );

  // left without reset so that a fabric reset never changes it while the core captures
  always_ff @(posedge control_hold_clk) begin
    control_hold <= {ctrl_enable, ctrl_low_water, timeout_cycles};
  end

  // control crossing, core side
  logic control_request_synced;
  logic control_capture;
  logic control_capture_clk;

  wcb_sync u_sync_control_request (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (control_request),
    .q     (control_request_synced)
  );

  assign control_capture = control_request_synced & ~control_ack;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      control_ack <= 1'b0;
    end else begin
      control_ack <= control_request_synced;
    end
  end

  wcb_clock_gate u_gate_control_capture (
    .clk         (clk_core),
    .enable      (control_capture | ~rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (control_capture_clk)
  );

  always_ff @(posedge control_capture_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_ctrl_valid <= 1'b0;
      core_enable <= 1'b0;
      core_low_water <= LOW_WATER_RESET;
      core_timeout <= TIMEOUT_RESET;
    end else begin
      core_ctrl_valid <= 1'b1;
      core_enable <= control_hold[22];
      core_low_water <= control_hold[21:16];
      core_timeout <= control_hold[15:0];
    end
  end

  // error counters and flags
  logic [15:0] count_unsupported;
  logic [15:0] count_malformed;
  logic [15:0] count_berr;
  logic [15:0] count_rerr;
  logic        flag_berr;
  logic        flag_rerr;

  wcb_regs_counter u_count_unsupported (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .increment (core_event_unsupported),
    .count     (count_unsupported)
  );

  wcb_regs_counter u_count_malformed (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .increment (core_event_malformed),
    .count     (count_malformed)
  );

  wcb_regs_counter u_count_berr (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .increment (core_event_berr),
    .count     (count_berr)
  );

  wcb_regs_counter u_count_rerr (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .increment (core_event_rerr),
    .count     (count_rerr)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      flag_berr <= 1'b0;
      flag_rerr <= 1'b0;
    end else begin
      flag_berr <= flag_berr | core_event_berr;
      flag_rerr <= flag_rerr | core_event_rerr;
    end
  end

  // status crossing, core side
  logic        status_sender_ready;
  logic        status_request;
  logic        status_ack;
  logic        status_ack_synced;
  logic        status_load;
  logic        status_snapshot_clk;
  logic [67:0] status_snapshot;

  wcb_sync u_sync_status_ack (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (status_ack),
    .q     (status_ack_synced)
  );

  assign status_load = status_sender_ready & ~status_request & ~status_ack_synced;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      status_sender_ready <= 1'b0;
      status_request <= 1'b0;
    end else begin
      status_sender_ready <= 1'b1;
      status_request <= status_sender_ready & ~status_ack_synced;
    end
  end

  wcb_clock_gate u_gate_status_snapshot (
    .clk         (clk_core),
    .enable      (status_load),
    .test_enable (scan_en),
    .gated_clk   (status_snapshot_clk)
  );

  // left without reset so that a core reset never changes it while the fabric captures
  always_ff @(posedge status_snapshot_clk) begin
    status_snapshot <= {count_rerr, count_berr, count_malformed, count_unsupported, flag_rerr, flag_berr, core_map_clear_done & core_ctrl_valid, core_idle};
  end

  // status crossing, fabric side
  logic        status_request_synced;
  logic        status_capture;
  logic        status_mirror_clk;
  logic [67:0] status_mirror;

  wcb_sync u_sync_status_request (
    .clk   (clk_fabric),
    .rst_n (rst_fabric_n),
    .d     (status_request),
    .q     (status_request_synced)
  );

  assign status_capture = status_request_synced & ~status_ack;

  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_request_synced;
    end
  end

  wcb_clock_gate u_gate_status_mirror (
    .clk         (clk_fabric),
    .enable      (status_capture | ~rst_fabric_n),
    .test_enable (scan_en),
    .gated_clk   (status_mirror_clk)
  );

  always_ff @(posedge status_mirror_clk or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      status_mirror <= '0;
    end else begin
      status_mirror <= status_snapshot;
    end
  end

  // read data, zero outside the data phase of a mapped read
  logic        read_phase;
  logic [31:0] read_value;

  assign read_phase = phase_valid & ~phase_write & phase_mapped & phase_size_legal;

  always_comb begin
    case (phase_offset[4:2])
      3'd0: read_value = {18'd0, ctrl_low_water, 7'd0, ctrl_enable};
      3'd1: read_value = {16'd0, timeout_cycles};
      3'd2: read_value = {28'd0, status_mirror[3:0]};
      3'd3: read_value = {16'd0, status_mirror[19:4]};
      3'd4: read_value = {16'd0, status_mirror[35:20]};
      3'd5: read_value = {16'd0, status_mirror[51:36]};
      3'd6: read_value = {16'd0, status_mirror[67:52]};
      default: read_value = BLOCK_ID;
    endcase
  end

  assign ahb_hrdata = read_phase ? read_value : 32'd0;

endmodule
