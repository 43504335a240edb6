// Acknowledgment feedback

module voq_feedback (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         feedback_en,
  input  logic [2:0]   fold_shift,
  input  logic [7:0]   max_age,

  input  logic         ack_valid,
  input  logic [47:0]  ack_data,

  input  logic [63:0]  sw_wdata,

  input  logic [1:0]   est_read,
  input  logic [1:0]   est_write,
  input  logic [6:0]   est_word,
  output logic [1:0]   est_rd_en,
  output logic [13:0]  est_rd_addr,
  input  logic [127:0] est_ram_rdata,
  output logic [127:0] est_rdata,
  output logic [1:0]   est_wr_en,
  output logic [13:0]  est_wr_addr,
  output logic [127:0] est_wr_data,

  output logic [1:0]   cnt_ack_folded,
  output logic         cnt_ack_drop_full,
  output logic [1:0]   cnt_ack_drop_age
);

  logic        ack_pending;
  logic [47:0] ack_held;
  logic        ack_gclk;
  logic        ack_bank;

  logic [7:0]  cycle;
  logic [7:0]  cycle_next;

  logic [1:0]  folded;
  logic [1:0]  drop_full;
  logic [1:0]  drop_age;

  // Register the acknowledgment at the port
  voq_clock_gate #(.RESET_ON(1'b0)) u_cg_ack (
    .clk         (clk),
    .enable      (ack_valid),
    .rst         (rst),
    .test_enable (scan_en),
    .gclk        (ack_gclk)
  );

  always_ff @(posedge ack_gclk) begin
    ack_held <= ack_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_pending <= 1'b0;
    end else begin
      ack_pending <= ack_valid & feedback_en;
    end
  end

  assign ack_bank = ^ack_held[7:0];

  // Count cycles for the wait limit
  assign cycle_next = cycle + 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle <= 8'd0;
    end else begin
      cycle <= cycle_next;
    end
  end

  // Fold each bank
  for (genvar b = 0; b < 2; b++) begin : g_bank
    voq_fold_bank u_fold_bank (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .fold_shift   (fold_shift),
      .max_age      (max_age),
      .cycle        (cycle),
      .cycle_next   (cycle_next),
      .push         (ack_pending & (ack_bank == 1'(b))),
      .push_word    (ack_held[7:1]),
      .push_mask    (ack_held[15:8]),
      .push_samples (ack_held[47:16]),
      .est_read     (est_read[b]),
      .est_write    (est_write[b]),
      .est_word     (est_word),
      .sw_wdata     (sw_wdata),
      .rd_en        (est_rd_en[b]),
      .rd_addr      (est_rd_addr[7*b +: 7]),
      .ram_rdata    (est_ram_rdata[64*b +: 64]),
      .rdata        (est_rdata[64*b +: 64]),
      .wr_en        (est_wr_en[b]),
      .wr_addr      (est_wr_addr[7*b +: 7]),
      .wr_data      (est_wr_data[64*b +: 64]),
      .folded       (folded[b]),
      .drop_full    (drop_full[b]),
      .drop_age     (drop_age[b])
    );
  end

  // Sum the events of both banks
  assign cnt_ack_folded = {folded[1] & folded[0], folded[1] ^ folded[0]};
  assign cnt_ack_drop_full = drop_full[1] | drop_full[0];
  assign cnt_ack_drop_age = {drop_age[1] & drop_age[0], drop_age[1] ^ drop_age[0]};

endmodule
