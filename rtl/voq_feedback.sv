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

endmodule
