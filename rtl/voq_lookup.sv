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

endmodule
