module wcb_macro_port_edges #(
  parameter string PORT = "A",
  parameter int ADDRESS_BITS = 8,
  parameter int DATA_BITS = 32
) (
  input logic CLK,
  input logic MEN,
  input logic WEN,
  input logic REN,
  input logic [ADDRESS_BITS-1:0] ADDR,
  input logic [DATA_BITS-1:0] DIN,
  input logic [DATA_BITS-1:0] BM,
  input logic BIST_CLK,
  input logic BIST_EN
);

  // clock edges by {MEN, WEN, REN} as the clock pin's when conditions name them
  longint edges [8] = '{default: 0};
  longint unknown_edges = 0;
  longint bist_edges = 0;
  longint bist_enabled = 0;

  // pin toggles between consecutive edges, split by MEN at the later edge
  localparam int GROUPS = 6;
  localparam string GROUP_NAMES [GROUPS] = '{"addr", "din", "bm", "men", "wen", "ren"};
  longint rises_on [GROUPS] = '{default: 0};
  longint falls_on [GROUPS] = '{default: 0};
  longint rises_off [GROUPS] = '{default: 0};
  longint falls_off [GROUPS] = '{default: 0};
  longint unknown_toggles [GROUPS] = '{default: 0};

  logic [ADDRESS_BITS-1:0] last_addr;
  logic [DATA_BITS-1:0] last_din;
  logic [DATA_BITS-1:0] last_bm;
  logic last_men;
  logic last_wen;
  logic last_ren;
  bit sampled = 1'b0;

  function automatic void count_toggles(int group, logic [63:0] previous, logic [63:0] current, int width, logic enabled);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (previous[bit_index] === current[bit_index])
        continue;
      if ($isunknown(previous[bit_index]) || $isunknown(current[bit_index]) || $isunknown(enabled))
        unknown_toggles[group]++;
      else if (current[bit_index] && enabled)
        rises_on[group]++;
      else if (current[bit_index])
        rises_off[group]++;
      else if (enabled)
        falls_on[group]++;
      else
        falls_off[group]++;
    end
  endfunction

  // pins are sampled at the clock pin's rising edge, so that zero-delay glitches between edges are not
  // counted as toggles
  always @(posedge CLK) begin
    if (BIST_EN !== 1'b0)
      bist_enabled++;
    if ($isunknown({MEN, WEN, REN}))
      unknown_edges++;
    else
      edges[{MEN, WEN, REN}]++;
    if (sampled) begin
      count_toggles(0, 64'(last_addr), 64'(ADDR), ADDRESS_BITS, MEN);
      count_toggles(1, 64'(last_din), 64'(DIN), DATA_BITS, MEN);
      count_toggles(2, 64'(last_bm), 64'(BM), DATA_BITS, MEN);
      count_toggles(3, 64'(last_men), 64'(MEN), 1, MEN);
      count_toggles(4, 64'(last_wen), 64'(WEN), 1, MEN);
      count_toggles(5, 64'(last_ren), 64'(REN), 1, MEN);
    end
    last_addr = ADDR;
    last_din = DIN;
    last_bm = BM;
    last_men = MEN;
    last_wen = WEN;
    last_ren = REN;
    sampled = 1'b1;
  end

  always @(posedge BIST_CLK)
    bist_edges++;

  // one line for each macro port: scope, port, window end and counts as key=value
  final begin
    string line;
    line = $sformatf("MACRO_EDGES %m port=%s window_ns=%0.3f", PORT, $realtime);
    for (int state = 0; state < 8; state++)
      line = {line, $sformatf(" edges_%03b=%0d", state[2:0], edges[state])};
    line = {line, $sformatf(" edges_x=%0d bist_edges=%0d bist_enabled=%0d", unknown_edges, bist_edges, bist_enabled)};
    for (int group = 0; group < GROUPS; group++)
      line = {line, $sformatf(" %s_rise_on=%0d %s_fall_on=%0d %s_rise_off=%0d %s_fall_off=%0d %s_x=%0d",
                              GROUP_NAMES[group], rises_on[group], GROUP_NAMES[group], falls_on[group],
                              GROUP_NAMES[group], rises_off[group], GROUP_NAMES[group], falls_off[group],
                              GROUP_NAMES[group], unknown_toggles[group])};
    $display("%s end", line);
  end

endmodule

module wcb_macro_edges #(
  parameter int ADDRESS_BITS = 8
) (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN,
  input logic [ADDRESS_BITS-1:0] A_ADDR,
  input logic [31:0] A_DIN,
  input logic [31:0] A_BM,
  input logic A_BIST_CLK,
  input logic A_BIST_EN,
  input logic B_CLK,
  input logic B_MEN,
  input logic B_WEN,
  input logic B_REN,
  input logic [ADDRESS_BITS-1:0] B_ADDR,
  input logic [31:0] B_DIN,
  input logic [31:0] B_BM,
  input logic B_BIST_CLK,
  input logic B_BIST_EN
);

  wcb_macro_port_edges #(.PORT("A"), .ADDRESS_BITS(ADDRESS_BITS)) u_port_a (
    .CLK(A_CLK),
    .MEN(A_MEN),
    .WEN(A_WEN),
    .REN(A_REN),
    .ADDR(A_ADDR),
    .DIN(A_DIN),
    .BM(A_BM),
    .BIST_CLK(A_BIST_CLK),
    .BIST_EN(A_BIST_EN)
  );

  wcb_macro_port_edges #(.PORT("B"), .ADDRESS_BITS(ADDRESS_BITS)) u_port_b (
    .CLK(B_CLK),
    .MEN(B_MEN),
    .WEN(B_WEN),
    .REN(B_REN),
    .ADDR(B_ADDR),
    .DIN(B_DIN),
    .BM(B_BM),
    .BIST_CLK(B_BIST_CLK),
    .BIST_EN(B_BIST_EN)
  );

endmodule
