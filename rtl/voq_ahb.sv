// AHB-Lite slave and bridge request side

module voq_ahb (
  input  logic        fab_clk,
  input  logic        fab_rst,
  input  logic        scan_en,
  input  logic        core_rst,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        br_req,
  output logic [11:0] br_addr,
  output logic        br_write,
  output logic [31:0] br_wdata,
  input  logic        br_ack,
  input  logic [31:0] br_rdata,
  input  logic        br_err
);

  localparam logic [2:0] IDLE  = 3'd0;
  localparam logic [2:0] LOAD  = 3'd1;
  localparam logic [2:0] START = 3'd2;
  localparam logic [2:0] WAIT  = 3'd3;
  localparam logic [2:0] ERROR = 3'd4;

  logic [2:0] state;
  logic       held;
  logic       held_next;
  logic       held_error;
  logic       take;
  logic       accept;
  logic       misfit;
  logic       ack_sync;
  logic       core_rst_sync;
  logic       load_addr;
  logic       load_wdata;
  logic       load_rdata;
  logic       addr_gclk;
  logic       wdata_gclk;
  logic       rdata_gclk;

  // Synchronize the core side
  voq_sync #(.WIDTH(1)) u_sync_ack (
    .clk (fab_clk),
    .d   (br_ack),
    .q   (ack_sync)
  );

  voq_sync #(.WIDTH(1)) u_sync_core_rst (
    .clk (fab_clk),
    .d   (core_rst),
    .q   (core_rst_sync)
  );

  // Decode the address phase
  assign take   = hsel & htrans[1] & hready;
  assign accept = take & (state == IDLE) & ~held;
  assign misfit = (hsize != 3'b010) | (haddr[1:0] != 2'b00);

  // Remember an address phase taken in reset, which gets one wait state and
  // then the ERROR response, and the first cycle of that response. These
  // flops have no reset, since they record the bus during reset. Each is set
  // only by the other or by a phase taken at the edge before, so a random
  // power-up state clears itself within two edges.
  assign held_next = fab_rst & take;

  always_ff @(posedge fab_clk) begin
    held       <= held_next;
    held_error <= fab_rst & held;
  end

  // Slave and request state
  always_ff @(posedge fab_clk) begin
    // In reset: the ERROR response to a phase taken in reset, and the second
    // cycle of an ERROR response whose first cycle had begun. Any other
    // response ends OKAY at the edge where the reset takes effect. A stray
    // ERROR cycle from a power-up state ends by the fourth edge.
    if (fab_rst) begin
      state  <= IDLE;
      br_req <= 1'b0;
      if (held) begin
        state     <= ERROR;
        hresp     <= 1'b1;
        hreadyout <= 1'b0;
      end else if (held_error || (state == ERROR && hresp && !hreadyout)) begin
        hresp     <= 1'b1;
        hreadyout <= 1'b1;
      end else begin
        hresp     <= 1'b0;
        hreadyout <= ~take;
      end
    end else begin
      case (state)
        IDLE: begin
          if (held) begin
            state     <= ERROR;
            hresp     <= 1'b1;
            hreadyout <= 1'b0;
          end else if (take) begin
            state     <= misfit ? ERROR : LOAD;
            hresp     <= misfit;
            hreadyout <= 1'b0;
          end else begin
            hresp     <= 1'b0;
            hreadyout <= 1'b1;
          end
        end
        LOAD: begin
          state <= START;
        end
        // Raise the request a cycle after the payload, once the last
        // acknowledgment has dropped
        START: begin
          if (core_rst_sync) begin
            state <= ERROR;
            hresp <= 1'b1;
          end else if (!ack_sync) begin
            state  <= WAIT;
            br_req <= 1'b1;
          end
        end
        // An acknowledgment wins over a core reset seen at the same edge
        WAIT: begin
          if (ack_sync) begin
            state     <= br_err ? ERROR : IDLE;
            hresp     <= br_err;
            hreadyout <= ~br_err;
            br_req    <= 1'b0;
          end else if (core_rst_sync) begin
            state  <= ERROR;
            hresp  <= 1'b1;
            br_req <= 1'b0;
          end
        end
        ERROR: begin
          state     <= IDLE;
          hreadyout <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Load the bridge payload outside reset only
  assign load_addr  = accept & ~misfit & ~fab_rst;
  assign load_wdata = (state == LOAD) & br_write & ~fab_rst;
  assign load_rdata = (state == WAIT) & ack_sync & ~br_write & ~br_err & ~fab_rst;

  voq_clock_gate #(.RESET_ON(0)) u_cg_addr (
    .clk         (fab_clk),
    .enable      (load_addr),
    .rst         (fab_rst),
    .test_enable (scan_en),
    .gclk        (addr_gclk)
  );

  voq_clock_gate #(.RESET_ON(0)) u_cg_wdata (
    .clk         (fab_clk),
    .enable      (load_wdata),
    .rst         (fab_rst),
    .test_enable (scan_en),
    .gclk        (wdata_gclk)
  );

  voq_clock_gate #(.RESET_ON(0)) u_cg_rdata (
    .clk         (fab_clk),
    .enable      (load_rdata),
    .rst         (fab_rst),
    .test_enable (scan_en),
    .gclk        (rdata_gclk)
  );

  always_ff @(posedge addr_gclk) begin
    br_addr  <= haddr;
    br_write <= hwrite;
  end

  always_ff @(posedge wdata_gclk) begin
    br_wdata <= hwdata;
  end

  // Keep the data of the last good read
  always_ff @(posedge rdata_gclk) begin
    hrdata <= br_rdata;
  end

endmodule
