// Top whose descriptor ready flop has no reset

module hwamei_voq (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,
  output logic         disp_valid,
  output logic [159:0] disp_data,
  input  logic [7:0]   crd_return,
  input  logic         ack_valid,
  input  logic [47:0]  ack_data,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic         hready,
  input  logic [31:0]  hwdata,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic gated_clk;

  // Exercise the kit's clock-gate model
  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (core_clk),
    .ENA  (~core_rst_n),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      disp_valid <= 1'b0;
    end else begin
      disp_valid <= desc_valid;
    end
  end

  // Missing reset: the flop loads from unknown data
  always_ff @(posedge core_clk) begin
    desc_ready <= desc_data[0];
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      hreadyout <= 1'b1;
      hresp <= hsel & htrans[1] & hready;
    end
  end

  assign disp_data = '0;
  assign hrdata = '0;
  assign scan_out = '0;

endmodule
