// VOQ scheduler reference model

package voq_model_pkg;

  // Register map
  localparam int REG_CTRL           = 'h000;
  localparam int REG_STATUS         = 'h004;
  localparam int REG_WEIGHT         = 'h008;
  localparam int REG_BIAS           = 'h00C;
  localparam int REG_FOLD           = 'h010;
  localparam int REG_TC_MAP         = 'h014;
  localparam int REG_ROUTE_CMD      = 'h020;
  localparam int REG_EST_CMD        = 'h024;
  localparam int REG_ROUTE_DATA     = 'h040;
  localparam int REG_EST_DATA_LO    = 'h060;
  localparam int REG_EST_DATA_HI    = 'h064;
  localparam int REG_CNT_ACCEPTED   = 'h080;
  localparam int REG_CNT_DISPATCHED = 'h084;
  localparam int REG_CNT_NO_ROUTE   = 'h088;
  localparam int REG_CNT_ACK_FOLDED = 'h08C;
  localparam int REG_CNT_ACK_FULL   = 'h090;
  localparam int REG_CNT_ACK_AGE    = 'h094;
  localparam int REG_CREDIT         = 'h0A0;
  localparam int REG_DEPTH          = 'h0C0;
  localparam int REG_ID             = 'h0E0;

  localparam bit [23:0] ID_TAG = 24'h564F51;
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;
  localparam int HIST = 1024;

  // Outcome of an AHB transfer as the model applies it
  typedef enum int {
    APPLY_NORMAL,      // performed once, in the current core epoch
    APPLY_RESET_WINS,  // performed before a core reset or not at all; the reset clears registers
    APPLY_MAYBE,       // performed once or not at all
    APPLY_NONE         // not performed
  } apply_t;

  typedef enum int {REC_PENDING, REC_PICKED, REC_DROPPED, REC_LOST} rec_state_t;

  function automatic bit reg_mapped(int addr);
    if (addr[1:0] != 0) return 0;
    case (addr)
      REG_CTRL, REG_STATUS, REG_WEIGHT, REG_BIAS, REG_FOLD, REG_TC_MAP,
      REG_ROUTE_CMD, REG_EST_CMD, REG_EST_DATA_LO, REG_EST_DATA_HI,
      REG_CNT_ACCEPTED, REG_CNT_DISPATCHED, REG_CNT_NO_ROUTE,
      REG_CNT_ACK_FOLDED, REG_CNT_ACK_FULL, REG_CNT_ACK_AGE, REG_ID: return 1;
      default: ;
    endcase
    if (addr >= REG_ROUTE_DATA && addr < REG_ROUTE_DATA + 32) return 1;
    if (addr >= REG_CREDIT && addr < REG_CREDIT + 32) return 1;
    if (addr >= REG_DEPTH && addr < REG_DEPTH + 32) return 1;
    return 0;
  endfunction

  function automatic bit reg_read_only(int addr);
    return addr >= REG_CNT_ACCEPTED;
  endfunction

  function automatic bit [31:0] reg_write_mask(int addr);
    case (addr)
      REG_CTRL:      return 32'h3;
      REG_STATUS:    return 32'hFF;
      REG_WEIGHT:    return 32'hFFF;
      REG_BIAS:      return 32'hFFFF;
      REG_FOLD:      return 32'hFF07;
      REG_TC_MAP:    return 32'hFF_FFFF;
      REG_ROUTE_CMD: return 32'h1FF;
      REG_EST_CMD:   return 32'h1FF;
      default:       return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic bit [31:0] reg_reset_value(int addr);
    case (addr)
      REG_WEIGHT: return 32'h111;
      REG_BIAS:   return 32'h10;
      REG_FOLD:   return 32'h4002;
      REG_TC_MAP: return 32'hFA_C688;
      default:    return 32'h0;
    endcase
  endfunction

  function automatic string reg_name(int addr);
    case (addr)
      REG_CTRL:           return "CTRL";
      REG_STATUS:         return "STATUS";
      REG_WEIGHT:         return "WEIGHT";
      REG_BIAS:           return "BIAS";
      REG_FOLD:           return "FOLD";
      REG_TC_MAP:         return "TC_MAP";
      REG_ROUTE_CMD:      return "ROUTE_CMD";
      REG_EST_CMD:        return "EST_CMD";
      REG_EST_DATA_LO:    return "EST_DATA_LO";
      REG_EST_DATA_HI:    return "EST_DATA_HI";
      REG_CNT_ACCEPTED:   return "CNT_ACCEPTED";
      REG_CNT_DISPATCHED: return "CNT_DISPATCHED";
      REG_CNT_NO_ROUTE:   return "CNT_NO_ROUTE";
      REG_CNT_ACK_FOLDED: return "CNT_ACK_FOLDED";
      REG_CNT_ACK_FULL:   return "CNT_ACK_DROP_FULL";
      REG_CNT_ACK_AGE:    return "CNT_ACK_DROP_AGE";
      REG_ID:             return "ID";
      default: ;
    endcase
    if (addr >= REG_ROUTE_DATA && addr < REG_ROUTE_DATA + 32) return $sformatf("ROUTE_DATA%0d", (addr - REG_ROUTE_DATA) / 4);
    if (addr >= REG_CREDIT && addr < REG_CREDIT + 32) return $sformatf("CREDIT%0d", (addr - REG_CREDIT) / 4);
    if (addr >= REG_DEPTH && addr < REG_DEPTH + 32) return $sformatf("DEPTH%0d", (addr - REG_DEPTH) / 4);
    return $sformatf("0x%03h", addr);
  endfunction

  // Estimate arithmetic
  function automatic bit [7:0] fold_estimate(bit [7:0] estimate, bit [3:0] sample, int shift);
    int value;
    int scaled;
    scaled = {sample, 4'b0000};
    value = int'(estimate) - (int'(estimate) >> shift) + (scaled >> shift);
    return value[7:0];
  endfunction

  function automatic bit [63:0] fold_word(bit [63:0] word, bit [47:0] ack, int shift);
    bit [63:0] result;
    result = word;
    for (int i = 0; i < 8; i++) begin
      if (ack[8 + i]) result[8*i +: 8] = fold_estimate(word[8*i +: 8], ack[16 + 4*i +: 4], shift);
    end
    return result;
  endfunction

  // Route selection for one set of costs, -1 when no route is valid
  function automatic int choose_slot(bit [31:0] route[8], int cost[8], int bias);
    int best_min;
    int best_non;
    best_min = -1;
    best_non = -1;
    for (int i = 0; i < 4; i++) begin
      if (route[i][31] && (best_min < 0 || cost[i] < cost[best_min])) best_min = i;
    end
    for (int i = 4; i < 8; i++) begin
      if (route[i][31] && (best_non < 0 || cost[i] < cost[best_non])) best_non = i;
    end
    if (best_min < 0) return best_non;
    if (best_non < 0) return best_min;
    if (cost[best_non] + bias < cost[best_min]) return best_non;
    return best_min;
  endfunction

  class route_version;
    bit [31:0] word[8];
    bit [31:0] alt[8];
    bit        has_alt;
    bit        snapshot_exact;
    bit        known;
    longint    start_edge;
    longint    done_edge;
  endclass

  // One state of a group's estimate word, in fold order
  class estimate_event;
    longint    t_possible;
    longint    t_definite;
    bit        known;
    bit [63:0] word;
  endclass

  class group_state;
    route_version  routes[$];
    estimate_event estimates[$];
    bit [255:0]    reach[8];
    bit            reach_valid;
    bit [63:0]     candidates[$];
    bit            candidates_valid;
    longint        ack_edges[$];
    bit [47:0]     ack_data[$];
  endclass

  class descriptor_record;
    longint     seq;
    bit [127:0] data;
    int         group;
    int         tc;
    int         cls;
    longint     accept_edge;
    longint     lookup_lo;
    longint     lookup_hi;
    longint     pick_edge;
    int         picked_vc;
    longint     release_lo;
    longint     release_hi;
    rec_state_t state;
    bit         cand_done;
    bit         wild;
    bit [31:0]  cand[$];
    bit         cand_drop;
    bit         may_drop;
    bit [7:0]   vc_mask;
    bit [7:0]   static_vc_mask;
    int         definite_vc;
    int         w_est;
    int         w_depth;
    int         w_hop;
    int         bias;
  endclass

  class deferred_op;
    int        addr;
    bit        write;
    bit [31:0] data;
    longint    start_edge;
    longint    done_edge;
  endclass

  class voq_model;

    // Setup and bookkeeping
    int     num_tc;
    bit     num_tc_known;
    int     link_buffers[8];
    int     front_latency;
    bit     calibrating;
    int     errors;
    longint now;

    // Registers
    bit [31:0] reg_val[int];
    bit [31:0] reg_alt[int];
    bit        reg_amb[int];
    bit        reg_any[int];

    // Windows loaded by commands
    bit [63:0] est_window[$];
    int        est_window_group;
    bit [1:0]  est_half_any;
    bit [1:0]  est_window_read;
    longint    est_window_start;
    longint    est_window_done;
    int        route_window_group;
    bit [7:0]  route_window_any;
    bit [31:0] route_window_seen[8];
    longint    route_window_start;
    longint    route_window_done;

    // Groups
    group_state groups[256];

    // Descriptors
    descriptor_record records[longint];
    longint pending[$];
    descriptor_record released[$];
    longint last_lookup_lo;
    longint last_lookup_hi;
    longint accepted_total;
    longint accepted_at[HIST];
    longint accepted_edge[HIST];

    // Dispatcher
    int     credit[8];
    int     last_vc;
    int     last_tc[8];
    bit [7:0] returns[HIST];
    longint return_edge[HIST];
    longint picks_total;
    longint picks_at[HIST];
    longint drop_hi_edges[$];
    longint drop_lo_edges[$];
    longint drops_pruned;
    int     credit_at[HIST][8];
    int     depth_lo_at[HIST][8];
    int     depth_hi_at[HIST][8];
    longint hist_edge[HIST];
    bit     have_last_word;
    bit [159:0] last_word;
    bit     ready_at[HIST];

    // Route checks by how many routes were allowed
    longint routes_exact;
    longint routes_loose;
    longint routes_unchecked;

    // Fairness
    int     class_wait[8][8];
    int     class_wait_max;

    // Status and counters
    longint err_set_edge[8];
    longint acks_total;
    longint acks_maybe;
    longint ack_edges[$];
    bit     acks_may_drop;
    deferred_op deferred[$];
    longint last_read[int];

    // Reset and enables
    bit     reset_active;
    longint reset_fall;
    longint epoch_start;
    longint ready_forbid_from;
    longint ready_forbid_until;
    longint enable_on_from;
    longint enable_off_start;
    longint sram_start[$];
    longint sram_done[$];
    int     open_route_writes;
    bit     fb_state;
    longint fb_change_start;
    longint fb_change_done;
    bit     status_loose[8];
    bit [63:0] est_start_word;
    bit        est_start_exact;

    function new();
      num_tc = 8;
      num_tc_known = 0;
      front_latency = 7;
      calibrating = 0;
      errors = 0;
      now = 0;
      for (int v = 0; v < 8; v++) link_buffers[v] = 32;
      for (int g = 0; g < 256; g++) begin
        route_version version;
        estimate_event event_;
        groups[g] = new();
        version = new();
        version.known = 0;
        version.start_edge = -NEVER;
        version.done_edge = -NEVER;
        for (int i = 0; i < 8; i++) version.word[i] = 0;
        groups[g].routes.push_back(version);
        event_ = new();
        event_.known = 0;
        event_.word = 0;
        event_.t_possible = -NEVER;
        event_.t_definite = -NEVER;
        groups[g].estimates.push_back(event_);
        for (int i = 0; i < 8; i++) groups[g].reach[i] = '1;
        groups[g].reach_valid = 1;
        groups[g].candidates_valid = 0;
      end
      for (int i = 0; i < HIST; i++) begin
        returns[i] = 0;
        return_edge[i] = -1;
        hist_edge[i] = -1;
        accepted_edge[i] = -1;
        accepted_at[i] = 0;
        picks_at[i] = 0;
        ready_at[i] = 0;
        for (int v = 0; v < 8; v++) begin
          credit_at[i][v] = 0;
          depth_lo_at[i][v] = 0;
          depth_hi_at[i][v] = 0;
        end
      end
      have_last_word = 0;
      last_word = 0;
      acks_may_drop = 0;
      acks_total = 0;
      acks_maybe = 0;
      class_wait_max = 0;
      routes_exact = 0;
      routes_loose = 0;
      routes_unchecked = 0;
      reset_active = 1;
      reset_fall = 0;
      epoch_start = NEVER;
      clear_core_state(0);
    endfunction

    function void fail(string message);
      errors++;
      $display("ERROR core cycle %0d: %s", now, message);
    endfunction

    function void set_num_tc(int count);
      num_tc = count;
      num_tc_known = 1;
      for (int v = 0; v < 8; v++) last_tc[v] = num_tc - 1;
    endfunction

    //------------------------------------------------------------------
    // Core reset

    function void clear_core_state(longint at_edge);
      int addresses[$];
      addresses = '{REG_CTRL, REG_STATUS, REG_WEIGHT, REG_BIAS, REG_FOLD, REG_TC_MAP,
                    REG_ROUTE_CMD, REG_EST_CMD, REG_EST_DATA_LO, REG_EST_DATA_HI};
      for (int i = 0; i < 8; i++) addresses.push_back(REG_ROUTE_DATA + 4*i);
      foreach (addresses[i]) begin
        reg_val[addresses[i]] = reg_reset_value(addresses[i]);
        reg_alt[addresses[i]] = 0;
        reg_amb[addresses[i]] = 0;
        reg_any[addresses[i]] = 0;
      end
      est_window.delete();
      est_window.push_back(64'h0);
      est_window_group = -1;
      est_half_any = 0;
      est_window_read = 0;
      est_start_exact = 0;
      est_start_word = 0;
      route_window_group = -1;
      route_window_any = 0;
      foreach (records[seq]) begin
        if (records[seq].state == REC_PENDING) records[seq].state = REC_LOST;
      end
      records.delete();
      pending.delete();
      released.delete();
      last_lookup_lo = -NEVER;
      last_lookup_hi = -NEVER;
      accepted_total = 0;
      picks_total = 0;
      drop_hi_edges.delete();
      drop_lo_edges.delete();
      drops_pruned = 0;
      for (int v = 0; v < 8; v++) begin
        credit[v] = link_buffers[v];
        last_tc[v] = num_tc - 1;
        err_set_edge[v] = NEVER;
        for (int c = 0; c < 8; c++) class_wait[v][c] = 0;
      end
      last_vc = 7;
      acks_total = 0;
      acks_maybe = 0;
      ack_edges.delete();
      deferred.delete();
      last_read.delete();
      ready_forbid_from = at_edge;
      ready_forbid_until = NEVER;
      enable_on_from = NEVER;
      enable_off_start = NEVER;
      fb_state = 0;
      fb_change_start = NEVER;
      fb_change_done = NEVER;
      open_route_writes = 0;
      for (int v = 0; v < 8; v++) status_loose[v] = 0;
      sram_start.delete();
      sram_done.delete();
    endfunction

    // The pin fell during cycle c, so the core is in reset from edge c+2
    function void core_reset_assert(longint c);
      reset_active = 1;
      reset_fall = c;
      if (ready_forbid_from > c + 2 || ready_forbid_until <= c + 2) begin
        ready_forbid_from = c + 2;
        ready_forbid_until = NEVER;
      end
      // Folds in flight may or may not land
      for (int g = 0; g < 256; g++) begin
        if (groups[g].ack_edges.size() > 0 &&
            groups[g].ack_edges[$] >= c - fold_latency() - 4) begin
          mark_estimate_unknown(g, c);
        end
      end
    endfunction

    // The pin rose during cycle c
    function void core_reset_release(longint c);
      reset_active = 0;
      epoch_start = c + 1;
      clear_core_state(c - 1);
      for (int v = 0; v < 8; v++) begin
        for (int e = c - 4; e <= c + 2; e++) begin
          credit_at[e & (HIST-1)][v] = link_buffers[v];
        end
      end
    endfunction

    function bit in_reset_zone(longint at_edge);
      if (reset_active && at_edge >= reset_fall) return 1;
      if (at_edge < epoch_start) return 1;
      return 0;
    endfunction

    //------------------------------------------------------------------
    // Configuration helpers

    function int w_est();   return int'(reg_val[REG_WEIGHT][3:0]); endfunction
    function int w_depth(); return int'(reg_val[REG_WEIGHT][7:4]); endfunction
    function int w_hop();   return int'(reg_val[REG_WEIGHT][11:8]); endfunction
    function int fold_shift(); return int'(reg_val[REG_FOLD][2:0]); endfunction
    function int max_age(); return int'(reg_val[REG_FOLD][15:8]); endfunction

    // Folds are taken as written within this many edges of arrival
    function int fold_latency();
      return max_age() + 16;
    endfunction

    function int class_of(int tc);
      int mapped;
      mapped = int'(reg_val[REG_TC_MAP][3*tc +: 3]);
      return (mapped < num_tc) ? mapped : num_tc - 1;
    endfunction

    function bit feedback_on(longint at_edge);
      if (in_reset_zone(at_edge)) return 0;
      return fb_state;
    endfunction

    //------------------------------------------------------------------
    // Estimates

    function void reach_from_word(int g, bit [63:0] word);
      for (int i = 0; i < 8; i++) begin
        groups[g].reach[i] = 0;
        groups[g].reach[i][word[8*i +: 8]] = 1;
      end
      groups[g].reach_valid = 1;
    endfunction

    function void reach_fold(int g, bit [47:0] ack, int shift, bit maybe);
      bit [255:0] next;
      for (int i = 0; i < 8; i++) begin
        if (ack[8 + i]) begin
          next = maybe ? groups[g].reach[i] : '0;
          for (int x = 0; x < 256; x++) begin
            if (groups[g].reach[i][x]) next[fold_estimate(x[7:0], ack[16 + 4*i +: 4], shift)] = 1;
          end
          groups[g].reach[i] = next;
        end
      end
    endfunction

    function estimate_event last_estimate(int g);
      return groups[g].estimates[groups[g].estimates.size() - 1];
    endfunction

    function void push_estimate(int g, longint t_possible, longint t_definite, bit known, bit [63:0] word);
      estimate_event event_;
      event_ = new();
      event_.t_possible = t_possible;
      event_.t_definite = t_definite;
      event_.known = known;
      event_.word = word;
      groups[g].estimates.push_back(event_);
    endfunction

    function void add_reach_word(int g, bit [63:0] word);
      for (int i = 0; i < 8; i++) groups[g].reach[i][word[8*i +: 8]] = 1;
    endfunction

    // Folds that arrived within the fold latency may or may not have landed
    function void mark_estimate_unknown(int g, longint at_edge);
      estimate_event last;
      longint cutoff;
      int base;
      last = last_estimate(g);
      cutoff = at_edge - fold_latency() - 4;
      if (last.known) begin
        base = -1;
        for (int k = 0; k < groups[g].estimates.size(); k++) begin
          if (groups[g].estimates[k].t_possible < cutoff) base = k;
        end
        if (base < 0) begin
          for (int i = 0; i < 8; i++) groups[g].reach[i] = '1;
        end else begin
          for (int k = base; k < groups[g].estimates.size(); k++) begin
            if (!groups[g].estimates[k].known) base = -1;
          end
          if (base < 0) begin
            for (int i = 0; i < 8; i++) groups[g].reach[i] = '1;
          end else begin
            reach_from_word(g, groups[g].estimates[base].word);
            for (int k = base + 1; k < groups[g].estimates.size(); k++) add_reach_word(g, groups[g].estimates[k].word);
            for (int i = 0; i < groups[g].ack_edges.size(); i++) begin
              if (groups[g].ack_edges[i] >= cutoff) reach_fold(g, groups[g].ack_data[i], fold_shift(), 1);
            end
          end
        end
      end
      groups[g].reach_valid = 1;
      groups[g].candidates_valid = 0;
      push_estimate(g, cutoff, at_edge + 4, 0, 0);
    endfunction

    // Per-slot range of the estimates that a lookup can see
    function void estimate_box(int g, longint first_edge, longint last_edge, output int lo[8], output int hi[8]);
      int kmin;
      int kmax;
      group_state state;
      state = groups[g];
      kmin = 0;
      kmax = 0;
      for (int k = 0; k < state.estimates.size(); k++) begin
        if (state.estimates[k].t_definite <= first_edge) kmin = k;
        if (state.estimates[k].t_possible <= last_edge) kmax = k;
      end
      if (kmax < kmin) kmax = kmin;
      for (int i = 0; i < 8; i++) begin
        lo[i] = 255;
        hi[i] = 0;
      end
      for (int k = kmin; k <= kmax; k++) begin
        for (int i = 0; i < 8; i++) begin
          if (!state.estimates[k].known) begin
            lo[i] = 0;
            hi[i] = 255;
          end else begin
            if (int'(state.estimates[k].word[8*i +: 8]) < lo[i]) lo[i] = int'(state.estimates[k].word[8*i +: 8]);
            if (int'(state.estimates[k].word[8*i +: 8]) > hi[i]) hi[i] = int'(state.estimates[k].word[8*i +: 8]);
          end
        end
      end
    endfunction

    function void ack(longint at_edge, bit [47:0] data);
      int g;
      bit maybe;
      estimate_event last;
      g = int'(data[7:0]);
      if (at_edge >= fb_change_start && at_edge <= fb_change_done + 1)
        fail("bench sent an acknowledgment while FEEDBACK_EN was being written");
      // Near a reset edge the ack may or may not land, and counters are cleared anyway
      if (reset_active && at_edge <= reset_fall + 3 && at_edge > reset_fall) begin
        if (fb_state) begin
          mark_estimate_unknown(g, at_edge);
          reach_fold(g, data, fold_shift(), 1);
          groups[g].ack_edges.push_back(at_edge);
          groups[g].ack_data.push_back(data);
        end
        return;
      end
      if (!feedback_on(at_edge)) return;
      maybe = acks_may_drop;
      acks_total++;
      if (maybe) acks_maybe++;
      ack_edges.push_back(at_edge);
      if (at_edge >= fb_change_start && at_edge <= fb_change_done + 1) maybe = 1;
      groups[g].ack_edges.push_back(at_edge);
      groups[g].ack_data.push_back(data);
      while (groups[g].ack_edges.size() > 0 && groups[g].ack_edges[0] < at_edge - 1200) begin
        void'(groups[g].ack_edges.pop_front());
        void'(groups[g].ack_data.pop_front());
      end
      last = last_estimate(g);
      if (last.known && !maybe) begin
        push_estimate(g, at_edge, at_edge + fold_latency(), 1, fold_word(last.word, data, fold_shift()));
      end else begin
        if (last.known) reach_from_word(g, last.word);
        reach_fold(g, data, fold_shift(), maybe);
        if (groups[g].candidates_valid) begin
          if (maybe) groups[g].candidates_valid = 0;
          else foreach (groups[g].candidates[i]) groups[g].candidates[i] = fold_word(groups[g].candidates[i], data, fold_shift());
        end
        push_estimate(g, at_edge, at_edge + fold_latency(), 0, 0);
      end
    endfunction

    function bit acks_in_flight(int g, longint at_edge);
      if (groups[g].ack_edges.size() == 0) return 0;
      return groups[g].ack_edges[$] >= at_edge - fold_latency() - 4;
    endfunction

    //------------------------------------------------------------------
    // Descriptors

    function longint seq_of(bit [127:0] data);
      return longint'(data[43:12]);
    endfunction

    function void possible_routes(int g, longint accept_edge, longint lookup_hi, ref route_version versions[$]);
      group_state state;
      int base;
      state = groups[g];
      versions.delete();
      base = 0;
      for (int k = 0; k < state.routes.size(); k++) begin
        if (state.routes[k].done_edge < accept_edge) base = k;
      end
      versions.push_back(state.routes[base]);
      for (int k = base + 1; k < state.routes.size(); k++) begin
        if (state.routes[k].start_edge + 1 <= lookup_hi) versions.push_back(state.routes[k]);
      end
    endfunction

    function void accept(longint at_edge, bit [127:0] data);
      descriptor_record record;
      route_version versions[$];
      longint seq;
      if (in_reset_zone(at_edge) && !(reset_active && at_edge <= reset_fall + 2)) begin
        fail($sformatf("descriptor accepted at edge %0d while the core is in reset", at_edge));
      end
      seq = seq_of(data);
      record = new();
      record.seq = seq;
      record.data = data;
      record.group = int'(data[7:0]);
      record.tc = int'(data[10:8]);
      record.cls = class_of(record.tc);
      record.accept_edge = at_edge;
      record.lookup_lo = (last_lookup_lo + 1 > at_edge + 1) ? last_lookup_lo + 1 : at_edge + 1;
      record.lookup_hi = (last_lookup_hi + 1 > at_edge + 1) ? last_lookup_hi + 1 : at_edge + 1;
      for (int k = 0; k < sram_start.size(); k++) begin
        if (sram_done[k] >= at_edge + 1 && sram_start[k] + 1 <= record.lookup_hi) record.lookup_hi++;
      end
      last_lookup_lo = record.lookup_lo;
      last_lookup_hi = record.lookup_hi;
      record.pick_edge = NEVER;
      record.picked_vc = 0;
      record.release_lo = NEVER;
      record.release_hi = NEVER;
      record.state = (reset_active) ? REC_LOST : REC_PENDING;
      record.cand_done = 0;
      record.wild = 0;
      record.cand_drop = 0;
      record.definite_vc = -1;
      record.w_est = w_est();
      record.w_depth = w_depth();
      record.w_hop = w_hop();
      record.bias = int'(reg_val[REG_BIAS][15:0]);
      possible_routes(record.group, at_edge, record.lookup_hi, versions);
      record.static_vc_mask = 0;
      record.may_drop = 0;
      foreach (versions[k]) begin
        bit any_valid;
        any_valid = 0;
        if (!versions[k].known) begin
          record.static_vc_mask = 8'hFF;
          record.may_drop = 1;
        end else begin
          for (int i = 0; i < 8; i++) begin
            if (versions[k].word[i][31]) begin
              any_valid = 1;
              record.static_vc_mask[versions[k].word[i][27:25]] = 1;
            end
          end
          if (!any_valid) record.may_drop = 1;
        end
      end
      if (open_route_write()) begin
        record.static_vc_mask = 8'hFF;
        record.may_drop = 1;
      end
      record.vc_mask = record.static_vc_mask;
      if (records.exists(seq)) fail($sformatf("bench reused descriptor tag %0d", seq));
      records[seq] = record;
      if (record.state == REC_PENDING) pending.push_back(seq);
      accepted_total++;
    endfunction

    function bit open_route_write();
      return open_route_writes > 0;
    endfunction

    function longint accepted_by(longint at_edge);
      if (at_edge < epoch_start) return 0;
      if (accepted_edge[at_edge & (HIST-1)] == at_edge) return accepted_at[at_edge & (HIST-1)];
      return accepted_total;
    endfunction

    function longint enq_lo(descriptor_record record);
      return record.lookup_lo + front_latency - 1;
    endfunction

    function longint enq_hi(descriptor_record record);
      return record.lookup_hi + front_latency - 1;
    endfunction

    // A pick at edge p proves that the record and all older ones were enqueued by p-1
    function void tighten(descriptor_record record, longint at_edge);
      longint limit;
      longint seq;
      limit = at_edge - front_latency + 1;
      seq = record.seq;
      while (records.exists(seq)) begin
        if (records[seq].lookup_hi <= limit) break;
        records[seq].lookup_hi = limit;
        if (records[seq].lookup_hi < records[seq].lookup_lo)
          fail($sformatf("descriptor %0d dispatched before it can have been enqueued", seq));
        limit--;
        seq--;
      end
    endfunction

    function void compute_candidates(descriptor_record record);
      int depth_lo[8];
      int depth_hi[8];
      int est_lo[8];
      int est_hi[8];
      route_version versions[$];
      longint last;
      last = enq_hi(record) - 1;
      for (int v = 0; v < 8; v++) begin
        depth_lo[v] = 1 << 20;
        depth_hi[v] = 0;
      end
      for (longint e = record.accept_edge - 1; e <= last; e++) begin
        for (int v = 0; v < 8; v++) begin
          int lo;
          int hi;
          if (hist_edge[e & (HIST-1)] == e) begin
            lo = depth_lo_at[e & (HIST-1)][v];
            hi = depth_hi_at[e & (HIST-1)][v];
          end else begin
            lo = 0;
            hi = 256;
          end
          if (lo < depth_lo[v]) depth_lo[v] = lo;
          if (hi > depth_hi[v]) depth_hi[v] = hi;
        end
      end
      estimate_box(record.group, record.lookup_lo, last, est_lo, est_hi);
      possible_routes(record.group, record.accept_edge, record.lookup_hi, versions);
      record.cand.delete();
      record.cand_drop = 0;
      record.wild = 0;
      foreach (versions[k]) begin
        int any_valid;
        any_valid = 0;
        if (!versions[k].known) begin
          record.wild = 1;
          continue;
        end
        for (int i = 0; i < 8; i++) if (versions[k].word[i][31]) any_valid = 1;
        if (!any_valid) begin
          record.cand_drop = 1;
          continue;
        end
        for (int i = 0; i < 8; i++) begin
          int cost[8];
          bit [31:0] route_i;
          int vc_i;
          route_i = versions[k].word[i];
          if (!route_i[31]) continue;
          vc_i = int'(route_i[27:25]);
          for (int j = 0; j < 8; j++) begin
            bit [31:0] route_j;
            int vc_j;
            route_j = versions[k].word[j];
            vc_j = int'(route_j[27:25]);
            if (j == i) begin
              cost[j] = record.w_est * est_lo[j] + record.w_depth * depth_lo[vc_j] + record.w_hop * int'(route_j[30:28]);
            end else if (vc_j == vc_i) begin
              cost[j] = record.w_est * est_hi[j] + record.w_depth * depth_lo[vc_j] + record.w_hop * int'(route_j[30:28]);
            end else begin
              cost[j] = record.w_est * est_hi[j] + record.w_depth * depth_hi[vc_j] + record.w_hop * int'(route_j[30:28]);
            end
          end
          if (choose_slot(versions[k].word, cost, record.bias) == i) begin
            bit seen;
            seen = 0;
            foreach (record.cand[c]) if (record.cand[c] == route_i) seen = 1;
            if (!seen) record.cand.push_back(route_i);
          end
        end
      end
      record.cand_done = 1;
      update_masks(record);
    endfunction

    function void update_masks(descriptor_record record);
      record.vc_mask = 0;
      foreach (record.cand[c]) record.vc_mask[record.cand[c][27:25]] = 1;
      if (record.wild) record.vc_mask = 8'hFF;
      record.may_drop = record.cand_drop || record.wild;
      record.definite_vc = -1;
      if (!record.may_drop && $countones(record.vc_mask) == 1) begin
        for (int v = 0; v < 8; v++) if (record.vc_mask[v]) record.definite_vc = v;
      end
    endfunction

    //------------------------------------------------------------------
    // Credits

    function void credit_return(longint at_edge, bit [7:0] mask);
      returns[at_edge & (HIST-1)] = mask;
      return_edge[at_edge & (HIST-1)] = at_edge;
    endfunction

    function bit [7:0] returned_at(longint at_edge);
      if (return_edge[at_edge & (HIST-1)] != at_edge) return 0;
      return returns[at_edge & (HIST-1)];
    endfunction

    //------------------------------------------------------------------
    // One core edge, processed when its pick is seen on the port

    function void process_edge(longint p, bit launched, bit [159:0] word);
      descriptor_record record;
      int present[8][8];
      bit eligible[8];
      bit [7:0] ret;
      int vc;
      int cls;
      longint seq;

      if (in_reset_zone(p)) begin
        if (launched) begin
          if (reset_active && p == reset_fall) begin
            check_launch(p, word);
          end else if (!reset_active) begin
            fail($sformatf("packet launched at edge %0d while the core is in reset", p + 2));
          end
        end
        finish_edge(p);
        return;
      end

      // Tighten the enqueue window from the pick
      record = null;
      if (launched) begin
        seq = seq_of(word[127:0]);
        if (records.exists(seq)) begin
          record = records[seq];
          if (record.state != REC_PENDING) record = null;
        end
        if (record == null) begin
          fail($sformatf("packet at edge %0d matches no waiting descriptor (tag %0d, word %h)", p + 2, seq, word));
          launched = 0;
        end else begin
          tighten(record, p);
        end
      end

      // Fix route choices
      for (int k = 0; k < pending.size(); k++) begin
        descriptor_record other;
        other = records[pending[k]];
        if (!other.cand_done && enq_hi(other) <= p - 1) begin
          compute_candidates(other);
          if (other.cand.size() == 0 && !other.wild) begin
            other.state = REC_DROPPED;
            other.release_lo = enq_lo(other);
            other.release_hi = enq_hi(other);
            drop_lo_edges.push_back(enq_lo(other));
            drop_hi_edges.push_back(enq_hi(other));
            released.push_back(other);
            pending.delete(k);
            k--;
          end
        end
      end

      // Find queues that are surely not empty
      for (int v = 0; v < 8; v++) for (int c = 0; c < 8; c++) present[v][c] = 0;
      foreach (pending[k]) begin
        descriptor_record other;
        other = records[pending[k]];
        if (other.cand_done && other.definite_vc >= 0 && enq_hi(other) <= p - 1)
          present[other.definite_vc][other.cls]++;
      end
      for (int v = 0; v < 8; v++) begin
        eligible[v] = 0;
        if (credit[v] > 0) for (int c = 0; c < num_tc; c++) if (present[v][c] > 0) eligible[v] = 1;
      end

      if (launched) begin
        vc = int'(word[155:153]);
        cls = record.cls;
        check_launch(p, word);

        // Check order within the VOQ
        foreach (pending[k]) begin
          descriptor_record other;
          if (pending[k] == seq) break;
          other = records[pending[k]];
          if (other.cls != cls || !other.vc_mask[vc]) continue;
          if (other.definite_vc == vc) begin
            fail($sformatf("packet %0d left VOQ (vc %0d, class %0d) ahead of older descriptor %0d",
                           seq, vc, cls, other.seq));
          end else if (other.cand_done && !other.wild) begin
            for (int c = other.cand.size() - 1; c >= 0; c--) begin
              if (other.cand[c][27:25] == vc) other.cand.delete(c);
            end
            update_masks(other);
            if (other.cand.size() == 0 && !other.cand_drop)
              fail($sformatf("descriptor %0d has no route left after packet %0d left its VOQ", other.seq, seq));
          end
        end

        // Check credit and the two-level round-robin
        if (credit[vc] <= 0) fail($sformatf("packet launched at edge %0d on VC %0d without credit", p + 2, vc));
        for (int u = (last_vc + 1) % 8; u != vc; u = (u + 1) % 8) begin
          if (eligible[u] && !calibrating) fail($sformatf("pick at edge %0d served VC %0d, but VC %0d was eligible first after VC %0d",
                                          p, vc, u, last_vc));
        end
        for (int c = (last_tc[vc] + 1) % num_tc; c != cls; c = (c + 1) % num_tc) begin
          if (present[vc][c] > 0 && !calibrating) fail($sformatf("pick at edge %0d served class %0d of VC %0d, but class %0d was waiting first after %0d",
                                                 p, cls, vc, c, last_tc[vc]));
        end

        // Count waiting picks of backlogged classes
        for (int c = 0; c < num_tc; c++) begin
          if (c == cls) class_wait[vc][c] = 0;
          else if (present[vc][c] > 0) begin
            class_wait[vc][c]++;
            if (class_wait[vc][c] > class_wait_max) class_wait_max = class_wait[vc][c];
            if (class_wait[vc][c] >= num_tc)
              fail($sformatf("class %0d of VC %0d waited %0d picks of its VC", c, vc, class_wait[vc][c]));
          end else class_wait[vc][c] = 0;
        end

        last_vc = vc;
        last_tc[vc] = cls;
        credit[vc]--;
      end else if (!calibrating) begin
        for (int u = 0; u < 8; u++) begin
          if (eligible[u]) fail($sformatf("no pick at edge %0d although VC %0d held credit (%0d) and a waiting packet",
                                          p, u, credit[u]));
        end
      end

      if (launched) begin
        record.state = REC_PICKED;
        record.pick_edge = p;
        record.picked_vc = vc;
        record.release_lo = p + 1;
        record.release_hi = p + 1;
        released.push_back(record);
        foreach (pending[k]) begin
          if (pending[k] == record.seq) begin
            pending.delete(k);
            break;
          end
        end
        picks_total++;
      end

      // Add credit returns registered at the edge before
      ret = returned_at(p - 1);
      for (int v = 0; v < 8; v++) begin
        if (ret[v]) begin
          credit[v]++;
          if (credit[v] > link_buffers[v]) begin
            credit[v] = link_buffers[v];
            // A return just after the reset may still be ignored
            if (p - 1 <= epoch_start + 2) status_loose[v] = 1;
            else if (err_set_edge[v] == NEVER) err_set_edge[v] = p;
          end
        end
      end

      finish_edge(p);
    endfunction

    function void check_launch(longint p, bit [159:0] word);
      descriptor_record record;
      longint seq;
      bit found;
      seq = seq_of(word[127:0]);
      if (!records.exists(seq)) begin
        fail($sformatf("packet at edge %0d matches no descriptor (word %h)", p + 2, word));
        return;
      end
      record = records[seq];
      if (word[127:0] != record.data)
        fail($sformatf("packet %0d carries descriptor %h, expected %h", seq, word[127:0], record.data));
      if (enq_lo(record) > p - 1)
        fail($sformatf("packet %0d picked at edge %0d, before its earliest enqueue edge %0d", seq, p, enq_lo(record)));
      if (!record.cand_done) compute_candidates(record);
      if (record.wild) begin
        routes_unchecked++;
        return;
      end
      if (record.cand.size() == 1) routes_exact++;
      else routes_loose++;
      found = 0;
      foreach (record.cand[c]) if (record.cand[c] == word[159:128]) found = 1;
      if (!found) begin
        string list;
        list = "";
        foreach (record.cand[c]) list = {list, $sformatf(" %h", record.cand[c])};
        fail($sformatf("packet %0d (group %0d) left on route %h, expected one of:%s%s", seq, record.group,
                       word[159:128], list, record.cand_drop ? " (or a drop)" : ""));
      end
    endfunction

    // Record histories of the edge and run reads that waited for it
    function void finish_edge(longint p);
      int idx;
      idx = int'(p & (HIST-1));
      hist_edge[idx] = p;
      picks_at[idx] = picks_total;
      for (int v = 0; v < 8; v++) begin
        credit_at[idx][v] = in_reset_zone(p) ? link_buffers[v] : credit[v];
        depth_lo_at[idx][v] = 0;
        depth_hi_at[idx][v] = 0;
      end
      foreach (pending[k]) begin
        descriptor_record other;
        other = records[pending[k]];
        if (other.cand_done && other.definite_vc >= 0 && enq_hi(other) <= p)
          depth_lo_at[idx][other.definite_vc]++;
        // The count may take an enqueue one edge early or a pick one edge late
        if (enq_lo(other) <= p + 1) begin
          for (int v = 0; v < 8; v++) if (other.vc_mask[v]) depth_hi_at[idx][v]++;
        end
      end
      foreach (released[k]) begin
        if (released[k].state == REC_PICKED && released[k].pick_edge == p) depth_hi_at[idx][released[k].picked_vc]++;
      end
      while (deferred.size() > 0) begin
        if (deferred[0].done_edge > p) break;
        run_deferred(deferred.pop_front());
      end
      while (released.size() > 0) begin
        if (released[0].release_hi >= p - 64) break;
        records.delete(released[0].seq);
        void'(released.pop_front());
      end
      prune_history(p);
    endfunction

    function void prune_history(longint p);
      longint bound;
      if ((p & 63) != 0) return;
      bound = p - 2 * fold_latency() - 64;
      foreach (pending[k]) begin
        if (records[pending[k]].accept_edge - 8 < bound) bound = records[pending[k]].accept_edge - 8;
      end
      for (int g = 0; g < 256; g++) begin
        while (groups[g].estimates.size() > 1) begin
          if (groups[g].estimates[1].t_definite >= bound) break;
          void'(groups[g].estimates.pop_front());
        end
        while (groups[g].routes.size() > 1) begin
          if (groups[g].routes[1].done_edge >= bound) break;
          void'(groups[g].routes.pop_front());
        end
      end
      // Keep a count of the drops let go, so long runs still read CNT_NO_ROUTE exactly
      while (drop_lo_edges.size() > 4096) begin
        void'(drop_lo_edges.pop_front());
        void'(drop_hi_edges.pop_front());
        drops_pruned++;
      end
    endfunction

    //------------------------------------------------------------------
    // Port checks of each core cycle

    function void cycle(longint c, bit ready, bit launched, bit [159:0] word);
      now = c;
      ready_at[c & (HIST-1)] = ready;
      accepted_edge[c & (HIST-1)] = c;
      accepted_at[c & (HIST-1)] = accepted_total;

      // Check reset values at the ports
      if (reset_active && c >= reset_fall + 2 && ready)
        fail("desc_ready is high while the core is in reset");
      if (reset_active && c >= reset_fall + 3 && launched)
        fail("disp_valid is high while the core is in reset");

      // Check that disp_data holds between packets
      if (launched) begin
        have_last_word = 1;
        last_word = word;
      end else if (reset_active && c == reset_fall + 2) begin
        // A packet launched at the edge where the reset takes hold is held back by disp_valid alone
        last_word = word;
        have_last_word = 1;
      end else if (have_last_word && word != last_word) begin
        fail($sformatf("disp_data moved to %h without disp_valid (held %h)", word, last_word));
        last_word = word;
      end

      process_edge(c - 2, launched, word);
      check_ready(c - 1);
    endfunction

    function void check_ready(longint c);
      bit ready;
      int reserved_lo;
      int reserved_hi;
      ready = ready_at[c & (HIST-1)];
      if (c < 2) return;
      reserved_lo = 0;
      reserved_hi = 0;
      foreach (pending[k]) begin
        descriptor_record other;
        other = records[pending[k]];
        if (other.accept_edge > c) continue;
        reserved_hi++;
        if (!(other.may_drop && enq_lo(other) <= c)) reserved_lo++;
      end
      foreach (released[k]) begin
        if (released[k].accept_edge > c) continue;
        if (released[k].release_hi > c) reserved_hi++;
        if (released[k].release_lo > c) reserved_lo++;
      end
      if (ready) begin
        if (c >= ready_forbid_from && c < ready_forbid_until && !(reset_active && c >= reset_fall + 2))
          fail($sformatf("desc_ready is high in cycle %0d, when ingress is disabled or the core is in reset", c));
        if (reserved_lo > 255)
          fail($sformatf("desc_ready is high in cycle %0d with %0d store entries reserved", c, reserved_lo));
      end else if (!in_reset_zone(c) && c >= epoch_start + 4 && c >= enable_on_from &&
                   (enable_off_start == NEVER || c <= enable_off_start) &&
                   reserved_hi <= 253 && !sram_near(c) && !calibrating) begin
        fail($sformatf("desc_ready is low in cycle %0d with ingress enabled, no SRAM access and %0d entries reserved",
                       c, reserved_hi));
      end
    endfunction

    function bit sram_near(longint c);
      for (int k = 0; k < sram_start.size(); k++) begin
        if (sram_start[k] <= c && sram_done[k] >= c - 12) return 1;
      end
      return 0;
    endfunction

    //------------------------------------------------------------------
    // AHB

    // Address phase of a transfer that the slave took, performed after start_edge
    function void ahb_start(int addr, bit write, bit [31:0] wdata, longint start_edge);
      if (addr == REG_ROUTE_CMD || addr == REG_EST_CMD) begin
        if (write && addr == REG_EST_CMD) begin
          est_start_word = est_window[0];
          est_start_exact = est_half_any == 0 && est_window.size() == 1;
        end
        if (write) begin
          sram_start.push_back(start_edge);
          sram_done.push_back(NEVER);
          if (addr == REG_ROUTE_CMD && wdata[8]) begin
            open_route_version(int'(wdata[7:0]), start_edge);
            open_route_writes++;
          end
          foreach (pending[k]) begin
            descriptor_record other;
            other = records[pending[k]];
            if (!other.cand_done && other.lookup_hi >= start_edge + 1) other.lookup_hi++;
          end
          last_lookup_hi++;
        end
      end
      if (addr == REG_CTRL && write) begin
        if (wdata[0] && ready_forbid_until > start_edge + 1) ready_forbid_until = start_edge + 1;
        if (!wdata[0] && enable_off_start == NEVER) enable_off_start = start_edge;
        if (wdata[1] != fb_state) begin
          fb_change_start = start_edge;
          fb_change_done = NEVER;
        end
      end
    endfunction

    function void open_route_version(int g, longint start_edge);
      route_version version;
      route_version previous;
      previous = groups[g].routes[groups[g].routes.size() - 1];
      version = new();
      version.known = 0;
      version.has_alt = previous.known;
      version.snapshot_exact = route_window_exact();
      version.start_edge = start_edge;
      version.done_edge = NEVER;
      for (int i = 0; i < 8; i++) begin
        version.word[i] = route_window_word(i);
        version.alt[i] = previous.word[i];
      end
      groups[g].routes.push_back(version);
    endfunction

    function void close_sram_window(longint start_edge, longint done_edge);
      for (int k = 0; k < sram_start.size(); k++) begin
        if (sram_start[k] == start_edge && sram_done[k] == NEVER) begin
          sram_done[k] = done_edge;
          return;
        end
      end
    endfunction

    function void close_route_write(bit write, int addr, bit [31:0] wdata);
      if (write && addr == REG_ROUTE_CMD && wdata[8] && open_route_writes > 0) open_route_writes--;
    endfunction

    // A completed transfer, with resp 1 for ERROR
    function void ahb_done(int addr, bit write, bit [31:0] wdata, bit resp, bit [31:0] rdata,
                           longint start_edge, longint done_edge, apply_t apply);
      bit performed_sure;
      bit performed_maybe;
      if (write && (addr == REG_ROUTE_CMD || addr == REG_EST_CMD)) close_sram_window(start_edge, done_edge);
      close_route_write(write, addr, wdata);
      while (sram_start.size() > 0 && sram_done[0] < now - 200) begin
        void'(sram_start.pop_front());
        void'(sram_done.pop_front());
      end
      if (!reg_mapped(addr) || (write && reg_read_only(addr)) || apply == APPLY_NONE) begin
        if (write && addr == REG_ROUTE_CMD && wdata[8]) abandon_route_version(start_edge);
        return;
      end
      performed_sure = (apply == APPLY_NORMAL) && !resp;
      performed_maybe = (apply == APPLY_MAYBE) || (apply == APPLY_NORMAL && resp) ||
                        (apply == APPLY_RESET_WINS);
      if (!write) begin
        if (performed_sure) check_read(addr, rdata, start_edge, done_edge);
        return;
      end
      if (performed_sure) begin
        apply_write(addr, wdata, start_edge, done_edge, 0);
      end else if (apply == APPLY_RESET_WINS) begin
        // The reset clears registers, so only the SRAMs can keep the access
        if (addr == REG_ROUTE_CMD && wdata[8]) sram_write_maybe(addr, wdata, start_edge, done_edge, !resp);
        else if (addr == REG_EST_CMD && wdata[8]) sram_write_maybe(addr, wdata, start_edge, done_edge, !resp);
        else if (addr == REG_ROUTE_CMD) abandon_route_version(start_edge);
      end else if (performed_maybe) begin
        apply_write(addr, wdata, start_edge, done_edge, 1);
      end else if (addr == REG_ROUTE_CMD) begin
        abandon_route_version(start_edge);
      end
    endfunction

    function void abandon_route_version(longint start_edge);
      for (int g = 0; g < 256; g++) begin
        for (int k = groups[g].routes.size() - 1; k >= 1; k--) begin
          if (groups[g].routes[k].done_edge == NEVER && groups[g].routes[k].start_edge == start_edge) begin
            groups[g].routes.delete(k);
          end
        end
      end
      close_sram_window(start_edge, now);
    endfunction

    function void sram_write_maybe(int addr, bit [31:0] wdata, longint start_edge, longint done_edge, bit sure);
      int g;
      g = int'(wdata[7:0]);
      if (addr == REG_ROUTE_CMD) begin
        route_version version;
        version = groups[g].routes[groups[g].routes.size() - 1];
        if (version.done_edge != NEVER) begin
          open_route_version(g, start_edge);
          version = groups[g].routes[groups[g].routes.size() - 1];
        end
        // Old or new contents, with the new words taken when the transfer started
        version.known = 0;
        if (!version.snapshot_exact) version.has_alt = 0;
        version.done_edge = done_edge;
      end else begin
        mark_estimate_unknown(g, done_edge);
        if (est_start_exact) add_reach_word(g, est_start_word);
      end
    endfunction

    function bit [31:0] route_window_word(int i);
      return reg_val[REG_ROUTE_DATA + 4*i];
    endfunction

    function bit route_window_exact();
      for (int i = 0; i < 8; i++) begin
        if (reg_amb[REG_ROUTE_DATA + 4*i] || reg_any[REG_ROUTE_DATA + 4*i]) return 0;
      end
      return 1;
    endfunction

    function void apply_write(int addr, bit [31:0] wdata, longint start_edge, longint done_edge, bit maybe);
      bit [31:0] value;
      value = wdata & reg_write_mask(addr);
      if (addr == REG_STATUS) begin
        deferred_op op;
        if (maybe) begin
          for (int v = 0; v < 8; v++) if (value[v]) status_loose[v] = 1;
          return;
        end
        op = new();
        op.addr = addr;
        op.write = 1;
        op.data = value;
        op.start_edge = start_edge;
        op.done_edge = done_edge;
        deferred.push_back(op);
        return;
      end
      if (maybe) begin
        reg_alt[addr] = reg_any[addr] ? value : reg_val[addr];
        reg_val[addr] = value;
        reg_amb[addr] = !reg_any[addr] && (reg_alt[addr] != value);
      end else begin
        reg_val[addr] = value;
        reg_amb[addr] = 0;
        reg_any[addr] = 0;
      end
      reg_any[addr] = 0;

      case (addr)
        REG_CTRL: begin
          if (maybe) begin
            enable_on_from = NEVER;
            ready_forbid_until = start_edge + 1;
            if (fb_change_done == NEVER) fb_change_done = done_edge;
            fb_state = value[1];
          end else begin
            if (value[0]) begin
              enable_on_from = done_edge + 3;
              enable_off_start = NEVER;
              ready_forbid_from = NEVER;
            end else begin
              enable_on_from = NEVER;
              ready_forbid_from = done_edge + 2;
              ready_forbid_until = NEVER;
            end
            if (fb_change_done == NEVER) fb_change_done = done_edge;
            fb_state = value[1];
          end
        end
        REG_WEIGHT, REG_BIAS, REG_TC_MAP: begin
          foreach (pending[k]) begin
            if (enq_hi(records[pending[k]]) >= start_edge - 2)
              fail($sformatf("bench wrote %s with descriptors in flight", reg_name(addr)));
          end
        end
        REG_ROUTE_CMD: begin
          int g;
          g = int'(value[7:0]);
          if (value[8]) begin
            route_version version;
            version = groups[g].routes[groups[g].routes.size() - 1];
            if (version.done_edge != NEVER || version.start_edge != start_edge) begin
              open_route_version(g, start_edge);
              version = groups[g].routes[groups[g].routes.size() - 1];
            end
            version.done_edge = done_edge;
            version.known = !maybe && route_window_exact();
            for (int i = 0; i < 8; i++) version.word[i] = route_window_word(i);
          end else begin
            load_route_window(g, start_edge, done_edge, maybe);
          end
        end
        REG_EST_CMD: begin
          int g;
          g = int'(value[7:0]);
          if (value[8]) write_estimate(g, start_edge, done_edge, maybe);
          else load_est_window(g, start_edge, done_edge, maybe);
        end
        REG_EST_DATA_LO, REG_EST_DATA_HI: begin
          int half;
          half = (addr == REG_EST_DATA_HI) ? 1 : 0;
          foreach (est_window[k]) est_window[k][32*half +: 32] = value;
          for (int k = est_window.size() - 1; k >= 1; k--) begin
            for (int j = 0; j < k; j++) if (est_window[j] == est_window[k]) begin
              est_window.delete(k);
              break;
            end
          end
          est_half_any[half] = maybe;
          est_window_group = -1;
        end
        default: ;
      endcase
    endfunction

    function void write_estimate(int g, longint start_edge, longint done_edge, bit maybe);
      bit [63:0] word;
      estimate_event last;
      bit window_exact;
      window_exact = est_half_any == 0 && est_window.size() == 1;
      word = est_window[0];
      last = last_estimate(g);
      if (maybe || !window_exact) begin
        mark_estimate_unknown(g, done_edge);
        if (window_exact) add_reach_word(g, word);
        return;
      end
      if (!acks_in_flight(g, start_edge)) begin
        push_estimate(g, start_edge + 1, done_edge + 1, 1, word);
        groups[g].candidates_valid = 0;
        reach_from_word(g, word);
        return;
      end
      // Acks in flight fold before or after the write, as a suffix in arrival order
      groups[g].candidates.delete();
      for (int first = 0; first <= groups[g].ack_edges.size(); first++) begin
        bit [63:0] candidate;
        if (first < groups[g].ack_edges.size() && groups[g].ack_edges[first] < start_edge - fold_latency() - 4) continue;
        candidate = word;
        for (int k = first; k < groups[g].ack_edges.size(); k++) candidate = fold_word(candidate, groups[g].ack_data[k], fold_shift());
        groups[g].candidates.push_back(candidate);
      end
      groups[g].candidates_valid = 1;
      reach_from_word(g, word);
      for (int k = 0; k < groups[g].ack_edges.size(); k++) begin
        if (groups[g].ack_edges[k] >= start_edge - fold_latency() - 4) reach_fold(g, groups[g].ack_data[k], fold_shift(), 1);
      end
      push_estimate(g, start_edge + 1, done_edge + 1, 0, 0);
    endfunction

    function void load_est_window(int g, longint start_edge, longint done_edge, bit maybe);
      int kmin;
      int kmax;
      bit unknown;
      group_state state;
      state = groups[g];
      est_window_group = g;
      est_window_start = start_edge;
      est_window_done = done_edge;
      est_window_read = 0;
      if (maybe) begin
        est_half_any = 2'b11;
        est_window_group = -1;
        return;
      end
      est_window.delete();
      unknown = 0;
      kmin = 0;
      kmax = 0;
      for (int k = 0; k < state.estimates.size(); k++) begin
        if (state.estimates[k].t_definite <= start_edge) kmin = k;
        if (state.estimates[k].t_possible <= done_edge) kmax = k;
      end
      if (kmax < kmin) kmax = kmin;
      for (int k = kmin; k <= kmax; k++) begin
        if (!state.estimates[k].known) begin
          unknown = 1;
        end else begin
          bit seen;
          seen = 0;
          foreach (est_window[j]) if (est_window[j] == state.estimates[k].word) seen = 1;
          if (!seen) est_window.push_back(state.estimates[k].word);
        end
      end
      est_half_any = 0;
      if (unknown) begin
        est_window.delete();
        // The exact candidates of an ambiguous write, once its folds have landed
        if (state.candidates_valid && kmax == state.estimates.size() - 1 && !acks_in_flight(g, start_edge)) begin
          foreach (state.candidates[j]) est_window.push_back(state.candidates[j]);
        end else begin
          est_window.push_back(64'h0);
          est_half_any = 2'b11;
        end
      end
    endfunction

    function void load_route_window(int g, longint start_edge, longint done_edge, bit maybe);
      route_version versions[$];
      int base;
      bit first_known;
      bit first_alt;
      bit second_known;
      group_state state;
      state = groups[g];
      base = 0;
      for (int k = 0; k < state.routes.size(); k++) if (state.routes[k].done_edge < start_edge) base = k;
      versions.push_back(state.routes[base]);
      for (int k = base + 1; k < state.routes.size(); k++) begin
        if (state.routes[k].start_edge + 1 <= done_edge) versions.push_back(state.routes[k]);
      end
      route_window_group = g;
      route_window_start = start_edge;
      route_window_done = done_edge;
      route_window_any = 0;
      // Handle fields are read first, because the simulator may not short-circuit them
      first_known = versions[0].known;
      first_alt = versions[0].has_alt;
      second_known = 1;
      if (versions.size() >= 2) second_known = versions[1].known;
      for (int i = 0; i < 8; i++) begin
        int addr;
        addr = REG_ROUTE_DATA + 4*i;
        if (!maybe && versions.size() == 1 && !first_known && first_alt) begin
          // Old or new after an interrupted write
          reg_val[addr] = versions[0].word[i];
          reg_alt[addr] = versions[0].alt[i];
          reg_amb[addr] = reg_val[addr] != reg_alt[addr];
          reg_any[addr] = 0;
          route_window_any[i] = 1;
        end else if (maybe || versions.size() > 2 || !first_known || !second_known) begin
          reg_any[addr] = 1;
          reg_amb[addr] = 0;
          route_window_any[i] = !maybe && versions.size() == 1;
        end else begin
          reg_val[addr] = versions[versions.size() - 1].word[i];
          reg_alt[addr] = versions[0].word[i];
          reg_amb[addr] = versions.size() == 2 && reg_alt[addr] != reg_val[addr];
          reg_any[addr] = 0;
        end
      end
    endfunction

    // Reads of registers that the core holds exactly are checked at once, the rest when their edges are known
    function void check_read(int addr, bit [31:0] value, longint start_edge, longint done_edge);
      if (addr >= REG_CNT_ACCEPTED && addr != REG_ID || addr == REG_STATUS) begin
        deferred_op op;
        op = new();
        op.addr = addr;
        op.write = 0;
        op.data = value;
        op.start_edge = start_edge;
        op.done_edge = done_edge;
        deferred.push_back(op);
        return;
      end
      if (addr == REG_ID) begin
        // The first read tells the model NUM_TC
        if (!num_tc_known && value[31:8] == ID_TAG && value[7:0] >= 4 && value[7:0] <= 8) begin
          num_tc = int'(value[7:0]);
          num_tc_known = 1;
        end
        if (value[31:8] != ID_TAG || value[7:0] != num_tc)
          fail($sformatf("ID reads %h, expected %h", value, {ID_TAG, 8'(num_tc)}));
        return;
      end
      if (addr == REG_EST_DATA_LO || addr == REG_EST_DATA_HI) begin
        check_est_window(addr == REG_EST_DATA_HI ? 1 : 0, value);
        return;
      end
      if (reg_any[addr]) begin
        reg_val[addr] = value;
        reg_any[addr] = 0;
        reg_amb[addr] = 0;
      end else if (value == reg_val[addr]) begin
        reg_amb[addr] = 0;
      end else if (reg_amb[addr] && value == reg_alt[addr]) begin
        reg_val[addr] = value;
        reg_amb[addr] = 0;
      end else begin
        fail($sformatf("%s reads %h, expected %h%s", reg_name(addr), value, reg_val[addr],
                       reg_amb[addr] ? $sformatf(" or %h", reg_alt[addr]) : ""));
        reg_val[addr] = value;
        reg_amb[addr] = 0;
      end
      if (addr >= REG_ROUTE_DATA && addr < REG_ROUTE_DATA + 32) adopt_route_word((addr - REG_ROUTE_DATA) / 4, value);
    endfunction

    function void adopt_route_word(int slot, bit [31:0] value);
      route_version version;
      int g;
      if (!route_window_any[slot] || route_window_group < 0) return;
      route_window_seen[slot] = value;
      route_window_any[slot] = 0;
      if (route_window_any != 0) return;
      // Take an unknown set as read once every word has been read
      g = route_window_group;
      if (groups[g].routes[groups[g].routes.size() - 1].done_edge == NEVER) return;
      version = new();
      version.known = 1;
      version.start_edge = route_window_start;
      version.done_edge = route_window_done;
      for (int i = 0; i < 8; i++) version.word[i] = route_window_seen[i];
      groups[g].routes.push_back(version);
    endfunction

    function bit reach_usable(int g);
      if (g < 0) return 0;
      if (!groups[g].reach_valid) return 0;
      if (last_estimate(g).known) return 0;
      return !acks_in_flight(g, est_window_start);
    endfunction

    function void check_est_window(int half, bit [31:0] value);
      bit matched;
      if (est_half_any[half]) begin
        int g;
        g = est_window_group;
        if (reach_usable(g)) begin
          for (int i = 0; i < 4; i++) begin
            if (!groups[g].reach[4*half + i][value[8*i +: 8]])
              fail($sformatf("estimate %0d of group %0d reads %0d, which no order of its folds gives",
                             4*half + i, g, value[8*i +: 8]));
          end
        end
        foreach (est_window[k]) est_window[k][32*half +: 32] = value;
        est_half_any[half] = 0;
      end else begin
        matched = 0;
        for (int k = est_window.size() - 1; k >= 0; k--) begin
          if (est_window[k][32*half +: 32] == value) matched = 1;
          else if (est_window.size() > 1 || !matched) est_window.delete(k);
        end
        if (!matched) begin
          fail($sformatf("%s reads %h, which matches no state of group %0d's estimates",
                         half ? "EST_DATA_HI" : "EST_DATA_LO", value, est_window_group));
          est_window.delete();
          est_window.push_back(64'h0);
          est_window[0][32*half +: 32] = value;
          est_half_any[1 - half] = 1;
          est_window_group = -1;
          return;
        end
      end
      est_window_read[half] = 1;
      if (est_window_read == 2'b11 && est_window.size() == 1 && est_half_any == 0) adopt_estimate();
    endfunction

    function void adopt_estimate();
      int g;
      bit [63:0] word;
      g = est_window_group;
      word = est_window[0];
      if (g < 0) return;
      if (last_estimate(g).known) return;
      if (acks_in_flight(g, now)) return;
      if (groups[g].candidates_valid) begin
        bit found;
        found = 0;
        foreach (groups[g].candidates[k]) if (groups[g].candidates[k] == word) found = 1;
        if (!found) fail($sformatf("estimate word %h of group %0d is not the written word with a suffix of its folds", word, g));
      end
      push_estimate(g, est_window_start, est_window_done + 1, 1, word);
      groups[g].candidates_valid = 0;
      reach_from_word(g, word);
    endfunction

    //------------------------------------------------------------------
    // Counter, credit, depth and status reads, checked against the edges that they span

    function void run_deferred(deferred_op op);
      longint lo;
      longint hi;
      if (op.start_edge < epoch_start) return;
      if (op.write) begin
        for (int v = 0; v < 8; v++) begin
          if (op.data[v]) begin
            err_set_edge[v] = NEVER;
            status_loose[v] = 0;
          end
        end
        return;
      end
      case (op.addr)
        REG_STATUS: begin
          for (int v = 0; v < 8; v++) begin
            bit sure_set;
            bit sure_clear;
            sure_set = err_set_edge[v] <= op.start_edge - 2 && !status_loose[v];
            sure_clear = err_set_edge[v] > op.done_edge && !status_loose[v];
            if (op.data[v] && sure_clear) fail($sformatf("STATUS.CREDIT_ERR[%0d] reads 1 without an excess return", v));
            if (!op.data[v] && sure_set) fail($sformatf("STATUS.CREDIT_ERR[%0d] reads 0 after an excess return", v));
          end
          if (op.data[31:8] != 0) fail($sformatf("STATUS reads %h, unused bits set", op.data));
          return;
        end
        REG_CNT_ACCEPTED: begin
          lo = accepted_by(op.start_edge - 2);
          hi = accepted_by(op.done_edge);
        end
        REG_CNT_DISPATCHED: begin
          lo = history_picks(op.start_edge - 3);
          hi = history_picks(op.done_edge);
        end
        REG_CNT_NO_ROUTE: begin
          lo = drops_pruned;
          hi = drops_pruned;
          foreach (drop_hi_edges[k]) if (drop_hi_edges[k] <= op.start_edge - 2) lo++;
          foreach (drop_lo_edges[k]) if (drop_lo_edges[k] <= op.done_edge) hi++;
          foreach (pending[k]) if (records[pending[k]].may_drop) hi++;
        end
        REG_CNT_ACK_FOLDED: begin
          hi = 0;
          lo = 0;
          foreach (ack_edges[k]) begin
            if (ack_edges[k] <= op.done_edge) hi++;
            if (ack_edges[k] <= op.start_edge - fold_latency()) lo++;
          end
          if (acks_maybe > 0) lo = 0;
          if (ack_edges.size() > 0 && ack_edges[0] > 0 && acks_total != ack_edges.size()) lo = 0;
        end
        REG_CNT_ACK_FULL, REG_CNT_ACK_AGE: begin
          lo = 0;
          hi = (acks_maybe > 0) ? acks_total : 0;
        end
        default: begin
          if (op.addr >= REG_CREDIT && op.addr < REG_CREDIT + 32) begin
            int v;
            v = (op.addr - REG_CREDIT) / 4;
            lo = 1000;
            hi = -1;
            for (longint e = op.start_edge - 1; e <= op.done_edge; e++) begin
              int value;
              value = (hist_edge[e & (HIST-1)] == e) ? credit_at[e & (HIST-1)][v] : -1;
              if (value < 0) begin
                lo = 0;
                hi = 255;
              end else begin
                if (value < lo) lo = value;
                if (value > hi) hi = value;
              end
            end
          end else if (op.addr >= REG_DEPTH && op.addr < REG_DEPTH + 32) begin
            int v;
            v = (op.addr - REG_DEPTH) / 4;
            lo = 1000;
            hi = -1;
            for (longint e = op.start_edge - 2; e <= op.done_edge; e++) begin
              if (hist_edge[e & (HIST-1)] != e) begin
                lo = 0;
                hi = 256;
              end else begin
                if (depth_lo_at[e & (HIST-1)][v] < lo) lo = depth_lo_at[e & (HIST-1)][v];
                if (depth_hi_at[e & (HIST-1)][v] > hi) hi = depth_hi_at[e & (HIST-1)][v];
              end
            end
          end else begin
            return;
          end
        end
      endcase
      if (longint'(op.data) < lo || longint'(op.data) > hi) begin
        fail($sformatf("%s reads %0d, expected %0d%s", reg_name(op.addr), op.data, lo,
                       (hi != lo) ? $sformatf(" to %0d", hi) : ""));
      end
      if (last_read.exists(op.addr) && op.addr >= REG_CNT_ACCEPTED && op.addr <= REG_CNT_ACK_AGE) begin
        if (longint'(op.data) < last_read[op.addr])
          fail($sformatf("%s went back from %0d to %0d", reg_name(op.addr), last_read[op.addr], op.data));
      end
      last_read[op.addr] = longint'(op.data);
    endfunction

    function longint history_picks(longint at_edge);
      if (at_edge < epoch_start) return 0;
      if (hist_edge[at_edge & (HIST-1)] != at_edge) return picks_total;
      return picks_at[at_edge & (HIST-1)];
    endfunction

    //------------------------------------------------------------------
    // Queries for the bench

    function int waiting();
      return pending.size();
    endfunction

    function int waiting_on(int vc);
      int count;
      count = 0;
      foreach (pending[k]) if (records[pending[k]].vc_mask[vc]) count++;
      return count;
    endfunction

    // Every descriptor left or was dropped, and those still open were dropped if they could be
    function void drain_check();
      foreach (pending[k]) begin
        descriptor_record record;
        record = records[pending[k]];
        if (record.may_drop || record.cand_drop) begin
          record.state = REC_DROPPED;
          drop_lo_edges.push_back(enq_lo(record));
          drop_hi_edges.push_back(enq_hi(record));
        end else begin
          fail($sformatf("descriptor %0d (group %0d, accepted at edge %0d) never left", record.seq, record.group,
                         record.accept_edge));
        end
      end
      pending.delete();
    endfunction

  endclass

endpackage
