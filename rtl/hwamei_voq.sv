// Hwamei-VOQ top

// Traffic classes per VC. Releases 1.0 and 1.1 build 4; the eight-class
// derivative hwamei_voq_tc8 defines HWAMEI_VOQ_NUM_TC as 8 in its design file
// and flow settings, since the bench cannot override parameters.
`ifndef HWAMEI_VOQ_NUM_TC
`define HWAMEI_VOQ_NUM_TC 4
`endif

module hwamei_voq #(
  parameter int          NUM_TC       = `HWAMEI_VOQ_NUM_TC,
  parameter logic [63:0] LINK_BUFFERS = {8{8'd32}}
) (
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

  localparam int VOQ_W = $clog2(8 * NUM_TC);

  logic         core_rst;
  logic         fab_rst;

  logic         ingress_en;
  logic         feedback_en;
  logic [3:0]   w_est;
  logic [3:0]   w_depth;
  logic [3:0]   w_hop;
  logic [15:0]  bias;
  logic [2:0]   fold_shift;
  logic [7:0]   max_age;
  logic [23:0]  tc_map;

  logic         sw_req;
  logic         sw_target;
  logic         sw_write;
  logic [7:0]   sw_group;
  logic [255:0] sw_wdata;
  logic         sw_done;
  logic [255:0] sw_rdata;

  logic         cnt_accepted;
  logic         cnt_dispatched;
  logic         cnt_no_route;
  logic [1:0]   cnt_ack_folded;
  logic         cnt_ack_drop_full;
  logic [1:0]   cnt_ack_drop_age;

  logic         enq_valid;
  logic [VOQ_W-1:0] enq_voq;
  logic [159:0] enq_word;
  logic [71:0]  vc_depth;
  logic         entry_free;

  logic [63:0]  credit;
  logic [7:0]   credit_err;
  logic [7:0]   credit_err_clear;

  logic         br_req;
  logic [11:0]  br_addr;
  logic         br_write;
  logic [31:0]  br_wdata;
  logic         br_ack;
  logic [31:0]  br_rdata;
  logic         br_err;

  logic         head_valid;
  logic [127:0] head_desc;
  logic         take;

  logic [1:0]   est_read;
  logic [1:0]   est_write;
  logic [6:0]   est_word;
  logic [1:0]   est_rd_en;
  logic [13:0]  est_rd_addr;
  logic [127:0] est_ram_rdata;
  logic [127:0] est_rdata;
  logic [1:0]   est_wr_en;
  logic [13:0]  est_wr_addr;
  logic [127:0] est_wr_data;

  logic         sel_valid;
  logic [127:0] sel_desc;
  logic [255:0] sel_route;
  logic [63:0]  sel_est;

  logic                  pick_valid;
  logic [VOQ_W-1:0]      pick_voq;
  logic [8*NUM_TC-1:0]   count_ge1_next;
  logic [8*NUM_TC-1:0]   count_ge2_next;
  logic                  store_valid;
  logic [159:0]          store_data;

  // Synchronize resets
  voq_reset_sync u_rst_sync_core (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  voq_reset_sync u_rst_sync_fab (
    .clk       (fab_clk),
    .rst_n     (fab_rst_n),
    .test_mode (test_mode),
    .rst       (fab_rst)
  );

  // Descriptor path
  voq_ingress u_ingress (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .ingress_en   (ingress_en),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data),
    .head_valid   (head_valid),
    .head_desc    (head_desc),
    .take         (take),
    .entry_free   (entry_free),
    .no_route     (cnt_no_route),
    .cnt_accepted (cnt_accepted)
  );

  voq_lookup u_lookup (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_desc     (head_desc),
    .take          (take),
    .sw_req        (sw_req),
    .sw_target     (sw_target),
    .sw_write      (sw_write),
    .sw_group      (sw_group),
    .sw_wdata      (sw_wdata),
    .sw_done       (sw_done),
    .sw_rdata      (sw_rdata),
    .est_read      (est_read),
    .est_write     (est_write),
    .est_word      (est_word),
    .est_rd_en     (est_rd_en),
    .est_rd_addr   (est_rd_addr),
    .est_ram_rdata (est_ram_rdata),
    .est_rdata     (est_rdata),
    .est_wr_en     (est_wr_en),
    .est_wr_addr   (est_wr_addr),
    .est_wr_data   (est_wr_data),
    .sel_valid     (sel_valid),
    .sel_desc      (sel_desc),
    .sel_route     (sel_route),
    .sel_est       (sel_est)
  );

  voq_feedback u_feedback (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .feedback_en       (feedback_en),
    .fold_shift        (fold_shift),
    .max_age           (max_age),
    .ack_valid         (ack_valid),
    .ack_data          (ack_data),
    .sw_wdata          (sw_wdata[63:0]),
    .est_read          (est_read),
    .est_write         (est_write),
    .est_word          (est_word),
    .est_rd_en         (est_rd_en),
    .est_rd_addr       (est_rd_addr),
    .est_ram_rdata     (est_ram_rdata),
    .est_rdata         (est_rdata),
    .est_wr_en         (est_wr_en),
    .est_wr_addr       (est_wr_addr),
    .est_wr_data       (est_wr_data),
    .cnt_ack_folded    (cnt_ack_folded),
    .cnt_ack_drop_full (cnt_ack_drop_full),
    .cnt_ack_drop_age  (cnt_ack_drop_age)
  );

  voq_select #(
    .NUM_TC (NUM_TC)
  ) u_select (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .w_est        (w_est),
    .w_depth      (w_depth),
    .w_hop        (w_hop),
    .bias         (bias),
    .tc_map       (tc_map),
    .vc_depth     (vc_depth),
    .sel_valid    (sel_valid),
    .sel_desc     (sel_desc),
    .sel_route    (sel_route),
    .sel_est      (sel_est),
    .enq_valid    (enq_valid),
    .enq_voq      (enq_voq),
    .enq_word     (enq_word),
    .cnt_no_route (cnt_no_route)
  );

  // Queues and dispatch
  voq_queue #(
    .NUM_TC (NUM_TC)
  ) u_queue (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .enq_valid      (enq_valid),
    .enq_voq        (enq_voq),
    .enq_word       (enq_word),
    .pick_valid     (pick_valid),
    .pick_voq       (pick_voq),
    .count_ge1_next (count_ge1_next),
    .count_ge2_next (count_ge2_next),
    .store_valid    (store_valid),
    .store_data     (store_data),
    .entry_free     (entry_free),
    .vc_depth       (vc_depth)
  );

  voq_dispatch #(
    .NUM_TC       (NUM_TC),
    .LINK_BUFFERS (LINK_BUFFERS)
  ) u_dispatch (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .crd_return       (crd_return),
    .credit_err_clear (credit_err_clear),
    .count_ge1_next   (count_ge1_next),
    .count_ge2_next   (count_ge2_next),
    .pick_valid       (pick_valid),
    .pick_voq         (pick_voq),
    .store_valid      (store_valid),
    .store_data       (store_data),
    .disp_valid       (disp_valid),
    .disp_data        (disp_data),
    .credit           (credit),
    .credit_err       (credit_err),
    .cnt_dispatched   (cnt_dispatched)
  );

  // Registers and the AHB bridge
  voq_csr #(
    .NUM_TC (NUM_TC)
  ) u_csr (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .br_req            (br_req),
    .br_addr           (br_addr),
    .br_write          (br_write),
    .br_wdata          (br_wdata),
    .br_ack            (br_ack),
    .br_rdata          (br_rdata),
    .br_err            (br_err),
    .ingress_en        (ingress_en),
    .feedback_en       (feedback_en),
    .w_est             (w_est),
    .w_depth           (w_depth),
    .w_hop             (w_hop),
    .bias              (bias),
    .fold_shift        (fold_shift),
    .max_age           (max_age),
    .tc_map            (tc_map),
    .sw_req            (sw_req),
    .sw_target         (sw_target),
    .sw_write          (sw_write),
    .sw_group          (sw_group),
    .sw_wdata          (sw_wdata),
    .sw_done           (sw_done),
    .sw_rdata          (sw_rdata),
    .credit            (credit),
    .credit_err        (credit_err),
    .credit_err_clear  (credit_err_clear),
    .vc_depth          (vc_depth),
    .cnt_accepted      (cnt_accepted),
    .cnt_dispatched    (cnt_dispatched),
    .cnt_no_route      (cnt_no_route),
    .cnt_ack_folded    (cnt_ack_folded),
    .cnt_ack_drop_full (cnt_ack_drop_full),
    .cnt_ack_drop_age  (cnt_ack_drop_age)
  );

  voq_ahb u_ahb (
    .fab_clk   (fab_clk),
    .fab_rst   (fab_rst),
    .scan_en   (scan_en),
    .core_rst  (core_rst),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hready    (hready),
    .hwdata    (hwdata),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .br_req    (br_req),
    .br_addr   (br_addr),
    .br_write  (br_write),
    .br_wdata  (br_wdata),
    .br_ack    (br_ack),
    .br_rdata  (br_rdata),
    .br_err    (br_err)
  );

  // Scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
