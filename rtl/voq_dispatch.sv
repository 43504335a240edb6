// Dispatcher, credits and output register

module voq_dispatch #(
  parameter int          NUM_TC = 4,
  parameter logic [63:0] LINK_BUFFERS = {8{8'd32}},
  localparam int NUM_VOQ = 8 * NUM_TC,
  localparam int VOQ_W = $clog2(NUM_VOQ)
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic [7:0]         crd_return,
  input  logic [7:0]         credit_err_clear,

  input  logic [NUM_VOQ-1:0] count_ge1_next,
  input  logic [NUM_VOQ-1:0] count_ge2_next,
  output logic               pick_valid,
  output logic [VOQ_W-1:0]   pick_voq,

  input  logic               store_valid,
  input  logic [159:0]       store_data,

  output logic               disp_valid,
  output logic [159:0]       disp_data,
  output logic [63:0]        credit,
  output logic [7:0]         credit_err,
  output logic               cnt_dispatched
);

  logic [NUM_VOQ-1:0]        voq_ready;
  logic [NUM_VOQ-1:0]        voq_picked;
  logic [7:0]                vc_request;
  logic [7:0]                vc_grant;
  logic [7:0]                vc_after;
  logic [7:0][7:0]           class_grant;
  logic [7:0]                credit_ready;
  logic [7:0]                crd_return_r;
  logic [VOQ_W-1:0]          pick_index;
  logic                      disp_valid_r;
  logic                      disp_clk;

  // Pick the first request after the pointer, else the first request
  function automatic logic [7:0] first_after(input logic [7:0] request, input logic [7:0] after);
    logic [7:0] masked;
    logic [7:0] choice;
    logic [7:0] grant;
    logic       taken;
    masked = request & after;
    choice = (masked != 8'd0) ? masked : request;
    taken = 1'b0;
    for (int i = 0; i < 8; i++) begin
      grant[i] = choice[i] & !taken;
      taken = taken | choice[i];
    end
    return grant;
  endfunction

  // Mark the positions after the grant
  function automatic logic [7:0] after_grant(input logic [7:0] grant);
    logic [7:0] after;
    logic       seen;
    seen = 1'b0;
    for (int i = 0; i < 8; i++) begin
      after[i] = seen;
      seen = seen | grant[i];
    end
    return after;
  endfunction

  // Register returned credits at the port
  always_ff @(posedge clk) begin
    if (rst) begin
      crd_return_r <= 8'd0;
    end else begin
      crd_return_r <= crd_return;
    end
  end

  // Pick a class in every VC in parallel
  for (genvar v = 0; v < 8; v++) begin : g_vc
    logic [NUM_TC-1:0] class_ready;
    logic [NUM_TC-1:0] class_after;
    logic [7:0]        class_pick;
    logic [NUM_TC-1:0] class_after_next;

    assign class_ready = voq_ready[v*NUM_TC +: NUM_TC];
    assign vc_request[v] = credit_ready[v] & (class_ready != '0);
    assign class_pick = first_after(8'(class_ready), 8'(class_after));
    assign class_grant[v] = class_pick;
    assign class_after_next = NUM_TC'(after_grant(class_pick));

    // Move the class pointer only when this VC is served
    always_ff @(posedge clk) begin
      if (rst) begin
        class_after <= '0;
      end else if (vc_grant[v]) begin
        class_after <= class_after_next;
      end
    end
  end

  // Pick the VC
  assign vc_grant = first_after(vc_request, vc_after);

  always_ff @(posedge clk) begin
    if (rst) begin
      vc_after <= 8'd0;
    end else if (vc_request != 8'd0) begin
      vc_after <= after_grant(vc_grant);
    end
  end

  // Update the eligibility per VOQ
  // The queue gives its count after this edge with the previous pick already
  // popped, so the pick only selects between two prepared flags.
  for (genvar q = 0; q < NUM_VOQ; q++) begin : g_voq
    assign voq_picked[q] = vc_grant[q / NUM_TC] & class_grant[q / NUM_TC][q % NUM_TC];

    always_ff @(posedge clk) begin
      if (rst) begin
        voq_ready[q] <= 1'b0;
      end else begin
        voq_ready[q] <= voq_picked[q] ? count_ge2_next[q] : count_ge1_next[q];
      end
    end
  end

  // Count credits per VC
  // A return at the limit is dropped only when no pick takes a credit at the
  // same edge, because the counter takes both.
  for (genvar v = 0; v < 8; v++) begin : g_credit
    localparam logic [7:0] LIMIT = LINK_BUFFERS[8*v +: 8];

    logic [7:0] count;
    logic [7:0] count_take;
    logic [7:0] count_keep;
    logic       returned;
    logic       overflow;
    logic       error;

    assign returned = crd_return_r[v];
    assign count_take = returned ? count : count - 8'd1;
    assign count_keep = (returned && count != LIMIT) ? count + 8'd1 : count;
    assign overflow = returned & (count == LIMIT) & !vc_grant[v];

    always_ff @(posedge clk) begin
      if (rst) begin
        count <= LIMIT;
        credit_ready[v] <= (LIMIT != 8'd0);
      end else if (vc_grant[v]) begin
        count <= count_take;
        credit_ready[v] <= (count_take != 8'd0);
      end else begin
        count <= count_keep;
        credit_ready[v] <= (count_keep != 8'd0);
      end
    end

    // Set the sticky error, a new overflow wins over a clear
    always_ff @(posedge clk) begin
      if (rst) begin
        error <= 1'b0;
      end else if (overflow) begin
        error <= 1'b1;
      end else if (credit_err_clear[v]) begin
        error <= 1'b0;
      end
    end

    assign credit[8*v +: 8] = count;
    assign credit_err[v] = error;
  end

  // Register the pick for the store read
  always_comb begin
    pick_index = '0;
    for (int q = 0; q < NUM_VOQ; q++) begin
      if (voq_picked[q]) begin
        pick_index = pick_index | VOQ_W'(q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= (vc_request != 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    pick_voq <= pick_index;
  end

  // Load the output register only with a packet that is sent
  voq_clock_gate #(.RESET_ON(0)) u_cg_disp (
    .clk         (clk),
    .enable      (store_valid & !rst),
    .rst         (rst),
    .test_enable (scan_en),
    .gclk        (disp_clk)
  );

  always_ff @(posedge disp_clk) begin
    disp_data <= store_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      disp_valid_r <= 1'b0;
    end else begin
      disp_valid_r <= store_valid;
    end
  end

  // Mask the valid with the reset, because the flop clears one edge after
  // the reset rises
  assign disp_valid = disp_valid_r & !rst;
  assign cnt_dispatched = disp_valid;

endmodule
