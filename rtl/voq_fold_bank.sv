// Estimate fold, one bank

module voq_fold_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [2:0]  fold_shift,
  input  logic [7:0]  max_age,
  input  logic [7:0]  cycle,
  input  logic [7:0]  cycle_next,

  input  logic        push,
  input  logic [6:0]  push_word,
  input  logic [7:0]  push_mask,
  input  logic [31:0] push_samples,

  input  logic        est_read,
  input  logic        est_write,
  input  logic [6:0]  est_word,
  input  logic [63:0] sw_wdata,

  output logic        rd_en,
  output logic [6:0]  rd_addr,
  input  logic [63:0] ram_rdata,
  output logic [63:0] rdata,
  output logic        wr_en,
  output logic [6:0]  wr_addr,
  output logic [63:0] wr_data,

  output logic        folded,
  output logic        drop_full,
  output logic        drop_age
);

  localparam int DEPTH = 5;

  logic [DEPTH-1:0] pend_valid;
  logic [6:0]       pend_word    [DEPTH];
  logic [7:0]       pend_mask    [DEPTH];
  logic [31:0]      pend_samples [DEPTH];
  logic [7:0]       pend_stamp   [DEPTH];
  logic [DEPTH-1:0] pend_gclk;

  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;

  // One bit per pair of slots, set when the lower slot holds the older entry
  logic [PAIRS-1:0] order;
  logic [DEPTH-1:0] older        [DEPTH];

  logic [DEPTH-1:0] match;
  logic [DEPTH-1:0] oldest;
  logic [DEPTH-1:0] oldest_match;
  logic [DEPTH-1:0] pick;
  logic [DEPTH-1:0] issue;
  logic             own_read;
  logic             oldest_late;
  logic [6:0]       oldest_word;
  logic [7:0]       oldest_stamp;
  logic [DEPTH-1:0] expire;
  logic [DEPTH-1:0] free;
  logic [DEPTH-1:0] fill;
  logic             accept;

  logic             fold_valid;
  logic             fold_replace;
  logic [6:0]       fold_word;
  logic [7:0]       fold_mask;
  logic [31:0]      fold_samples;
  logic             fold_load;
  logic             fold_gclk;
  logic [7:0]       issue_mask;
  logic [31:0]      issue_samples;
  logic [63:0]      fold_result;

  logic             last_valid;
  logic [6:0]       last_word;
  logic [63:0]      last_data;
  logic             last_gclk;

  function automatic int pair_index(int low, int high);
    return low * (2 * DEPTH - low - 1) / 2 + high - low - 1;
  endfunction

  // Expand the pair order into a full matrix
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (i < j) begin
          older[i][j] = order[pair_index(i, j)];
        end else if (i > j) begin
          older[i][j] = ~order[pair_index(j, i)];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  // Find the oldest entry and the oldest entry of the lookup's word
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      match[i] = pend_valid[i] & (pend_word[i] == est_word);
    end
    for (int i = 0; i < DEPTH; i++) begin
      oldest[i] = pend_valid[i];
      oldest_match[i] = match[i];
      for (int j = 0; j < DEPTH; j++) begin
        if (j != i) begin
          oldest[i] = oldest[i] & ~(pend_valid[j] & older[j][i]);
          oldest_match[i] = oldest_match[i] & ~(match[j] & older[j][i]);
        end
      end
    end
  end

  always_comb begin
    oldest_word = '0;
    oldest_stamp = '0;
    for (int i = 0; i < DEPTH; i++) begin
      oldest_word = oldest_word | ({7{oldest[i]}} & pend_word[i]);
      oldest_stamp = oldest_stamp | ({8{oldest[i]}} & pend_stamp[i]);
    end
  end

  // Issue on the lookup's read, or issue the oldest on a read of its own
  assign own_read = ~est_read & ~est_write & (|pend_valid);
  assign pick = est_read ? oldest_match : (own_read ? oldest : '0);

  // Entries are aged in order, so an entry past its window (max_age + 1
  // cycles, which software can lower under it) makes the oldest one late too.
  // While the oldest is late nothing issues on either read, and it is dropped.
  assign oldest_late = (cycle - oldest_stamp) > max_age;
  assign issue = pick & {DEPTH{~oldest_late}};

  // Drop the oldest once it has used up its wait. An entry has max_age + 1
  // cycles in which it can issue, so 0 allows only its first cycle.
  assign expire = (oldest & ~issue) & {DEPTH{(cycle - oldest_stamp) >= max_age}};

  // Store a new acknowledgment in the lowest free slot
  assign free = ~pend_valid | issue | expire;
  assign fill = free & ~(free - 1'b1) & {DEPTH{push}};
  assign accept = |fill;

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_valid <= '0;
    end else begin
      pend_valid <= (pend_valid & ~issue & ~expire) | fill;
    end
  end

  // A new entry is younger than every other slot, valid or not
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (i < j) begin
          if (fill[i]) begin
            order[pair_index(i, j)] <= 1'b0;
          end else if (fill[j]) begin
            order[pair_index(i, j)] <= 1'b1;
          end
        end
      end
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_slot
    voq_clock_gate #(.RESET_ON(1'b0)) u_cg_slot (
      .clk         (clk),
      .enable      (fill[k]),
      .rst         (rst),
      .test_enable (scan_en),
      .gclk        (pend_gclk[k])
    );

    logic [54:0] entry;

    always_ff @(posedge pend_gclk[k]) begin
      entry <= {cycle_next, push_samples, push_mask, push_word};
    end

    assign pend_word[k] = entry[6:0];
    assign pend_mask[k] = entry[14:7];
    assign pend_samples[k] = entry[46:15];
    assign pend_stamp[k] = entry[54:47];
  end

  // Read the bank, never at the word being written at the same edge
  assign rd_addr = est_read ? est_word : oldest_word;
  assign rd_en = (est_read | own_read) & ~(fold_valid & (fold_word == rd_addr));

  // Load the fold stage. A software write takes the slot as a replacement.
  always_comb begin
    issue_mask = '0;
    issue_samples = '0;
    for (int i = 0; i < DEPTH; i++) begin
      issue_mask = issue_mask | ({8{pick[i]}} & pend_mask[i]);
      issue_samples = issue_samples | ({32{pick[i]}} & pend_samples[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fold_valid <= 1'b0;
      fold_replace <= 1'b0;
    end else begin
      fold_valid <= (|issue) | est_write;
      fold_replace <= est_write;
    end
  end

  // The word register follows every access, so it also names the word on rdata
  assign fold_load = est_read | est_write | own_read;

  voq_clock_gate #(.RESET_ON(1'b0)) u_cg_fold (
    .clk         (clk),
    .enable      (fold_load),
    .rst         (rst),
    .test_enable (scan_en),
    .gclk        (fold_gclk)
  );

  always_ff @(posedge fold_gclk) begin
    fold_word <= own_read ? oldest_word : est_word;
    fold_mask <= issue_mask;
    fold_samples <= issue_samples;
  end

  // Forward the word written at the last edge
  assign rdata = (last_valid && (last_word == fold_word)) ? last_data : ram_rdata;

  // Fold each masked estimate
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (fold_mask[i]) begin
        fold_result[8*i +: 8] = rdata[8*i +: 8] - (rdata[8*i +: 8] >> fold_shift) + ({fold_samples[4*i +: 4], 4'b0000} >> fold_shift);
      end else begin
        fold_result[8*i +: 8] = rdata[8*i +: 8];
      end
    end
  end

  // Write back at the next edge
  assign wr_en = fold_valid;
  assign wr_addr = fold_word;
  assign wr_data = fold_replace ? sw_wdata : fold_result;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= fold_valid;
    end
  end

  voq_clock_gate #(.RESET_ON(1'b0)) u_cg_last (
    .clk         (clk),
    .enable      (fold_valid),
    .rst         (rst),
    .test_enable (scan_en),
    .gclk        (last_gclk)
  );

  always_ff @(posedge last_gclk) begin
    last_word <= fold_word;
    last_data <= wr_data;
  end

  // Report folds and drops
  assign folded = fold_valid & ~fold_replace;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_full <= 1'b0;
      drop_age <= 1'b0;
    end else begin
      drop_full <= push & ~accept;
      drop_age <= |expire;
    end
  end

endmodule
