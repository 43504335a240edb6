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

endmodule
