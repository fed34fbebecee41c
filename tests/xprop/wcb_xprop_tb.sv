`timescale 1ns/1ps

module wcb_xprop_tb;

  localparam real CORE_HALF_NS = 3.75;
  localparam real FABRIC_HALF_NS = 10.0;
  localparam real FABRIC_PHASE_NS = 3.1;
  localparam real RESET_NS = 100.0;
  localparam int CORE_CYCLES = 400;

  // clocks and resets

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n;
  logic rst_fabric_n;
  logic released = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;

  // inputs idle, valids low and readies high

  logic tlp_hdr_valid = 1'b0;
  logic [127:0] tlp_hdr_data = '0;
  logic tlp_pld_valid = 1'b0;
  logic [63:0] tlp_pld_data = '0;
  logic [7:0] tlp_pld_be = '0;
  logic tlp_pld_last = 1'b0;
  logic tlp_cpl_ready = 1'b1;
  logic axi_awready = 1'b1;
  logic axi_wready = 1'b1;
  logic axi_bvalid = 1'b0;
  logic [1:0] axi_bresp = 2'b00;
  logic axi_arready = 1'b1;
  logic axi_rvalid = 1'b0;
  logic [63:0] axi_rdata = '0;
  logic [1:0] axi_rresp = 2'b00;
  logic axi_rlast = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [7:0] ahb_haddr = 8'h00;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;

  // outputs

  wire tlp_hdr_ready;
  wire tlp_pld_ready;
  wire tlp_cpl_valid;
  wire [63:0] tlp_cpl_data;
  wire [7:0] tlp_cpl_tag;
  wire [15:0] tlp_cpl_req_id;
  wire [2:0] tlp_cpl_status;
  wire tlp_cpl_last;
  wire tlp_np_ok;
  wire axi_awvalid;
  wire [39:0] axi_awaddr;
  wire [7:0] axi_awlen;
  wire [2:0] axi_awsize;
  wire [1:0] axi_awburst;
  wire axi_wvalid;
  wire [63:0] axi_wdata;
  wire [7:0] axi_wstrb;
  wire axi_wlast;
  wire axi_bready;
  wire axi_arvalid;
  wire [39:0] axi_araddr;
  wire [7:0] axi_arlen;
  wire [2:0] axi_arsize;
  wire [1:0] axi_arburst;
  wire axi_rready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;

  wcb dut (.*);

  always #(CORE_HALF_NS) clk_core = ~clk_core;

  initial begin
    #(FABRIC_PHASE_NS);
    forever #(FABRIC_HALF_NS) clk_fabric = ~clk_fabric;
  end

  // the resets fall from unknown at 1 ns, an edge that every asynchronous reset sees
  initial begin
    #1;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    released = 1'b1;
  end

  // samples in the middle of each cycle, numbered by rising edges since release
  int core_edges = 0;
  int fabric_edges = 0;

  always @(posedge clk_core) begin
    if (released) begin
      core_edges++;
    end
  end

  always @(posedge clk_fabric) begin
    if (released) begin
      fabric_edges++;
    end
  end

  always @(negedge clk_core) begin
    if (released) begin
      $display("SAMPLE core %0d tlp_hdr_ready=%b tlp_pld_ready=%b tlp_cpl_valid=%b tlp_cpl_last=%b tlp_np_ok=%b",
               core_edges, tlp_hdr_ready, tlp_pld_ready, tlp_cpl_valid, tlp_cpl_last, tlp_np_ok,
               " tlp_cpl_data=%h tlp_cpl_tag=%h tlp_cpl_req_id=%h tlp_cpl_status=%b",
               tlp_cpl_data, tlp_cpl_tag, tlp_cpl_req_id, tlp_cpl_status,
               " axi_awvalid=%b axi_awaddr=%h axi_awlen=%h axi_awsize=%b axi_awburst=%b",
               axi_awvalid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst,
               " axi_wvalid=%b axi_wdata=%h axi_wstrb=%b axi_wlast=%b axi_bready=%b",
               axi_wvalid, axi_wdata, axi_wstrb, axi_wlast, axi_bready,
               " axi_arvalid=%b axi_araddr=%h axi_arlen=%h axi_arsize=%b axi_arburst=%b axi_rready=%b",
               axi_arvalid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_rready,
               " scan_out=%b", scan_out);
    end
  end

  always @(negedge clk_fabric) begin
    if (released) begin
      $display("SAMPLE fabric %0d ahb_hreadyout=%b ahb_hresp=%b ahb_hrdata=%h",
               fabric_edges, ahb_hreadyout, ahb_hresp, ahb_hrdata);
    end
  end

  initial begin
    wait (released);
    repeat (CORE_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    #1;
    $display("SAMPLE END core %0d fabric %0d", core_edges, fabric_edges);
    $finish;
  end

endmodule
