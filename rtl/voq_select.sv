// Route selection

module voq_select #(
  parameter int NUM_TC = 8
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

endmodule
