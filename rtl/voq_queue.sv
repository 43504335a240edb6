// VOQ linked lists and store

module voq_queue #(
  parameter int NUM_TC = 4,
  localparam int NUM_VOQ = 8 * NUM_TC,
  localparam int VOQ_W = $clog2(NUM_VOQ)
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               enq_valid,
  input  logic [VOQ_W-1:0]   enq_voq,
  input  logic [159:0]       enq_word,

  input  logic               pick_valid,
  input  logic [VOQ_W-1:0]   pick_voq,
  output logic [NUM_VOQ-1:0] count_ge1_next,
  output logic [NUM_VOQ-1:0] count_ge2_next,

  output logic               store_valid,
  output logic [159:0]       store_data,
  output logic               entry_free,
  output logic [71:0]        vc_depth
);

  logic [NUM_VOQ-1:0]      enq_hit;
  logic [NUM_VOQ-1:0]      pop_hit;
  logic [NUM_VOQ-1:0]      remain_ge1;
  logic [NUM_VOQ-1:0]      count_ge2;
  logic [NUM_VOQ-1:0][7:0] head_bus;
  logic [NUM_VOQ-1:0][7:0] second_bus;
  logic [NUM_VOQ-1:0][7:0] tail_bus;
  logic [255:0][7:0]       next_bus;
  logic [255:0][7:0]       free_bus;

  logic [7:0]              free_entry;
  logic [8:0]              fresh_count;
  logic [7:0]              free_read;
  logic [7:0]              free_write;

  logic [7:0]              pop_entry;
  logic                    pop_same_chase;
  logic [7:0]              pop_new_head;

  logic                    chase_valid;
  logic [VOQ_W-1:0]        chase_voq;
  logic [7:0]              chase_entry;
  logic [7:0]              chase_next;

  logic                    link_write;
  logic [7:0]              link_entry;

  logic                    store_row;
  logic [1:0]              store_rd_en;
  logic [1:0]              store_wr_en;
  logic [63:0]             store_rd_data [2][3];

  // Hand out entries from a counter until each of the 256 has been used once,
  // so that the free FIFO words need no reset
  assign free_entry = fresh_count[8] ? free_bus[free_read] : fresh_count[7:0];

  // Per-VOQ state
  for (genvar q = 0; q < NUM_VOQ; q++) begin : g_voq
    logic [8:0] count;
    logic [8:0] count_next;
    logic [7:0] head;
    logic [7:0] second;
    logic [7:0] tail;
    logic       enq_here;
    logic       pop_here;
    logic       refresh_here;
    logic       count_ge1;
    logic       count_ge2_here;
    logic       count_ge3;
    logic       remain_ge1_here;
    logic       remain_ge2;
    logic       remain_one;
    logic       voq_clk;

    assign enq_here = enq_valid & (enq_voq == VOQ_W'(q));
    assign pop_here = pick_valid & (pick_voq == VOQ_W'(q));
    assign refresh_here = chase_valid & (chase_voq == VOQ_W'(q));

    // Compare the count before and after this edge's pop
    assign count_ge1 = (count != 9'd0);
    assign count_ge2_here = (count > 9'd1);
    assign count_ge3 = (count > 9'd2);
    assign remain_ge1_here = pop_here ? count_ge2_here : count_ge1;
    assign remain_ge2 = pop_here ? count_ge3 : count_ge2_here;
    assign remain_one = remain_ge1_here & !remain_ge2;

    // Apply this edge's pop and enqueue
    always_comb begin
      count_next = count;
      if (enq_here && !pop_here) begin
        count_next = count + 9'd1;
      end else if (pop_here && !enq_here) begin
        count_next = count - 9'd1;
      end
    end

    assign count_ge1_next[q] = enq_here | remain_ge1_here;
    assign count_ge2_next[q] = remain_ge2 | (enq_here & remain_ge1_here);

    voq_clock_gate #(.RESET_ON(1)) u_cg_voq (
      .clk         (clk),
      .enable      (enq_here | pop_here | refresh_here),
      .rst         (rst),
      .test_enable (scan_en),
      .gclk        (voq_clk)
    );

    always_ff @(posedge voq_clk) begin
      if (rst) begin
        count <= 9'd0;
      end else begin
        count <= count_next;
      end
    end

    // Advance the head, or start an empty list
    // A refresh aimed at this VOQ means that its second entry is one pick
    // behind, so the chase read supplies the new head instead.
    always_ff @(posedge voq_clk) begin
      if (pop_here && remain_ge1_here) begin
        head <= refresh_here ? chase_next : second;
      end else if (enq_here && !remain_ge1_here) begin
        head <= free_entry;
      end
    end

    // Keep the second entry current
    always_ff @(posedge voq_clk) begin
      if (enq_here && remain_one) begin
        second <= free_entry;
      end else if (refresh_here) begin
        second <= chase_next;
      end
    end

    // Append at the tail
    always_ff @(posedge voq_clk) begin
      if (enq_here) begin
        tail <= free_entry;
      end
    end

    assign enq_hit[q] = enq_here;
    assign pop_hit[q] = pop_here;
    assign remain_ge1[q] = remain_ge1_here;
    assign count_ge2[q] = count_ge2_here;
    assign head_bus[q] = head;
    assign second_bus[q] = second;
    assign tail_bus[q] = tail;
  end

  // Link the enqueued entry to the old tail
  assign link_write = enq_valid & remain_ge1[enq_voq];
  assign link_entry = tail_bus[enq_voq];

  // Next pointers, one clock gate per entry
  for (genvar e = 0; e < 256; e++) begin : g_next
    logic [7:0] next_entry;
    logic       next_clk;

    voq_clock_gate #(.RESET_ON(0)) u_cg_next (
      .clk         (clk),
      .enable      (link_write & (link_entry == 8'(e))),
      .rst         (rst),
      .test_enable (scan_en),
      .gclk        (next_clk)
    );

    always_ff @(posedge next_clk) begin
      next_entry <= free_entry;
    end

    assign next_bus[e] = next_entry;
  end

  // Pop the picked head
  assign pop_entry = head_bus[pick_voq];
  assign pop_same_chase = chase_valid & (chase_voq == pick_voq);

  always_comb begin
    if (count_ge2[pick_voq]) begin
      pop_new_head = pop_same_chase ? chase_next : second_bus[pick_voq];
    end else begin
      pop_new_head = free_entry;
    end
  end

  // Chase the entry after the new head
  // The chase index is a register so that the 256:1 next-pointer read starts
  // from a flop. It refreshes the second entry one edge after each pop, and a
  // repeated pick of the same VOQ takes its head straight from the chase.
  always_ff @(posedge clk) begin
    if (rst) begin
      chase_valid <= 1'b0;
    end else begin
      chase_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    chase_voq <= pick_voq;
    chase_entry <= pop_new_head;
  end

  assign chase_next = next_bus[chase_entry];

  // Allocate from the free list
  always_ff @(posedge clk) begin
    if (rst) begin
      fresh_count <= 9'd0;
      free_read <= 8'd0;
    end else if (enq_valid) begin
      if (fresh_count[8]) begin
        free_read <= free_read + 8'd1;
      end else begin
        fresh_count <= fresh_count + 9'd1;
      end
    end
  end

  // Return the popped entry at the store read
  always_ff @(posedge clk) begin
    if (rst) begin
      free_write <= 8'd0;
    end else if (pick_valid) begin
      free_write <= free_write + 8'd1;
    end
  end

  for (genvar e = 0; e < 256; e++) begin : g_free
    logic [7:0] free_word;
    logic       free_clk;

    voq_clock_gate #(.RESET_ON(0)) u_cg_free (
      .clk         (clk),
      .enable      (pick_valid & (free_write == 8'(e))),
      .rst         (rst),
      .test_enable (scan_en),
      .gclk        (free_clk)
    );

    always_ff @(posedge free_clk) begin
      free_word <= pop_entry;
    end

    assign free_bus[e] = free_word;
  end

  // Write and read the store, entry bit 7 selects the row
  assign store_wr_en[0] = enq_valid & !free_entry[7];
  assign store_wr_en[1] = enq_valid & free_entry[7];
  assign store_rd_en[0] = pick_valid & !pop_entry[7];
  assign store_rd_en[1] = pick_valid & pop_entry[7];

  voq_regfile u_store_ram_0_0 (
    .clk     (clk),
    .rd_en   (store_rd_en[0]),
    .rd_addr (pop_entry[6:0]),
    .rd_data (store_rd_data[0][0]),
    .wr_en   (store_wr_en[0]),
    .wr_addr (free_entry[6:0]),
    .wr_data (enq_word[63:0])
  );

  voq_regfile u_store_ram_0_1 (
    .clk     (clk),
    .rd_en   (store_rd_en[0]),
    .rd_addr (pop_entry[6:0]),
    .rd_data (store_rd_data[0][1]),
    .wr_en   (store_wr_en[0]),
    .wr_addr (free_entry[6:0]),
    .wr_data (enq_word[127:64])
  );

  voq_regfile u_store_ram_0_2 (
    .clk     (clk),
    .rd_en   (store_rd_en[0]),
    .rd_addr (pop_entry[6:0]),
    .rd_data (store_rd_data[0][2]),
    .wr_en   (store_wr_en[0]),
    .wr_addr (free_entry[6:0]),
    .wr_data ({32'd0, enq_word[159:128]})
  );

  voq_regfile u_store_ram_1_0 (
    .clk     (clk),
    .rd_en   (store_rd_en[1]),
    .rd_addr (pop_entry[6:0]),
    .rd_data (store_rd_data[1][0]),
    .wr_en   (store_wr_en[1]),
    .wr_addr (free_entry[6:0]),
    .wr_data (enq_word[63:0])
  );

  voq_regfile u_store_ram_1_1 (
    .clk     (clk),
    .rd_en   (store_rd_en[1]),
    .rd_addr (pop_entry[6:0]),
    .rd_data (store_rd_data[1][1]),
    .wr_en   (store_wr_en[1]),
    .wr_addr (free_entry[6:0]),
    .wr_data (enq_word[127:64])
  );

  voq_regfile u_store_ram_1_2 (
    .clk     (clk),
    .rd_en   (store_rd_en[1]),
    .rd_addr (pop_entry[6:0]),
    .rd_data (store_rd_data[1][2]),
    .wr_en   (store_wr_en[1]),
    .wr_addr (free_entry[6:0]),
    .wr_data ({32'd0, enq_word[159:128]})
  );

  // Register the read
  always_ff @(posedge clk) begin
    if (rst) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    store_row <= pop_entry[7];
  end

  assign store_data = store_row ? {store_rd_data[1][2][31:0], store_rd_data[1][1], store_rd_data[1][0]}
                                 : {store_rd_data[0][2][31:0], store_rd_data[0][1], store_rd_data[0][0]};

  assign entry_free = store_valid;

  // Count the depth per VC
  for (genvar v = 0; v < 8; v++) begin : g_depth
    logic [8:0] depth;
    logic       depth_up;
    logic       depth_down;

    assign depth_up = |enq_hit[v*NUM_TC +: NUM_TC];
    assign depth_down = |pop_hit[v*NUM_TC +: NUM_TC];

    always_ff @(posedge clk) begin
      if (rst) begin
        depth <= 9'd0;
      end else if (depth_up && !depth_down) begin
        depth <= depth + 9'd1;
      end else if (depth_down && !depth_up) begin
        depth <= depth - 9'd1;
      end
    end

    assign vc_depth[9*v +: 9] = depth;
  end

endmodule
