// Control and status registers

module voq_csr #(
  parameter int NUM_TC = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Bridge from the fabric side
  input  logic         br_req,
  input  logic [11:0]  br_addr,
  input  logic         br_write,
  input  logic [31:0]  br_wdata,
  output logic         br_ack,
  output logic [31:0]  br_rdata,
  output logic         br_err,

  // Configuration
  output logic         ingress_en,
  output logic         feedback_en,
  output logic [3:0]   w_est,
  output logic [3:0]   w_depth,
  output logic [3:0]   w_hop,
  output logic [15:0]  bias,
  output logic [2:0]   fold_shift,
  output logic [7:0]   max_age,
  output logic [23:0]  tc_map,

  // Route-set and estimate access
  output logic         sw_req,
  output logic         sw_target,
  output logic         sw_write,
  output logic [7:0]   sw_group,
  output logic [255:0] sw_wdata,
  input  logic         sw_done,
  input  logic [255:0] sw_rdata,

  // Credits and depths
  input  logic [63:0]  credit,
  input  logic [7:0]   credit_err,
  output logic [7:0]   credit_err_clear,
  input  logic [71:0]  vc_depth,

  // Counter events
  input  logic         cnt_accepted,
  input  logic         cnt_dispatched,
  input  logic         cnt_no_route,
  input  logic [1:0]   cnt_ack_folded,
  input  logic         cnt_ack_drop_full,
  input  logic [1:0]   cnt_ack_drop_age
);

  logic              req_sync;
  logic              armed;
  logic              start;
  logic [5:0]        index;
  logic [2:0]        block;
  logic [2:0]        slot;
  logic              odd;
  logic              pair;
  logic              mapped;
  logic              read_only;
  logic              error;
  logic              command;
  logic              write;
  logic [31:0]       read_value;
  logic              load_route;
  logic              load_est;
  logic              route_cmd_gclk;
  logic              est_cmd_gclk;
  logic              weight_gclk;
  logic              bias_gclk;
  logic              fold_gclk;
  logic              tc_map_gclk;
  logic              reply_gclk;
  logic [8:0]        route_cmd;
  logic [8:0]        est_cmd;
  logic [11:0]       weight;
  logic [7:0][31:0]  route_data;
  logic [1:0][31:0]  est_data;
  logic [5:0][31:0]  counter;
  logic [5:0][1:0]   increment;
  logic [7:0][7:0]   credit_count;
  logic [7:0][8:0]   depth_count;

  // Synchronize the request
  voq_sync #(.WIDTH(1)) u_sync_req (
    .clk (clk),
    .d   (br_req),
    .q   (req_sync)
  );

  // Ignore a request left high across a core reset
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (!req_sync) begin
      armed <= 1'b1;
    end
  end

  // Perform each request once
  assign start = ~rst & armed & req_sync & ~br_ack & ~sw_req;

  // Decode the register address
  assign index        = br_addr[7:2];
  assign block        = br_addr[7:5];
  assign slot         = br_addr[4:2];
  assign odd          = br_addr[2];
  assign pair         = br_addr[4:3] == 2'd0;
  assign credit_count = credit;
  assign depth_count  = vc_depth;

  always_comb begin
    read_value = 32'h0;
    mapped     = 1'b1;
    read_only  = 1'b0;
    case (block)
      3'd0: begin
        case (slot)
          3'd0: read_value = {30'h0, feedback_en, ingress_en};
          3'd1: read_value = {24'h0, credit_err};
          3'd2: read_value = {20'h0, weight};
          3'd3: read_value = {16'h0, bias};
          3'd4: read_value = {16'h0, max_age, 5'h0, fold_shift};
          3'd5: read_value = {8'h0, tc_map};
          default: mapped = 1'b0;
        endcase
      end
      3'd1: begin
        mapped     = pair;
        read_value = {23'h0, odd ? est_cmd : route_cmd};
      end
      3'd2: begin
        read_value = route_data[slot];
      end
      3'd3: begin
        mapped     = pair;
        read_value = est_data[odd];
      end
      3'd4: begin
        mapped     = slot < 3'd6;
        read_only  = 1'b1;
        read_value = counter[slot];
      end
      3'd5: begin
        read_only  = 1'b1;
        read_value = {24'h0, credit_count[slot]};
      end
      3'd6: begin
        read_only  = 1'b1;
        read_value = {23'h0, depth_count[slot]};
      end
      default: begin
        mapped     = slot == 3'd0;
        read_only  = 1'b1;
        read_value = {24'h564F51, 8'(NUM_TC)};
      end
    endcase
  end

  assign error   = ~mapped | (br_addr[11:8] != 4'h0) | (br_write & read_only);
  assign write   = start & br_write & ~error;
  assign command = br_write & (br_addr[11:8] == 4'h0) & (block == 3'd1) & pair;

  // Hand route-set and estimate commands to the lookup
  always_ff @(posedge clk) begin
    if (rst) begin
      sw_req    <= 1'b0;
      sw_target <= 1'b0;
    end else if (start & command) begin
      sw_req    <= 1'b1;
      sw_target <= odd;
    end else if (sw_done) begin
      sw_req <= 1'b0;
    end
  end

  assign sw_group = sw_target ? est_cmd[7:0] : route_cmd[7:0];
  assign sw_write = sw_target ? est_cmd[8] : route_cmd[8];

  // The estimate word only uses bits 63:0, so the route window fills the rest
  assign sw_wdata = {route_data[7:2], sw_target ? est_data : route_data[1:0]};

  // Acknowledge once done, drop with the request
  always_ff @(posedge clk) begin
    if (rst) begin
      br_ack <= 1'b0;
    end else if ((start & ~command) | (sw_req & sw_done)) begin
      br_ack <= 1'b1;
    end else if (!req_sync) begin
      br_ack <= 1'b0;
    end
  end

  // Load the reply at the perform edge
  voq_clock_gate #(.RESET_ON(0)) u_cg_reply (
    .clk         (clk),
    .enable      (start),
    .rst         (rst),
    .test_enable (scan_en),
    .gclk        (reply_gclk)
  );

  always_ff @(posedge reply_gclk) begin
    br_rdata <= read_value;
    br_err   <= error;
  end

  // Control register
  always_ff @(posedge clk) begin
    if (rst) begin
      ingress_en  <= 1'b0;
      feedback_en <= 1'b0;
    end else if (write & (index == 6'd0)) begin
      ingress_en  <= br_wdata[0];
      feedback_en <= br_wdata[1];
    end
  end

  // Clear credit errors for one cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_err_clear <= 8'h0;
    end else if (write & (index == 6'd1)) begin
      credit_err_clear <= br_wdata[7:0];
    end else begin
      credit_err_clear <= 8'h0;
    end
  end

  // Selector weights
  voq_clock_gate #(.RESET_ON(1)) u_cg_weight (
    .clk         (clk),
    .enable      (write & (index == 6'd2)),
    .rst         (rst),
    .test_enable (scan_en),
    .gclk        (weight_gclk)
  );

  always_ff @(posedge weight_gclk) begin
    if (rst) begin
      weight <= 12'h111;
    end else begin
      weight <= br_wdata[11:0];
    end
  end

  assign w_est   = weight[3:0];
  assign w_depth = weight[7:4];
  assign w_hop   = weight[11:8];

  // Non-minimal bias
  voq_clock_gate #(.RESET_ON(1)) u_cg_bias (
    .clk         (clk),
    .enable      (write & (index == 6'd3)),
    .rst         (rst),
    .test_enable (scan_en),
    .gclk        (bias_gclk)
  );

  always_ff @(posedge bias_gclk) begin
    if (rst) begin
      bias <= 16'h0010;
    end else begin
      bias <= br_wdata[15:0];
    end
  end

  // Fold shift and age limit
  voq_clock_gate #(.RESET_ON(1)) u_cg_fold (
    .clk         (clk),
    .enable      (write & (index == 6'd4)),
    .rst         (rst),
    .test_enable (scan_en),
    .gclk        (fold_gclk)
  );

  always_ff @(posedge fold_gclk) begin
    if (rst) begin
      fold_shift <= 3'd2;
      max_age    <= 8'h40;
    end else begin
      fold_shift <= br_wdata[2:0];
      max_age    <= br_wdata[15:8];
    end
  end

  // Traffic-class map
  voq_clock_gate #(.RESET_ON(1)) u_cg_tc_map (
    .clk         (clk),
    .enable      (write & (index == 6'd5)),
    .rst         (rst),
    .test_enable (scan_en),
    .gclk        (tc_map_gclk)
  );

  always_ff @(posedge tc_map_gclk) begin
    if (rst) begin
      tc_map <= 24'hFAC688;
    end else begin
      tc_map <= br_wdata[23:0];
    end
  end

  // Command registers
  voq_clock_gate #(.RESET_ON(1)) u_cg_route_cmd (
    .clk         (clk),
    .enable      (write & (index == 6'd8)),
    .rst         (rst),
    .test_enable (scan_en),
    .gclk        (route_cmd_gclk)
  );

  always_ff @(posedge route_cmd_gclk) begin
    if (rst) begin
      route_cmd <= 9'h0;
    end else begin
      route_cmd <= br_wdata[8:0];
    end
  end

  voq_clock_gate #(.RESET_ON(1)) u_cg_est_cmd (
    .clk         (clk),
    .enable      (write & (index == 6'd9)),
    .rst         (rst),
    .test_enable (scan_en),
    .gclk        (est_cmd_gclk)
  );

  always_ff @(posedge est_cmd_gclk) begin
    if (rst) begin
      est_cmd <= 9'h0;
    end else begin
      est_cmd <= br_wdata[8:0];
    end
  end

  // Load the windows from a read command
  assign load_route = sw_req & sw_done & ~sw_write & ~sw_target;
  assign load_est   = sw_req & sw_done & ~sw_write & sw_target;

  // Route window, one gate per word
  // Select the word's data by sw_req, not by the load enable, to keep the
  // wide select off the sw_done path. The bus writes a window only while no
  // command is pending, so both choices give the same result.
  for (genvar i = 0; i < 8; i++) begin : gen_route
    logic        gclk;
    logic [31:0] word;

    voq_clock_gate #(.RESET_ON(1)) u_cg (
      .clk         (clk),
      .enable      ((write & (index == 6'(16 + i))) | load_route),
      .rst         (rst),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      if (rst) begin
        word <= 32'h0;
      end else if (sw_req) begin
        word <= sw_rdata[32 * i +: 32];
      end else begin
        word <= br_wdata;
      end
    end

    assign route_data[i] = word;
  end

  // Estimate window
  for (genvar i = 0; i < 2; i++) begin : gen_est
    logic        gclk;
    logic [31:0] word;

    voq_clock_gate #(.RESET_ON(1)) u_cg (
      .clk         (clk),
      .enable      ((write & (index == 6'(24 + i))) | load_est),
      .rst         (rst),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      if (rst) begin
        word <= 32'h0;
      end else if (sw_req) begin
        word <= sw_rdata[32 * i +: 32];
      end else begin
        word <= br_wdata;
      end
    end

    assign est_data[i] = word;
  end

  // Event counters, clocked only when they count
  assign increment[0] = {1'b0, cnt_accepted};
  assign increment[1] = {1'b0, cnt_dispatched};
  assign increment[2] = {1'b0, cnt_no_route};
  assign increment[3] = cnt_ack_folded;
  assign increment[4] = {1'b0, cnt_ack_drop_full};
  assign increment[5] = cnt_ack_drop_age;

  for (genvar i = 0; i < 6; i++) begin : gen_counter
    logic        gclk;
    logic [31:0] count;

    voq_clock_gate #(.RESET_ON(1)) u_cg (
      .clk         (clk),
      .enable      (increment[i] != 2'd0),
      .rst         (rst),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      if (rst) begin
        count <= 32'h0;
      end else begin
        count <= count + 32'(increment[i]);
      end
    end

    assign counter[i] = count;
  end

endmodule
