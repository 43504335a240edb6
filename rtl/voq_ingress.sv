// Descriptor ingress

module voq_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         ingress_en,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  output logic         head_valid,
  output logic [127:0] head_desc,
  input  logic         take,

  input  logic         entry_free,
  input  logic         no_route,
  output logic         cnt_accepted
);

  logic         ready;
  logic         port_valid;
  logic [127:0] port_desc;
  logic         port_gclk;

  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic         skid_read;
  logic         skid_write;
  logic         skid_empty;
  logic         skid_push;
  logic         skid_pop;
  logic [127:0] skid_desc_0;
  logic [127:0] skid_desc_1;
  logic         skid_gclk_0;
  logic         skid_gclk_1;

  logic [8:0]   reserved;
  logic [8:0]   reserved_next;
  logic         skid_room;
  logic         store_room;

  // Drop ready while the core is in reset
  assign desc_ready = ready & ~rst;

  // Register the port. The data loads whenever desc_valid is high, which keeps
  // the gate enable free of logic, and only an accepted descriptor sets port_valid.
  voq_clock_gate #(.RESET_ON(1'b0)) u_cg_port (
    .clk         (clk),
    .enable      (desc_valid),
    .rst         (rst),
    .test_enable (scan_en),
    .gclk        (port_gclk)
  );

  always_ff @(posedge port_gclk) begin
    port_desc <= desc_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= desc_valid & ready;
    end
  end

  assign cnt_accepted = port_valid;

  // Present the oldest descriptor
  assign skid_empty = (skid_count == 2'd0);
  assign head_valid = port_valid | ~skid_empty;
  assign head_desc = skid_empty ? port_desc : (skid_read ? skid_desc_1 : skid_desc_0);

  // Park the port descriptor when the lookup does not take it
  assign skid_pop = take & ~skid_empty;
  assign skid_push = port_valid & ~(take & skid_empty);
  assign skid_write = skid_read ^ skid_count[0];
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
      skid_read <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_read <= skid_read ^ skid_pop;
    end
  end

  voq_clock_gate #(.RESET_ON(1'b0)) u_cg_skid_0 (
    .clk         (clk),
    .enable      (skid_push & ~skid_write),
    .rst         (rst),
    .test_enable (scan_en),
    .gclk        (skid_gclk_0)
  );

  voq_clock_gate #(.RESET_ON(1'b0)) u_cg_skid_1 (
    .clk         (clk),
    .enable      (skid_push & skid_write),
    .rst         (rst),
    .test_enable (scan_en),
    .gclk        (skid_gclk_1)
  );

  always_ff @(posedge skid_gclk_0) begin
    skid_desc_0 <= port_desc;
  end

  always_ff @(posedge skid_gclk_1) begin
    skid_desc_1 <= port_desc;
  end

  // Count store reservations
  assign reserved_next = reserved + {8'd0, port_valid} - {8'd0, entry_free} - {8'd0, no_route};

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= 9'd0;
    end else begin
      reserved <= reserved_next;
    end
  end

  // Admit only what the skid buffer and the store can hold.
  // A descriptor may be handshaked at this edge while ready is high, and it is
  // not in the counts yet, so a high ready costs one place in each.
  assign skid_room = (skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & ~ready);
  assign store_room = (reserved_next < 9'd255) | ((reserved_next == 9'd255) & ~ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= ingress_en & skid_room & store_room;
    end
  end

endmodule
