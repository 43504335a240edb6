// Unknown control outputs after reset

`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_HALF_NS = 0.588;
  localparam real FAB_HALF_NS = 1.25;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int FAB_RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 200;

  logic         core_clk = 1'b0;
  logic         core_rst_n;
  logic         fab_clk = 1'b0;
  logic         fab_rst_n;

  logic         desc_valid;
  wire          desc_ready;
  logic [127:0] desc_data;

  wire          disp_valid;
  wire  [159:0] disp_data;
  logic [7:0]   crd_return;

  logic         ack_valid;
  logic [47:0]  ack_data;

  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic         hready;
  logic [31:0]  hwdata;
  wire  [31:0]  hrdata;
  wire          hreadyout;
  wire          hresp;

  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  hwamei_voq dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .fab_clk    (fab_clk),
    .fab_rst_n  (fab_rst_n),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .disp_valid (disp_valid),
    .disp_data  (disp_data),
    .crd_return (crd_return),
    .ack_valid  (ack_valid),
    .ack_data   (ack_data),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hready     (hready),
    .hwdata     (hwdata),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Asynchronous clocks, the fabric clock offset from the core clock
  always #(CORE_HALF_NS) core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #(FAB_HALF_NS) fab_clk = ~fab_clk;
  end

  // Count cycles since the resets were asserted
  int  core_cycles = 0;
  int  fab_cycles = 0;
  bit  checking = 1'b0;
  int  unknowns = 0;

  always @(posedge core_clk) core_cycles <= core_cycles + 1;
  always @(posedge fab_clk) fab_cycles <= fab_cycles + 1;

  // Check each control output at the falling edge of its clock
  // Leave scan_out out: in functional mode it shows the last flop of a chain,
  // which holds payload that no reset clears.
  int  per_output [4] = '{0, 0, 0, 0};
  string output_names [4] = '{"desc_ready", "disp_valid", "hreadyout", "hresp"};

  task automatic report(string name);
    foreach (output_names[index]) begin
      if (output_names[index] == name) per_output[index] = per_output[index] + 1;
    end
    unknowns = unknowns + 1;
    if (unknowns <= 20) begin
      $display("XPROP %s is unknown at %0.3f ns", name, $realtime);
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      if ($isunknown(desc_ready)) report("desc_ready");
      if ($isunknown(disp_valid)) report("disp_valid");
    end
  end

  always @(negedge fab_clk) begin
    if (checking) begin
      if ($isunknown(hreadyout)) report("hreadyout");
      if ($isunknown(hresp)) report("hresp");
    end
  end

  // Hold control inputs idle and data inputs unknown throughout
  initial begin
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    desc_valid = 1'b0;
    crd_return = '0;
    ack_valid = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    hready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    desc_data = 'x;
    ack_data = 'x;
    haddr = 'x;
    hwrite = 1'bx;
    hsize = 'x;
    hwdata = 'x;
    scan_in = 'x;
    $display("XPROP resets asserted, data inputs unknown");

    wait (core_cycles >= CORE_RESET_CYCLES && fab_cycles >= FAB_RESET_CYCLES);
    @(negedge core_clk);
    checking = 1'b1;
    $display("XPROP both resets held for their minimum length at %0.3f ns, checking", $realtime);

    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    $display("XPROP resets released at %0.3f ns", $realtime);

    repeat (RUN_CYCLES) @(negedge core_clk);
    foreach (output_names[index]) begin
      $display("XPROP %s unknown in %0d samples", output_names[index], per_output[index]);
    end
    if (unknowns == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL %0d unknown samples", unknowns);
    end
    $finish;
  end

endmodule
