// Route selection

module voq_select #(
  parameter int NUM_TC = 4
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic [3:0]                    w_est,
  input  logic [3:0]                    w_depth,
  input  logic [3:0]                    w_hop,
  input  logic [15:0]                   bias,
  input  logic [23:0]                   tc_map,
  input  logic [71:0]                   vc_depth,

  input  logic                          sel_valid,
  input  logic [127:0]                  sel_desc,
  input  logic [255:0]                  sel_route,
  input  logic [63:0]                   sel_est,

  output logic                          enq_valid,
  output logic [$clog2(8*NUM_TC)-1:0]   enq_voq,
  output logic [159:0]                  enq_word,
  output logic                          cnt_no_route
);

  localparam int VOQ_W = $clog2(8 * NUM_TC);

  // A cost reaches at most 15*255 + 15*256 + 15*7 = 7770, so 13 bits are exact
  localparam int COST_W = 13;

  logic [2:0]        tc_class;
  logic [2:0]        tc_field;

  // Stage registers are packed arrays. Synthesis maps an unpacked array
  // written as a whole to a memory, merges its words and renames them.
  logic              term_valid;
  logic [7:0][11:0]  term_est;
  logic [7:0][11:0]  term_depth;
  logic [7:0][6:0]   term_hop;
  logic [127:0]      term_desc;
  logic [255:0]      term_route;
  logic [2:0]        term_class;
  logic              term_gclk;

  logic              cost_valid;
  logic [7:0][COST_W-1:0] cost;
  logic [127:0]      cost_desc;
  logic [255:0]      cost_route;
  logic [2:0]        cost_class;
  logic              cost_gclk;

  logic [1:0]        half_any;
  logic [COST_W-1:0] half_cost  [2];
  logic [31:0]       half_word  [2];

  logic              pick_valid;
  logic              min_any;
  logic [COST_W-1:0] min_cost;
  logic [31:0]       min_word;
  logic              non_any;
  logic [COST_W-1:0] non_cost;
  logic [31:0]       non_word;
  logic [127:0]      pick_desc;
  logic [2:0]        pick_class;
  logic              pick_gclk;

  logic              non_wins;
  logic [31:0]       chosen;
  logic [VOQ_W-1:0]  voq;
  logic              enq_gclk;

  // Map the traffic class to a queue class
  assign tc_field = tc_map[3*sel_desc[10:8] +: 3];

  if (NUM_TC == 8) begin : g_class_all
    assign tc_class = tc_field;
  end else begin : g_class_clamp
    assign tc_class = (tc_field > 3'(NUM_TC - 1)) ? 3'(NUM_TC - 1) : tc_field;
  end

  // Stage 1: weight the estimate, the VC depth and the hop count of each route
  always_ff @(posedge clk) begin
    if (rst) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= sel_valid;
    end
  end

  voq_clock_gate #(.RESET_ON(1'b0)) u_cg_term (
    .clk         (clk),
    .enable      (sel_valid),
    .rst         (rst),
    .test_enable (scan_en),
    .gclk        (term_gclk)
  );

  always_ff @(posedge term_gclk) begin
    for (int i = 0; i < 8; i++) begin
      term_est[i] <= 12'(w_est) * 12'(sel_est[8*i +: 8]);
      term_depth[i] <= 12'(w_depth) * 12'(vc_depth[9*sel_route[32*i+25 +: 3] +: 9]);
      term_hop[i] <= 7'(w_hop) * 7'(sel_route[32*i+28 +: 3]);
    end
    term_desc <= sel_desc;
    term_route <= sel_route;
    term_class <= tc_class;
  end

  // Stage 2: sum the terms
  always_ff @(posedge clk) begin
    if (rst) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= term_valid;
    end
  end

  voq_clock_gate #(.RESET_ON(1'b0)) u_cg_cost (
    .clk         (clk),
    .enable      (term_valid),
    .rst         (rst),
    .test_enable (scan_en),
    .gclk        (cost_gclk)
  );

  always_ff @(posedge cost_gclk) begin
    for (int i = 0; i < 8; i++) begin
      cost[i] <= COST_W'(term_est[i]) + COST_W'(term_depth[i]) + COST_W'(term_hop[i]);
    end
    cost_desc <= term_desc;
    cost_route <= term_route;
    cost_class <= term_class;
  end

  // Stage 3: find the cheapest valid route of each half, ties to the lower slot
  always_comb begin
    logic              pair_any  [2];
    logic [COST_W-1:0] pair_cost [2];
    logic [31:0]       pair_word [2];
    logic              valid_low;
    logic              valid_high;
    for (int h = 0; h < 2; h++) begin
      for (int p = 0; p < 2; p++) begin
        valid_low = cost_route[32*(4*h+2*p)+31];
        valid_high = cost_route[32*(4*h+2*p+1)+31];
        pair_any[p] = valid_low | valid_high;
        if (valid_low && (!valid_high || (cost[4*h+2*p] <= cost[4*h+2*p+1]))) begin
          pair_cost[p] = cost[4*h+2*p];
          pair_word[p] = cost_route[32*(4*h+2*p) +: 32];
        end else begin
          pair_cost[p] = cost[4*h+2*p+1];
          pair_word[p] = cost_route[32*(4*h+2*p+1) +: 32];
        end
      end
      half_any[h] = pair_any[0] | pair_any[1];
      if (pair_any[0] && (!pair_any[1] || (pair_cost[0] <= pair_cost[1]))) begin
        half_cost[h] = pair_cost[0];
        half_word[h] = pair_word[0];
      end else begin
        half_cost[h] = pair_cost[1];
        half_word[h] = pair_word[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= cost_valid;
    end
  end

  voq_clock_gate #(.RESET_ON(1'b0)) u_cg_pick (
    .clk         (clk),
    .enable      (cost_valid),
    .rst         (rst),
    .test_enable (scan_en),
    .gclk        (pick_gclk)
  );

  always_ff @(posedge pick_gclk) begin
    min_any <= half_any[0];
    min_cost <= half_cost[0];
    min_word <= half_word[0];
    non_any <= half_any[1];
    non_cost <= half_cost[1];
    non_word <= half_word[1];
    pick_desc <= cost_desc;
    pick_class <= cost_class;
  end

  // Stage 4: take the non-minimal route only when it wins by the bias
  assign non_wins = non_any & (~min_any | ((17'(non_cost) + 17'(bias)) < 17'(min_cost)));
  assign chosen = non_wins ? non_word : min_word;
  assign voq = VOQ_W'(chosen[27:25]) * VOQ_W'(NUM_TC) + VOQ_W'(pick_class);

  always_ff @(posedge clk) begin
    if (rst) begin
      enq_valid <= 1'b0;
      cnt_no_route <= 1'b0;
    end else begin
      enq_valid <= pick_valid & (min_any | non_any);
      cnt_no_route <= pick_valid & ~min_any & ~non_any;
    end
  end

  voq_clock_gate #(.RESET_ON(1'b0)) u_cg_enq (
    .clk         (clk),
    .enable      (pick_valid),
    .rst         (rst),
    .test_enable (scan_en),
    .gclk        (enq_gclk)
  );

  always_ff @(posedge enq_gclk) begin
    enq_voq <= voq;
    enq_word <= {chosen, pick_desc};
  end

endmodule
