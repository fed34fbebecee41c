`timescale 1ns/1ps

module wcb_tb;

  localparam int PAGES = 16;
  localparam int SPACE = PAGES * 4096;
  localparam int LINES = SPACE / 256;
  localparam int SB_DEPTH = 48;
  // AWs that the block holds while AW is held, the presented one and one behind it
  localparam int HELD_AWS = 2;
  localparam int AHB_SLOTS = 1024;
  localparam logic [31:0] ID_VALUE = 32'h57CB0100;

  localparam int KIND_WRITE = 0;
  localparam int KIND_READ = 1;
  localparam int KIND_READ_UR = 2;
  localparam int KIND_UNSUPPORTED = 3;
  localparam int KIND_MALFORMED = 4;

  localparam int FAULT_NONE = 0;
  localparam int FAULT_MIDDLE = 1;
  localparam int FAULT_EARLY = 2;
  localparam int FAULT_LATE = 3;

  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_TIMEOUT = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_UNSUPPORTED = 8'h0C;
  localparam logic [7:0] REG_MALFORMED = 8'h10;
  localparam logic [7:0] REG_BERR = 8'h14;
  localparam logic [7:0] REG_RERR = 8'h18;
  localparam logic [7:0] REG_ID = 8'h1C;

  // clocks, resets and scan

  real period_ns = 7.5;
  real fabric_half_ns = 10.007;
  real core_drive_ns = 1.5;
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;

  // transaction layer

  logic tlp_hdr_valid = 1'b0;
  wire tlp_hdr_ready;
  logic [127:0] tlp_hdr_data = '0;
  logic tlp_pld_valid = 1'b0;
  wire tlp_pld_ready;
  logic [63:0] tlp_pld_data = '0;
  logic [7:0] tlp_pld_be = '0;
  logic tlp_pld_last = 1'b0;
  wire tlp_cpl_valid;
  logic tlp_cpl_ready = 1'b0;
  wire [63:0] tlp_cpl_data;
  wire [7:0] tlp_cpl_tag;
  wire [15:0] tlp_cpl_req_id;
  wire [2:0] tlp_cpl_status;
  wire tlp_cpl_last;
  wire tlp_np_ok;

  // axi

  wire axi_awvalid;
  logic axi_awready = 1'b0;
  wire [39:0] axi_awaddr;
  wire [7:0] axi_awlen;
  wire [2:0] axi_awsize;
  wire [1:0] axi_awburst;
  wire axi_wvalid;
  logic axi_wready = 1'b0;
  wire [63:0] axi_wdata;
  wire [7:0] axi_wstrb;
  wire axi_wlast;
  logic axi_bvalid = 1'b0;
  wire axi_bready;
  logic [1:0] axi_bresp = 2'b00;
  wire axi_arvalid;
  logic axi_arready = 1'b0;
  wire [39:0] axi_araddr;
  wire [7:0] axi_arlen;
  wire [2:0] axi_arsize;
  wire [1:0] axi_arburst;
  logic axi_rvalid = 1'b0;
  wire axi_rready;
  logic [63:0] axi_rdata = '0;
  logic [1:0] axi_rresp = 2'b00;
  logic axi_rlast = 1'b0;

  // ahb

  logic ahb_hsel = 1'b0;
  logic [7:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;

  wcb dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_fabric(clk_fabric),
    .rst_fabric_n(rst_fabric_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tlp_hdr_valid(tlp_hdr_valid),
    .tlp_hdr_ready(tlp_hdr_ready),
    .tlp_hdr_data(tlp_hdr_data),
    .tlp_pld_valid(tlp_pld_valid),
    .tlp_pld_ready(tlp_pld_ready),
    .tlp_pld_data(tlp_pld_data),
    .tlp_pld_be(tlp_pld_be),
    .tlp_pld_last(tlp_pld_last),
    .tlp_cpl_valid(tlp_cpl_valid),
    .tlp_cpl_ready(tlp_cpl_ready),
    .tlp_cpl_data(tlp_cpl_data),
    .tlp_cpl_tag(tlp_cpl_tag),
    .tlp_cpl_req_id(tlp_cpl_req_id),
    .tlp_cpl_status(tlp_cpl_status),
    .tlp_cpl_last(tlp_cpl_last),
    .tlp_np_ok(tlp_np_ok),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  // run bookkeeping

  string test_name = "workload";
  int seed = 1;
  int error_count = 0;
  longint core_cycle = 0;
  longint fabric_cycle = 0;
  longint watchdog_ns = 2000000;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR %0.1f ns [%s] %s", $realtime, test_name, message);
    if (error_count == 200) begin
      $display("BENCH FAIL %0d errors in %s (stopped early)", error_count, test_name);
      $finish;
    end
  endfunction

  // a rule checked every cycle reports its first breach, and the number of cycles in breach at the end
  int breaches [8] = '{default: 0};

  function automatic void fail_once(int rule, string message);
    if (breaches[rule] == 0)
      fail({message, " (first of this kind; later ones are counted)"});
    breaches[rule]++;
  endfunction

  function automatic void note(string message);
    $display("NOTE %0.1f ns [%s] %s", $realtime, test_name, message);
  endfunction

  // random numbers independent of the simulator
  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  // the bus models draw from streams of their own, so that runs repeat whatever order a simulator gives processes
  longint unsigned core_state = 64'hD1B54A32D192ED03;
  longint unsigned fabric_state = 64'h8CB92BA72F3D8DD7;

  function automatic int unsigned core_word();
    core_state = core_state ^ (core_state << 13);
    core_state = core_state ^ (core_state >> 7);
    core_state = core_state ^ (core_state << 17);
    return core_state[31:0] ^ core_state[63:32];
  endfunction

  function automatic bit core_chance(int percent);
    return int'(core_word() % 100) < percent;
  endfunction

  function automatic int core_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(core_word() % (high - low + 1));
  endfunction

  function automatic int unsigned fabric_word();
    fabric_state = fabric_state ^ (fabric_state << 13);
    fabric_state = fabric_state ^ (fabric_state >> 7);
    fabric_state = fabric_state ^ (fabric_state << 17);
    return fabric_state[31:0] ^ fabric_state[63:32];
  endfunction

  // address space: eight pairs of adjacent 4 KB pages spread over 40 bits

  logic [27:0] page_base [PAGES];

  // the pages that the model's counterexample cases name, and two random pairs high in the space
  function automatic void choose_case_pages();
    logic [27:0] literal [12];
    literal = '{28'h60, 28'h61, 28'h62, 28'h63, 28'h70, 28'h71, 28'h72, 28'h73, 28'h80, 28'h81, 28'h84, 28'h85};
    for (int page = 0; page < 12; page++)
      page_base[page] = literal[page];
  endfunction

  function automatic void choose_pages();
    for (int pair = 0; pair < PAGES / 2; pair++) begin
      logic [27:0] base;
      base = random_word();
      base[0] = 1'b0;
      base[27] = pair[0];
      base[26:24] = pair[3:1];
      page_base[2 * pair] = base;
      page_base[2 * pair + 1] = base + 28'd1;
    end
  endfunction

  function automatic int address_to_index(logic [63:0] address);
    if (address[63:40] != 0)
      return -1;
    for (int page = 0; page < PAGES; page++)
      if (address[39:12] == page_base[page])
        return page * 4096 + int'(address[11:0]);
    return -1;
  endfunction

  function automatic logic [63:0] index_to_address(int index);
    return {24'h0, page_base[index / 4096], 12'h0} + 64'(index % 4096);
  endfunction

  function automatic logic [63:0] line_address(int line);
    return index_to_address(line * 256);
  endfunction

  function automatic logic [7:0] initial_byte(int index);
    logic [15:0] position;
    position = 16'(index);
    return position[7:0] ^ position[15:8] ^ 8'hA5;
  endfunction

  // requests and payload

  typedef struct {
    int kind;
    logic [127:0] header;
    logic [63:0] address;
    int length;
    bit payload;
    int segment;
    int beat_first;
    int beat_count;
    logic [7:0] tag;
    logic [15:0] requester;
    int seq;
    longint accept_cycle;
    int spacing;
    int payload_delay;
    longint payload_cycle;
  } request_t;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0] enable;
    logic last;
  } beat_t;

  request_t requests [$];
  beat_t beat_store [$];
  int header_pending [$];
  int segment_pending [$];
  int segments_created = 0;
  int payload_headers_accepted = 0;
  int segments_done = 0;
  int segment_beat = 0;
  int accept_seq = 0;
  longint beats_accepted = 0;
  int requests_accepted = 0;
  longint last_fault_accept_cycle = -100000;
  longint last_header_cycle = -100000;

  int header_gap = 0;
  int payload_gap = 0;
  int header_lead = 6;
  int payload_lead = 1;
  bit hold_headers = 1'b0;
  bit hdr_ready_watch = 1'b0;
  int hdr_ready_drops = 0;

  // byte history in acceptance order, and the memory behind the AXI port

  typedef struct packed {
    int seq;
    logic [7:0] value;
  } entry_t;

  entry_t history [SPACE][$];
  int committed_seq [SPACE];
  int completed_seq [SPACE];
  logic [7:0] memory [SPACE];
  bit touched_flag [SPACE];
  int touched [$];

  function automatic void touch(int index);
    if (!touched_flag[index]) begin
      touched_flag[index] = 1'b1;
      touched.push_back(index);
    end
  endfunction

  // reads in flight, by tag

  typedef struct {
    bit active;
    bit unsupported;
    bit address_sent;
    bit fast;
    bit error_seen;
    int request;
    int beats;
    int beats_received;
    logic [63:0] error_beats;
    longint accept_cycle;
  } read_t;

  read_t reads [256];
  bit tag_busy [256];
  logic [7:0] completion_order [$];
  logic [7:0] r_owner [$];
  int r_owner_beats = 0;
  logic [63:0] r_data [256][$];
  int ar_waiting [$];
  int fast_reads = 0;
  int fast_reads_checked = 0;
  int fast_reads_worst = 0;
  bit ar_latency_check = 1'b0;
  int reads_completed = 0;

  // expected counters, cleared by a core reset

  int expect_unsupported = 0;
  int expect_malformed = 0;
  int expect_berr = 0;
  int expect_rerr = 0;

  // axi slave settings

  int awready_percent = 100;
  int wready_percent = 100;
  int arready_percent = 100;
  int bvalid_gap = 0;
  int rvalid_gap = 0;
  int b_latency_low = 1;
  int b_latency_high = 4;
  int r_latency_low = 1;
  int r_latency_high = 4;
  int b_error_percent = 0;
  int r_error_percent = 0;
  int cpl_ready_percent = 100;
  bit hold_ar = 1'b0;
  bit hold_aw = 1'b0;
  bit hold_w = 1'b0;
  int w_hold_beat = 0;
  int w_hold_cycles = 0;
  int w_hold_bursts = 0;
  int w_hold_left = 0;
  bit w_hold_done = 1'b0;
  // B responses still allowed, -1 for no limit
  int b_credits = -1;

  // axi slave state

  typedef struct packed {
    logic [39:0] address;
  } aw_t;

  typedef struct packed {
    int index;
    int seq;
  } commit_t;

  typedef struct {
    longint ready_cycle;
    logic [1:0] response;
    int commits;
    bit unrequested;
  } b_t;

  typedef struct packed {
    logic [63:0] data;
    logic [1:0] response;
    logic last;
    longint ready_cycle;
    logic unrequested;
  } r_t;

  logic [39:0] aw_queue [$];
  logic [63:0] w_data_queue [$];
  logic [7:0] w_strobe_queue [$];
  int w_beat = 0;
  int w_bursts_complete = 0;
  commit_t burst_commits [$];
  b_t b_queue [$];
  r_t r_queue [$];
  int outstanding = 0;
  int outstanding_peak = 0;
  int bursts_committed = 0;
  longint last_aw_cycle = -1;
  logic [39:0] last_aw_address = '0;
  longint first_aw_cycle_mark = -1;
  logic [39:0] aw_log [$];
  longint aw_cycle_log [$];
  longint last_arready_low = -1;

  // responses that no request asked for, sent in the first cycle after each core reset and when a test asks
  bit unrequested_mode = 1'b0;
  int unrequested_b_taken = 0;
  int unrequested_r_taken = 0;
  int unrequested_b_errors = 0;
  int unrequested_r_errors = 0;
  int unrequested_at_release = 0;
  int unrequested_sent = 0;
  longint unrequested_b_cycle = -100;

  bit core_started = 1'b0;
  bit core_in_init = 1'b1;
  bit core_first_step = 1'b0;
  logic [7:0] cpl_ready_history = '0;
  longint core_release_cycle = 0;
  int presented = -1;

  // samples taken at the falling edge, valid at the next rising edge

  logic s_hdr_ready, s_pld_ready, s_cpl_valid, s_cpl_last, s_np_ok;
  logic [63:0] s_cpl_data;
  logic [7:0] s_cpl_tag;
  logic [15:0] s_cpl_req_id;
  logic [2:0] s_cpl_status;
  logic s_awvalid, s_wvalid, s_wlast, s_bready, s_arvalid, s_rready;
  logic [39:0] s_awaddr, s_araddr;
  logic [7:0] s_awlen, s_arlen, s_wstrb;
  logic [2:0] s_awsize, s_arsize;
  logic [1:0] s_awburst, s_arburst;
  logic [63:0] s_wdata;

  // previous edge, for the stability checks
  logic p_cpl_valid = 1'b0, p_awvalid = 1'b0, p_wvalid = 1'b0, p_arvalid = 1'b0;
  logic p_cpl_stall = 1'b0, p_aw_stall = 1'b0, p_w_stall = 1'b0, p_ar_stall = 1'b0;
  logic [63:0] p_cpl_data;
  logic [7:0] p_cpl_tag;
  logic [2:0] p_cpl_status;
  logic p_cpl_last;
  logic [39:0] p_awaddr, p_araddr;
  logic [7:0] p_arlen;
  logic [63:0] p_wdata;
  logic [7:0] p_wstrb;
  logic p_wlast;

  always @(negedge clk_core) begin
    s_hdr_ready = tlp_hdr_ready;
    s_pld_ready = tlp_pld_ready;
    s_cpl_valid = tlp_cpl_valid;
    s_cpl_last = tlp_cpl_last;
    s_cpl_data = tlp_cpl_data;
    s_cpl_tag = tlp_cpl_tag;
    s_cpl_req_id = tlp_cpl_req_id;
    s_cpl_status = tlp_cpl_status;
    s_np_ok = tlp_np_ok;
    s_awvalid = axi_awvalid;
    s_awaddr = axi_awaddr;
    s_awlen = axi_awlen;
    s_awsize = axi_awsize;
    s_awburst = axi_awburst;
    s_wvalid = axi_wvalid;
    s_wdata = axi_wdata;
    s_wstrb = axi_wstrb;
    s_wlast = axi_wlast;
    s_bready = axi_bready;
    s_arvalid = axi_arvalid;
    s_araddr = axi_araddr;
    s_arlen = axi_arlen;
    s_arsize = axi_arsize;
    s_arburst = axi_arburst;
    s_rready = axi_rready;
    if (core_started)
      check_core_outputs();
  end

  function automatic void check_core_outputs();
    if ($isunknown({s_hdr_ready, s_pld_ready, s_cpl_valid, s_np_ok, s_awvalid, s_wvalid, s_bready, s_arvalid, s_rready}))
      fail("a core control output is unknown");
    if (s_cpl_valid === 1'b1 && $isunknown({s_cpl_tag, s_cpl_req_id, s_cpl_status, s_cpl_last}))
      fail("completion fields unknown while tlp_cpl_valid is high");
    if (s_awvalid === 1'b1 && $isunknown({s_awaddr, s_awlen, s_awsize, s_awburst}))
      fail("AW fields unknown while axi_awvalid is high");
    if (s_wvalid === 1'b1 && $isunknown({s_wstrb, s_wlast}))
      fail("W strobes or last unknown while axi_wvalid is high");
    if (s_arvalid === 1'b1 && $isunknown({s_araddr, s_arlen, s_arsize, s_arburst}))
      fail("AR fields unknown while axi_arvalid is high");
    if (rst_core_n === 1'b0) begin
      if (s_hdr_ready !== 1'b0 || s_pld_ready !== 1'b0 || s_bready !== 1'b0 || s_rready !== 1'b0 || s_np_ok !== 1'b0)
        fail("a TLP or AXI ready output is high during core reset");
      if (s_cpl_valid !== 1'b0 || s_awvalid !== 1'b0 || s_wvalid !== 1'b0 || s_arvalid !== 1'b0)
        fail("a TLP or AXI valid output is high during core reset");
    end
  endfunction

  // header construction

  function automatic logic [127:0] make_header(logic [2:0] format, logic [4:0] kind, logic [63:0] address, int length,
                                               logic [3:0] first_be, logic [3:0] last_be, logic [7:0] tag, logic [15:0] requester);
    logic [127:0] header;
    logic [9:0] length_field;
    header = '0;
    length_field = 10'(length);
    header[31:29] = format;
    header[28:24] = kind;
    header[9:0] = length_field;
    header[63:48] = requester;
    header[47:40] = tag;
    header[39:36] = last_be;
    header[35:32] = first_be;
    if (format[0]) begin
      header[95:64] = address[63:32];
      header[127:98] = address[31:2];
    end else begin
      header[95:66] = address[31:2];
    end
    return header;
  endfunction

  function automatic int beats_for(logic [63:0] address, int length);
    return ((address[2] ? 4 : 0) + length * 4 + 7) / 8;
  endfunction

  // builds a request with a payload that the header's count and enables describe, then applies a fault. A supported
  // write may also enable bytes outside its DWs on its first and last beat, which the block writes as well
  function automatic int build_request(int kind, logic [2:0] format, logic [4:0] type_field, logic [63:0] address, int length,
                                     logic [3:0] first_be, logic [3:0] last_be, int fault, int extra_beats,
                                     logic [7:0] first_outside = 8'h00, logic [7:0] last_outside = 8'h00);
    request_t request;
    int id;
    int count;
    int start;
    request.kind = kind;
    request.address = {address[63:2], 2'b00};
    request.length = length;
    request.tag = 0;
    request.requester = 16'(random_word());
    request.payload = format[1];
    request.segment = -1;
    request.seq = 0;
    request.accept_cycle = 0;
    request.spacing = 0;
    request.payload_delay = 0;
    request.payload_cycle = -1;
    request.beat_first = beat_store.size();
    request.beat_count = 0;
    if (kind == KIND_READ || kind == KIND_READ_UR || (kind == KIND_UNSUPPORTED && !format[1])) begin
      request.tag = allocate_tag();
    end
    request.header = make_header(format, type_field, request.address, length, first_be, last_be, request.tag, request.requester);
    if (format[1]) begin
      count = (type_field == 5'b00000) ? beats_for(request.address, length) : 1 + extra_beats;
      start = request.address[2] ? 4 : 0;
      if (fault == FAULT_EARLY)
        count = count - 1 - extra_beats;
      if (fault == FAULT_LATE)
        count = count + 1 + extra_beats;
      if (count < 1)
        count = 1;
      for (int k = 0; k < count; k++) begin
        beat_t beat;
        beat.data = {random_word(), random_word()};
        beat.enable = '0;
        for (int i = 0; i < 8; i++) begin
          int position;
          int dword;
          position = 8 * k + i - start;
          dword = position / 4;
          if (position >= 0 && dword < length) begin
            logic [3:0] dword_be;
            dword_be = (dword == 0) ? first_be : ((dword == length - 1) ? last_be : 4'hF);
            beat.enable[i] = dword_be[position % 4];
          end
        end
        if (type_field != 5'b00000 || kind == KIND_MALFORMED && fault != FAULT_MIDDLE)
          if (beat.enable == 0)
            beat.enable = 8'hFF;
        if (kind == KIND_WRITE && k == 0)
          beat.enable = beat.enable | first_outside;
        if (kind == KIND_WRITE && k == count - 1)
          beat.enable = beat.enable | last_outside;
        beat.last = (k == count - 1);
        beat_store.push_back(beat);
      end
      // a middle beat with half its enables low, or with only the one that extra_beats names
      if (fault == FAULT_MIDDLE)
        beat_store[request.beat_first + 2].enable = extra_beats > 0 ? ~(8'h01 << ((extra_beats - 1) % 8)) : 8'h0F;
      request.beat_count = count;
      request.segment = segments_created;
      segments_created++;
    end
    id = requests.size();
    requests.push_back(request);
    header_pending.push_back(id);
    if (format[1])
      segment_pending.push_back(id);
    return id;
  endfunction

  function automatic logic [7:0] allocate_tag();
    for (int attempt = 0; attempt < 256; attempt++) begin
      logic [7:0] tag;
      tag = 8'(random_word());
      if (!tag_busy[tag]) begin
        tag_busy[tag] = 1'b1;
        return tag;
      end
    end
    for (int tag = 0; tag < 256; tag++)
      if (!tag_busy[tag]) begin
        tag_busy[tag] = 1'b1;
        return 8'(tag);
      end
    fail("testbench ran out of read tags");
    return 0;
  endfunction

  function automatic int tags_in_use();
    int count;
    count = 0;
    for (int tag = 0; tag < 256; tag++)
      count += int'(tag_busy[tag]);
    return count;
  endfunction

  // a write that crosses a 4 KB boundary is unsupported by the decode rules
  function automatic int build_write(logic [63:0] address, int length, logic [3:0] first_be, logic [3:0] last_be,
                                     logic [7:0] first_outside = 8'h00, logic [7:0] last_outside = 8'h00);
    bit wide;
    logic [63:0] end_address;
    wide = address[39:32] != 0 || chance(30);
    if (length == 1)
      last_be = 4'h0;
    end_address = address + 64'(length * 4) - 1;
    return build_request(address[63:12] == end_address[63:12] ? KIND_WRITE : KIND_UNSUPPORTED, wide ? 3'b011 : 3'b010, 5'b00000,
                       address, length, first_be, last_be, FAULT_NONE, 0, first_outside, last_outside);
  endfunction

  function automatic int build_full_write(logic [63:0] address, int length);
    return build_write(address, length, 4'hF, 4'hF);
  endfunction

  function automatic int build_random_write(logic [63:0] address, int length);
    logic [3:0] first_be;
    logic [3:0] last_be;
    logic [7:0] first_outside;
    logic [7:0] last_outside;
    first_be = chance(70) ? 4'hF : 4'(random_range(1, 15));
    last_be = chance(70) ? 4'hF : 4'(random_range(1, 15));
    first_outside = chance(25) ? 8'(random_word()) : 8'h00;
    last_outside = chance(25) ? 8'(random_word()) : 8'h00;
    return build_write(address, length, first_be, last_be, first_outside, last_outside);
  endfunction

  // every byte of the first and last beat enabled
  function automatic int build_spread_write(logic [63:0] address, int length);
    return build_write(address, length, 4'hF, 4'hF, 8'hFF, 8'hFF);
  endfunction

  function automatic int build_read(logic [63:0] address, int length);
    bit wide;
    bit unsupported;
    logic [63:0] end_address;
    wide = address[63:32] != 0 || chance(30);
    end_address = address + 64'(length * 4) - 1;
    unsupported = address[63:40] != 0 || length > 128 || length == 0 || (address[63:12] != end_address[63:12]);
    return build_request(unsupported ? KIND_READ_UR : KIND_READ, wide ? 3'b001 : 3'b000, 5'b00000, address, length == 0 ? 1024 : length,
                       4'hF, length == 1 ? 4'h0 : 4'hF, FAULT_NONE, 0);
  endfunction

  // acceptance of a header

  function automatic void accept_request(int id);
    requests_accepted++;
    last_header_cycle = core_cycle;
    accept_seq++;
    requests[id].seq = accept_seq;
    requests[id].accept_cycle = core_cycle;
    if (requests[id].payload)
      payload_headers_accepted++;
    case (requests[id].kind)
      KIND_WRITE: record_write(id);
      KIND_READ: register_read(id, 1'b0);
      KIND_READ_UR: begin
        register_read(id, 1'b1);
        if (expect_unsupported < 65535)
          expect_unsupported++;
      end
      KIND_UNSUPPORTED: begin
        if (expect_unsupported < 65535)
          expect_unsupported++;
        if (!requests[id].header[30])
          tag_busy[requests[id].tag] = 1'b0;
        last_fault_accept_cycle = core_cycle;
      end
      KIND_MALFORMED: begin
        if (expect_malformed < 65535)
          expect_malformed++;
        last_fault_accept_cycle = core_cycle;
      end
      default: fail("unknown request kind");
    endcase
  endfunction

  function automatic void record_write(int id);
    logic [63:0] base;
    base = {requests[id].address[63:3], 3'b000};
    age_open(id);
    for (int k = 0; k < requests[id].beat_count; k++) begin
      beat_t beat;
      beat = beat_store[requests[id].beat_first + k];
      for (int i = 0; i < 8; i++)
        if (beat.enable[i]) begin
          int index;
          entry_t entry;
          index = address_to_index(base + 64'(8 * k + i));
          if (index < 0) begin
            fail("testbench wrote outside its address space");
            return;
          end
          entry.seq = requests[id].seq;
          entry.value = beat.data[8 * i +: 8];
          history[index].push_back(entry);
          touch(index);
        end
    end
  endfunction

  function automatic bit line_dirty(int line);
    for (int i = 0; i < 256; i++) begin
      int index;
      index = line * 256 + i;
      if (history[index].size() > 0)
        if (completed_seq[index] < history[index][history[index].size() - 1].seq)
          return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void register_read(int id, bit unsupported);
    logic [7:0] tag;
    tag = requests[id].tag;
    reads[tag].active = 1'b1;
    reads[tag].unsupported = unsupported;
    reads[tag].address_sent = 1'b0;
    reads[tag].error_seen = 1'b0;
    reads[tag].request = id;
    reads[tag].beats = unsupported ? 1 : beats_for(requests[id].address, requests[id].length);
    reads[tag].beats_received = 0;
    reads[tag].error_beats = '0;
    reads[tag].accept_cycle = core_cycle;
    reads[tag].fast = 1'b0;
    completion_order.push_back(tag);
    r_data[tag].delete();
    if (!unsupported) begin
      bit fast;
      int first_index;
      int last_index;
      fast = ar_latency_check && (core_cycle - last_fault_accept_cycle > 200);
      foreach (ar_waiting[j])
        if (!reads[ar_waiting[j]].fast)
          fast = 1'b0;
      first_index = address_to_index(requests[id].address);
      last_index = first_index + requests[id].length * 4 - 1;
      for (int line = first_index / 256; line <= last_index / 256 && fast; line++)
        if (line_dirty(line))
          fast = 1'b0;
      reads[tag].fast = fast;
      if (fast)
        fast_reads++;
      ar_waiting.push_back(tag);
    end
  endfunction

  // ordering rule for one byte that a read returns
  function automatic bit read_byte_allowed(int index, int read_seq, logic [7:0] value);
    logic [7:0] earlier_value;
    earlier_value = initial_byte(index);
    for (int j = 0; j < history[index].size(); j++) begin
      if (history[index][j].seq < read_seq)
        earlier_value = history[index][j].value;
      else if (history[index][j].value == value)
        return 1'b1;
    end
    return value == earlier_value;
  endfunction

  // a read waits for the B of every earlier write to its 256-byte lines, not only to the bytes that it reads
  function automatic void check_ar_order(int id);
    int first_line;
    int last_line;
    first_line = address_to_index(requests[id].address) / 256;
    last_line = (address_to_index(requests[id].address) + requests[id].length * 4 - 1) / 256;
    for (int index = 256 * first_line; index < 256 * (last_line + 1); index++) begin
      int earlier;
      earlier = 0;
      for (int j = history[index].size() - 1; j >= 0 && earlier == 0; j--)
        if (history[index][j].seq < requests[id].seq)
          earlier = history[index][j].seq;
      if (earlier > completed_seq[index]) begin
        fail($sformatf("AR for read tag %02x (request %0d, %010x length %0d) presented before the B of earlier request %0d writing %010x in its line",
                       requests[id].tag, requests[id].seq, requests[id].address, requests[id].length, earlier, index_to_address(index)));
        return;
      end
    end
  endfunction

  // burst commit: every strobed byte must take a value that a newer accepted write gave it
  function automatic void commit_burst(logic [39:0] address);
    int base;
    int commits;
    b_t response;
    base = address_to_index({24'h0, address});
    commits = 0;
    bursts_committed++;
    if (base < 0)
      fail($sformatf("burst to %010x, outside every address that was written", address));
    for (int k = 0; k < 32; k++) begin
      logic [63:0] data;
      logic [7:0] strobe;
      data = w_data_queue.pop_front();
      strobe = w_strobe_queue.pop_front();
      if (base >= 0)
        for (int i = 0; i < 8; i++)
          if (strobe[i]) begin
            int index;
            int first;
            int latest;
            logic [7:0] value;
            commit_t commit;
            index = base + 8 * k + i;
            value = data[8 * i +: 8];
            first = 0;
            latest = 0;
            for (int j = 0; j < history[index].size(); j++)
              if (history[index][j].seq > committed_seq[index] && history[index][j].value == value) begin
                if (first == 0)
                  first = history[index][j].seq;
                latest = history[index][j].seq;
              end
            if (first == 0) begin
              if (history[index].size() == 0)
                fail($sformatf("strobe on byte %010x that no accepted write covered (beat %0d)", address + 40'(8 * k + i), k));
              else
                fail($sformatf("byte %010x written with %02x, not a newer accepted value (beat %0d, memory holds %02x)",
                               address + 40'(8 * k + i), value, k, memory[index]));
            end else begin
              committed_seq[index] = first;
              memory[index] = value;
              commit.index = index;
              commit.seq = latest;
              burst_commits.push_back(commit);
              commits++;
            end
          end
    end
    response.ready_cycle = core_cycle + longint'(core_range(b_latency_low, b_latency_high));
    response.response = core_chance(b_error_percent) ? (core_chance(50) ? 2'b10 : 2'b11) : 2'b00;
    response.commits = commits;
    response.unrequested = 1'b0;
    b_queue.push_back(response);
  endfunction

  // core side, one step a cycle just after the rising edge

  always @(posedge clk_core) begin
    logic reset_at_edge;
    reset_at_edge = rst_core_n;
    #(core_drive_ns);
    core_cycle++;
    if (reset_at_edge !== 1'b1 || rst_core_n !== 1'b1)
      core_idle_drive();
    else
      core_step();
  end

  function automatic void core_idle_drive();
    core_first_step = 1'b1;
    tlp_hdr_valid = 1'b0;
    tlp_pld_valid = 1'b0;
    tlp_cpl_ready = 1'b0;
    axi_awready = 1'b0;
    axi_wready = 1'b0;
    axi_bvalid = 1'b0;
    axi_arready = 1'b0;
    axi_rvalid = 1'b0;
    axi_rlast = 1'b0;
    p_cpl_valid = 1'b0;
    p_awvalid = 1'b0;
    p_wvalid = 1'b0;
    p_arvalid = 1'b0;
    p_cpl_stall = 1'b0;
    p_aw_stall = 1'b0;
    p_w_stall = 1'b0;
    p_ar_stall = 1'b0;
  endfunction

  function automatic void core_step();
    bit hdr_fire, pld_fire, cpl_fire, aw_fire, w_fire, b_fire, ar_fire, r_fire;
    bit ar_presented;
    ar_presented = s_arvalid === 1'b1 && !p_ar_stall;
    hdr_fire = tlp_hdr_valid && s_hdr_ready === 1'b1;
    pld_fire = tlp_pld_valid && s_pld_ready === 1'b1;
    cpl_fire = s_cpl_valid === 1'b1 && tlp_cpl_ready;
    aw_fire = s_awvalid === 1'b1 && axi_awready;
    w_fire = s_wvalid === 1'b1 && axi_wready;
    b_fire = axi_bvalid && s_bready === 1'b1;
    ar_fire = s_arvalid === 1'b1 && axi_arready;
    r_fire = axi_rvalid && s_rready === 1'b1;

    check_stability();

    if (s_cpl_valid === 1'b1 && completion_order.size() == 0)
      fail_once(5, "tlp_cpl_valid high with no read waiting for its completion");
    if (s_awvalid === 1'b1 && core_cycle == unrequested_b_cycle + 1)
      fail("testbench: an AW was presented from the edge of an unrequested B, which the block may take as its response");

    if (s_pld_ready === 1'b1)
      core_in_init = 1'b0;
    if (core_in_init && s_np_ok === 1'b1)
      fail_once(1, "tlp_np_ok high before tlp_pld_ready after a core reset");
    if (core_in_init && s_hdr_ready === 1'b1)
      fail_once(2, "tlp_hdr_ready high before tlp_pld_ready after a core reset");
    if (!core_in_init && s_bready !== 1'b1)
      fail_once(3, "axi_bready low with the core out of reset");
    cpl_ready_history = {cpl_ready_history[6:0], tlp_cpl_ready};
    if (!core_in_init && s_rready !== 1'b1 && cpl_ready_history == 8'hFF)
      fail_once(4, $sformatf("axi_rready low although tlp_cpl_ready has been high for eight cycles (%0d reads without completion, %0d unsupported)",
                             completion_order.size(), unsupported_waiting()));
    if (hdr_ready_watch && !core_in_init && s_hdr_ready !== 1'b1)
      hdr_ready_drops++;

    if (hdr_fire) begin
      accept_request(header_pending[presented]);
      header_pending.delete(presented);
    end
    if (pld_fire) begin
      beats_accepted++;
      segment_beat++;
      if (tlp_pld_last) begin
        requests[segment_pending[0]].payload_cycle = core_cycle;
        void'(segment_pending.pop_front());
        segments_done++;
        segment_beat = 0;
      end
    end
    if (cpl_fire)
      check_completion();
    // a B taken at the edge at which an AR is first presented came too late for that AR
    if (ar_presented)
      check_presented_ar();
    if (b_fire)
      accept_b();
    if (aw_fire)
      accept_aw();
    if (w_fire)
      accept_w();
    while (w_bursts_complete > 0 && aw_queue.size() > 0) begin
      w_bursts_complete--;
      commit_burst(aw_queue.pop_front());
    end
    if (ar_fire)
      accept_ar();
    if (r_fire) begin
      if (r_queue.size() > 0 && r_queue[0].unrequested)
        take_unrequested_r(r_queue[0].response);
      else if (r_owner.size() > 0) begin
        r_data[r_owner[0]].push_back(axi_rdata);
        r_owner_beats++;
        if (axi_rlast) begin
          void'(r_owner.pop_front());
          r_owner_beats = 0;
        end
      end
      void'(r_queue.pop_front());
    end
    if (axi_arready !== 1'b1)
      last_arready_low = core_cycle;
    check_fast_reads();
    age_step(s_awvalid === 1'b1 && axi_awready !== 1'b1, s_wvalid === 1'b1 && axi_wready !== 1'b1);

    drive_header(hdr_fire);
    drive_payload(pld_fire);
    tlp_cpl_ready = core_chance(cpl_ready_percent);
    if (core_first_step) begin
      core_first_step = 1'b0;
      if (unrequested_mode) begin
        unrequested_b(2'b10);
        unrequested_r(1, 2'b10);
        unrequested_at_release++;
      end
    end
    drive_axi(b_fire, r_fire);
  endfunction

  function automatic void check_stability();
    if (p_cpl_stall && (s_cpl_valid !== 1'b1 || s_cpl_data !== p_cpl_data || s_cpl_tag !== p_cpl_tag ||
                        s_cpl_status !== p_cpl_status || s_cpl_last !== p_cpl_last))
      fail("completion changed or withdrawn while tlp_cpl_ready was low");
    if (p_aw_stall && (s_awvalid !== 1'b1 || s_awaddr !== p_awaddr))
      fail("AW changed or withdrawn while axi_awready was low");
    if (p_w_stall && (s_wvalid !== 1'b1 || s_wdata !== p_wdata || s_wstrb !== p_wstrb || s_wlast !== p_wlast))
      fail("W changed or withdrawn while axi_wready was low");
    if (p_ar_stall && (s_arvalid !== 1'b1 || s_araddr !== p_araddr || s_arlen !== p_arlen))
      fail("AR changed or withdrawn while axi_arready was low");
    p_cpl_stall = s_cpl_valid === 1'b1 && !tlp_cpl_ready;
    p_aw_stall = s_awvalid === 1'b1 && !axi_awready;
    p_w_stall = s_wvalid === 1'b1 && !axi_wready;
    p_ar_stall = s_arvalid === 1'b1 && !axi_arready;
    p_cpl_data = s_cpl_data;
    p_cpl_tag = s_cpl_tag;
    p_cpl_status = s_cpl_status;
    p_cpl_last = s_cpl_last;
    p_awaddr = s_awaddr;
    p_araddr = s_araddr;
    p_arlen = s_arlen;
    p_wdata = s_wdata;
    p_wstrb = s_wstrb;
    p_wlast = s_wlast;
  endfunction

  function automatic void drive_header(bit fired);
    if (tlp_hdr_valid && !fired)
      return;
    tlp_hdr_valid = 1'b0;
    presented = -1;
    if (header_pending.size() == 0 || hold_headers || core_chance(header_gap))
      return;
    for (int j = 0; j < header_pending.size(); j++) begin
      int id;
      id = header_pending[j];
      if (core_cycle + 1 < last_header_cycle + requests[id].spacing)
        return;
      // non-posted headers start only while tlp_np_ok is high, and posted ones may pass them
      if (!requests[id].header[30]) begin
        if (tlp_np_ok === 1'b1) begin
          present_header(j);
          return;
        end
      end else begin
        if (requests[id].segment < segments_done + header_lead)
          present_header(j);
        return;
      end
    end
  endfunction

  function automatic void present_header(int position);
    presented = position;
    tlp_hdr_valid = 1'b1;
    tlp_hdr_data = requests[header_pending[position]].header;
  endfunction

  function automatic void drive_payload(bit fired);
    if (tlp_pld_valid && !fired)
      return;
    tlp_pld_valid = 1'b0;
    if (segment_pending.size() == 0 || core_chance(payload_gap))
      return;
    begin
      int id;
      beat_t beat;
      id = segment_pending[0];
      if (segment_beat == 0 && requests[id].segment >= payload_headers_accepted + payload_lead)
        return;
      if (segment_beat == 0 && requests[id].payload_delay > 0 &&
          (requests[id].seq == 0 || core_cycle < requests[id].accept_cycle + requests[id].payload_delay))
        return;
      beat = beat_store[requests[id].beat_first + segment_beat];
      tlp_pld_valid = 1'b1;
      tlp_pld_data = beat.data;
      tlp_pld_be = beat.enable;
      tlp_pld_last = beat.last;
    end
  endfunction

  // completions

  function automatic void check_completion();
    logic [7:0] tag;
    int id;
    int beat;
    tag = s_cpl_tag;
    if (!reads[tag].active) begin
      fail($sformatf("completion with tag %02x that no outstanding read has", tag));
      return;
    end
    if (completion_order.size() > 0 && completion_order[0] != tag)
      fail($sformatf("completion for tag %02x while the oldest read without its completion is tag %02x", tag, completion_order[0]));
    id = reads[tag].request;
    beat = reads[tag].beats_received;
    if (s_cpl_req_id !== requests[id].requester)
      fail($sformatf("completion tag %02x has requester %04x, expected %04x", tag, s_cpl_req_id, requests[id].requester));
    if (reads[tag].unsupported) begin
      if (s_cpl_status !== 3'b001 || s_cpl_last !== 1'b1 || s_cpl_data !== 64'h0)
        fail($sformatf("unsupported read tag %02x: status %b last %b data %016x, expected UR, last, zero", tag, s_cpl_status,
                       s_cpl_last, s_cpl_data));
      finish_read(tag);
      return;
    end
    if (!reads[tag].address_sent) begin
      fail($sformatf("completion for read tag %02x before its AR", tag));
      return;
    end
    if (s_cpl_last !== (beat == reads[tag].beats - 1))
      fail($sformatf("read tag %02x beat %0d of %0d: tlp_cpl_last is %b", tag, beat, reads[tag].beats, s_cpl_last));
    if (reads[tag].error_beats[beat]) begin
      if (s_cpl_status !== 3'b100)
        fail($sformatf("read tag %02x beat %0d had an error R response, status %b, expected CA", tag, beat, s_cpl_status));
    end else begin
      if (s_cpl_status !== 3'b000)
        fail($sformatf("read tag %02x beat %0d status %b, expected SC", tag, beat, s_cpl_status));
      else begin
        check_completion_data(tag, beat);
        if (r_data[tag].size() == 0)
          fail($sformatf("completion beat for read tag %02x before its R beat", tag));
        else if (s_cpl_data !== r_data[tag][0])
          fail($sformatf("read tag %02x beat %0d: completion data %016x differs from R data %016x", tag, beat, s_cpl_data,
                         r_data[tag][0]));
      end
    end
    if (r_data[tag].size() > 0)
      void'(r_data[tag].pop_front());
    reads[tag].beats_received++;
    if (s_cpl_last === 1'b1 || reads[tag].beats_received >= reads[tag].beats)
      finish_read(tag);
  endfunction

  function automatic void check_completion_data(logic [7:0] tag, int beat);
    int id;
    logic [63:0] base;
    logic [63:0] low;
    logic [63:0] high;
    id = reads[tag].request;
    base = {requests[id].address[63:3], 3'b000} + 64'(8 * beat);
    low = requests[id].address;
    high = requests[id].address + 64'(requests[id].length * 4);
    for (int i = 0; i < 8; i++) begin
      logic [63:0] address;
      address = base + 64'(i);
      if (address >= low && address < high) begin
        int index;
        index = address_to_index(address);
        if ($isunknown(s_cpl_data[8 * i +: 8]) || !read_byte_allowed(index, requests[id].seq, s_cpl_data[8 * i +: 8])) begin
          fail($sformatf("read tag %02x byte %010x returned %02x, not allowed by the ordering rule (last earlier write gives %02x)",
                         tag, address, s_cpl_data[8 * i +: 8], expected_before(index, requests[id].seq)));
          return;
        end
      end
    end
  endfunction

  function automatic logic [7:0] expected_before(int index, int read_seq);
    logic [7:0] earlier_value;
    earlier_value = initial_byte(index);
    for (int j = 0; j < history[index].size(); j++)
      if (history[index][j].seq < read_seq)
        earlier_value = history[index][j].value;
    return earlier_value;
  endfunction

  function automatic int unsupported_waiting();
    int count;
    count = 0;
    foreach (completion_order[j])
      count += int'(reads[completion_order[j]].unsupported);
    return count;
  endfunction

  function automatic void finish_read(logic [7:0] tag);
    foreach (completion_order[j])
      if (completion_order[j] == tag) begin
        completion_order.delete(j);
        break;
      end
    reads[tag].active = 1'b0;
    tag_busy[tag] = 1'b0;
    reads_completed++;
  endfunction

  // uncontended reads reach AR by the fourth rising edge after acceptance
  function automatic void check_fast_reads();
    foreach (ar_waiting[j]) begin
      logic [7:0] tag;
      tag = ar_waiting[j];
      if (reads[tag].fast) begin
        if (last_arready_low >= reads[tag].accept_cycle) begin
          reads[tag].fast = 1'b0;
          fast_reads--;
        end else if (core_cycle > reads[tag].accept_cycle + 4) begin
          fail($sformatf("uncontended read tag %02x accepted at cycle %0d has no AR by the 4th rising edge", tag,
                         reads[tag].accept_cycle));
          reads[tag].fast = 1'b0;
        end
      end
    end
  endfunction

  // axi slave

  function automatic void accept_aw();
    if (s_awaddr[7:0] != 0 || s_awlen != 8'd31 || s_awsize != 3'd3 || s_awburst != 2'b01)
      fail($sformatf("AW %010x len %0d size %0d burst %b is not an aligned 32-beat INCR of 8 bytes", s_awaddr, s_awlen,
                     s_awsize, s_awburst));
    aw_queue.push_back(s_awaddr);
    aw_log.push_back(s_awaddr);
    aw_cycle_log.push_back(core_cycle);
    age_drained(s_awaddr);
    last_aw_cycle = core_cycle;
    last_aw_address = s_awaddr;
    outstanding++;
    if (outstanding > outstanding_peak)
      outstanding_peak = outstanding;
    if (outstanding > SB_DEPTH)
      fail($sformatf("%0d bursts outstanding, more than the scoreboard's %0d (%0d without all W beats, %0d waiting for B)",
                     outstanding, SB_DEPTH, aw_queue.size(), b_queue.size()));
  endfunction

  function automatic void accept_w();
    if ($isunknown(s_wstrb))
      fail("W beat with unknown strobes");
    else
      for (int i = 0; i < 8; i++)
        if (s_wstrb[i] && $isunknown(s_wdata[8 * i +: 8]))
          fail($sformatf("W beat with unknown data in strobed byte %0d", i));
    w_data_queue.push_back(s_wdata);
    w_strobe_queue.push_back(s_wstrb);
    if (s_wlast !== (w_beat == 31))
      fail($sformatf("axi_wlast is %b on beat %0d of a burst", s_wlast, w_beat));
    if (w_beat == 31 || s_wlast === 1'b1) begin
      while (w_beat < 31) begin
        w_data_queue.push_back('0);
        w_strobe_queue.push_back('0);
        w_beat++;
      end
      w_beat = 0;
      w_bursts_complete++;
      if (w_hold_done && w_hold_bursts > 0)
        w_hold_bursts--;
      w_hold_done = 1'b0;
    end else
      w_beat++;
  endfunction

  function automatic void accept_b();
    b_t response;
    response = b_queue.pop_front();
    if (response.unrequested) begin
      unrequested_b_taken++;
      unrequested_b_errors += int'(response.response[1]);
      unrequested_b_cycle = core_cycle;
      if (outstanding != 0 || aw_queue.size() != 0 || s_awvalid === 1'b1)
        fail("testbench: an unrequested B was taken while a burst was outstanding or presented");
      return;
    end
    for (int k = 0; k < response.commits; k++) begin
      commit_t commit;
      commit = burst_commits.pop_front();
      if (commit.seq > completed_seq[commit.index])
        completed_seq[commit.index] = commit.seq;
    end
    outstanding--;
    if (b_credits > 0)
      b_credits--;
    if (response.response != 2'b00 && expect_berr < 65535)
      expect_berr++;
  endfunction

  function automatic void check_presented_ar();
    foreach (ar_waiting[j]) begin
      int id;
      id = reads[ar_waiting[j]].request;
      if ({24'h0, s_araddr} == {requests[id].address[63:3], 3'b000} && int'(s_arlen) == reads[ar_waiting[j]].beats - 1) begin
        check_ar_order(id);
        return;
      end
    end
  endfunction

  function automatic void accept_ar();
    int found;
    found = -1;
    if (s_araddr[2:0] != 0 || s_arsize != 3'd3 || s_arburst != 2'b01 || s_arlen > 8'd64)
      fail($sformatf("AR %010x len %0d size %0d burst %b breaks the read format", s_araddr, s_arlen, s_arsize, s_arburst));
    foreach (ar_waiting[j]) begin
      int id;
      id = reads[ar_waiting[j]].request;
      if (found < 0 && {24'h0, s_araddr} == {requests[id].address[63:3], 3'b000} &&
          int'(s_arlen) == reads[ar_waiting[j]].beats - 1)
        found = j;
    end
    if (found < 0) begin
      fail($sformatf("AR %010x len %0d matches no accepted read", s_araddr, s_arlen));
      return;
    end
    if (found != 0)
      fail($sformatf("AR %010x is not for the oldest read waiting for its AR", s_araddr));
    begin
      logic [7:0] tag;
      int id;
      int base;
      longint ready;
      tag = ar_waiting[found];
      ar_waiting.delete(found);
      r_owner.push_back(tag);
      id = reads[tag].request;
      reads[tag].address_sent = 1'b1;
      if (reads[tag].fast) begin
        int latency;
        latency = int'(core_cycle - reads[tag].accept_cycle);
        fast_reads_checked++;
        if (latency > fast_reads_worst)
          fast_reads_worst = latency;
        if (latency > 4)
          fail($sformatf("uncontended read tag %02x reached AR %0d cycles after acceptance", tag, latency));
      end
      base = address_to_index({24'h0, s_araddr});
      ready = core_cycle + longint'(core_range(r_latency_low, r_latency_high));
      for (int k = 0; k <= int'(s_arlen); k++) begin
        r_t beat;
        for (int i = 0; i < 8; i++)
          beat.data[8 * i +: 8] = memory[base + 8 * k + i];
        beat.response = 2'b00;
        if (core_chance(r_error_percent)) begin
          beat.response = core_chance(50) ? 2'b10 : 2'b11;
          reads[tag].error_beats[k] = 1'b1;
          if (!reads[tag].error_seen && expect_rerr < 65535)
            expect_rerr++;
          reads[tag].error_seen = 1'b1;
        end
        beat.last = (k == int'(s_arlen));
        beat.ready_cycle = ready;
        beat.unrequested = 1'b0;
        r_queue.push_back(beat);
      end
    end
  endfunction

  function automatic void drive_axi(bit b_fired, bit r_fired);
    axi_awready = !hold_aw && core_chance(awready_percent);
    axi_arready = !hold_ar && core_chance(arready_percent);
    if (hold_w)
      axi_wready = 1'b0;
    else if (w_hold_bursts > 0 && w_beat >= w_hold_beat && !w_hold_done) begin
      if (w_hold_left == 0)
        w_hold_left = w_hold_cycles;
      w_hold_left--;
      axi_wready = 1'b0;
      if (w_hold_left == 0)
        w_hold_done = 1'b1;
    end else
      axi_wready = core_chance(wready_percent);
    if (!axi_bvalid || b_fired) begin
      axi_bvalid = 1'b0;
      if (b_queue.size() > 0 && b_queue[0].ready_cycle <= core_cycle &&
          (b_queue[0].unrequested || (b_credits != 0 && !core_chance(bvalid_gap)))) begin
        axi_bvalid = 1'b1;
        axi_bresp = b_queue[0].response;
      end
    end
    if (!axi_rvalid || r_fired) begin
      axi_rvalid = 1'b0;
      axi_rlast = 1'b0;
      if (r_queue.size() > 0 && r_queue[0].ready_cycle <= core_cycle && (r_queue[0].unrequested || !core_chance(rvalid_gap))) begin
        axi_rvalid = 1'b1;
        axi_rdata = r_queue[0].data;
        axi_rresp = r_queue[0].response;
        axi_rlast = r_queue[0].last;
      end
    end
    // no AR is taken while an unrequested beat waits, so that the beat meets no read that owes beats
    if (axi_rvalid && r_queue.size() > 0 && r_queue[0].unrequested)
      axi_arready = 1'b0;
  endfunction

  // unrequested responses join the back of the queues, and a test asks for them only while their channel is quiet
  function automatic void unrequested_b(logic [1:0] code);
    b_t response;
    response.ready_cycle = core_cycle;
    response.response = code;
    response.commits = 0;
    response.unrequested = 1'b1;
    b_queue.push_back(response);
    unrequested_sent++;
  endfunction

  function automatic void unrequested_r(int beats, logic [1:0] code);
    for (int k = 0; k < beats; k++) begin
      r_t beat;
      beat.data = 64'hFEDC_BA98_7654_3210 ^ 64'(unrequested_sent);
      beat.response = code;
      beat.last = (k == beats - 1);
      beat.ready_cycle = core_cycle;
      beat.unrequested = 1'b1;
      r_queue.push_back(beat);
      unrequested_sent++;
    end
  endfunction

  function automatic void take_unrequested_r(logic [1:0] code);
    unrequested_r_taken++;
    unrequested_r_errors += int'(code[1]);
    if (r_owner.size() != 0)
      fail("testbench: an unrequested R beat was taken while a read owed beats");
  endfunction

  function automatic bit unrequested_waiting();
    foreach (b_queue[j])
      if (b_queue[j].unrequested)
        return 1'b1;
    foreach (r_queue[j])
      if (r_queue[j].unrequested)
        return 1'b1;
    return 1'b0;
  endfunction

  // core reset: the transaction layer and the AXI port are reset with the block, buffered writes are lost

  always @(negedge rst_core_n) begin
    if (core_started)
      core_reset_event();
  end

  // the ports take transfers again no later than edge 160 after the release while the fabric is out of reset
  always @(posedge rst_core_n) begin
    longint released;
    released = core_cycle;
    if (core_started) begin
      while (rst_core_n && core_in_init && core_cycle < released + 161)
        @(posedge clk_core);
      #(1.0);
      if (rst_core_n && rst_fabric_n && core_in_init && fabric_up_since < $realtime - 400.0)
        fail("tlp_pld_ready still low 160 edges after rst_core_n rose");
    end
  end

  real fabric_up_since = 0.0;
  always @(posedge rst_fabric_n)
    fabric_up_since = $realtime;

  function automatic void core_reset_event();
    header_pending.delete();
    segment_pending.delete();
    segments_created = 0;
    payload_headers_accepted = 0;
    segments_done = 0;
    segment_beat = 0;
    for (int tag = 0; tag < 256; tag++) begin
      reads[tag].active = 1'b0;
      tag_busy[tag] = 1'b0;
    end
    ar_waiting.delete();
    completion_order.delete();
    r_owner.delete();
    r_owner_beats = 0;
    aw_queue.delete();
    w_data_queue.delete();
    w_strobe_queue.delete();
    w_beat = 0;
    w_bursts_complete = 0;
    burst_commits.delete();
    b_queue.delete();
    r_queue.delete();
    outstanding = 0;
    w_hold_left = 0;
    w_hold_done = 1'b0;
    age_lines.delete();
    foreach (touched[j]) begin
      int index;
      index = touched[j];
      while (history[index].size() > 0 && history[index][history[index].size() - 1].seq > committed_seq[index])
        void'(history[index].pop_back());
      completed_seq[index] = committed_seq[index];
    end
    expect_unsupported = 0;
    expect_malformed = 0;
    expect_berr = 0;
    expect_rerr = 0;
    core_in_init = 1'b1;
    cpl_ready_history = '0;
    core_idle_drive();
  endfunction

  // ahb master, with the bus HREADY from a model of a second slave

  typedef struct {
    bit select;
    logic [1:0] trans;
    logic [7:0] address;
    bit write;
    logic [2:0] size;
    logic [31:0] data;
    int other_waits;
    int id;
  } ahb_t;

  ahb_t ahb_queue [$];
  ahb_t address_phase;
  ahb_t data_phase;
  bit address_active = 1'b0;
  int data_owner = 0;
  int data_edges = 0;
  int other_wait_left = 0;
  logic other_ready = 1'b1;
  int ahb_next_id = 0;
  bit ahb_done [AHB_SLOTS];
  bit ahb_response [AHB_SLOTS];
  logic [31:0] ahb_rdata [AHB_SLOTS];
  int fabric_edges = 0;
  int ahb_hold_edges = 0;
  logic s_hreadyout, s_hresp, s_hready;
  logic [31:0] s_hrdata;
  bit fabric_started = 1'b0;

  assign ahb_hready = (data_owner == 1) ? ahb_hreadyout : other_ready;

  always @(negedge clk_fabric) begin
    s_hreadyout = ahb_hreadyout;
    s_hresp = ahb_hresp;
    s_hrdata = ahb_hrdata;
    s_hready = ahb_hready;
    if (fabric_started) begin
      if ($isunknown({s_hreadyout, s_hresp}))
        fail("ahb_hreadyout or ahb_hresp is unknown");
      if (rst_fabric_n === 1'b0 && (s_hreadyout !== 1'b1 || s_hresp !== 1'b0))
        fail("AHB slave not OKAY and ready during fabric reset");
      if (!(data_owner == 1 && data_phase.trans[1] && !data_phase.write && !ahb_expects_error(data_phase)) && s_hrdata !== 32'h0)
        fail_once(0, $sformatf("ahb_hrdata %08x outside the data phase of a read", s_hrdata));
    end
  end

  always @(posedge clk_fabric) begin
    logic reset_at_edge;
    reset_at_edge = rst_fabric_n;
    #(2.0);
    fabric_cycle++;
    if (reset_at_edge !== 1'b1 || rst_fabric_n !== 1'b1)
      fabric_idle();
    else
      fabric_step();
  end

  function automatic void fabric_idle();
    if (address_active)
      ahb_queue.push_front(address_phase);
    address_active = 1'b0;
    if (data_owner != 0 && data_phase.select && data_phase.trans == 2'b10) begin
      ahb_done[data_phase.id % AHB_SLOTS] = 1'b1;
      ahb_response[data_phase.id % AHB_SLOTS] = 1'b1;
    end
    data_owner = 0;
    other_ready = 1'b1;
    fabric_edges = 0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endfunction

  function automatic bit register_error(logic [7:0] address, logic [2:0] size);
    return size > 3'd2 || address > 8'h1F;
  endfunction

  function automatic bit ahb_expects_error(ahb_t transfer);
    return transfer.select && transfer.trans[1] && register_error(transfer.address, transfer.size);
  endfunction

  function automatic void fabric_step();
    fabric_edges++;
    if (data_owner == 1) begin
      data_edges++;
      if (ahb_expects_error(data_phase)) begin
        if (data_edges == 1 && (s_hreadyout !== 1'b0 || s_hresp !== 1'b1))
          fail($sformatf("AHB access to %02x size %0d: first ERROR cycle shows hreadyout %b hresp %b", data_phase.address,
                         data_phase.size, s_hreadyout, s_hresp));
        if (data_edges == 2 && (s_hreadyout !== 1'b1 || s_hresp !== 1'b1))
          fail($sformatf("AHB access to %02x size %0d: second ERROR cycle shows hreadyout %b hresp %b", data_phase.address,
                         data_phase.size, s_hreadyout, s_hresp));
      end else if (s_hreadyout !== 1'b1 || s_hresp !== 1'b0)
        fail($sformatf("AHB %s to %02x (htrans %b) not a zero-wait OKAY: hreadyout %b hresp %b",
                       data_phase.write ? "write" : "read", data_phase.address, data_phase.trans, s_hreadyout, s_hresp));
    end
    if (s_hready === 1'b1) begin
      if (data_owner == 1 && data_phase.trans[1]) begin
        if (data_phase.write && !ahb_expects_error(data_phase))
          age_control_write(data_phase.address, data_phase.size, data_phase.data);
        ahb_done[data_phase.id % AHB_SLOTS] = 1'b1;
        ahb_response[data_phase.id % AHB_SLOTS] = s_hresp;
        ahb_rdata[data_phase.id % AHB_SLOTS] = s_hrdata;
      end else if (data_owner == 2)
        ahb_done[data_phase.id % AHB_SLOTS] = 1'b1;
      data_owner = 0;
      if (address_active) begin
        data_phase = address_phase;
        data_edges = 0;
        if (address_phase.select)
          data_owner = 1;
        else if (address_phase.trans[1]) begin
          data_owner = 2;
          other_wait_left = address_phase.other_waits;
        end
        if (data_owner == 0 || !address_phase.trans[1])
          ahb_done[address_phase.id % AHB_SLOTS] = 1'b1;
      end
      address_active = 1'b0;
      if (ahb_queue.size() > 0 && fabric_edges >= 3 && ahb_hold_edges == 0) begin
        address_phase = ahb_queue.pop_front();
        address_active = 1'b1;
      end
    end else if (data_owner == 2 && other_wait_left > 0)
      other_wait_left--;
    if (ahb_hold_edges > 0)
      ahb_hold_edges--;
    other_ready = !(data_owner == 2 && other_wait_left > 0);
    ahb_hsel = address_active && address_phase.select;
    ahb_htrans = address_active ? address_phase.trans : 2'b00;
    ahb_haddr = address_active ? address_phase.address : 8'(fabric_word());
    ahb_hwrite = address_active ? address_phase.write : 1'b0;
    ahb_hsize = address_active ? address_phase.size : 3'd2;
    if (data_owner != 0 && data_phase.write)
      ahb_hwdata = data_phase.data;
    else
      ahb_hwdata = fabric_word();
  endfunction

  function automatic int ahb_push(bit select, logic [1:0] trans, logic [7:0] address, bit write, logic [2:0] size,
                                  logic [31:0] data, int other_waits);
    ahb_t transfer;
    transfer.select = select;
    transfer.trans = trans;
    transfer.address = address;
    transfer.write = write;
    transfer.size = size;
    transfer.data = data;
    transfer.other_waits = other_waits;
    transfer.id = ahb_next_id;
    ahb_done[ahb_next_id % AHB_SLOTS] = 1'b0;
    ahb_next_id++;
    ahb_queue.push_back(transfer);
    return transfer.id;
  endfunction

  task automatic ahb_wait(int id, output logic [31:0] data, output bit response);
    int limit;
    limit = 0;
    while (!ahb_done[id % AHB_SLOTS]) begin
      @(posedge clk_fabric);
      limit++;
      if (limit > 2000) begin
        fail("AHB transfer never completed");
        break;
      end
    end
    data = ahb_rdata[id % AHB_SLOTS];
    response = ahb_response[id % AHB_SLOTS];
  endtask

  task automatic ahb_write(logic [7:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
    logic [31:0] ignored;
    bit response;
    ahb_wait(ahb_push(1'b1, 2'b10, address, 1'b1, size, data, 0), ignored, response);
    if (response !== register_error(address, size))
      fail($sformatf("AHB write to %02x size %0d gave response %b", address, size, response));
  endtask

  task automatic ahb_read(logic [7:0] address, output logic [31:0] data, input logic [2:0] size = 3'd2);
    bit response;
    ahb_wait(ahb_push(1'b1, 2'b10, address, 1'b0, size, 0, 0), data, response);
    if (response !== register_error(address, size))
      fail($sformatf("AHB read of %02x size %0d gave response %b", address, size, response));
    if (!response && $isunknown(data))
      fail($sformatf("AHB read of %02x returned unknown bits %08x", address, data));
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_fabric(int cycles);
    repeat (cycles) @(posedge clk_fabric);
  endtask

  // software view

  int ctrl_low_water = 4;
  int ctrl_timeout = 256;

  task automatic set_control(bit enable, int low_water);
    ctrl_low_water = low_water;
    ahb_write(REG_CTRL, {18'h0, 6'(low_water), 7'h0, enable});
  endtask

  task automatic set_timeout(int cycles);
    ctrl_timeout = cycles;
    ahb_write(REG_TIMEOUT, 32'(cycles));
  endtask

  // a register value takes effect in the core within 16 fabric cycles of its data phase
  task automatic settle_control();
    wait_fabric(16);
    wait_core(2);
  endtask

  function automatic longint control_effect_cycles();
    return longint'($ceil(32.0 * fabric_half_ns / period_ns)) + 1;
  endfunction

  task automatic wait_status_bit(int bit_index, logic value, int limit_fabric, string what);
    logic [31:0] status;
    int waited;
    waited = 0;
    ahb_read(REG_STATUS, status);
    while (status[bit_index] !== value) begin
      wait_fabric(4);
      waited += 5;
      if (waited > limit_fabric) begin
        fail($sformatf("STATUS bit %0d never became %b while waiting for %s", bit_index, value, what));
        return;
      end
      ahb_read(REG_STATUS, status);
    end
  endtask

  task automatic configure(int timeout, int low_water);
    set_timeout(timeout);
    set_control(1'b1, low_water);
    wait_status_bit(1, 1'b1, 3000, "READY");
  endtask

  bit start_request = 1'b0;
  int start_timeout;
  int start_low_water;

  task automatic start_run(int timeout, int low_water);
    start_timeout = timeout;
    start_low_water = low_water;
    start_request = 1'b1;
    while (start_request)
      #(5.0);
  endtask

  initial forever begin
    #(5.0);
    if (start_request) begin
      power_on(start_timeout, start_low_water);
      start_request = 1'b0;
    end
  end

  task automatic power_on(int timeout, int low_water);
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    #(1.0);
    core_started = 1'b1;
    fabric_started = 1'b1;
    #(100.0 + real'(random_range(0, 4000)) / 100.0);
    rst_fabric_n = 1'b1;
    #(real'(random_range(0, 3000)) / 100.0);
    rst_core_n = 1'b1;
    configure(timeout, low_water);
  endtask

  task automatic wait_tlp_sent(int limit);
    int waited;
    sync_make();
    waited = 0;
    while (header_pending.size() > 0 || segment_pending.size() > 0) begin
      wait_core(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("requests not accepted after %0d cycles: %0d headers and %0d payload segments left", limit,
                       header_pending.size(), segment_pending.size()));
        return;
      end
    end
  endtask

  task automatic wait_reads(int limit);
    int waited;
    sync_make();
    waited = 0;
    while (tags_in_use() > 0) begin
      wait_core(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d reads still without their completions after %0d cycles", tags_in_use(), limit));
        return;
      end
    end
  endtask

  task automatic wait_quiet(int limit);
    wait_tlp_sent(limit);
    wait_reads(limit);
  endtask

  // flush every open line by clearing ENABLE, then wait for IDLE
  task automatic flush(int limit_fabric = 4000);
    int waited;
    set_control(1'b0, ctrl_low_water);
    wait_fabric(32);
    wait_status_bit(0, 1'b1, limit_fabric, "IDLE after a flush");
    if (outstanding != 0 || w_beat != 0 || aw_queue.size() != 0)
      fail($sformatf("STATUS.IDLE read as 1 with %0d bursts outstanding", outstanding));
    expect_no_drain(64, "after STATUS.IDLE");
    waited = 0;
    while (outstanding > 0 || w_beat != 0) begin
      wait_core(1);
      waited++;
      if (waited > 20000) begin
        fail("bursts still outstanding after STATUS.IDLE");
        break;
      end
    end
  endtask

  task automatic check_memory();
    int mismatches;
    mismatches = 0;
    foreach (touched[j]) begin
      int index;
      index = touched[j];
      if (history[index].size() > 0)
        if (memory[index] !== history[index][history[index].size() - 1].value) begin
          mismatches++;
          if (mismatches <= 8)
            fail($sformatf("after the flush byte %010x holds %02x, the last accepted write gave %02x", index_to_address(index),
                           memory[index], history[index][history[index].size() - 1].value));
        end
    end
    if (mismatches > 0)
      fail($sformatf("%0d bytes differ from the last accepted writes after the flush", mismatches));
  endtask

  task automatic check_registers();
    logic [31:0] value;
    wait_fabric(40);
    ahb_read(REG_STATUS, value);
    if (value !== {28'h0, expect_rerr > 0, expect_berr > 0, 2'b11})
      fail($sformatf("STATUS %08x, expected IDLE 1 READY 1 BERR %0d RERR %0d", value, expect_berr > 0, expect_rerr > 0));
    ahb_read(REG_UNSUPPORTED, value);
    if (value !== 32'(expect_unsupported))
      fail($sformatf("CNT_UNSUPPORTED %08x, expected %0d", value, expect_unsupported));
    ahb_read(REG_MALFORMED, value);
    if (value !== 32'(expect_malformed))
      fail($sformatf("CNT_MALFORMED %08x, expected %0d", value, expect_malformed));
    ahb_read(REG_BERR, value);
    if (value !== 32'(expect_berr))
      fail($sformatf("CNT_BERR %08x, expected %0d", value, expect_berr));
    ahb_read(REG_RERR, value);
    if (value !== 32'(expect_rerr))
      fail($sformatf("CNT_RERR %08x, expected %0d", value, expect_rerr));
    ahb_read(REG_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID %08x, expected %08x", value, ID_VALUE));
  endtask

  // drain everything, compare memory and registers, then take traffic again; one process runs it so that the
  // bench compiles quickly
  bit checkpoint_request = 1'b0;

  task automatic checkpoint();
    checkpoint_request = 1'b1;
    while (checkpoint_request)
      @(posedge clk_fabric);
  endtask

  initial forever begin
    @(posedge clk_fabric);
    if (checkpoint_request) begin
      wait_quiet(40000);
      flush();
      check_memory();
      check_registers();
      set_control(1'b1, ctrl_low_water);
      settle_control();
      checkpoint_request = 1'b0;
    end
  end

  task automatic end_run();
    checkpoint();
    $display("FIGURE cycles %0d", core_cycle);
    $display("NOTE %s: %0d requests accepted, %0d bursts, %0d reads completed, %0d uncontended reads timed (worst %0d cycles), peak %0d bursts outstanding",
             test_name, requests_accepted, bursts_committed, reads_completed, fast_reads_checked, fast_reads_worst, outstanding_peak);
    age_summary();
    if (unrequested_mode)
      $display("NOTE %s: unrequested responses taken: %0d B (%0d with an error response), %0d R (%0d with an error response), a B and an R after each of %0d core reset releases",
               test_name, unrequested_b_taken, unrequested_b_errors, unrequested_r_taken, unrequested_r_errors, unrequested_at_release);
    finish_bench();
  endtask

  function automatic void finish_bench();
    foreach (breaches[rule])
      if (breaches[rule] > 1)
        $display("NOTE rule %0d was breached in %0d cycles in all", rule, breaches[rule]);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %s", error_count, test_name);
    $finish;
  endfunction

  // clocks

  bit period_known = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.5;
    core_drive_ns = period_ns / 5.0;
    period_known = 1'b1;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #(3.3);
    forever begin
      clk_fabric = ~clk_fabric;
      #(fabric_half_ns);
    end
  end

  initial begin
    #(1.0);
    wait (watchdog_ns > 0);
    #(real'(watchdog_ns));
    fail($sformatf("watchdog: %s still running after %0d ns", test_name, watchdog_ns));
    finish_bench();
  end

  // traffic generators

  int hot_lines [8];
  bit traffic_stop = 1'b0;
  int traffic_busy = 0;

  function automatic void choose_hot_lines();
    hot_lines[0] = random_range(0, LINES - 2);
    hot_lines[1] = hot_lines[0] + 1;
    for (int i = 2; i < 8; i++)
      hot_lines[i] = random_range(0, LINES - 1);
  endfunction

  function automatic int pick_line(int hot_percent);
    return chance(hot_percent) ? hot_lines[random_range(0, 7)] : random_range(0, LINES - 1);
  endfunction

  function automatic int pick_length(int longest);
    int choice;
    choice = random_range(0, 99);
    if (choice < 45)
      return random_range(1, longest < 4 ? longest : 4);
    if (choice < 75)
      return random_range(1, longest < 16 ? longest : 16);
    return random_range(1, longest);
  endfunction

  // a supported write that stays inside its 4 KB page
  function automatic int build_page_write(int line, int longest);
    int offset;
    int length;
    int room;
    offset = random_range(0, 63) * 4;
    room = (4096 - ((line % 16) * 256 + offset)) / 4;
    length = pick_length(longest);
    if (length > room)
      length = room;
    return build_random_write(line_address(line) + 64'(offset), length);
  endfunction

  function automatic int build_page_read(int line, int longest);
    int offset;
    int length;
    int room;
    offset = random_range(0, 63) * 4;
    room = (4096 - ((line % 16) * 256 + offset)) / 4;
    length = pick_length(longest);
    if (length > room)
      length = room;
    return build_read(line_address(line) + 64'(offset), length);
  endfunction

  // unsupported, unsupported-read and malformed requests. Variants 16 to 19 are writes that fail row 4 of the decode
  // and also row 2 or 3, so they count as malformed
  function automatic int build_odd(int variant);
    logic [63:0] address;
    int kind;
    logic [2:0] format;
    logic [4:0] type_field;
    int length;
    logic [3:0] last_be;
    int fault;
    int extra;
    address = line_address(random_range(0, LINES - 1)) + 64'(random_range(0, 63) * 4);
    if (variant >= 8 && variant <= 11) begin
      case (variant)
        8: begin
          address = address | (64'h1 << random_range(40, 63));
          length = random_range(1, 16);
        end
        9: begin
          address = {address[63:8], 8'h0};
          length = random_range(129, 300);
        end
        10: begin
          address = {address[63:8], 8'h0};
          length = 0;
        end
        default: begin
          address = {address[63:12], 12'hFF8};
          length = random_range(3, 40);
        end
      endcase
      return build_read(address, length);
    end
    kind = variant < 12 ? KIND_UNSUPPORTED : KIND_MALFORMED;
    format = 3'b010;
    type_field = 5'b00000;
    last_be = 4'hF;
    fault = FAULT_NONE;
    extra = 0;
    length = 1;
    case (variant)
      0: begin
        format = 3'b011;
        address = address | (64'h1 << random_range(40, 63));
        length = random_range(1, 16);
      end
      1: begin
        address = {address[63:12], 12'hFF0};
        length = random_range(5, 64);
      end
      2: type_field = 5'b00010;
      3: begin
        format = 3'b011;
        type_field = 5'b10000;
        length = 2;
        extra = random_range(0, 3);
      end
      4: begin
        format = 3'b000;
        type_field = 5'b00010;
      end
      5: begin
        format = 3'b000;
        type_field = 5'b00100;
      end
      6: begin
        format = 3'b001;
        type_field = 5'b00001;
        length = 4;
      end
      7: format = 3'b100;
      12: begin
        address = {address[63:8], 8'h0};
        length = random_range(65, 80);
      end
      13: begin
        address = {address[63:8], 8'h0};
        length = random_range(8, 64);
        fault = FAULT_MIDDLE;
      end
      14: begin
        format = 3'b011;
        address = {address[63:8], 8'h0};
        length = random_range(4, 64);
        fault = FAULT_EARLY;
      end
      15: begin
        address = {address[63:8], 8'h0};
        length = random_range(1, 60);
        fault = FAULT_LATE;
        extra = random_range(0, 2);
      end
      16: begin
        address = {address[63:12], 12'hFFC};
        length = random_range(2, 16);
        fault = FAULT_EARLY;
      end
      17: begin
        format = 3'b011;
        address = address | (64'h1 << random_range(40, 63));
        length = random_range(1, 16);
        fault = FAULT_LATE;
        extra = random_range(0, 2);
      end
      18: begin
        address = {address[63:12], 12'hFF0};
        length = random_range(9, 32);
        fault = FAULT_MIDDLE;
        extra = random_range(1, 8);
      end
      default: begin
        address = {address[63:12], 12'hF00};
        length = random_range(65, 80);
      end
    endcase
    if (length == 1)
      last_be = 4'h0;
    return build_request(kind, format, type_field, address, length, 4'hF, last_be, fault, extra);
  endfunction

  // request generation runs in one process, so that its code is not repeated at every call in the tests

  localparam int MAKE_REQUEST = 0;
  localparam int MAKE_FULL_WRITE = 1;
  localparam int MAKE_RANDOM_WRITE = 2;
  localparam int MAKE_READ = 3;
  localparam int MAKE_PAGE_WRITE = 4;
  localparam int MAKE_PAGE_READ = 5;
  localparam int MAKE_ODD = 6;
  localparam int MAKE_SPREAD_WRITE = 7;

  typedef struct {
    int command;
    int kind;
    logic [2:0] format;
    logic [4:0] type_field;
    logic [63:0] address;
    int length;
    logic [3:0] first_be;
    logic [3:0] last_be;
    int fault;
    int extra;
    int spacing;
    int payload_delay;
  } make_t;

  make_t make_queue [$];
  int make_tickets = 0;
  int made_count = 0;
  int made_ids [$];

  event make_event;
  event made_event;

  initial forever begin
    @(make_event);
    while (make_queue.size() > 0) begin
      make_t order;
      int id;
      order = make_queue.pop_front();
      case (order.command)
        MAKE_FULL_WRITE: id = build_full_write(order.address, order.length);
        MAKE_RANDOM_WRITE: id = build_random_write(order.address, order.length);
        MAKE_READ: id = build_read(order.address, order.length);
        MAKE_PAGE_WRITE: id = build_page_write(int'(order.address), order.length);
        MAKE_PAGE_READ: id = build_page_read(int'(order.address), order.length);
        MAKE_ODD: id = build_odd(order.length);
        MAKE_SPREAD_WRITE: id = build_spread_write(order.address, order.length);
        default: id = build_request(order.kind, order.format, order.type_field, order.address, order.length, order.first_be,
                                    order.last_be, order.fault, order.extra);
      endcase
      requests[id].spacing = order.spacing;
      requests[id].payload_delay = order.payload_delay;
      made_ids.push_back(id);
      made_count++;
    end
    -> made_event;
  end

  // edges from the previous header's acceptance to the next request's, and from a write's acceptance to its payload
  int spacing = 0;
  int payload_delay = 0;

  // orders run in the order given; a caller that needs the request's index asks for it afterwards, because a
  // handshake for every order would loop many times within one time step
  task automatic make(make_t order);
    order.spacing = spacing;
    order.payload_delay = payload_delay;
    spacing = 0;
    payload_delay = 0;
    make_queue.push_back(order);
    make_tickets++;
    -> make_event;
  endtask

  task automatic sync_make();
    while (made_count < make_tickets)
      @(made_event);
  endtask

  task automatic made_id(output int id);
    sync_make();
    id = made_ids[make_tickets - 1];
  endtask

  task automatic make_simple(int command, logic [63:0] address, int length);
    make_t order;
    order.command = command;
    order.address = address;
    order.length = length;
    make(order);
  endtask

  task automatic add_request(int kind, logic [2:0] format, logic [4:0] type_field, logic [63:0] address, int length,
                             logic [3:0] first_be, logic [3:0] last_be, int fault, int extra);
    make_t order;
    order.command = MAKE_REQUEST;
    order.kind = kind;
    order.format = format;
    order.type_field = type_field;
    order.address = address;
    order.length = length;
    order.first_be = first_be;
    order.last_be = last_be;
    order.fault = fault;
    order.extra = extra;
    make(order);
  endtask

  task automatic full_write(logic [63:0] address, int length);
    make_simple(MAKE_FULL_WRITE, address, length);
  endtask

  task automatic random_write(logic [63:0] address, int length);
    make_simple(MAKE_RANDOM_WRITE, address, length);
  endtask

  task automatic spread_write(logic [63:0] address, int length);
    make_simple(MAKE_SPREAD_WRITE, address, length);
  endtask

  task automatic read_request(logic [63:0] address, int length);
    make_simple(MAKE_READ, address, length);
  endtask

  task automatic random_page_write(int line, int longest);
    make_simple(MAKE_PAGE_WRITE, 64'(line), longest);
  endtask

  task automatic random_page_read(int line, int longest);
    make_simple(MAKE_PAGE_READ, 64'(line), longest);
  endtask

  task automatic odd_request(int variant);
    make_simple(MAKE_ODD, 64'h0, variant);
  endtask

  task automatic throttle(int headers, int tags);
    sync_make();
    while ((header_pending.size() > headers || tags_in_use() > tags) && !traffic_stop)
      wait_core(1);
  endtask

  // random traffic runs in one process; start_traffic returns at once, run_traffic waits for the end
  bit traffic_request = 1'b0;
  int traffic_count;
  int traffic_write;
  int traffic_read;
  int traffic_hot;

  task automatic start_traffic(int count, int write_percent, int read_percent, int hot_percent);
    traffic_count = count;
    traffic_write = write_percent;
    traffic_read = read_percent;
    traffic_hot = hot_percent;
    traffic_busy++;
    traffic_request = 1'b1;
  endtask

  task automatic run_traffic(int count, int write_percent, int read_percent, int hot_percent);
    start_traffic(count, write_percent, read_percent, hot_percent);
    wait (traffic_busy == 0);
  endtask

  initial forever begin
    wait (traffic_request);
    traffic_request = 1'b0;
    for (int n = 0; n < traffic_count && !traffic_stop; n++) begin
      int choice;
      throttle(12, 40);
      choice = random_range(0, 99);
      if (choice < traffic_write)
        void'(build_page_write(pick_line(traffic_hot), 64));
      else if (choice < traffic_write + traffic_read)
        void'(build_page_read(pick_line(traffic_hot), 128));
      else
        void'(build_odd(random_range(0, 19)));
      if (chance(12))
        wait_core(random_range(1, 40));
    end
    traffic_busy--;
  end

  task automatic random_control(int rounds, int spacing);
    for (int n = 0; n < rounds && !traffic_stop; n++) begin
      int choice;
      wait_core(spacing);
      choice = random_range(0, 5);
      set_timeout(choice == 0 ? 0 : (choice == 1 ? random_range(1, 8) : random_range(9, 400)));
      set_control(1'b1, random_range(0, 8));
    end
  endtask

  // waits for an AW to the line of an address within a window of cycles after a reference cycle
  task automatic expect_drain(logic [63:0] address, longint from_cycle, int earliest, int latest, string what);
    forever begin
      for (int j = 0; j < aw_log.size(); j++)
        if (aw_cycle_log[j] >= from_cycle && {24'h0, aw_log[j]} == {address[63:8], 8'h0}) begin
          if (aw_cycle_log[j] < from_cycle + earliest)
            fail($sformatf("%s: line %010x drained %0d cycles after the reference, earliest allowed %0d", what, aw_log[j],
                           aw_cycle_log[j] - from_cycle, earliest));
          return;
        end
      if (core_cycle > from_cycle + latest) begin
        fail($sformatf("%s: line %010x not drained within %0d cycles", what, {address[63:8], 8'h0}, latest));
        return;
      end
      wait_core(1);
    end
  endtask

  task automatic expect_no_drain(int cycles, string what);
    int seen;
    seen = aw_log.size();
    wait_core(cycles);
    if (aw_log.size() != seen)
      fail($sformatf("%s: %0d bursts issued, none expected (first %010x)", what, aw_log.size() - seen, aw_log[seen]));
  endtask

  function automatic longint drain_reference(int id);
    return requests[id].payload_cycle > requests[id].accept_cycle ? requests[id].payload_cycle : requests[id].accept_cycle;
  endfunction

  task automatic wait_accepted(int id, int limit);
    int waited;
    waited = 0;
    while (requests[id].seq == 0 || (requests[id].payload && requests[id].payload_cycle < 0)) begin
      wait_core(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("request %0d not accepted within %0d cycles", id, limit));
        return;
      end
    end
  endtask

  task automatic wait_outstanding(int count, int limit, string what);
    int waited;
    waited = 0;
    while (outstanding != count || w_beat != 0) begin
      wait_core(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d bursts outstanding after %0d cycles of waiting for %s, expected %0d", outstanding, limit, what, count));
        return;
      end
    end
  endtask

  task automatic wait_core_ready(int limit, output int waited);
    waited = 0;
    while (s_hdr_ready !== 1'b1) begin
      wait_core(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("tlp_hdr_ready still low %0d cycles after reset", limit));
        return;
      end
    end
  endtask

  // workload: 256-byte aligned writes streamed far past the buffering

  task automatic test_workload();
    longint start_cycle;
    longint start_beats;
    longint end_cycle;
    longint end_beats;
    real rate;
    watchdog_ns = 400000;
    b_latency_low = 1;
    b_latency_high = 4;
    header_lead = 7;
    payload_lead = 0;
    start_run(256, 4);
    for (int i = 0; i < 220; i++)
      full_write(line_address(i % LINES), 64);
    while (beats_accepted < 48 * 32)
      wait_core(1);
    start_cycle = core_cycle;
    start_beats = beats_accepted;
    while (beats_accepted < 208 * 32)
      wait_core(1);
    end_cycle = core_cycle;
    end_beats = beats_accepted;
    rate = real'(end_beats - start_beats) * 8.0 * 1000.0 / (real'(end_cycle - start_cycle) * period_ns);
    $display("FIGURE ingress_mbps %0.1f", rate);
    note($sformatf("%0d payload bytes in %0d cycles of %0.3f ns", (end_beats - start_beats) * 8, end_cycle - start_cycle,
                   period_ns));
    if (end_cycle - start_cycle < 2000)
      fail("measurement window shorter than 2,000 cycles");
    if (rate < 1060.0)
      fail($sformatf("ingress rate %0.1f MB/s is below 1,060 MB/s", rate));
    end_run();
  endtask

  // mixed random traffic with moderate back-pressure

  task automatic test_random(bit heavy);
    watchdog_ns = 1500000;
    choose_hot_lines();
    header_gap = heavy ? 40 : random_range(0, 25);
    payload_gap = heavy ? 40 : random_range(0, 25);
    header_lead = random_range(1, 7);
    payload_lead = random_range(0, 4);
    awready_percent = heavy ? 35 : random_range(60, 100);
    wready_percent = heavy ? 45 : random_range(60, 100);
    arready_percent = heavy ? 35 : random_range(60, 100);
    cpl_ready_percent = heavy ? 40 : random_range(60, 100);
    bvalid_gap = heavy ? 50 : random_range(0, 30);
    rvalid_gap = heavy ? 50 : random_range(0, 30);
    b_latency_low = 1;
    b_latency_high = heavy ? 80 : random_range(2, 40);
    r_latency_low = 1;
    r_latency_high = heavy ? 60 : random_range(2, 30);
    b_error_percent = 3;
    r_error_percent = 2;
    start_run(random_range(0, 300), random_range(0, 8));
    fork
      run_traffic(heavy ? 450 : 700, 55, 32, 50);
      random_control(3, heavy ? 2500 : 2000);
    join
    end_run();
  endtask

  // collisions on one line or resource

  task automatic test_collide();
    int id;
    int line;
    watchdog_ns = 1500000;
    choose_case_pages();
    choose_hot_lines();
    start_run(40, 4);

    note("writes to one line back to back");
    line = hot_lines[0];
    for (int i = 0; i < 24; i++)
      random_write(line_address(line) + 64'(random_range(0, 48) * 4), random_range(1, 16));
    read_request(line_address(line), 64);
    for (int i = 0; i < 8; i++)
      random_write(line_address(line) + 64'(random_range(0, 60) * 4), random_range(1, 4));
    read_request(line_address(line) + 64'h40, 32);
    wait_quiet(5000);

    note("writes to a draining line");
    set_timeout(2);
    settle_control();
    wready_percent = 70;
    for (int i = 0; i < 80; i++) begin
      random_write(line_address(hot_lines[1]) + 64'(random_range(0, 62) * 4), random_range(1, 8));
      if (i % 8 == 7)
        read_request(line_address(hot_lines[1]), 64);
      if (chance(50))
        wait_core(random_range(0, 6));
    end
    wait_quiet(8000);
    wready_percent = 100;

    note("reads against open lines");
    set_timeout(65535);
    settle_control();
    for (int i = 0; i < 8; i++) begin
      line = random_range(0, LINES - 3);
      if (line % 16 > 13)
        line = line - 2;
      random_write(line_address(line) + 64'(random_range(0, 63) * 4), random_range(1, 32));
      random_write(line_address(line + 1) + 64'(random_range(0, 31) * 4), random_range(1, 16));
      read_request(line_address(line) + 64'(random_range(0, 63) * 4), random_range(1, 128));
      wait_quiet(4000);
    end

    note("reads against outstanding bursts");
    set_timeout(0);
    settle_control();
    b_latency_low = 150;
    b_latency_high = 200;
    for (int i = 0; i < 4; i++) begin
      int seen;
      line = random_range(0, LINES - 1);
      seen = aw_log.size();
      full_write(line_address(line), 16);
      while (bursts_committed == 0 || aw_log.size() == seen || w_bursts_complete > 0 || w_beat != 0)
        wait_core(1);
      read_request(line_address(line), 32);
      read_request(line_address(line) + 64'h20, 1);
      wait_quiet(4000);
    end
    b_latency_low = 1;
    b_latency_high = 4;

    note("reads behind a write still queued or allocating its line");
    set_timeout(30);
    settle_control();
    for (int gap = 0; gap < 10; gap++)
      for (int delay = 0; delay < 3; delay++) begin
        line = random_range(0, LINES - 1);
        payload_lead = 0;
        payload_gap = delay * 30;
        random_write(line_address(line) + 64'(random_range(0, 15) * 4), random_range(1, 8));
        wait_core(gap);
        read_request(line_address(line), 16);
        random_write(line_address(line) + 64'(random_range(0, 15) * 4), random_range(1, 4));
        wait_quiet(4000);
      end
    payload_gap = 0;
    payload_lead = 1;

    note("drain racing merges into the same line");
    for (int timeout = 0; timeout < 4; timeout++) begin
      set_timeout(timeout);
      settle_control();
      wready_percent = 60 + 10 * timeout;
      line = hot_lines[2 + timeout];
      for (int i = 0; i < 60; i++) begin
        random_write(line_address(line) + 64'(random_range(0, 63) * 4), random_range(1, 4));
        if (i % 20 == 19)
          read_request(line_address(line), 64);
      end
      wait_quiet(8000);
    end
    set_control(1'b1, 31);
    settle_control();
    for (int i = 0; i < 60; i++)
      random_write(line_address(hot_lines[6]) + 64'(random_range(0, 63) * 4), random_range(1, 4));
    wait_quiet(8000);
    wready_percent = 100;
    set_control(1'b1, 4);
    set_timeout(40);
    checkpoint();

    note("a read is not starved by later writes to its line");
    set_control(1'b1, 4);
    set_timeout(8);
    settle_control();
    for (int round = 0; round < 3; round++) begin
      int id;
      longint started;
      line = hot_lines[3 + round];
      random_write(line_address(line) + 64'h10, 4);
      read_request(line_address(line), 64);
      made_id(id);
      for (int i = 0; i < 800; i++)
        random_write(line_address(line) + 64'(random_range(0, 63) * 4), random_range(1, 2));
      wait_accepted(id, 2000);
      started = core_cycle;
      while (reads[requests[id].tag].active && !reads[requests[id].tag].address_sent && core_cycle < started + 300)
        wait_core(1);
      if (reads[requests[id].tag].active && !reads[requests[id].tag].address_sent) begin
        fail("a read waited 300 cycles for AR behind a stream of later writes to its line");
        while (reads[requests[id].tag].active && !reads[requests[id].tag].address_sent && core_cycle < started + 20000)
          wait_core(1);
        note($sformatf("the read reached AR after %0d cycles, %0d of the later writes accepted by then", core_cycle - started,
                       requests_accepted));
      end
      wait_quiet(20000);
    end

    note("reads against lines in every slot: a queued read flushes its line, and flushed lines drain oldest first");
    set_control(1'b1, 0);
    set_timeout(65535);
    settle_control();
    b_latency_low = 150;
    b_latency_high = 150;
    for (int fillers = 0; fillers < 28; fillers++) begin
      int waiting;
      int queued;
      int seen;
      int base;
      logic [63:0] first_line;
      logic [63:0] second_line;
      for (int i = 0; i < fillers; i++)
        full_write(line_address(128 + i) + 64'(8 * (i % 32)), 2);
      first_line = line_address(192 + fillers % 8);
      second_line = line_address(200 + fillers % 8);
      full_write(first_line, 2);
      full_write(second_line + 64'h40, 2);
      read_request(first_line, 2);
      made_id(waiting);
      read_request(second_line + 64'h40, 2);
      made_id(queued);
      wait_accepted(queued, 2000);
      expect_drain(second_line, requests[queued].accept_cycle, 0, 64, "line of a read queued behind a waiting read");
      if (reads[requests[waiting].tag].active && reads[requests[waiting].tag].address_sent)
        fail("the earlier read did not wait for its B");
      wait_quiet(4000);
      base = 208 + 3 * (fillers % 4);
      full_write(line_address(base + 2), 2);
      full_write(line_address(base), 2);
      full_write(line_address(base + 1), 2);
      wait_quiet(2000);
      wait_core(20);
      seen = aw_log.size();
      read_request(line_address(base) + 64'h80, 128);
      wait_quiet(4000);
      if (aw_log.size() - seen != 3)
        fail($sformatf("a read over three open lines drained %0d lines", aw_log.size() - seen));
      else if ({24'h0, aw_log[seen]} != line_address(base + 2) || {24'h0, aw_log[seen + 1]} != line_address(base) ||
               {24'h0, aw_log[seen + 2]} != line_address(base + 1))
        fail("the lines that a read flushed did not drain oldest first");
      flush();
      set_control(1'b1, 0);
      settle_control();
    end
    b_latency_low = 1;
    b_latency_high = 4;

    note("two lines flushed by one read drain oldest first, for every pair of slots");
    set_control(1'b1, 0);
    set_timeout(65535);
    settle_control();
    for (int round = 0; round < 31; round++)
      flush_pair_round(round);

    note("case C1: the drain chooses a line while its second write is in the merge stages");
    set_control(1'b1, 0);
    set_timeout(65535);
    settle_control();
    for (int second = 1; second <= 4; second++)
      for (int later = 1; later <= 11; later++) begin
        full_write(64'h70000, 2);
        spacing = second;
        full_write(64'h70000, 2);
        spacing = later;
        read_request(64'h70000, 2);
        wait_quiet(4000);
      end

    note("case C2: the drain meets a merge in flight");
    for (int later = 1; later <= 11; later++) begin
      full_write(64'h70100, 2);
      spacing = 1;
      full_write(64'h70108, 2);
      spacing = later;
      read_request(64'h70100, 4);
      wait_quiet(4000);
    end

    note("case C4: two reads behind two writes to one line");
    set_control(1'b1, 1);
    for (int timeout = 0; timeout <= 4; timeout++) begin
      set_timeout(timeout);
      settle_control();
      full_write(64'h71000, 2);
      spacing = 1;
      full_write(64'h71000, 2);
      spacing = 2;
      read_request(64'h71000, 2);
      spacing = 1;
      read_request(64'h71000, 2);
      wait_quiet(600);
    end

    note("case C5: a read right behind a write still in the header queue");
    set_control(1'b1, 0);
    set_timeout(65535);
    settle_control();
    payload_lead = 0;
    for (int late = 0; late <= 30; late += 10) begin
      payload_delay = late;
      full_write(64'h72000 + 64'(late * 8), 2);
      spacing = 1;
      read_request(64'h72000 + 64'(late * 8), 2);
      wait_quiet(4000);
    end
    payload_lead = 1;

    // the write's payload is held back, so the write waits in the header queue while the read is checked
    note("a read behind a write still in the header queue to other bytes of its line");
    set_control(1'b1, 4);
    set_timeout(65535);
    settle_control();
    payload_lead = 0;
    for (int gap = 1; gap <= 4; gap++)
      for (int place = 0; place < 4; place++) begin
        logic [63:0] line;
        logic [11:0] offsets [4];
        offsets = '{12'h080, 12'h040, 12'h0F8, 12'h010};
        line = line_address(160 + place + 4 * (gap % 2));
        payload_delay = 20 + 10 * ((gap + place) % 2);
        full_write(line, 4);
        spacing = gap;
        read_request(line + 64'(offsets[place]), 4);
        wait_quiet(4000);
      end

    note("a read behind a one-DW write whose beat enables the read's bytes outside the write's DW");
    for (int j = 0; j < 32; j++) begin
      logic [63:0] line;
      line = line_address(168 + j % 8);
      payload_delay = 20 + j % 3 * 10;
      spread_write(line + 64'(8 * j + 4), 1);
      spacing = 2;
      read_request(line + 64'(8 * j), 1);
      wait_quiet(4000);
    end
    payload_lead = 1;
    set_control(1'b1, 0);
    settle_control();

    note("case C6: a read during a burst that has no B yet");
    set_timeout(0);
    settle_control();
    b_latency_low = 20;
    b_latency_high = 20;
    for (int round = 0; round < 4; round++) begin
      w_hold_beat = 30;
      w_hold_cycles = 30;
      w_hold_bursts = 1;
      full_write(64'h730F0 - 64'(round * 256), 4);
      spacing = 6;
      read_request(64'h730F8 - 64'(round * 256), 2);
      wait_quiet(4000);
      w_hold_bursts = 0;
    end
    b_latency_low = 1;
    b_latency_high = 4;
    set_control(1'b1, 4);
    set_timeout(40);
    checkpoint();

    note("mixed traffic on two hot lines");
    run_traffic(200, 60, 35, 90);
    end_run();
  endtask

  // an empty buffer gives its slots out in order, so slot s holds the s-th line opened. round r pairs slots r + k and
  // r - k modulo 31 and leaves slot r alone, so the 31 rounds meet every pair of slots 0 to 30 once
  task automatic flush_pair_round(int round);
    int partner [31];
    logic [63:0] line_of [31];
    int pair;
    partner[round] = -1;
    for (int k = 1; k <= 15; k++) begin
      partner[(round + k) % 31] = (round + 31 - k) % 31;
      partner[(round + 31 - k) % 31] = (round + k) % 31;
    end
    pair = 0;
    for (int slot = 0; slot < 31; slot++)
      if (partner[slot] < 0)
        line_of[slot] = line_address(30);
      else if (partner[slot] > slot) begin
        line_of[slot] = line_address(2 * pair + round % 2);
        line_of[partner[slot]] = line_address(2 * pair + 1 - round % 2);
        pair++;
      end
    for (int slot = 0; slot < 31; slot++)
      full_write(line_of[slot] + 64'(8 * slot), 2);
    wait_tlp_sent(2000);
    wait_core(20);
    for (int slot = 0; slot < 31; slot++) begin
      int seen;
      seen = aw_log.size();
      if (partner[slot] < 0) begin
        read_request(line_of[slot], 2);
        wait_quiet(4000);
      end else if (partner[slot] > slot) begin
        logic [63:0] low;
        low = line_of[slot] < line_of[partner[slot]] ? line_of[slot] : line_of[partner[slot]];
        read_request(low + 64'hF8, 4);
        wait_quiet(4000);
        if (aw_log.size() - seen != 2)
          fail($sformatf("round %0d: a read over the lines of slots %0d and %0d drained %0d lines", round, slot, partner[slot],
                         aw_log.size() - seen));
        else if ({24'h0, aw_log[seen]} != line_of[slot] || {24'h0, aw_log[seen + 1]} != line_of[partner[slot]])
          fail($sformatf("round %0d: a read flushed %010x (slot %0d) and %010x (slot %0d), which drained as %010x then %010x",
                         round, line_of[slot], slot, line_of[partner[slot]], partner[slot], aw_log[seen], aw_log[seen + 1]));
      end
    end
  endtask

  // staging, buffer, scoreboard and read queue full

  task automatic test_full();
    int accepted;
    int line;
    int drops;
    bit np_ok_fell;
    watchdog_ns = 1500000;
    choose_case_pages();
    start_run(65535, 4);

    note("staging full: eight 32-beat payloads ahead of their headers");
    hold_headers = 1'b1;
    payload_lead = 100;
    for (int i = 0; i < 9; i++)
      full_write(line_address(i), 64);
    wait_core(400);
    if (beats_accepted < 256)
      fail($sformatf("tlp_pld_ready fell after %0d beats with staging not yet full", beats_accepted));
    if (beats_accepted > 256 + 4)
      fail($sformatf("%0d beats accepted with staging holding 256", beats_accepted));
    hold_headers = 1'b0;
    wait_quiet(4000);
    wait_core(500);

    note("segment queue full: nine one-beat payloads ahead of their headers");
    hold_headers = 1'b1;
    accepted = segments_done;
    for (int i = 0; i < 10; i++)
      full_write(line_address(20 + i) + 64'h18, 2);
    wait_core(200);
    if (segments_done - accepted < 8)
      fail($sformatf("tlp_pld_ready fell after %0d one-beat writes with the segment queue not full", segments_done - accepted));
    if (segments_done - accepted > 10)
      fail("more payload segments accepted than the segment queue holds");
    hold_headers = 1'b0;
    payload_lead = 1;
    wait_quiet(4000);
    checkpoint();

    note("buffer full with W held low across the last beats");
    set_control(1'b1, 0);
    set_timeout(65535);
    settle_control();
    w_hold_beat = 29;
    w_hold_cycles = 40;
    w_hold_bursts = 1000;
    for (int i = 0; i < 32; i++)
      random_write(line_address(40 + i) + 64'(random_range(0, 61) * 4), random_range(1, 3));
    full_write(line_address(80) + 64'hF8, 2);
    for (int i = 0; i < 24; i++) begin
      line = 81 + i;
      full_write(line_address(line) + 64'(8 * random_range(28, 31)), 2);
      random_write(line_address(40 + i) + 64'hF0, 4);
    end
    read_request(line_address(80) + 64'hF8, 2);
    wait_quiet(20000);
    w_hold_bursts = 0;
    set_control(1'b1, 4);
    checkpoint();

    note("case C3: a slot freed while W holds the last bank reads of its burst");
    set_control(1'b1, 0);
    set_timeout(65535);
    settle_control();
    w_hold_beat = 28;
    w_hold_cycles = 30;
    w_hold_bursts = 1;
    for (int i = 0; i < 32; i++)
      full_write(64'h600F8 + 64'(i * 256), 2);
    full_write(64'h620F8, 2);
    wait_quiet(8000);
    w_hold_bursts = 0;
    checkpoint();
    for (int i = 0; i < 33; i += 4)
      read_request(64'h600F8 + 64'(i * 256), 2);
    read_request(64'h620F8, 2);
    wait_quiet(8000);

    note("case C7: a read against a write waiting in stage 6 for a slot");
    set_control(1'b1, 0);
    settle_control();
    w_hold_beat = 0;
    w_hold_cycles = 40;
    w_hold_bursts = 1;
    for (int i = 0; i < 32; i++)
      full_write(64'h80000 + 64'(i * 256), 2);
    full_write(64'h84000, 2);
    spacing = 2;
    read_request(64'h84000, 2);
    wait_quiet(8000);
    w_hold_bursts = 0;
    set_control(1'b1, 4);
    checkpoint();

    note("scoreboard full");
    set_timeout(0);
    settle_control();
    b_latency_low = 2200;
    b_latency_high = 2220;
    outstanding_peak = 0;
    for (int i = 0; i < 60; i++)
      full_write(line_address(120 + i) + 64'(8 * random_range(0, 31)), 2);
    wait_core(2000);
    if (outstanding_peak != SB_DEPTH)
      fail($sformatf("peak of %0d bursts outstanding, expected the scoreboard to fill to %0d", outstanding_peak, SB_DEPTH));
    for (int i = 0; i < 60; i++)
      read_request(line_address(120 + i) + 64'(8 * random_range(0, 31)), 2);
    full_write(line_address(121), 64);
    b_latency_low = 1;
    b_latency_high = 4;
    wait_quiet(20000);
    checkpoint();

    note("scoreboard full with each entry in turn holding the oldest burst, and a read of that burst");
    set_timeout(0);
    settle_control();
    b_credits = 0;
    for (int i = 0; i < SB_DEPTH; i++)
      full_write(line_address(64 + i), 2);
    wait_outstanding(SB_DEPTH, 4000, "the scoreboard filling");
    for (int step = 0; step < SB_DEPTH + 2; step++) begin
      int id;
      logic [7:0] tag;
      logic [39:0] oldest;
      full_write(line_address(64 + (SB_DEPTH + step) % 128), 2);
      oldest = aw_log[aw_log.size() - outstanding];
      read_request({24'h0, oldest}, 2);
      made_id(id);
      wait_accepted(id, 400);
      tag = requests[id].tag;
      wait_core(16);
      if (reads[tag].address_sent)
        fail($sformatf("read of %010x reached AR with the scoreboard full and its burst unanswered (step %0d)", oldest, step));
      b_credits = 1;
      for (int waited = 0; reads[tag].active && waited < 400; waited++)
        wait_core(1);
      if (reads[tag].active)
        fail($sformatf("read of %010x not completed after one B with the scoreboard full (step %0d)", oldest, step));
      wait_outstanding(SB_DEPTH, 400, "the waiting line taking the freed scoreboard entry");
    end
    b_credits = -1;
    wait_quiet(20000);
    checkpoint();

    note("read queue full with AR held off");
    set_timeout(30);
    settle_control();
    hold_ar = 1'b1;
    wait_core(20);
    hdr_ready_watch = 1'b1;
    hdr_ready_drops = 0;
    np_ok_fell = 1'b0;
    for (int i = 0; i < 16; i++)
      read_request(line_address(170 + i) + 64'(8 * random_range(0, 7)), random_range(1, 16));
    for (int i = 0; i < 6; i++)
      random_write(line_address(190 + i), random_range(1, 16));
    for (int i = 0; i < 300; i++) begin
      wait_core(1);
      if (s_np_ok === 1'b0)
        np_ok_fell = 1'b1;
    end
    drops = hdr_ready_drops;
    hdr_ready_watch = 1'b0;
    if (drops != 0)
      fail($sformatf("tlp_hdr_ready was low in %0d cycles while only reads waited behind a held AR", drops));
    if (!np_ok_fell)
      fail("tlp_np_ok never fell with the read queue filling");
    if (header_pending.size() == 0)
      fail("every read was accepted although AR was held and tlp_np_ok should have fallen");
    foreach (header_pending[j])
      if (requests[header_pending[j]].kind == KIND_WRITE)
        fail("a posted write waited behind reads held by tlp_np_ok");
    hold_ar = 1'b0;
    wait_quiet(8000);

    note("AW and W do not wait for each other");
    set_timeout(0);
    settle_control();
    hold_aw = 1'b1;
    full_write(line_address(210), 8);
    for (int i = 0; i < 100 && s_wvalid !== 1'b1; i++)
      wait_core(1);
    if (s_wvalid !== 1'b1)
      fail("axi_wvalid waits for axi_awready");
    hold_aw = 1'b0;
    wait_quiet(2000);
    wait_core(100);
    hold_w = 1'b1;
    full_write(line_address(211), 8);
    for (int i = 0; i < 100 && s_awvalid !== 1'b1; i++)
      wait_core(1);
    if (s_awvalid !== 1'b1)
      fail("axi_awvalid waits for axi_wready");
    hold_w = 1'b0;
    wait_quiet(2000);
    set_timeout(30);
    settle_control();

    note("tlp_np_ok against the number of reads held in the queue");
    hold_ar = 1'b1;
    for (int i = 0; i < 5; i++) begin
      read_request(line_address(200 + i), 2);
      wait_core(40);
      if (i == 2 && s_np_ok !== 1'b1)
        fail("tlp_np_ok low with three reads queued, five entries free");
      if (i == 4 && s_np_ok !== 1'b0)
        fail("tlp_np_ok high with five reads queued, at most four entries free");
    end
    hold_ar = 1'b0;
    wait_quiet(8000);

    note("read queue full under back-pressure, back to back");
    for (int round = 0; round < 4; round++) begin
      hold_ar = 1'b1;
      for (int i = 0; i < 12; i++)
        read_request(line_address(random_range(0, LINES - 1)), random_range(1, 8));
      wait_core(150);
      hold_ar = 1'b0;
      wait_quiet(8000);
    end
    end_run();
  endtask

  // uncontended reads with unrelated writes in flight, and the flush of a line that a queued read overlaps
  localparam int FLUSH_EDGES = 14;
  int flush_edges [32] = '{default: 0};

  task automatic test_latency();
    int timed_before;
    watchdog_ns = 800000;
    ar_latency_check = 1'b1;
    r_latency_low = 1;
    r_latency_high = 3;
    header_lead = 7;
    start_run(256, 4);

    note("one-beat write then an unrelated read one cycle later");
    for (int i = 0; i < 8; i++) begin
      full_write(line_address(16 * (i % 8)), 2);
      read_request(line_address(16 * (8 + i % 8)) + 64'(8 * i), 2);
      wait_quiet(2000);
    end

    note("full-line write then an unrelated read");
    for (int i = 0; i < 8; i++) begin
      full_write(line_address(16 * (i % 8) + 1), 64);
      read_request(line_address(16 * (8 + i % 8) + 1) + 64'(8 * i), random_range(1, 16));
      wait_quiet(2000);
    end

    note("reads streamed among writes to other lines");
    timed_before = fast_reads_checked;
    for (int i = 0; i < 150; i++) begin
      int line;
      line = random_range(0, 127);
      full_write(line_address(line), random_range(1, 64));
      if (chance(60))
        random_page_read(128 + random_range(0, 127), 32);
      if (chance(30))
        random_page_read(128 + random_range(0, 127), 8);
      throttle(8, 24);
    end
    wait_quiet(20000);
    if (fast_reads_checked - timed_before < 60)
      fail($sformatf("only %0d uncontended reads were timed", fast_reads_checked - timed_before));

    note($sformatf("a line that a queued read overlaps has its AW by edge %0d, at every position of the queue scan", FLUSH_EDGES));
    flush();
    set_control(1'b1, 4);
    set_timeout(65535);
    settle_control();
    b_latency_low = 200;
    b_latency_high = 200;
    for (int gap = 0; gap < 24; gap++) begin
      int first;
      int second;
      int write;
      logic [63:0] waiting_line;
      logic [63:0] open_line;
      waiting_line = line_address(16 * (gap % 8) + 2);
      open_line = line_address(16 * (gap % 8) + 3);
      full_write(waiting_line + 64'(8 * gap), 2);
      made_id(write);
      wait_accepted(write, 400);
      wait_core(20);
      read_request(waiting_line, 8);
      made_id(first);
      wait_accepted(first, 400);
      expect_flush(waiting_line, first, "read with no read ahead of it");
      while (aw_queue.size() > 0 || w_beat != 0)
        wait_core(1);
      full_write(open_line + 64'(8 * gap), 2);
      made_id(write);
      wait_accepted(write, 400);
      wait_core(20 + gap);
      read_request(open_line, 8);
      made_id(second);
      wait_accepted(second, 400);
      if (reads[requests[first].tag].address_sent)
        fail("testbench: the earlier read reached AR before the later one was accepted");
      expect_flush(open_line, second, "read behind a waiting read");
      wait_quiet(2000);
    end
    b_latency_low = 1;
    b_latency_high = 4;
    begin
      string seen;
      seen = "";
      foreach (flush_edges[count])
        if (flush_edges[count] > 0)
          seen = {seen, $sformatf(" %0d (%0dx)", count, flush_edges[count])};
      note($sformatf("AW edges of flushed lines after the read's acceptance:%s", seen));
    end

    // the waiting read's B is released a set number of edges after the later read's acceptance, so that the
    // unsupported reads pass the head of the queue while the scan reaches the later read
    note($sformatf("a read behind a waiting read and two unsupported reads has its line's AW by edge %0d", FLUSH_EDGES));
    foreach (flush_edges[count])
      flush_edges[count] = 0;
    for (int gap = 0; gap < 8; gap++)
      for (int release_edge = 2; release_edge < 12; release_edge++) begin
        int first;
        int second;
        int write;
        logic [63:0] waiting_line;
        logic [63:0] open_line;
        waiting_line = line_address(16 * gap + 4);
        open_line = line_address(16 * gap + 5);
        wait_outstanding(0, 2000, "the bursts before a held B");
        full_write(open_line + 64'(8 * release_edge), 2);
        full_write(waiting_line, 2);
        made_id(write);
        wait_accepted(write, 400);
        b_credits = 0;
        wait_core(20);
        read_request(waiting_line, 8);
        made_id(first);
        wait_accepted(first, 400);
        expect_flush(waiting_line, first, "read held by its burst's B");
        while (aw_queue.size() > 0 || w_beat != 0)
          wait_core(1);
        wait_core(gap);
        read_request(line_address(16 * gap + 6), 200);
        read_request(line_address(16 * gap + 7), 200);
        read_request(open_line, 8);
        made_id(second);
        wait_accepted(second, 400);
        while (core_cycle < requests[second].accept_cycle + release_edge)
          wait_core(1);
        b_credits = -1;
        if (reads[requests[first].tag].address_sent)
          fail("testbench: the earlier read reached AR before its B was released");
        expect_flush(open_line, second, "read behind a waiting read and two unsupported reads");
        wait_quiet(2000);
      end
    begin
      string seen;
      seen = "";
      foreach (flush_edges[count])
        if (flush_edges[count] > 0)
          seen = {seen, $sformatf(" %0d (%0dx)", count, flush_edges[count])};
      note($sformatf("AW edges with unsupported reads between:%s", seen));
    end
    end_run();
  endtask

  // the first AW after the read's acceptance must be the line's, with AW otherwise idle and ready
  task automatic expect_flush(logic [63:0] address, int id, string what);
    longint from;
    int waited;
    int first;
    int latency;
    from = requests[id].accept_cycle;
    if (awready_percent != 100 || hold_aw)
      fail($sformatf("testbench: %s: axi_awready not held high", what));
    waited = 0;
    while (aw_log.size() == 0 || aw_cycle_log[aw_log.size() - 1] < from) begin
      wait_core(1);
      waited++;
      if (waited > 200) begin
        fail($sformatf("%s: line %010x not drained within 200 cycles of the read's acceptance", what, {address[63:8], 8'h0}));
        return;
      end
    end
    first = aw_log.size() - 1;
    while (first > 0 && aw_cycle_log[first - 1] >= from)
      first--;
    latency = int'(aw_cycle_log[first] - from);
    if ({24'h0, aw_log[first]} != {address[63:8], 8'h0})
      fail($sformatf("testbench: %s: line %010x drained first, not the read's line %010x", what, aw_log[first], {address[63:8], 8'h0}));
    else if (latency > FLUSH_EDGES)
      fail($sformatf("%s: line %010x has its AW at edge %0d after the read's acceptance, later than edge %0d", what, aw_log[first],
                     latency, FLUSH_EDGES));
    else
      flush_edges[latency]++;
  endtask

  // unsupported, malformed and error responses

  task automatic check_counters(string what);
    logic [31:0] unsupported;
    logic [31:0] malformed;
    wait_fabric(40);
    ahb_read(REG_UNSUPPORTED, unsupported);
    ahb_read(REG_MALFORMED, malformed);
    if (unsupported !== 32'(expect_unsupported) || malformed !== 32'(expect_malformed))
      fail($sformatf("%s: CNT_MALFORMED %0d and CNT_UNSUPPORTED %0d, expected %0d and %0d", what, malformed, unsupported,
                     expect_malformed, expect_unsupported));
  endtask

  // a write that a row-4 check drops and a segment check too counts as malformed (wcb Interface, section Header decode)
  task automatic malformed_and_unsupported();
    logic [63:0] page;
    int writes [5];
    int headers [4];
    writes = '{0, 1, 16, 17, 18};
    headers = '{2, 4, 8, 11};
    page = line_address(16 * random_range(0, PAGES - 1));

    note("writes both malformed and unsupported, from counters at 0");
    add_request(KIND_MALFORMED, 3'b010, 5'b00000, page + 64'hFFC, 8, 4'hF, 4'hF, FAULT_EARLY, 0);
    add_request(KIND_MALFORMED, 3'b011, 5'b00000, page | 64'h0000_0100_0000_0000, 8, 4'hF, 4'hF, FAULT_LATE, 0);
    add_request(KIND_MALFORMED, 3'b010, 5'b00000, page + 64'hFF0, 16, 4'hF, 4'hF, FAULT_MIDDLE, 6);
    wait_quiet(2000);
    check_counters("three writes both malformed and unsupported");
    add_request(KIND_MALFORMED, 3'b010, 5'b00000, page + 64'hF00, 66, 4'hF, 4'hF, FAULT_NONE, 0);
    wait_quiet(2000);
    check_counters("a write above 64 DW across a 4 KB boundary");

    // the write's count is decided at its segment and the header's at decode, so the payload delay and the header
    // gap move the two events across each other
    note("a write dropped at its segment and an unsupported header counted in the same or nearby cycles");
    payload_lead = 0;
    for (int delay = 0; delay < 12; delay++)
      for (int gap = 1; gap <= 4; gap++) begin
        payload_delay = delay;
        odd_request(writes[(delay + gap) % 5]);
        spacing = gap;
        odd_request(headers[(delay + gap) % 4]);
        wait_quiet(2000);
      end
    check_counters("writes dropped at their segment behind an unsupported header");
    payload_lead = 4;
    for (int gap = 1; gap <= 6; gap++)
      for (int round = 0; round < 5; round++) begin
        odd_request(headers[round % 4]);
        spacing = gap;
        odd_request(writes[round]);
        wait_quiet(2000);
      end
    check_counters("unsupported headers behind writes dropped at their segment");

    // with the payloads ahead, posted headers that decode counts (variants 2 and 3) are taken back to back with the
    // writes, so counts of both kinds arrive in runs of consecutive cycles
    note("writes dropped at their segment and unsupported headers back to back");
    for (int round = 0; round < 4; round++) begin
      payload_lead = round < 3 ? round * 2 : 8;
      for (int i = 0; i < 24; i++) begin
        if (i % 2 == 1)
          odd_request(round < 3 ? headers[random_range(0, 3)] : random_range(2, 3));
        else
          odd_request(writes[random_range(0, 4)]);
        if (i % 6 == 5)
          throttle(8, 40);
      end
      wait_quiet(4000);
    end

    // requests without payload that decode counts (variants 4, 5 and 7) are taken one a cycle while the segments of
    // the writes ahead of them pair, so more than one count can wait for the counter
    payload_lead = 0;
    for (int delay = 0; delay < 12; delay++) begin
      payload_delay = delay;
      for (int i = 0; i < 4; i++)
        odd_request(i % 2 == 0 ? 0 : writes[random_range(0, 4)]);
      for (int i = 0; i < 10; i++)
        odd_request(i % 3 == 0 ? 4 : (i % 3 == 1 ? 5 : 7));
      wait_quiet(4000);
    end
    payload_lead = 1;
    check_counters("writes dropped at their segment and unsupported headers back to back");
  endtask

  task automatic test_errors();
    logic [63:0] address;
    watchdog_ns = 4000000;
    start_run(20, 4);
    malformed_and_unsupported();

    note("every unsupported request type");
    for (int variant = 0; variant < 12; variant++) begin
      odd_request(variant);
      random_page_write(random_range(0, LINES - 1), 16);
    end
    wait_quiet(5000);

    note("read across a 4 KB boundary, then the next page");
    for (int pair = 0; pair < 4; pair++) begin
      address = line_address(32 * pair + 16);
      full_write(address, 8);
      full_write(address - 64'h20, 8);
      read_request(address - 64'h10, 12);
      read_request(address, 8);
      read_request(address - 64'h20, 8);
      wait_quiet(5000);
    end

    note("malformed writes, each followed by ordinary writes and a read-back");
    for (int variant = 12; variant < 16; variant++)
      for (int i = 0; i < 3; i++) begin
        int line;
        line = random_range(0, LINES - 2);
        if (line % 16 == 15)
          line = line - 1;
        payload_lead = random_range(0, 3);
        add_request(KIND_MALFORMED, 3'b010, 5'b00000, line_address(line), variant == 12 ? 66 : 8,
                          4'hF, 4'hF, variant == 13 ? FAULT_MIDDLE : (variant == 14 ? FAULT_EARLY : (variant == 15 ? FAULT_LATE : FAULT_NONE)),
                          0);
        random_write(line_address(line) + 64'h8, 4);
        full_write(line_address(line + 1), 8);
        read_request(line_address(line), 64);
        read_request(line_address(line + 1), 16);
        wait_quiet(5000);
      end
    payload_lead = 1;

    note("the literal malformed case: 32-byte write with beat 2 enables 0x0F");
    address = line_address(200);
    add_request(KIND_MALFORMED, 3'b010, 5'b00000, address, 8, 4'hF, 4'hF, FAULT_MIDDLE, 0);
    for (int i = 0; i < 6; i++)
      full_write(address + 64'(32 * i), 8);
    read_request(address, 64);
    wait_quiet(5000);
    checkpoint();

    note("error B responses");
    set_timeout(0);
    settle_control();
    b_error_percent = 40;
    for (int i = 0; i < 20; i++)
      random_page_write(random_range(0, LINES - 1), 16);
    wait_quiet(8000);
    b_error_percent = 0;
    for (int i = 0; i < 6; i++)
      random_page_read(random_range(0, LINES - 1), 32);
    wait_quiet(8000);

    note("error R responses");
    r_error_percent = 25;
    for (int i = 0; i < 30; i++)
      random_page_read(random_range(0, LINES - 1), 64);
    wait_quiet(8000);
    r_error_percent = 0;
    checkpoint();

    note("CNT_UNSUPPORTED and CNT_MALFORMED saturate");
    set_timeout(20);
    settle_control();
    payload_lead = 4;
    header_lead = 7;
    for (int i = expect_malformed; i < 65540; i++) begin
      add_request(KIND_MALFORMED, 3'b010, 5'b00000, line_address(i % LINES) + 64'h4, 2, 4'hF, 4'hF, FAULT_EARLY, 0);
      add_request(KIND_UNSUPPORTED, 3'b001, 5'b10000, line_address(i % LINES), 1, 4'hF, 4'h0, FAULT_NONE, 0);
      if (i % 32 == 31)
        throttle(64, 200);
    end
    wait_quiet(200000);
    payload_lead = 1;
    checkpoint();

    note("odd requests mixed into traffic");
    run_traffic(250, 45, 30, 40);
    if (unrequested_mode)
      unrequested_responses();
    end_run();
  endtask

  // responses that no request asked for, on a quiet channel

  task automatic wait_unrequested(int limit, string what);
    int waited;
    waited = 0;
    while (unrequested_waiting()) begin
      wait_core(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: an unrequested response was not taken within %0d cycles", what, limit));
        return;
      end
    end
  endtask

  // codes in turn: OKAY, SLVERR, DECERR
  function automatic logic [1:0] unrequested_code(int count);
    return (count % 3 == 0) ? 2'b00 : ((count % 3 == 1) ? 2'b10 : 2'b11);
  endfunction

  function automatic bit send_unrequested_b(int count);
    if (b_queue.size() != 0 || outstanding != 0 || aw_queue.size() != 0)
      return 1'b0;
    unrequested_b(unrequested_code(count));
    return 1'b1;
  endfunction

  function automatic bit send_unrequested_r(int count, int beats);
    if (r_queue.size() != 0 || r_owner.size() != 0 || ar_waiting.size() != 0)
      return 1'b0;
    unrequested_r(beats, unrequested_code(count));
    return 1'b1;
  endfunction

  task automatic unrequested_responses();
    int waited;
    int sent;
    int seen;
    int completed;
    int lines [$];

    note("unrequested B and R in the first cycle after a core reset");
    checkpoint();
    core_reset_pulse(100.0);
    wait_core_ready(600, waited);
    wait_unrequested(20, "after a core reset");
    check_registers();

    note("unrequested B and R in idle, one at a time, together and six R beats in a row");
    for (int i = 0; i < 9; i++) begin
      if (i % 3 != 2 && !send_unrequested_b(i))
        fail("testbench: B channel busy in idle");
      if (i % 3 != 1 && !send_unrequested_r(i + 1, i == 8 ? 6 : 1))
        fail("testbench: R channel busy in idle");
      wait_unrequested(40, "in idle");
      wait_core(random_range(0, 6));
    end
    wait_core(40);
    check_registers();
    for (int i = 0; i < 8; i++) begin
      random_page_write(24 * i + 5, 16);
      read_request(line_address(24 * i + 5), 64);
      read_request(line_address(24 * i + 6), 8);
    end
    wait_quiet(5000);

    note("unrequested R beats while writes drain, with no read outstanding");
    set_timeout(0);
    settle_control();
    for (int i = 0; i < 40; i++) begin
      lines.push_back(random_range(0, LINES - 1));
      random_page_write(lines[i], 16);
    end
    sync_make();
    seen = aw_log.size();
    sent = 0;
    while (header_pending.size() > 0 || segment_pending.size() > 0 || outstanding > 0 || aw_queue.size() > 0) begin
      wait_core(random_range(1, 8));
      if (send_unrequested_r(sent, 1 + sent % 2))
        sent++;
    end
    wait_unrequested(40, "during write traffic");
    note($sformatf("%0d unrequested R sends while %0d bursts were issued", sent, aw_log.size() - seen));
    if (sent < 20 || aw_log.size() - seen < 20)
      fail("testbench: too few unrequested R beats or bursts in write traffic");
    foreach (lines[i])
      read_request(line_address(lines[i]), 64);
    wait_quiet(8000);

    note("unrequested B responses while reads complete, with no burst outstanding");
    flush();
    set_control(1'b1, ctrl_low_water);
    settle_control();
    foreach (lines[i])
      read_request(line_address(lines[i]), 64);
    sync_make();
    completed = reads_completed;
    seen = aw_log.size();
    sent = 0;
    while (tags_in_use() > 0 || header_pending.size() > 0) begin
      wait_core(random_range(1, 8));
      if (send_unrequested_b(sent))
        sent++;
    end
    wait_unrequested(40, "during read traffic");
    note($sformatf("%0d unrequested B sends while %0d reads completed", sent, reads_completed - completed));
    if (sent < 20 || reads_completed - completed < 20)
      fail("testbench: too few unrequested B responses or reads in read traffic");
    if (aw_log.size() != seen)
      fail("testbench: a burst was issued during the read traffic");
    foreach (lines[i])
      random_page_write(lines[i], 16);
    foreach (lines[i])
      read_request(line_address(lines[i]), 64);
    wait_quiet(8000);
  endtask

  // line age against TIMEOUT

  // a line that a write opened, from the write's acceptance to the next AW of its address. The bench takes the later
  // of acceptance and the last payload beat as the line's opening, as the idle drain window does
  typedef struct {
    logic [39:0] address;
    int request;
    longint reference;
    int timeout;
    bit judged_late;
    bit judged_early;
    bit reported;
    bit started;
    longint start;
    longint aw_base;
    longint due_early;
    longint due_late;
    bit changed;
  } age_line_t;

  // a TIMEOUT write that changed the value, with its data phase and the last cycle in which it can reach the core
  typedef struct {
    longint written;
    longint effect;
    int old_value;
    int new_value;
  } age_change_t;

  age_line_t age_lines [$];
  age_change_t age_changes [$];
  longint age_last_effect = -100000;
  int age_changed_judged = 0;
  longint age_aw_count = 0;
  longint age_w_held_cycle = -100000;
  longint age_full_cycle = -100000;
  longint age_control_cycle = -100000;
  longint age_read_cycle = -100000;
  longint age_crowd_cycle = -100000;
  logic [31:0] age_ctrl = 32'h0000_0400;
  logic [31:0] age_timeout = 32'd256;
  // the earliest drain is judged only where a test asks for it, because random writes split and merge lines
  bit age_check_early = 1'b0;
  int age_judged = 0;
  int age_early_judged = 0;
  int age_unjudged = 0;
  int age_unmatched = 0;
  longint age_worst_margin = 0;
  int age_margins = 0;
  longint age_core_release = 0;

  always @(posedge rst_core_n)
    age_core_release = core_cycle;

  // the core keeps its last control values through a fabric reset and takes the reset values after it
  always @(rst_fabric_n) begin
    age_control_cycle = core_cycle;
    if (rst_fabric_n === 1'b0) begin
      age_ctrl = 32'h0000_0400;
      age_timeout = 32'd256;
    end
  end

  function automatic void age_control_write(logic [7:0] address, logic [2:0] size, logic [31:0] data);
    logic [3:0] lanes;
    logic [31:0] previous;
    logic [31:0] previous_ctrl;
    if (address[7:2] > 6'd1)
      return;
    previous = age_timeout;
    previous_ctrl = age_ctrl;
    lanes = size == 0 ? (4'b0001 << address[1:0]) : (size == 1 ? (address[1] ? 4'b1100 : 4'b0011) : 4'b1111);
    for (int lane = 0; lane < 4; lane++)
      if (lanes[lane]) begin
        if (address[7:2] == 6'd0)
          age_ctrl[8 * lane +: 8] = data[8 * lane +: 8];
        else
          age_timeout[8 * lane +: 8] = data[8 * lane +: 8];
      end
    age_ctrl = age_ctrl & 32'h0000_3F01;
    age_timeout = age_timeout & 32'h0000_FFFF;
    // ENABLE changes every line's drain, LOW_WATER only makes lines leave early
    if (age_ctrl[0] != previous_ctrl[0])
      age_control_cycle = core_cycle;
    if (age_ctrl[13:8] != previous_ctrl[13:8])
      age_crowd_cycle = core_cycle;
    if (age_timeout != previous)
      age_changes.push_back('{core_cycle, core_cycle + control_effect_cycles(), int'(previous), int'(age_timeout)});
  endfunction

  // the rule of a TIMEOUT change for one open line, given the window in which the value can reach the core. The
  // held AWs and the marked line keep the old value, and they are among the HELD_AWS + 1 oldest open lines, but which
  // of those the block has chosen cannot be seen here, so such a line may leave by either value
  function automatic void age_apply_change(int index, age_change_t change);
    int rank;
    bit keep;
    longint new_early;
    longint new_late;
    rank = 0;
    foreach (age_lines[k])
      if (age_lines[k].reference >= 0 && age_lines[k].reference < age_lines[index].reference)
        rank++;
    keep = age_lines[index].due_early <= change.effect && rank <= HELD_AWS;
    new_early = age_lines[index].reference + change.new_value;
    new_late = new_early > change.effect ? new_early : change.effect;
    if (new_early < change.written)
      new_early = change.written;
    if (keep && age_lines[index].due_early < new_early)
      new_early = age_lines[index].due_early;
    age_lines[index].due_early = new_early;
    age_lines[index].due_late = new_late;
    age_lines[index].changed = 1'b1;
    if (age_lines[index].started && age_lines[index].start < new_late)
      age_lines[index].started = 1'b0;
  endfunction

  function automatic void age_open(int id);
    logic [63:0] base;
    base = {requests[id].address[63:3], 3'b000};
    for (int k = 0; k < requests[id].beat_count; k++)
      if (beat_store[requests[id].beat_first + k].enable != 0) begin
        logic [63:0] beat_address;
        bit open;
        beat_address = base + 64'(8 * k);
        open = 1'b0;
        foreach (age_lines[j])
          if (age_lines[j].address == {beat_address[39:8], 8'h00})
            open = 1'b1;
        if (!open) begin
          age_line_t line;
          line.address = {beat_address[39:8], 8'h00};
          line.request = id;
          line.reference = -1;
          line.timeout = 0;
          line.judged_late = 1'b0;
          line.judged_early = 1'b0;
          line.reported = 1'b0;
          line.started = 1'b0;
          line.start = 0;
          line.aw_base = 0;
          line.due_early = 0;
          line.due_late = 0;
          line.changed = 1'b0;
          age_lines.push_back(line);
        end
      end
  endfunction

  // the bound counts the other lines' bursts in between, and a burst whose AW went before the start but whose W beats
  // are still being sent counts too, because the next AW waits for them
  function automatic longint age_deadline(age_line_t line);
    return line.start + 24 + 32 * (age_aw_count - line.aw_base);
  endfunction

  // a string literal in a conditional operator is padded to the longer one, so the texts are chosen by if
  function automatic string age_change_text(age_line_t line);
    if (line.changed)
      return " and a TIMEOUT change";
    return "";
  endfunction

  function automatic void age_late(age_line_t line);
    string from;
    if (line.start == line.due_late)
      from = "becoming due";
    else
      from = "the last held AW cycle";
    fail($sformatf("line %010x opened at cycle %0d under TIMEOUT %0d%s, due at %0d, has no AW %0d cycles after %s at %0d with %0d bursts of other lines in between",
                   line.address, line.reference, line.timeout, age_change_text(line), line.due_late,
                   core_cycle - line.start, from, line.start, age_aw_count - line.aw_base));
  endfunction

  function automatic void age_drained(logic [39:0] address);
    int found;
    age_line_t line;
    found = -1;
    foreach (age_lines[j])
      if (found < 0 && age_lines[j].address == address)
        found = j;
    if (found < 0) begin
      age_unmatched++;
      age_aw_count++;
      return;
    end
    line = age_lines[found];
    age_lines.delete(found);
    if (line.reference >= 0 && line.judged_early) begin
      age_early_judged++;
      if (core_cycle < line.due_early)
        fail($sformatf("line %010x drained %0d cycles after it opened at cycle %0d, under TIMEOUT %0d%s, before cycle %0d and with no other reason to drain",
                       address, core_cycle - line.reference, line.reference, line.timeout, age_change_text(line),
                       line.due_early));
    end
    if (line.reference >= 0 && (line.judged_late || line.reported)) begin
      age_judged++;
      if (line.changed)
        age_changed_judged++;
      if (line.started && !line.reported) begin
        longint margin;
        margin = age_deadline(line) - core_cycle;
        if (age_margins == 0 || margin < age_worst_margin)
          age_worst_margin = margin;
        age_margins++;
        if (margin < 0)
          age_late(line);
      end
    end else
      age_unjudged++;
    age_aw_count++;
  endfunction

  function automatic void age_step(bit held, bit w_held);
    int settle;
    longint recovery;
    settle = int'(400.0 / period_ns) + 8;
    recovery = 32 * SB_DEPTH + 64;
    if (w_held)
      age_w_held_cycle = core_cycle;
    if (outstanding >= SB_DEPTH)
      age_full_cycle = core_cycle;
    if (completion_order.size() > 0)
      age_read_cycle = core_cycle;
    if (rst_fabric_n !== 1'b1 || age_ctrl[0] !== 1'b1)
      age_control_cycle = core_cycle;
    if (age_lines.size() + 4 >= 32 - int'(age_ctrl[13:8]))
      age_crowd_cycle = core_cycle;
    while (age_changes.size() > 0 && age_changes[0].effect <= core_cycle) begin
      foreach (age_lines[j])
        if (age_lines[j].reference >= 0)
          age_apply_change(j, age_changes[0]);
      age_last_effect = age_changes[0].effect;
      void'(age_changes.pop_front());
    end
    foreach (age_lines[j]) begin
      if (age_lines[j].reference < 0) begin
        int id;
        id = age_lines[j].request;
        if (requests[id].seq == 0 || (requests[id].payload && requests[id].payload_cycle < 0))
          continue;
        // while a change may still be on its way the core holds the value before it
        age_lines[j].reference = drain_reference(id);
        age_lines[j].timeout = age_changes.size() > 0 ? age_changes[0].old_value : int'(age_timeout);
        age_lines[j].due_early = age_lines[j].reference + age_lines[j].timeout;
        age_lines[j].due_late = age_lines[j].due_early > age_last_effect ? age_lines[j].due_early : age_last_effect;
        age_lines[j].judged_late = 1'b1;
        age_lines[j].judged_early = age_check_early;
      end
      if (age_control_cycle > age_lines[j].reference - settle) begin
        age_lines[j].judged_late = 1'b0;
        age_lines[j].judged_early = 1'b0;
      end
      if (age_w_held_cycle > age_lines[j].reference - recovery || age_full_cycle > age_lines[j].reference - recovery)
        age_lines[j].judged_late = 1'b0;
      if (age_read_cycle > age_lines[j].reference - settle || age_crowd_cycle > age_lines[j].reference - settle)
        age_lines[j].judged_early = 1'b0;
      if (!age_lines[j].judged_late || age_lines[j].reported)
        continue;
      if (core_cycle >= age_lines[j].due_late && (!age_lines[j].started || held)) begin
        age_lines[j].started = 1'b1;
        age_lines[j].start = core_cycle;
        age_lines[j].aw_base = age_aw_count - aw_queue.size();
      end
      if (age_lines[j].started && core_cycle > age_deadline(age_lines[j])) begin
        age_late(age_lines[j]);
        age_lines[j].reported = 1'b1;
      end
    end
  endfunction

  function automatic void age_summary();
    string margin;
    margin = age_margins > 0 ? $sformatf(" (least margin %0d cycles)", age_worst_margin) : "";
    $display("NOTE %s: line age: %0d lines judged against the drain bound, %0d of them drained once due%s, %0d of them open across a TIMEOUT change, %0d against TIMEOUT as the earliest drain, %0d not judged, %0d AWs with no open line in the bench",
             test_name, age_judged, age_margins, margin, age_changed_judged, age_early_judged, age_unjudged, age_unmatched);
  endfunction

  // drain timeout and low water

  task automatic test_timeout();
    int id;
    int seen;
    logic [63:0] address;
    watchdog_ns = 2000000;
    start_run(0, 4);

    note("TIMEOUT 0 drains at once");
    for (int i = 0; i < 4; i++) begin
      address = line_address(i);
      full_write(address, 2);
      made_id(id);
      wait_accepted(id, 200);
      expect_drain(address, drain_reference(id), 0, 24, "TIMEOUT 0");
      wait_core(40);
    end

    note("TIMEOUT 100");
    set_timeout(100);
    settle_control();
    for (int i = 0; i < 2; i++) begin
      address = line_address(10 + i);
      full_write(address, 2);
      made_id(id);
      wait_accepted(id, 200);
      expect_drain(address, drain_reference(id), 100, 124, "TIMEOUT 100");
      wait_core(40);
    end

    note("TIMEOUT 65535 must not drain early");
    set_timeout(65535);
    settle_control();
    address = line_address(20);
    full_write(address, 2);
    made_id(id);
    wait_accepted(id, 200);
    expect_drain(address, drain_reference(id), 65535, 65535 + 24, "TIMEOUT 65535");

    note("TIMEOUT lowered under an open line");
    address = line_address(21);
    full_write(address, 2);
    made_id(id);
    wait_accepted(id, 200);
    expect_no_drain(200, "line under TIMEOUT 65535");
    wait_fabric(20);
    wait_status_bit(0, 1'b0, 10, "IDLE 0 with a line open");
    set_timeout(50);
    expect_drain(address, core_cycle, 0, 400, "TIMEOUT lowered to 50");
    checkpoint();

    note("LOW_WATER 4: the oldest line drains when free slots reach 4");
    set_timeout(65535);
    set_control(1'b1, 4);
    settle_control();
    for (int i = 0; i < 27; i++)
      full_write(line_address(32 + i) + 64'(8 * (i % 32)), 2);
    wait_tlp_sent(2000);
    expect_no_drain(300, "27 open lines with LOW_WATER 4");
    wait_status_bit(0, 1'b0, 10, "IDLE 0 with 27 lines open");
    seen = aw_log.size();
    full_write(line_address(59), 2);
    expect_drain(line_address(32), core_cycle, 0, 60, "oldest line at LOW_WATER 4");
    wait_core(300);
    if (aw_log.size() - seen > 4)
      fail($sformatf("%0d lines drained at LOW_WATER 4 where one frees a slot above the mark", aw_log.size() - seen));
    for (int j = seen; j < aw_log.size(); j++)
      if ({24'h0, aw_log[j]} != line_address(32 + j - seen))
        fail($sformatf("LOW_WATER drain %0d went to %010x, not the oldest open line", j - seen, aw_log[j]));

    note("LOW_WATER 10 drains oldest first");
    seen = aw_log.size();
    set_control(1'b1, 10);
    wait_fabric(60);
    wait_core(300);
    if (aw_log.size() - seen < 5)
      fail($sformatf("only %0d lines drained after LOW_WATER rose to 10", aw_log.size() - seen));
    if (aw_log.size() - seen > 12)
      fail($sformatf("%0d lines drained after LOW_WATER rose to 10", aw_log.size() - seen));
    for (int j = seen + 1; j < aw_log.size(); j++)
      if (aw_log[j] < aw_log[j - 1] && aw_log[j][39:12] == aw_log[j - 1][39:12])
        fail("LOW_WATER drains out of allocation order");

    // with TIMEOUT 65535 the oldest line is due in one cycle only, and the two flushed bursts held on AW leave the
    // drain no room in that cycle; the age never wraps, so the line must still leave once AW is free
    note("an expiry while AW is held is kept until the line can drain");
    checkpoint();
    set_control(1'b1, 4);
    settle_control();
    begin
      longint reference;
      longint release_cycle;
      address = line_address(80);
      full_write(address, 2);
      made_id(id);
      wait_accepted(id, 200);
      reference = drain_reference(id);
      while (core_cycle < reference + 65535 - 400)
        wait_core(1);
      hold_aw = 1'b1;
      full_write(line_address(81), 2);
      full_write(line_address(82), 2);
      read_request(line_address(81), 2);
      read_request(line_address(82), 2);
      while (core_cycle < reference + 65535 + 200)
        wait_core(1);
      seen = aw_log.size();
      hold_aw = 1'b0;
      release_cycle = core_cycle;
      expect_drain(address, release_cycle, 0, 24, "line due while AW was held");
      for (int j = seen; j < aw_log.size() && j < seen + 2; j++)
        if ({24'h0, aw_log[j]} != line_address(81) && {24'h0, aw_log[j]} != line_address(82))
          fail($sformatf("burst %010x went ahead of the two flushed lines after AW was released", aw_log[j]));
      wait_quiet(4000);
    end

    note("ENABLE 0 flushes lines under TIMEOUT 65535");
    set_control(1'b1, 4);
    for (int i = 0; i < 6; i++)
      random_page_write(random_range(0, LINES - 1), 16);
    wait_quiet(4000);

    // raising LOW_WATER by one frees exactly one more line, so each slot in turn is the oldest open line while far
    // younger than TIMEOUT and must stay open until the next step
    note("every slot as the young oldest line");
    checkpoint();
    set_timeout(20000);
    set_control(1'b1, 0);
    settle_control();
    for (int i = 0; i < 31; i++)
      full_write(line_address(96 + i), 2);
    wait_tlp_sent(2000);
    expect_no_drain(200, "31 open lines with LOW_WATER 0");
    for (int slot = 0; slot < 32; slot++) begin
      seen = aw_log.size();
      if (slot == 0) begin
        full_write(line_address(127), 2);
        wait_tlp_sent(200);
      end else begin
        set_control(1'b1, slot);
        settle_control();
      end
      wait_core(200);
      if (aw_log.size() == seen)
        fail($sformatf("slot %0d: line %010x not drained at LOW_WATER %0d", slot, line_address(96 + slot), slot));
      for (int j = seen; j < aw_log.size(); j++)
        if ({24'h0, aw_log[j]} != line_address(96 + slot))
          fail($sformatf("slot %0d: line %010x drained at LOW_WATER %0d, where only the oldest line may leave", slot,
                         aw_log[j], slot));
    end

    checkpoint();
    lines_due_past_wrap();

    checkpoint();
    set_control(1'b1, 4);
    set_timeout(64);
    settle_control();
    raise_timeout_behind_held_aw(64, 1500);
    end_run();
  endtask

  // TIMEOUT raised while due lines wait behind a held AW

  longint aw_last_held = -1;
  bit aw_done_watch = 1'b0;
  int aw_done_at [longint];

  // sampled at the edge, before the bus models step. It keeps the last edge with AW held and, while a case asks, the
  // number of bursts in each cycle whose AW and W beats have all been transferred
  always @(posedge clk_core)
    if (rst_core_n === 1'b1 && core_started) begin
      if (s_awvalid === 1'b1 && axi_awready !== 1'b1)
        aw_last_held = core_cycle + 1;
      if (aw_done_watch)
        aw_done_at[core_cycle] = aw_log.size() - aw_queue.size();
    end

  // the held AWs and the oldest open line behind them, once marked due, keep the old value when TIMEOUT is raised
  // (wcb Interface, section Timeout and enable)
  task automatic raise_timeout_behind_held_aw(int old_timeout, int new_timeout);
    localparam int COUNT = 4;
    localparam int FIRST_LINE = 40;
    int ids [COUNT];
    longint references [COUNT];
    longint written_cycle;
    longint effect_latest;
    longint limit;
    int seen;
    int found;
    int due_count;
    int kept;
    int kept_seen;
    seen = aw_log.size();

    note($sformatf("%0d lines under TIMEOUT %0d behind a held AW", COUNT, old_timeout));
    hold_aw = 1'b1;
    aw_done_watch = 1'b1;
    for (int i = 0; i < COUNT; i++) begin
      full_write(line_address(FIRST_LINE + i), 2);
      made_id(ids[i]);
    end
    for (int i = 0; i < COUNT; i++) begin
      wait_accepted(ids[i], 400);
      references[i] = drain_reference(ids[i]);
    end
    while (core_cycle < references[COUNT - 1] + old_timeout + 100)
      wait_core(1);
    if (s_awvalid !== 1'b1 || aw_log.size() != seen)
      fail("testbench: AW was not held while the lines became due");

    // every line is due by the old value with room for the tracker's delay, so the lines that keep it are the
    // oldest HELD_AWS + 1, and the rest must wait for the new value
    note($sformatf("TIMEOUT raised to %0d", new_timeout));
    set_timeout(new_timeout);
    written_cycle = core_cycle;
    effect_latest = written_cycle + control_effect_cycles();
    due_count = 0;
    for (int i = 0; i < COUNT; i++)
      if (written_cycle - references[i] >= old_timeout + 24)
        due_count++;
    kept = due_count < HELD_AWS + 1 ? due_count : HELD_AWS + 1;
    if (due_count != COUNT || kept >= COUNT)
      fail($sformatf("testbench: %0d of %0d lines due by the old TIMEOUT when it is raised, %0d keep it", due_count, COUNT,
                     kept));
    if (effect_latest - references[kept] >= new_timeout)
      fail($sformatf("testbench: line %0d is %0d cycles old when the new TIMEOUT may take effect", FIRST_LINE + kept,
                     effect_latest - references[kept]));
    settle_control();
    note($sformatf("AW released at cycle %0d", core_cycle));
    hold_aw = 1'b0;

    limit = references[COUNT - 1] + new_timeout + 24 + 32 * COUNT + 200;
    found = 0;
    while (found < COUNT && core_cycle < limit) begin
      wait_core(1);
      found = 0;
      for (int j = seen; j < aw_log.size(); j++)
        for (int i = 0; i < COUNT; i++)
          if ({24'h0, aw_log[j]} == line_address(FIRST_LINE + i))
            found++;
    end
    while (core_cycle <= references[COUNT - 1] + new_timeout + 2)
      wait_core(1);
    aw_done_watch = 1'b0;

    // a kept line leaves within the bound from its old due cycle, which ends long before its age reaches the new
    // value, and every other line leaves within the bound from its new one, so the two sets are told apart exactly
    kept_seen = 0;
    for (int i = 0; i < COUNT; i++) begin
      int position;
      int others;
      int timeout;
      longint due;
      longint start;
      longint latest;
      longint drained;
      position = -1;
      for (int j = seen; j < aw_log.size(); j++)
        if (position < 0 && {24'h0, aw_log[j]} == line_address(FIRST_LINE + i))
          position = j;
      timeout = i < kept ? old_timeout : new_timeout;
      due = references[i] + timeout;
      start = due > aw_last_held ? due : aw_last_held;
      if (position < 0) begin
        fail($sformatf("line %010x opened at cycle %0d has no AW by cycle %0d", line_address(FIRST_LINE + i), references[i],
                       core_cycle));
        continue;
      end
      drained = aw_cycle_log[position];
      if (drained < references[i] + new_timeout)
        kept_seen++;
      others = aw_done_at.exists(start) && position > aw_done_at[start] ? position - aw_done_at[start] : 0;
      latest = start + 24 + 32 * others;
      note($sformatf("line %010x opened at cycle %0d, judged by TIMEOUT %0d: AW at cycle %0d, allowed from %0d to %0d (start %0d, n %0d)",
                     line_address(FIRST_LINE + i), references[i], timeout, drained, due, latest, start, others));
      if (drained < due)
        fail($sformatf("line %010x issued its AW %0d cycles before its age reached TIMEOUT %0d", line_address(FIRST_LINE + i),
                       due - drained, timeout));
      else if (drained > latest)
        fail($sformatf("line %010x issued its AW %0d cycles after the bound of %0d cycles from cycle %0d under TIMEOUT %0d",
                       line_address(FIRST_LINE + i), drained - latest, 24 + 32 * others, start, timeout));
    end
    note($sformatf("%0d of %0d lines left on the old TIMEOUT, %0d expected", kept_seen, COUNT, kept));
  endtask

  task automatic test_timeout_raise();
    start_run(64, 4);
    raise_timeout_behind_held_aw(64, 1500);
    end_run();
  endtask

  // lines that fall due while AW is held and are more than 65,535 cycles old at the release still leave oldest first
  // within the bound (wcb Interface, section Timeout and enable)
  task automatic lines_due_past_wrap();
    localparam int COUNT = 5;
    localparam int FIRST_LINE = 48;
    int ids [COUNT];
    longint references [COUNT];
    int timeout;
    int seen;
    int found;
    longint release_cycle;
    longint start;
    timeout = random_range(1500, 5000);
    note($sformatf("%0d lines under TIMEOUT %0d behind a held AW until the first is over 65,535 cycles old", COUNT, timeout));
    set_control(1'b1, 0);
    set_timeout(timeout);
    settle_control();
    seen = aw_log.size();
    hold_aw = 1'b1;
    for (int i = 0; i < COUNT; i++) begin
      spacing = random_range(1, 30);
      full_write(line_address(FIRST_LINE + 2 * i) + 64'(4 * random_range(0, 48)), random_range(1, 8));
      made_id(ids[i]);
    end
    for (int i = 0; i < COUNT; i++) begin
      wait_accepted(ids[i], 400);
      references[i] = drain_reference(ids[i]);
    end
    release_cycle = references[0] + 65536 + random_range(0, timeout / 3);
    while (core_cycle < release_cycle)
      wait_core(1);
    if (s_awvalid !== 1'b1 || aw_log.size() != seen)
      fail("testbench: AW was not held until the release");
    hold_aw = 1'b0;
    found = 0;
    while (found < COUNT && core_cycle < release_cycle + 24 + 32 * COUNT + 100) begin
      wait_core(1);
      found = aw_log.size() - seen;
    end
    start = aw_last_held;
    note($sformatf("lines opened at cycles %0d to %0d, AW last held at cycle %0d", references[0], references[COUNT - 1], start));
    for (int i = 0; i < COUNT; i++) begin
      int position;
      position = -1;
      for (int j = seen; j < aw_log.size(); j++)
        if (position < 0 && aw_log[j] == line_address(FIRST_LINE + 2 * i))
          position = j;
      if (position < 0)
        fail($sformatf("line %010x opened at cycle %0d, %0d cycles old at the release, has no AW %0d cycles after it",
                       line_address(FIRST_LINE + 2 * i), references[i], start - references[i], core_cycle - start));
      else if (aw_cycle_log[position] > start + 24 + 32 * (position - seen))
        fail($sformatf("line %010x opened at cycle %0d has its AW %0d cycles after the release, later than %0d with %0d bursts before it",
                       line_address(FIRST_LINE + 2 * i), references[i], aw_cycle_log[position] - start,
                       24 + 32 * (position - seen), position - seen));
      else if (position - seen != i)
        fail($sformatf("line %010x opened at cycle %0d left as burst %0d after the release, not oldest first",
                       line_address(FIRST_LINE + 2 * i), references[i], position - seen));
    end
    note_aw_log(seen);
  endtask

  // AHB-Lite slave

  logic [31:0] model_ctrl = 32'h0000_0400;
  logic [31:0] model_timeout = 32'd256;

  function automatic void model_register_write(logic [7:0] address, logic [2:0] size, logic [31:0] data);
    logic [3:0] lanes;
    lanes = size == 0 ? (4'b0001 << address[1:0]) : (size == 1 ? (address[1] ? 4'b1100 : 4'b0011) : 4'b1111);
    for (int lane = 0; lane < 4; lane++)
      if (lanes[lane]) begin
        if (address[7:2] == 6'd0)
          model_ctrl[8 * lane +: 8] = data[8 * lane +: 8];
        if (address[7:2] == 6'd1)
          model_timeout[8 * lane +: 8] = data[8 * lane +: 8];
      end
    model_ctrl = model_ctrl & 32'h0000_3F01;
    model_timeout = model_timeout & 32'h0000_FFFF;
  endfunction

  task automatic check_register(logic [7:0] address, logic [31:0] value, logic [31:0] mask, string what);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %02x reads %08x, expected %08x under mask %08x", what, address, data, value, mask));
  endtask

  task automatic test_ahb();
    logic [31:0] data;
    bit response;
    int ids [$];
    watchdog_ns = 1000000;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    #(1.0);
    core_started = 1'b1;
    fabric_started = 1'b1;
    #(150.0);
    rst_fabric_n = 1'b1;
    rst_core_n = 1'b1;

    note("reset values and ID");
    check_register(REG_CTRL, 32'h0000_0400, 32'hFFFF_FFFF, "CTRL after reset");
    check_register(REG_TIMEOUT, 32'd256, 32'hFFFF_FFFF, "TIMEOUT after reset");
    check_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    for (int address = 8'h0C; address <= 8'h18; address += 4)
      check_register(8'(address), 0, 32'hFFFF_FFFF, "counter after reset");
    configure(256, 4);
    model_ctrl = 32'h0000_0401;
    model_timeout = 32'd256;

    note("word, halfword and byte writes");
    ahb_write(REG_TIMEOUT, 32'hFFFF_A5C3);
    model_register_write(REG_TIMEOUT, 2, 32'hFFFF_A5C3);
    check_register(REG_TIMEOUT, model_timeout, 32'hFFFF_FFFF, "word write");
    ahb_write(8'h05, 32'h0000_1200, 3'd0);
    model_register_write(8'h05, 0, 32'h0000_1200);
    check_register(REG_TIMEOUT, model_timeout, 32'hFFFF_FFFF, "byte write to lane 1");
    ahb_write(8'h06, 32'h7777_0000, 3'd1);
    check_register(REG_TIMEOUT, model_timeout, 32'hFFFF_FFFF, "halfword write to the upper lanes");
    ahb_write(8'h04, 32'h0000_0021, 3'd1);
    model_register_write(8'h04, 1, 32'h0000_0021);
    check_register(REG_TIMEOUT, model_timeout, 32'hFFFF_FFFF, "halfword write");
    ahb_write(8'h01, 32'h0000_0700, 3'd0);
    model_register_write(8'h01, 0, 32'h0000_0700);
    check_register(REG_CTRL, model_ctrl, 32'hFFFF_FFFF, "byte write to LOW_WATER");
    ahb_write(8'h00, 32'h0000_0001, 3'd0);
    model_register_write(8'h00, 0, 32'h0000_0001);
    check_register(REG_CTRL, model_ctrl, 32'hFFFF_FFFF, "byte write to ENABLE");
    ahb_read(8'h1D, data, 3'd0);
    if (data !== ID_VALUE)
      fail($sformatf("byte read of ID gave %08x, not the whole register", data));
    ahb_read(8'h1E, data, 3'd1);
    if (data !== ID_VALUE)
      fail($sformatf("halfword read of ID gave %08x, not the whole register", data));
    ahb_read(8'h05, data, 3'd0);
    if (data !== model_timeout)
      fail($sformatf("byte read of TIMEOUT gave %08x, not the whole register", data));

    note("writes to read-only registers are ignored");
    for (int address = 8'h08; address <= 8'h1C; address += 4)
      ahb_write(8'(address), 32'hFFFF_FFFF);
    check_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    for (int address = 8'h0C; address <= 8'h18; address += 4)
      check_register(8'(address), 0, 32'hFFFF_FFFF, "counter after a write");

    note("ERROR responses");
    for (int i = 0; i < 8; i++) begin
      logic [7:0] address;
      address = 8'(random_range(8, 63) * 4);
      ahb_read(address, data);
      ahb_write(address, random_word());
    end
    ahb_read(8'hFC, data);
    ahb_write(REG_TIMEOUT, 32'h0000_0BAD, 3'd3);
    ahb_read(REG_CTRL, data, 3'd3);
    check_register(REG_TIMEOUT, model_timeout, 32'hFFFF_FFFF, "TIMEOUT after an ERROR write");

    note("IDLE and BUSY transfers");
    ids.delete();
    ids.push_back(ahb_push(1'b1, 2'b00, REG_TIMEOUT, 1'b1, 3'd2, 32'h0000_1111, 0));
    ids.push_back(ahb_push(1'b1, 2'b01, REG_TIMEOUT, 1'b1, 3'd2, 32'h0000_2222, 0));
    ids.push_back(ahb_push(1'b1, 2'b00, REG_CTRL, 1'b1, 3'd2, 32'h0000_0000, 0));
    ids.push_back(ahb_push(1'b1, 2'b01, REG_CTRL, 1'b1, 3'd2, 32'h0000_0000, 0));
    ids.push_back(ahb_push(1'b0, 2'b10, REG_TIMEOUT, 1'b1, 3'd2, 32'h0000_3333, 2));
    foreach (ids[j])
      ahb_wait(ids[j], data, response);
    check_register(REG_TIMEOUT, model_timeout, 32'hFFFF_FFFF, "TIMEOUT after IDLE, BUSY and another slave's write");
    check_register(REG_CTRL, model_ctrl, 32'hFFFF_FFFF, "CTRL after IDLE and BUSY");

    note("back-to-back NONSEQ transfers");
    for (int round = 0; round < 20; round++) begin
      logic [31:0] values [4];
      int reads [4];
      for (int i = 0; i < 4; i++)
        values[i] = 32'(random_range(0, 65535));
      ids.delete();
      void'(ahb_push(1'b1, 2'b10, REG_TIMEOUT, 1'b1, 3'd2, values[0], 0));
      reads[0] = ahb_push(1'b1, 2'b10, REG_TIMEOUT, 1'b0, 3'd2, 0, 0);
      void'(ahb_push(1'b1, 2'b10, REG_TIMEOUT, 1'b1, 3'd2, values[1], 0));
      void'(ahb_push(1'b1, 2'b10, REG_TIMEOUT, 1'b1, 3'd2, values[2], 0));
      reads[1] = ahb_push(1'b1, 2'b10, REG_TIMEOUT, 1'b0, 3'd2, 0, 0);
      reads[2] = ahb_push(1'b1, 2'b10, REG_ID, 1'b0, 3'd2, 0, 0);
      void'(ahb_push(1'b1, 2'b10, 8'h40, 1'b0, 3'd2, 0, 0));
      reads[3] = ahb_push(1'b1, 2'b10, REG_TIMEOUT, 1'b0, 3'd2, 0, 0);
      if (round % 2 == 1)
        void'(ahb_push(1'b0, 2'b10, REG_TIMEOUT, 1'b1, 3'd2, 32'h0000_5555, random_range(1, 4)));
      ahb_wait(ahb_push(1'b1, 2'b10, REG_TIMEOUT, 1'b1, 3'd2, values[3], 0), data, response);
      ahb_wait(reads[0], data, response);
      if (data !== {16'h0, values[0][15:0]} || response)
        fail($sformatf("read right after a write gave %08x, expected %04x", data, values[0][15:0]));
      ahb_wait(reads[1], data, response);
      if (data !== {16'h0, values[2][15:0]} || response)
        fail($sformatf("read after two writes gave %08x, expected %04x", data, values[2][15:0]));
      ahb_wait(reads[2], data, response);
      if (data !== ID_VALUE || response)
        fail($sformatf("pipelined ID read gave %08x", data));
      ahb_wait(reads[3], data, response);
      if (data !== {16'h0, values[2][15:0]} || response)
        fail($sformatf("read after an ERROR transfer gave %08x, expected %04x", data, values[2][15:0]));
      model_timeout = values[3];
    end
    check_register(REG_TIMEOUT, model_timeout, 32'hFFFF_FFFF, "after back-to-back writes");

    note("random transfers with wait states from another slave");
    for (int round = 0; round < 200; round++) begin
      int choice;
      logic [7:0] address;
      logic [2:0] size;
      logic [31:0] value;
      choice = random_range(0, 9);
      size = 3'(random_range(0, 2));
      address = 8'(random_range(0, 9) * 4);
      if (size == 1)
        address = address + 8'(2 * random_range(0, 1));
      if (size == 0)
        address = address + 8'(random_range(0, 3));
      value = random_word();
      if (choice < 3) begin
        if (address[7:2] == 6'd0)
          value[0] = 1'b1;
        void'(ahb_push(1'b1, 2'b10, address, 1'b1, size, value, 0));
        if (!register_error(address, size))
          model_register_write(address, size, value);
      end else if (choice < 6) begin
        int id;
        id = ahb_push(1'b1, 2'b10, REG_TIMEOUT, 1'b0, 3'd2, 0, 0);
        ahb_wait(id, data, response);
        if (data !== model_timeout)
          fail($sformatf("random round %0d: TIMEOUT reads %08x, expected %08x", round, data, model_timeout));
        id = ahb_push(1'b1, 2'b10, REG_CTRL, 1'b0, 3'd2, 0, 0);
        ahb_wait(id, data, response);
        if (data !== model_ctrl)
          fail($sformatf("random round %0d: CTRL reads %08x, expected %08x", round, data, model_ctrl));
      end else if (choice < 8)
        void'(ahb_push(1'b1, 2'(random_range(0, 1)), address, 1'(random_range(0, 1)), size, value, 0));
      else
        void'(ahb_push(1'b0, 2'b10, address, 1'(random_range(0, 1)), size, value, random_range(0, 5)));
      if (chance(20))
        ahb_hold_edges = random_range(1, 3);
    end
    wait_fabric(20);
    check_register(REG_TIMEOUT, model_timeout, 32'hFFFF_FFFF, "after random transfers");
    check_register(REG_CTRL, model_ctrl, 32'hFFFF_FFFF, "after random transfers");

    note("ENABLE 0 holds headers back");
    set_timeout(256);
    set_control(1'b0, 4);
    settle_control();
    begin
      int id;
      int waited;
      full_write(line_address(5), 4);
      made_id(id);
      wait_core(100);
      if (requests[id].seq != 0)
        fail("a header was accepted with CTRL.ENABLE at 0");
      if (requests[id].payload_cycle < 0)
        fail("tlp_pld_ready held the payload back while CTRL.ENABLE was 0");
      set_control(1'b1, 4);
      wait_accepted(id, 400);
    end
    run_traffic(120, 60, 30, 30);
    end_run();
  endtask

  // resets alone and together in mid-traffic

  task automatic core_reset_pulse(real length_ns);
    rst_core_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic fabric_reset_pulse(real length_ns);
    rst_fabric_n = 1'b0;
    #(length_ns);
    rst_fabric_n = 1'b1;
  endtask

  task automatic first_write_after_reset(string what);
    int id;
    int waited;
    random_page_write(hot_lines[random_range(0, 7)], 16);
    made_id(id);
    wait_core_ready(600, waited);
    wait_accepted(id, 20);
    if (requests[id].accept_cycle > core_cycle)
      fail("bookkeeping");
    note($sformatf("%s: first write accepted %0d cycles after tlp_hdr_ready rose", what, int'(core_cycle - requests[id].accept_cycle)));
  endtask

  task automatic test_reset();
    logic [31:0] data;
    int waited;
    int count;
    watchdog_ns = 2000000;
    choose_hot_lines();
    b_latency_high = 20;
    r_latency_high = 20;
    awready_percent = 80;
    wready_percent = 80;
    start_run(30, 4);

    for (int round = 0; round < 6; round++) begin
      real length;
      length = (round % 2 == 0) ? 100.0 : real'(random_range(101, 2000));

      note($sformatf("core reset of %0.1f ns alone in mid-traffic", length));
      traffic_stop = 1'b0;
      start_traffic(100000, 55, 35, 60);
      wait_core(random_range(300, 900));
      traffic_stop = 1'b1;
      #(real'(random_range(0, 700)) / 100.0);
      core_reset_pulse(length);
      wait (traffic_busy == 0);
      traffic_stop = 1'b0;
      first_write_after_reset("core reset");
      run_traffic(120, 55, 35, 60);
      check_register(REG_TIMEOUT, ctrl_timeout, 32'hFFFF_FFFF, "TIMEOUT after a core reset");
      checkpoint();

      note($sformatf("fabric reset of %0.1f ns alone in mid-traffic", length));
      count = expect_unsupported;
      start_traffic(100000, 55, 35, 60);
      wait_core(random_range(200, 600));
      #(real'(random_range(0, 2000)) / 100.0);
      fork
        fabric_reset_pulse(length);
        begin
          #(1.0);
          check_register(REG_CTRL, 32'h0000_0400, 32'hFFFF_FFFF, "CTRL in the first access after a fabric reset");
          check_register(REG_TIMEOUT, 32'h0000_0100, 32'hFFFF_FFFF, "TIMEOUT after a fabric reset");
        end
      join
      wait_fabric(16);
      wait_core(3);
      begin
        int accepted;
        accepted = requests_accepted;
        wait_core(100);
        if (requests_accepted != accepted)
          fail("headers accepted after a fabric reset brought ENABLE 0 to the core");
      end
      set_timeout(ctrl_timeout);
      set_control(1'b1, ctrl_low_water);
      wait_fabric(60);
      check_register(REG_CTRL, {18'h0, 6'(ctrl_low_water), 7'h0, 1'b1}, 32'hFFFF_FFFF, "CTRL rewritten after a fabric reset");
      traffic_stop = 1'b1;
      wait (traffic_busy == 0);
      traffic_stop = 1'b0;
      checkpoint();

      note($sformatf("core and fabric reset of %0.1f ns together", length));
      start_traffic(100000, 55, 35, 60);
      wait_core(random_range(200, 600));
      traffic_stop = 1'b1;
      fork
        core_reset_pulse(length);
        begin
          #(real'(random_range(0, 500)) / 100.0);
          fabric_reset_pulse(length);
        end
        begin
          #(2.0);
          set_timeout(ctrl_timeout);
          set_control(1'b1, ctrl_low_water);
        end
      join
      wait (traffic_busy == 0);
      traffic_stop = 1'b0;
      first_write_after_reset("both resets");
      check_register(REG_UNSUPPORTED, 0, 32'hFFFF_FFFF, "CNT_UNSUPPORTED after a core reset");
      run_traffic(80, 55, 35, 60);
      checkpoint();
    end
    end_run();
  endtask

  // each reset at its minimum length in each cycle of a transfer between the clocks

  task automatic crossing_check(int low_water, logic [63:0] address, string what);
    int id;
    full_write(address, 2);
    made_id(id);
    wait_accepted(id, 600);
    if (low_water == 31)
      expect_drain(address, requests[id].accept_cycle, 0, 60, what);
    else
      expect_no_drain(120, what);
  endtask

  task automatic test_crossing();
    logic [31:0] data;
    real start;
    int waited;
    int line;
    watchdog_ns = 3000000;
    start_run(65535, 0);
    line = 0;

    note("core reset across register writes");
    for (int step = 0; step < 28; step++) begin
      int low_water;
      low_water = (step % 2 == 0) ? 31 : 0;
      set_control(1'b1, low_water);
      #(real'(step) * 8.3 + 0.37);
      core_reset_pulse(100.0);
      wait_core_ready(600, waited);
      crossing_check(low_water, line_address(line), $sformatf("core reset step %0d", step));
      line = (line + 1) % LINES;
      if (step % 4 == 0) begin
        wait_fabric(40);
        check_register(REG_UNSUPPORTED, 0, 32'hFFFF_FFFF, "CNT_UNSUPPORTED after a core reset");
        odd_request(random_range(0, 7));
        wait_quiet(600);
        wait_fabric(40);
        check_register(REG_UNSUPPORTED, expect_unsupported, 32'hFFFF_FFFF, "CNT_UNSUPPORTED after one more");
      end
    end

    note("core reset across status transfers");
    for (int step = 0; step < 12; step++) begin
      odd_request(random_range(0, 7));
      wait_quiet(600);
      wait_core(random_range(0, 40));
      #(real'(step) * 1.7);
      core_reset_pulse(100.0);
      wait_core_ready(600, waited);
      wait_fabric(40);
      check_register(REG_UNSUPPORTED, 0, 32'hFFFF_FFFF, "CNT_UNSUPPORTED after a core reset in a status transfer");
    end
    odd_request(1);
    odd_request(2);
    wait_quiet(600);

    note("fabric reset across register writes and status transfers");
    for (int step = 0; step < 16; step++) begin
      int low_water;
      low_water = (step % 2 == 0) ? 31 : 0;
      set_control(1'b1, 31 - low_water);
      #(real'(step) * 21.7 + 0.53);
      fork
        fabric_reset_pulse(100.0);
        begin
          #(1.0);
          set_timeout(65535);
          set_control(1'b1, low_water);
        end
      join
      wait_fabric(40);
      crossing_check(low_water, line_address(line), $sformatf("fabric reset step %0d", step));
      line = (line + 1) % LINES;
      check_register(REG_UNSUPPORTED, expect_unsupported, 32'hFFFF_FFFF, "CNT_UNSUPPORTED kept over a fabric reset");
    end

    note("both resets together across transfers");
    for (int step = 0; step < 14; step++) begin
      int low_water;
      low_water = (step % 2 == 0) ? 31 : 0;
      set_control(1'b1, 31 - low_water);
      #(real'(step) * 13.1 + 0.29);
      fork
        core_reset_pulse(100.0);
        begin
          #(real'(step % 3) * 3.0);
          fabric_reset_pulse(100.0);
        end
        begin
          #(1.0);
          set_timeout(65535);
          set_control(1'b1, low_water);
        end
      join
      wait_core_ready(600, waited);
      wait_fabric(40);
      crossing_check(low_water, line_address(line), $sformatf("both resets step %0d", step));
      line = (line + 1) % LINES;
      check_register(REG_UNSUPPORTED, 0, 32'hFFFF_FFFF, "CNT_UNSUPPORTED after both resets");
    end
    set_control(1'b1, 4);
    set_timeout(100);
    settle_control();
    random_page_write(random_range(0, LINES - 1), 32);
    random_page_read(random_range(0, LINES - 1), 32);
    end_run();
  endtask

  // run selection

  bit run_ready = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    unrequested_mode = $test$plusargs("unrequested");
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'h2545F4914F6CDD1D);
    core_state = core_state ^ (64'(seed) * 64'h9E3779B97F4A7C15);
    fabric_state = fabric_state ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
    repeat (4) begin
      void'(random_word());
      void'(core_word());
      void'(fabric_word());
    end
    for (int index = 0; index < SPACE; index++) begin
      memory[index] = initial_byte(index);
      committed_seq[index] = 0;
      completed_seq[index] = 0;
      touched_flag[index] = 1'b0;
    end
    for (int tag = 0; tag < 256; tag++) begin
      reads[tag].active = 1'b0;
      tag_busy[tag] = 1'b0;
    end
    for (int slot = 0; slot < AHB_SLOTS; slot++) begin
      ahb_done[slot] = 1'b0;
      ahb_response[slot] = 1'b0;
      ahb_rdata[slot] = '0;
    end
    choose_pages();
    choose_hot_lines();
    wait (period_known);
    $display("NOTE run %s seed %0d period %0.3f ns%s", test_name, seed, period_ns, unrequested_mode ? ", unrequested responses" : "");
    if (!(test_name inside {"workload", "random", "backpressure", "collide", "full", "latency", "errors", "timeout", "ahb", "reset",
                            "crossing", "timeout_raise", "wrap", "wrap_three", "aw_hold", "aw_hold_long", "timeout_zero",
                            "timeout_one", "counter_wrap", "reset_held"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_bench();
    end
    run_ready = 1'b1;
  end

  initial begin
    wait (run_ready);
    if (test_name == "workload")
      test_workload();
  end

  initial begin
    wait (run_ready);
    if (test_name == "random")
      test_random(1'b0);
  end

  initial begin
    wait (run_ready);
    if (test_name == "backpressure")
      test_random(1'b1);
  end

  initial begin
    wait (run_ready);
    if (test_name == "collide")
      test_collide();
  end

  initial begin
    wait (run_ready);
    if (test_name == "full")
      test_full();
  end

  initial begin
    wait (run_ready);
    if (test_name == "latency")
      test_latency();
  end

  initial begin
    wait (run_ready);
    if (test_name == "errors")
      test_errors();
  end

  initial begin
    wait (run_ready);
    if (test_name == "timeout")
      test_timeout();
  end

  initial begin
    wait (run_ready);
    if (test_name == "timeout_raise")
      test_timeout_raise();
  end

  initial begin
    wait (run_ready);
    if (test_name == "ahb")
      test_ahb();
  end

  initial begin
    wait (run_ready);
    if (test_name == "reset")
      test_reset();
  end

  initial begin
    wait (run_ready);
    if (test_name == "crossing")
      test_crossing();
  end

  // line age beyond 16 bits

  longint age_references [$];

  // one single-beat write a line, presented back to back
  task automatic open_lines(int first, int count);
    int ids [$];
    for (int i = 0; i < count; i++)
      full_write(line_address(first + i), 2);
    sync_make();
    for (int i = 0; i < count; i++)
      ids.push_back(made_ids[made_ids.size() - count + i]);
    foreach (ids[i])
      wait_accepted(ids[i], 400);
    age_references.delete();
    foreach (ids[i])
      age_references.push_back(drain_reference(ids[i]));
    for (int i = 1; i < count; i++)
      if (age_references[i] != age_references[i - 1] + 1)
        fail($sformatf("testbench: line %0d opened %0d cycles after the line before it, not 1", first + i,
                       age_references[i] - age_references[i - 1]));
  endtask

  function automatic int lines_open(int first, int count);
    int open;
    open = 0;
    foreach (age_lines[j])
      for (int i = 0; i < count; i++)
        if ({24'h0, age_lines[j].address} == line_address(first + i))
          open++;
    return open;
  endfunction

  // after a failure the wait ends soon, and the flush at the end of the run drains what is left
  task automatic wait_lines_drained(int first, int count, int limit);
    int waited;
    int errors;
    waited = 0;
    errors = error_count;
    while (lines_open(first, count) > 0) begin
      wait_core(1);
      waited++;
      if (error_count > errors) begin
        wait_core(100);
        return;
      end
      if (waited > limit) begin
        fail($sformatf("%0d of lines %0d to %0d still open %0d cycles after the wait began", lines_open(first, count), first,
                       first + count - 1, limit));
        return;
      end
    end
  endtask

  task automatic note_aw_log(int from);
    for (int j = from; j < aw_log.size(); j++)
      note($sformatf("AW %010x at cycle %0d", aw_log[j], aw_cycle_log[j]));
  endtask

  task automatic test_wrap();
    int first;
    int second;
    watchdog_ns = 2000000;
    age_check_early = 1'b1;
    start_run(65535, 4);
    full_write(line_address(90), 2);
    made_id(first);
    full_write(line_address(91), 2);
    made_id(second);
    wait_accepted(second, 200);
    note($sformatf("references %0d and %0d", drain_reference(first), drain_reference(second)));
    fork
      expect_drain(line_address(90), drain_reference(first), 65535, 65535 + 24, "first line");
      expect_drain(line_address(91), drain_reference(second), 65535, 65535 + 24, "second line");
    join
    wait_lines_drained(90, 2, 200);
    for (int j = 0; j < aw_log.size(); j++)
      note($sformatf("AW %010x at cycle %0d", aw_log[j], aw_cycle_log[j]));
    end_run();
  endtask

  task automatic test_wrap_three();
    int seen;
    age_check_early = 1'b1;
    start_run(65535, 4);
    seen = aw_log.size();
    open_lines(92, 3);
    note($sformatf("lines opened at cycles %0d, %0d and %0d", age_references[0], age_references[1], age_references[2]));
    fork
      expect_drain(line_address(92), age_references[0], 65535, 65535 + 24, "first of three lines");
      expect_drain(line_address(93), age_references[1], 65535, 65535 + 24 + 32, "second of three lines");
      expect_drain(line_address(94), age_references[2], 65535, 65535 + 24 + 64, "third of three lines");
    join
    note_aw_log(seen);
    end_run();
  endtask

  // with TIMEOUT 30000 and AW held for more than 65,536 (or 131,072) cycles, the waiting lines are 65,536 to 95,535
  // (or 131,072 to 161,071) cycles old at the release, where an age kept in 16 (or 17) bits reads below TIMEOUT
  task automatic test_aw_hold(int minimum);
    longint reference;
    longint held_from;
    longint release_cycle;
    int seen;
    age_check_early = 1'b1;
    start_run(30000, 4);
    seen = aw_log.size();
    hold_aw = 1'b1;
    open_lines(100, 1);
    reference = age_references[0];
    while (core_cycle < reference + 10000)
      wait_core(1);
    open_lines(101, 2);
    while (core_cycle < reference + 20000)
      wait_core(1);
    open_lines(103, 1);
    held_from = -1;
    while (core_cycle < reference + 30000 + minimum + 464) begin
      wait_core(1);
      if (held_from < 0 && s_awvalid === 1'b1)
        held_from = core_cycle;
    end
    open_lines(104, 1);
    if (held_from < 0 || core_cycle - held_from <= minimum)
      fail($sformatf("testbench: AW held for %0d cycles, not more than %0d", held_from < 0 ? 0 : core_cycle - held_from, minimum));
    release_cycle = core_cycle;
    note($sformatf("AW held from cycle %0d to %0d, %0d cycles", held_from, release_cycle, release_cycle - held_from));
    hold_aw = 1'b0;
    wait_lines_drained(100, 4, 2000);
    wait_core(400);
    if (lines_open(104, 1) != 1)
      fail("line 104, opened at the release, is no longer open 400 cycles later");
    note_aw_log(seen);
    end_run();
  endtask

  task automatic test_short_timeout(int timeout);
    age_check_early = 1'b1;
    start_run(timeout, 4);

    note($sformatf("TIMEOUT %0d: four lines opened one cycle apart with AW free", timeout));
    open_lines(110, 4);
    wait_lines_drained(110, 4, 400);

    note($sformatf("TIMEOUT %0d: six lines due behind a held AW", timeout));
    hold_aw = 1'b1;
    open_lines(114, 6);
    wait_core(300);
    if (s_awvalid !== 1'b1)
      fail("testbench: no AW was held");
    hold_aw = 1'b0;
    wait_lines_drained(114, 6, 800);

    note($sformatf("TIMEOUT %0d: one line a cycle with AW ready 1 cycle in 3", timeout));
    awready_percent = 33;
    for (int i = 0; i < 8; i++)
      open_lines(120 + i, 1);
    wait_lines_drained(120, 8, 2000);
    awready_percent = 100;
    end_run();
  endtask

  // the allocation time counter starts at 0 with the core reset, so its wrap falls 65,536 cycles after the release
  task automatic test_counter_wrap();
    longint wrap_cycle;
    age_check_early = 1'b1;
    start_run(300, 4);
    wrap_cycle = age_core_release + 65536;
    note($sformatf("core reset released at cycle %0d, lines opened from cycle %0d to %0d", age_core_release, wrap_cycle - 150,
                   wrap_cycle + 150));
    for (int i = 0; i < 21; i++) begin
      while (core_cycle < wrap_cycle - 150 + 15 * i)
        wait_core(1);
      open_lines(130 + i, 1);
    end
    wait_lines_drained(130, 21, 1000);
    end_run();
  endtask

  task automatic test_reset_held();
    int waited;
    int seen;
    age_check_early = 1'b1;
    start_run(100, 4);

    note("core reset while AW is held with due lines");
    hold_aw = 1'b1;
    open_lines(160, 6);
    wait_core(400);
    if (s_awvalid !== 1'b1)
      fail("testbench: no AW was held");
    core_reset_pulse(100.0);
    hold_aw = 1'b0;
    wait_core_ready(600, waited);
    note($sformatf("tlp_hdr_ready high %0d cycles after the release", waited));

    note("lines opened after the reset, in the slots of the lost ones");
    seen = aw_log.size();
    open_lines(166, 6);
    wait_lines_drained(166, 6, 600);

    note("a held AW after the reset");
    hold_aw = 1'b1;
    open_lines(160, 4);
    wait_core(200);
    hold_aw = 1'b0;
    wait_lines_drained(160, 4, 600);
    note_aw_log(seen);

    // random writes span lines and merge, so the earliest drain is no longer judged
    note("random traffic after the reset");
    age_check_early = 1'b0;
    run_traffic(150, 60, 30, 50);
    end_run();
  endtask

  initial begin
    wait (run_ready);
    case (test_name)
      "wrap": test_wrap();
      "wrap_three": test_wrap_three();
      "aw_hold": test_aw_hold(65536);
      "aw_hold_long": test_aw_hold(131072);
      "timeout_zero": test_short_timeout(0);
      "timeout_one": test_short_timeout(1);
      "counter_wrap": test_counter_wrap();
      "reset_held": test_reset_held();
      default: ;
    endcase
  end

endmodule
