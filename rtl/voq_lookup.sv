// Route and estimate lookup

module voq_lookup (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         head_valid,
  input  logic [127:0] head_desc,
  output logic         take,

  input  logic         sw_req,
  input  logic         sw_target,
  input  logic         sw_write,
  input  logic [7:0]   sw_group,
  input  logic [255:0] sw_wdata,
  output logic         sw_done,
  output logic [255:0] sw_rdata,

  output logic [1:0]   est_read,
  output logic [1:0]   est_write,
  output logic [6:0]   est_word,
  input  logic [1:0]   est_rd_en,
  input  logic [13:0]  est_rd_addr,
  output logic [127:0] est_ram_rdata,
  input  logic [127:0] est_rdata,
  input  logic [1:0]   est_wr_en,
  input  logic [13:0]  est_wr_addr,
  input  logic [127:0] est_wr_data,

  output logic         sel_valid,
  output logic [127:0] sel_desc,
  output logic [255:0] sel_route,
  output logic [63:0]  sel_est
);

  logic         sw_served;
  logic         sw_go;
  logic         sw_route;
  logic         sw_est;
  logic         sw_bank;
  logic         sw_route_reply;
  logic         sw_est_reply;
  logic [63:0]  sw_rdata_low;
  logic [191:0] sw_rdata_high;
  logic         sw_rdata_gclk_low;
  logic         sw_rdata_gclk_high;

  logic [7:0]   head_group;
  logic         head_bank;

  logic         route_enable;
  logic         route_write;
  logic [7:0]   route_addr;
  logic [255:0] route_rdata;

  logic         lookup_valid;
  logic [127:0] lookup_desc;
  logic         lookup_bank;
  logic         lookup_gclk;
  logic         sel_gclk;

  // Serve each software request once, in a cycle without a lookup
  assign sw_go = sw_req & ~sw_served;
  assign sw_route = sw_go & ~sw_target;
  assign sw_est = sw_go & sw_target;
  assign sw_bank = ^sw_group;

  assign take = head_valid & ~sw_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      sw_served <= 1'b0;
      sw_route_reply <= 1'b0;
      sw_est_reply <= 1'b0;
      sw_done <= 1'b0;
    end else begin
      sw_served <= sw_go | (sw_served & sw_req);
      sw_route_reply <= sw_route & ~sw_write;
      sw_est_reply <= sw_est & ~sw_write;
      sw_done <= (sw_go & sw_write) | sw_route_reply | sw_est_reply;
    end
  end

  // Address the route sets
  assign head_group = head_desc[7:0];
  assign head_bank = ^head_group;

  assign route_enable = take | sw_route;
  assign route_write = sw_route & sw_write;
  assign route_addr = sw_go ? sw_group : head_group;

  voq_route_ram u_route_ram_0 (
    .clk     (clk),
    .enable  (route_enable),
    .write   (route_write),
    .addr    (route_addr),
    .wr_data (sw_wdata[127:0]),
    .rd_data (route_rdata[127:0])
  );

  voq_route_ram u_route_ram_1 (
    .clk     (clk),
    .enable  (route_enable),
    .write   (route_write),
    .addr    (route_addr),
    .wr_data (sw_wdata[255:128]),
    .rd_data (route_rdata[255:128])
  );

  // Request the estimate bank. The feedback unit drives its ports.
  assign est_read[0] = (take & ~head_bank) | (sw_est & ~sw_write & ~sw_bank);
  assign est_read[1] = (take & head_bank) | (sw_est & ~sw_write & sw_bank);
  assign est_write[0] = sw_est & sw_write & ~sw_bank;
  assign est_write[1] = sw_est & sw_write & sw_bank;
  assign est_word = sw_go ? sw_group[7:1] : head_group[7:1];

  voq_regfile u_est_ram_0 (
    .clk     (clk),
    .rd_en   (est_rd_en[0]),
    .rd_addr (est_rd_addr[6:0]),
    .rd_data (est_ram_rdata[63:0]),
    .wr_en   (est_wr_en[0]),
    .wr_addr (est_wr_addr[6:0]),
    .wr_data (est_wr_data[63:0])
  );

  voq_regfile u_est_ram_1 (
    .clk     (clk),
    .rd_en   (est_rd_en[1]),
    .rd_addr (est_rd_addr[13:7]),
    .rd_data (est_ram_rdata[127:64]),
    .wr_en   (est_wr_en[1]),
    .wr_addr (est_wr_addr[13:7]),
    .wr_data (est_wr_data[127:64])
  );

  // Hold the descriptor while the memories read
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= take;
    end
  end

  voq_clock_gate #(.RESET_ON(1'b0)) u_cg_lookup (
    .clk         (clk),
    .enable      (take),
    .rst         (rst),
    .test_enable (scan_en),
    .gclk        (lookup_gclk)
  );

  always_ff @(posedge lookup_gclk) begin
    lookup_desc <= head_desc;
  end

  // Register the route set and estimates with the descriptor
  assign lookup_bank = ^lookup_desc[7:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      sel_valid <= 1'b0;
    end else begin
      sel_valid <= lookup_valid;
    end
  end

  voq_clock_gate #(.RESET_ON(1'b0)) u_cg_sel (
    .clk         (clk),
    .enable      (lookup_valid),
    .rst         (rst),
    .test_enable (scan_en),
    .gclk        (sel_gclk)
  );

  always_ff @(posedge sel_gclk) begin
    sel_desc <= lookup_desc;
    sel_route <= route_rdata;
    sel_est <= lookup_bank ? est_rdata[127:64] : est_rdata[63:0];
  end

  // Return software read data
  voq_clock_gate #(.RESET_ON(1'b0)) u_cg_sw_rdata_low (
    .clk         (clk),
    .enable      (sw_route_reply | sw_est_reply),
    .rst         (rst),
    .test_enable (scan_en),
    .gclk        (sw_rdata_gclk_low)
  );

  voq_clock_gate #(.RESET_ON(1'b0)) u_cg_sw_rdata_high (
    .clk         (clk),
    .enable      (sw_route_reply),
    .rst         (rst),
    .test_enable (scan_en),
    .gclk        (sw_rdata_gclk_high)
  );

  always_ff @(posedge sw_rdata_gclk_low) begin
    if (sw_est_reply) begin
      sw_rdata_low <= sw_bank ? est_rdata[127:64] : est_rdata[63:0];
    end else begin
      sw_rdata_low <= route_rdata[63:0];
    end
  end

  always_ff @(posedge sw_rdata_gclk_high) begin
    sw_rdata_high <= route_rdata[255:64];
  end

  assign sw_rdata = {sw_rdata_high, sw_rdata_low};

endmodule
