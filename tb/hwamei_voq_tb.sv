// Top-level testbench of hwamei_voq

`timescale 1ns/1ps

module hwamei_voq_tb;

  import voq_model_pkg::*;

  //--------------------------------------------------------------------
  // Clocks, resets and the design

  realtime core_period;
  realtime fab_period;
  logic    core_clk;
  logic    fab_clk;
  logic    core_rst_n;
  logic    fab_rst_n;

  logic         desc_valid;
  logic         desc_ready;
  logic [127:0] desc_data;
  logic         disp_valid;
  logic [159:0] disp_data;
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
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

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

  voq_model model;
  string    test_name;
  int       seed;
  longint   cyc;
  longint   fcyc;

  // Reset requests, applied by the clock-domain processes
  bit       core_rst_target;
  bit       fab_rst_target;
  int       core_rst_length;
  int       fab_rst_length;
  longint   core_fall_cycle;
  longint   core_rise_cycle;
  realtime  core_fall_time;
  realtime  core_rise_time;
  longint   fab_fall_cycle;
  longint   fab_rise_cycle;

  initial begin
    core_period = 1.176;
    fab_period = 2.5;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.176;
    core_clk = 0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // Start the fabric clock at an odd offset, so that no edge meets a core edge
  initial begin
    fab_clk = 0;
    #0.377;
    forever #(fab_period / 2.0) fab_clk = ~fab_clk;
  end

  always @(posedge core_clk) cyc <= cyc + 1;
  always @(posedge fab_clk) fcyc <= fcyc + 1;

  //--------------------------------------------------------------------
  // Core-side stimulus: descriptors, link credits and acknowledgments

  bit [127:0] desc_queue[$];
  bit         gen_on;
  int         gen_groups[$];
  int         gen_groups_odd[$];
  bit         gen_alternate;
  bit         gen_parity;
  int         gen_valid_pct;
  int         gen_payload;
  int         gen_tc_max;
  int         gen_vc_cap;
  int         group_vc[256];
  bit [127:0] desc_current;
  bit         desc_have;
  longint     seq_next;
  longint     accepted_count;
  longint     launched_count;
  longint     launched_on[8];

  longint     link_due[8][$];
  int         link_owed[8];
  bit [7:0]   link_hold;
  int         link_trickle[8];
  int         link_delay_min;
  int         link_delay_max;
  bit [7:0]   link_extra;

  bit [47:0]  ack_queue[$];
  bit         ack_queue_valid[$];
  bit         ack_on;
  int         ack_groups[$];
  int         ack_pct;
  bit         ack_spacing;
  longint     ack_bank_last[2];
  longint     ack_sent;
  bit         ack_mask_zero;
  bit         ack_echo;
  int         echo_delay_min;
  int         echo_delay_max;
  longint     echo_due[$];
  int         echo_group[$];

  int         access_fab_cycles;
  int         access_core_cycles;
  longint     probe_seq;
  longint     probe_accept;
  int         probe_latency;
  bit         probe_waiting;

  bit         window_on;
  longint     window_cycles;
  longint     window_accepts;
  longint     window_dispatches;

  function automatic int parity(int group);
    return $countones(group[7:0]) & 1;
  endfunction

  function automatic bit [127:0] make_desc(int group, int tc);
    bit [127:0] data;
    for (int i = 0; i < 4; i++) begin
      bit [31:0] word;
      word = $urandom;
      if (gen_payload == 1) word = word | $urandom | $urandom;
      if (gen_payload == 2) word = word & $urandom & $urandom;
      data[32*i +: 32] = word;
    end
    data[7:0] = group[7:0];
    data[10:8] = tc[2:0];
    data[43:12] = seq_next[31:0];
    seq_next++;
    return data;
  endfunction

  function automatic bit [127:0] next_generated();
    int group;
    int tries;
    if (gen_alternate) begin
      if (gen_parity) group = gen_groups_odd[$urandom_range(gen_groups_odd.size() - 1)];
      else group = gen_groups[$urandom_range(gen_groups.size() - 1)];
      gen_parity = !gen_parity;
    end else begin
      group = gen_groups[$urandom_range(gen_groups.size() - 1)];
      tries = 0;
      while (gen_vc_cap > 0 && group_vc[group] >= 0 && model.waiting_on(group_vc[group]) >= gen_vc_cap && tries < 8) begin
        group = gen_groups[$urandom_range(gen_groups.size() - 1)];
        tries++;
      end
    end
    return make_desc(group, $urandom_range(gen_tc_max));
  endfunction

  function automatic bit [47:0] make_ack(int group);
    bit [47:0] data;
    data = {$urandom, $urandom};
    data[7:0] = group[7:0];
    if (data[15:8] == 0) data[8] = 1;
    return data;
  endfunction

  function automatic bit [47:0] fixed_ack(int group, bit [7:0] mask, bit [3:0] sample);
    bit [47:0] data;
    data[7:0] = group[7:0];
    data[15:8] = mask;
    for (int i = 0; i < 8; i++) data[16 + 4*i +: 4] = sample;
    return data;
  endfunction

  // Reset the link layer, which shares core_rst_n
  function automatic void link_reset();
    for (int v = 0; v < 8; v++) begin
      link_due[v].delete();
      link_owed[v] = 0;
    end
    link_extra = 0;
  endfunction

  always @(negedge core_clk) core_step();

  task automatic core_step();
    bit        ready;
    bit        launched;
    bit [159:0] word;
    bit [7:0]  returns;
    bit        ack_now;
    bit [47:0] ack_word;

    // Drive the reset pin
    if (core_rst_target && core_rst_length > 0 && core_rst_n === 1'b0 && cyc - core_fall_cycle >= core_rst_length) begin
      core_rst_target = 0;
      core_rst_length = 0;
    end
    if (core_rst_n !== !core_rst_target) begin
      core_rst_n = !core_rst_target;
      $display("[%s] core_rst_n %s in core cycle %0d", test_name, core_rst_target ? "falls" : "rises", cyc);
      if (core_rst_target) begin
        core_fall_cycle = cyc;
        core_fall_time = $realtime;
        model.core_reset_assert(cyc);
        link_reset();
      end else begin
        core_rise_cycle = cyc;
        core_rise_time = $realtime;
        model.core_reset_release(cyc);
      end
    end

    // Sample the outputs
    ready = desc_ready;
    launched = disp_valid;
    word = disp_data;
    if (cyc < 3) begin
      ready = 0;
      launched = 0;
    end

    if (probe_waiting && launched && longint'(word[43:12]) == probe_seq) begin
      probe_latency = int'(cyc - probe_accept);
      model.front_latency = probe_latency - 3;
      probe_waiting = 0;
    end
    if (cyc >= 3) model.cycle(cyc, ready, launched, word);
    if (model.errors >= 30) finish_test();

    if (launched) begin
      int vc;
      vc = int'(word[155:153]);
      launched_count++;
      launched_on[vc]++;
      if (core_rst_n) begin
        link_owed[vc]++;
        link_due[vc].push_back(cyc + $urandom_range(link_delay_max, link_delay_min));
      end

      // Acknowledge the packet after its trip through the network
      if (ack_echo && core_rst_n) begin
        echo_due.push_back(cyc + $urandom_range(echo_delay_max, echo_delay_min));
        echo_group.push_back(int'(word[7:0]));
      end
    end
    if (window_on) begin
      window_cycles++;
      if (launched) window_dispatches++;
    end

    // Offer a descriptor
    if (!desc_have) begin
      if (desc_queue.size() > 0) begin
        desc_current = desc_queue.pop_front();
        desc_have = 1;
      end else if (gen_on) begin
        desc_current = next_generated();
        desc_have = 1;
      end
    end
    desc_valid = desc_have && ($urandom_range(99) < gen_valid_pct);
    desc_data = desc_have ? desc_current : {$urandom, $urandom, $urandom, $urandom};
    if (desc_valid && ready) begin
      if (longint'(desc_current[43:12]) == probe_seq) probe_accept = cyc + 1;
      model.accept(cyc + 1, desc_current);
      accepted_count++;
      if (window_on) window_accepts++;
      desc_have = 0;
    end

    // Return credits
    returns = 0;
    if (core_rst_n) begin
      for (int v = 0; v < 8; v++) begin
        if (link_hold[v]) begin
          if (link_trickle[v] > 0 && link_owed[v] > 0 && (cyc % link_trickle[v]) == 0) begin
            returns[v] = 1;
            void'(link_due[v].pop_front());
            link_owed[v]--;
          end
        end else if (link_due[v].size() > 0 && link_due[v][0] <= cyc + 1) begin
          returns[v] = 1;
          void'(link_due[v].pop_front());
          link_owed[v]--;
        end
      end
    end
    returns = returns | link_extra;
    link_extra = 0;
    crd_return = returns;
    model.credit_return(cyc + 1, returns);

    // Send acknowledgments
    ack_now = 0;
    ack_word = make_ack(0);
    if (ack_queue.size() > 0) begin
      ack_now = ack_queue_valid.pop_front();
      ack_word = ack_queue.pop_front();
    end else if (ack_echo && echo_due.size() > 0) begin
      if (echo_due[0] <= cyc + 1) begin
        void'(echo_due.pop_front());
        ack_now = 1;
        ack_word = make_ack(echo_group.pop_front());
      end
    end else if (ack_on && $urandom_range(99) < ack_pct) begin
      int group;
      group = ack_groups[$urandom_range(ack_groups.size() - 1)];
      if (ack_spacing && cyc + 1 - ack_bank_last[parity(group)] < 2) begin
        foreach (ack_groups[k]) if (parity(ack_groups[k]) != parity(group)) group = ack_groups[k];
      end
      if (!ack_spacing || cyc + 1 - ack_bank_last[parity(group)] >= 2) begin
        ack_now = 1;
        ack_word = make_ack(group);
        if (ack_mask_zero) ack_word[15:8] = 0;
        ack_bank_last[parity(group)] = cyc + 1;
      end
    end
    ack_valid = ack_now;
    ack_data = ack_word;
    if (ack_now) begin
      model.ack(cyc + 1, ack_word);
      ack_sent++;
    end
  endtask

  //--------------------------------------------------------------------
  // AHB-Lite master, with another slave on the same bus

  class ahb_req;
    int        addr;
    bit        write;
    bit [31:0] wdata;
    int        size;
    bit [1:0]  trans;
    bit        sel;
    int        other_waits;
    bit        done;
    bit        resp;
    bit [31:0] rdata;
    bit        abandoned;
    bit        static_error;
    longint    taken_fab;
    realtime   taken_time;
    longint    start_edge;
    longint    done_edge;
    bit        started;
    int        waits;
    function new();
      addr = 0;
      write = 0;
      wdata = 0;
      size = 2;
      trans = 2'b10;
      sel = 1;
      other_waits = 0;
      done = 0;
      resp = 0;
      rdata = 0;
      abandoned = 0;
      static_error = 0;
      taken_fab = 0;
      taken_time = 0;
      start_edge = 0;
      done_edge = 0;
      started = 0;
      waits = 0;
    endfunction
  endclass

  ahb_req    ahb_queue[$];
  ahb_req    addr_req;
  ahb_req    data_req;
  ahb_req    other_req;
  int        other_left;
  bit        hready_now;
  logic      hready_bus;
  bit        one_slave;
  bit        seen_readyout;
  bit        seen_resp;
  bit [31:0] seen_rdata;
  bit        error_first;
  int        wait_count;
  bit        hrdata_known;
  bit [31:0] hrdata_hold;
  longint    ahb_errors_seen;

  // On a one-slave bus the slave's own hreadyout is hready
  assign hready = one_slave ? hreadyout : hready_bus;

  always @(negedge fab_clk) fab_step();

  function automatic bit fab_in_reset_edge(longint at_edge);
    if (fab_fall_cycle < 0) return 0;
    if (at_edge < fab_fall_cycle + 3) return 0;
    if (fab_rise_cycle < fab_fall_cycle) return 1;
    return at_edge <= fab_rise_cycle + 2;
  endfunction

  // The reset's tail: the pin has risen and the synchronizer still holds the slave in reset
  function automatic bit fab_tail_edge(longint at_edge);
    if (!fab_in_reset_edge(at_edge)) return 0;
    return fab_rise_cycle >= fab_fall_cycle && at_edge > fab_rise_cycle;
  endfunction

  function automatic bit fab_near_reset_edge(longint at_edge);
    if (fab_fall_cycle < 0) return 0;
    if (at_edge >= fab_fall_cycle + 1 && at_edge <= fab_fall_cycle + 3) return 1;
    if (fab_rise_cycle >= fab_fall_cycle && at_edge >= fab_rise_cycle + 2 && at_edge <= fab_rise_cycle + 4) return 1;
    return 0;
  endfunction

  // The fabric side sees the core reset a few cycles after the pin
  function automatic realtime core_seen_fall();
    return core_fall_time + 2 * core_period + 4 * fab_period;
  endfunction

  function automatic realtime core_seen_rise();
    return core_rise_time + 3 * core_period + 5 * fab_period;
  endfunction

  function automatic bit core_error_only(realtime when);
    if (core_fall_time < 0) return 0;
    if (when < core_seen_fall()) return 0;
    if (core_rise_time < core_fall_time) return 1;
    return when <= core_rise_time;
  endfunction

  function automatic bit core_overlaps(realtime first, realtime last);
    realtime hi;
    if (core_fall_time < 0) return 0;
    hi = (core_rise_time < core_fall_time) ? 1.0e12 : core_seen_rise();
    return last >= core_fall_time && first <= hi;
  endfunction

  task automatic finish_transfer(ahb_req req, bit resp, bit [31:0] rdata);
    int expected;
    apply_t apply;
    bit skip;
    realtime now_time;
    req.resp = resp;
    req.rdata = rdata;
    req.done_edge = cyc;
    now_time = $realtime;
    skip = 0;
    apply = APPLY_NORMAL;
    expected = 0;
    if (req.static_error) begin
      expected = 1;
      skip = 1;
    end else if (fab_tail_edge(req.taken_fab)) begin
      expected = 1;
      skip = 1;
    end else if (fab_in_reset_edge(req.taken_fab)) begin
      // No port accepts a transfer while the logic behind it is in reset
      expected = 1;
      skip = 1;
    end else if (core_error_only(req.taken_time)) begin
      expected = 1;
      skip = 1;
    end else if (core_overlaps(req.taken_time, now_time)) begin
      expected = 2;
      if (req.taken_time < core_seen_fall()) apply = APPLY_RESET_WINS;
      else if (resp) skip = 1;
    end else if (fab_near_reset_edge(req.taken_fab)) begin
      expected = 2;
      if (resp) begin
        if (req.taken_fab <= fab_fall_cycle + 3) apply = APPLY_MAYBE;
        else skip = 1;
      end
    end
    if (expected == 0 && resp)
      model.fail($sformatf("AHB %s of %s ended with ERROR", req.write ? "write" : "read", reg_name(req.addr)));
    if (expected == 1 && !resp)
      model.fail($sformatf("AHB %s of 0x%03h (size %0d) ended with OKAY, expected ERROR", req.write ? "write" : "read",
                           req.addr, req.size));
    if (resp) ahb_errors_seen++;
    if (!resp && !req.write) begin
      hrdata_known = 1;
      hrdata_hold = rdata;
    end
    if (!skip) model.ahb_done(req.addr, req.write, req.wdata, resp, rdata, req.start_edge, req.done_edge, apply);
    else if (req.started) model.ahb_done(req.addr, req.write, req.wdata, 1, rdata, req.start_edge, req.done_edge, APPLY_NONE);
    req.done = 1;
  endtask

  task automatic take_transfer(ahb_req req);
    req.taken_fab = fcyc;
    req.taken_time = $realtime - fab_period / 2.0;
    req.start_edge = cyc;
    req.static_error = req.size != 2 || req.addr[1:0] != 0 || !reg_mapped(req.addr) ||
                       (req.write && reg_read_only(req.addr));
    if (!req.static_error && !fab_in_reset_edge(req.taken_fab) && !core_error_only(req.taken_time)) begin
      req.started = 1;
      model.ahb_start(req.addr, req.write, req.wdata, req.start_edge);
    end
    error_first = 0;
    wait_count = 0;
  endtask

  task automatic fab_step();
    bit ending;
    bit our_write;
    bit our_read;
    bit readyout;
    bit resp;
    bit [31:0] rdata;

    // Drive the reset pin
    if (fab_rst_target && fab_rst_length > 0 && fab_rst_n === 1'b0 && fcyc - fab_fall_cycle >= fab_rst_length) begin
      fab_rst_target = 0;
      fab_rst_length = 0;
    end
    if (fab_rst_n !== !fab_rst_target) begin
      fab_rst_n = !fab_rst_target;
      $display("[%s] fab_rst_n %s in fabric cycle %0d", test_name, fab_rst_target ? "falls" : "rises", fcyc);
      if (fab_rst_target) fab_fall_cycle = fcyc;
      else fab_rise_cycle = fcyc;
    end

    // Advance the bus on the last edge
    if (hready_now) begin
      if (data_req != null) finish_transfer(data_req, seen_resp, seen_rdata);
      data_req = null;
      if (other_req != null) other_req.done = 1;
      other_req = null;
      if (addr_req != null) begin
        if (addr_req.sel && addr_req.trans[1]) begin
          data_req = addr_req;
          take_transfer(data_req);
        end else if (!addr_req.sel && addr_req.trans[1]) begin
          other_req = addr_req;
          other_left = addr_req.other_waits;
        end else begin
          addr_req.done = 1;
        end
        addr_req = null;
      end
      if (ahb_queue.size() > 0) addr_req = ahb_queue.pop_front();
    end

    // End the transfer that a fabric reset interrupted, unless its ERROR response has begun
    ending = 0;
    if (data_req != null) ending = fab_fall_cycle >= 0 && fcyc == fab_fall_cycle + 3 && data_req.taken_fab <= fab_fall_cycle + 2 &&
                                   !error_first;
    if (ending) begin
      data_req.abandoned = 1;
      data_req.done_edge = cyc;
      if (data_req.started) model.ahb_done(data_req.addr, data_req.write, data_req.wdata, 1, 0,
                                           data_req.start_edge, data_req.done_edge, APPLY_MAYBE);
      data_req.done = 1;
      data_req = null;
      error_first = 0;
    end

    // Drive the address phase and write data
    if (addr_req != null) begin
      hsel = addr_req.sel;
      haddr = addr_req.addr[11:0];
      htrans = addr_req.trans;
      hwrite = addr_req.write;
      hsize = addr_req.size[2:0];
    end else begin
      hsel = $urandom_range(1);
      haddr = $urandom;
      htrans = 2'b00;
      hwrite = $urandom_range(1);
      hsize = 3'd2;
    end
    our_write = 0;
    our_read = 0;
    if (data_req != null) begin
      our_write = data_req.write;
      our_read = !data_req.write;
    end
    hwdata = our_write ? data_req.wdata : $urandom;

    #0.01;
    readyout = hreadyout;
    resp = hresp;
    rdata = hrdata;

    // Check the slave response from the fourth edge, once a random power-up state has cleared
    if (fcyc >= 4) begin
      if (data_req != null) begin
        wait_count++;
        if (!readyout && !resp) data_req.waits++;
        if (error_first) begin
          if (!(readyout && resp)) model.fail("AHB ERROR response did not end with hresp and hreadyout high");
        end else if (resp && readyout) begin
          model.fail("AHB second ERROR cycle without the first");
        end else if (resp) begin
          error_first = 1;
        end
        if (wait_count > 400) begin
          model.fail($sformatf("AHB transfer to %s held for %0d cycles", reg_name(data_req.addr), wait_count));
          data_req.abandoned = 1;
          data_req.done = 1;
          data_req = null;
          readyout = 1;
          resp = 0;
        end
      end else if (!(readyout && !resp)) begin
        model.fail($sformatf("AHB slave shows hreadyout %0d hresp %0d with no transfer", readyout, resp));
      end
      if (data_req == null) our_read = 0;
      if (!(our_read && readyout && !resp) && hrdata_known && rdata !== hrdata_hold)
        model.fail($sformatf("hrdata moved to %h between reads (held %h)", rdata, hrdata_hold));
    end

    // Drive hready for every slave
    if (data_req != null) begin
      hready_now = readyout;
      if (readyout && resp) error_first = 0;
    end else if (other_req != null) begin
      hready_now = other_left == 0;
      if (other_left > 0) other_left--;
    end else begin
      hready_now = 1;
    end
    if (one_slave) hready_now = readyout;
    hready_bus = hready_now;
    seen_readyout = readyout;
    seen_resp = resp;
    seen_rdata = rdata;
  endtask

  task automatic ahb_post(ahb_req req);
    ahb_queue.push_back(req);
  endtask

  task automatic ahb_wait(ahb_req req);
    while (!req.done) @(negedge fab_clk);
  endtask

  task automatic ahb_write(int addr, bit [31:0] data);
    ahb_req req;
    req = new();
    req.addr = addr;
    req.write = 1;
    req.wdata = data;
    ahb_post(req);
    ahb_wait(req);
  endtask

  task automatic ahb_read(int addr, output bit [31:0] data);
    ahb_req req;
    req = new();
    req.addr = addr;
    ahb_post(req);
    ahb_wait(req);
    data = req.rdata;
  endtask

  task automatic ahb_touch(int addr);
    bit [31:0] data;
    ahb_read(addr, data);
  endtask

  //--------------------------------------------------------------------
  // Common steps

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_fab(int cycles);
    repeat (cycles) @(posedge fab_clk);
  endtask

  task automatic check_errors();
    if (model.errors >= 30) finish_test();
  endtask

  task automatic finish_test();
    $display("[%s] %0d descriptors accepted, %0d packets, %0d acknowledgments, %0d AHB errors seen",
             test_name, accepted_count, launched_count, ack_sent, ahb_errors_seen);
    $display("[%s] routes checked: %0d exactly, %0d among several allowed, %0d unchecked",
             test_name, model.routes_exact, model.routes_loose, model.routes_unchecked);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", model.errors);
    end
    $finish;
  endtask

  function automatic bit [31:0] make_route(bit valid, int hops, int vc, bit [24:0] path);
    return {valid, hops[2:0], vc[2:0], path};
  endfunction

  task automatic write_route_set(int group, bit [31:0] words[8]);
    for (int i = 0; i < 8; i++) ahb_write(REG_ROUTE_DATA + 4*i, words[i]);
    ahb_write(REG_ROUTE_CMD, 32'h100 | group);
  endtask

  task automatic write_estimates(int group, bit [63:0] word);
    ahb_write(REG_EST_DATA_LO, word[31:0]);
    ahb_write(REG_EST_DATA_HI, word[63:32]);
    ahb_write(REG_EST_CMD, 32'h100 | group);
  endtask

  task automatic read_route_set(int group);
    ahb_write(REG_ROUTE_CMD, group);
    for (int i = 0; i < 8; i++) ahb_touch(REG_ROUTE_DATA + 4*i);
  endtask

  task automatic read_estimates(int group);
    ahb_write(REG_EST_CMD, group);
    ahb_touch(REG_EST_DATA_LO);
    ahb_touch(REG_EST_DATA_HI);
  endtask

  // Put every route of a group on one VC, so its VOQ is known
  task automatic single_vc_group(int group, int vc);
    bit [31:0] words[8];
    for (int i = 0; i < 8; i++) words[i] = make_route(1, 1 + (i % 4) + (i / 4) * 2, vc, $urandom);
    group_vc[group] = vc;
    write_route_set(group, words);
  endtask

  task automatic random_group(int group, int invalid_pct);
    bit [31:0] words[8];
    bit any_valid;
    any_valid = 0;
    for (int i = 0; i < 8; i++) begin
      bit valid;
      valid = $urandom_range(99) >= invalid_pct;
      any_valid |= valid;
      words[i] = make_route(valid, (i < 4) ? $urandom_range(3, 1) : $urandom_range(6, 3), $urandom_range(7), $urandom);
    end
    if (!any_valid) words[$urandom_range(7)][31] = 1;
    group_vc[group] = -1;
    write_route_set(group, words);
  endtask

  function automatic bit [63:0] random_estimates();
    return {$urandom, $urandom};
  endfunction

  task automatic release_resets(int core_cycles, int fab_cycles);
    core_rst_length = core_cycles;
    fab_rst_length = fab_cycles;
    while (core_rst_n !== 1'b1 || fab_rst_n !== 1'b1) wait_core(1);
    wait_core(6);
  endtask

  // Leave reset and read NUM_TC
  task automatic bring_up(int core_cycles, int fab_cycles);
    bit [31:0] id;
    ahb_req req;
    release_resets(core_cycles, fab_cycles);
    wait_core(16);
    req = new();
    req.addr = REG_ID;
    ahb_post(req);
    ahb_wait(req);
    id = req.rdata;
    access_fab_cycles = int'(fcyc - req.taken_fab);
    access_core_cycles = int'(req.done_edge - req.start_edge);
    if (id[31:8] == ID_TAG && id[7:0] >= 4 && id[7:0] <= 8) begin
      model.set_num_tc(int'(id[7:0]));
      ahb_touch(REG_ID);
    end else begin
      model.fail($sformatf("ID reads %h", id));
    end
    for (int v = 0; v < 8; v++) ahb_touch(REG_CREDIT + 4*v);
    $display("[%s] out of reset at core cycle %0d, NUM_TC %0d, a register read takes %0d fabric cycles (%0d core cycles)",
             test_name, cyc, model.num_tc, access_fab_cycles, access_core_cycles);
  endtask

  // Enable the block and time one descriptor through it
  task automatic enable_and_probe(int group, bit [31:0] ctrl);
    bit [127:0] data;
    ahb_write(REG_CTRL, ctrl);
    wait_core(4);
    model.calibrating = 1;
    data = make_desc(group, 0);
    probe_seq = longint'(data[43:12]);
    probe_waiting = 1;
    desc_queue.push_back(data);
    while (desc_have || desc_queue.size() > 0) wait_core(1);
    repeat (40) begin
      if (!probe_waiting) break;
      wait_core(1);
    end
    if (probe_waiting) begin
      model.fail("probe descriptor did not leave within 40 cycles");
      probe_waiting = 0;
    end
    wait_core(4);
    model.calibrating = 0;
    $display("[%s] idle latency %0d cycles", test_name, probe_latency);
  endtask

  task automatic stop_traffic();
    int spent;
    gen_on = 0;
    spent = 0;
    while ((desc_have || desc_queue.size() > 0) && spent < 3000) begin
      wait_core(1);
      spent++;
    end
    if (spent >= 3000) model.fail("descriptors not taken within 3000 cycles");
  endtask

  // Wait for every descriptor to leave
  task automatic drain(int limit);
    int spent;
    stop_traffic();
    spent = 0;
    while (model.waiting() > 0 && spent < limit) begin
      wait_core(1);
      spent++;
    end
    wait_core(12);
    if (model.waiting() > 0) model.drain_check();
  endtask

  task automatic wait_credits_home();
    int spent;
    spent = 0;
    while (spent < 400) begin
      int owed;
      owed = 0;
      for (int v = 0; v < 8; v++) if (!link_hold[v]) owed += link_owed[v];
      if (owed == 0) break;
      wait_core(1);
      spent++;
    end
    wait_core(4);
  endtask

  task automatic read_counters();
    for (int a = REG_CNT_ACCEPTED; a <= REG_CNT_ACK_AGE; a += 4) ahb_touch(a);
    ahb_touch(REG_STATUS);
  endtask

  task automatic read_credits_and_depths();
    for (int v = 0; v < 8; v++) begin
      ahb_touch(REG_CREDIT + 4*v);
      ahb_touch(REG_DEPTH + 4*v);
    end
  endtask

  // Check exact counters, credits and depths once the block is quiet
  task automatic check_quiet();
    ack_on = 0;
    drain(3000);
    wait_credits_home();
    wait_core(model.fold_latency() + 20);
    read_counters();
    read_credits_and_depths();
  endtask

  task automatic read_ack_counters(output longint folded, output longint full, output longint aged);
    bit [31:0] value;
    ahb_read(REG_CNT_ACK_FOLDED, value);
    folded = value;
    ahb_read(REG_CNT_ACK_FULL, value);
    full = value;
    ahb_read(REG_CNT_ACK_AGE, value);
    aged = value;
  endtask

  task automatic set_config(int weight, int bias);
    wait_core(24);
    ahb_write(REG_WEIGHT, weight);
    ahb_write(REG_BIAS, bias);
  endtask

  //--------------------------------------------------------------------
  // Runs

  // Stop traffic and wait for the acknowledgment of every packet sent
  task automatic finish_echo();
    drain(3000);
    while (echo_due.size() > 0) wait_core(1);
    ack_echo = 0;
    wait_core(model.fold_latency() + 20);
  endtask

  function automatic bit [31:0] random_route(int slot);
    return make_route($urandom_range(99) >= 15, (slot < 4) ? $urandom_range(3, 1) : $urandom_range(6, 3),
                      $urandom_range(7), $urandom);
  endfunction

  function automatic bit any_route_valid(bit [31:0] words[8]);
    foreach (words[i]) if (words[i][31]) return 1;
    return 0;
  endfunction

  // Sustained traffic over both estimate banks, every packet acknowledged
  task automatic test_workload();
    int groups_even[$];
    int groups_odd[$];
    int all_groups[$];
    bit [31:0] words[8];
    bit [63:0] estimates;
    longint folded;
    longint full;
    longint aged;
    real accept_pct;
    real dispatch_pct;
    real fold_pct;

    bring_up(40, 20);
    while (groups_even.size() < 32 || groups_odd.size() < 32) begin
      int group;
      group = $urandom_range(255);
      if (group_vc[group] != -2) continue;
      group_vc[group] = -1;
      if (parity(group) == 0 && groups_even.size() < 32) groups_even.push_back(group);
      else if (parity(group) == 1 && groups_odd.size() < 32) groups_odd.push_back(group);
      else group_vc[group] = -2;
    end
    all_groups = {groups_even, groups_odd};
    all_groups.shuffle();

    // Write the first group's route set and estimates in full
    $display("[workload] writing route sets and estimates of %0d groups", all_groups.size());
    for (int i = 0; i < 8; i++) words[i] = random_route(i);
    words[0][31] = 1;
    write_route_set(all_groups[0], words);
    estimates = random_estimates();
    write_estimates(all_groups[0], estimates);

    // Store the windows for every other group, each with two route words and one estimate half drawn again
    for (int k = 1; k < all_groups.size(); k++) begin
      int half;
      for (int n = 0; n < 2; n++) begin
        int slot;
        slot = $urandom_range(7);
        words[slot] = random_route(slot);
        if (!any_route_valid(words)) words[slot][31] = 1;
        ahb_write(REG_ROUTE_DATA + 4*slot, words[slot]);
      end
      ahb_write(REG_ROUTE_CMD, 32'h100 | all_groups[k]);
      half = $urandom_range(1);
      estimates[32*half +: 32] = $urandom;
      ahb_write(half ? REG_EST_DATA_HI : REG_EST_DATA_LO, estimates[32*half +: 32]);
      ahb_write(REG_EST_CMD, 32'h100 | all_groups[k]);
    end
    ahb_write(REG_WEIGHT, 32'h312);
    ahb_write(REG_BIAS, 40);
    ahb_write(REG_FOLD, 32'h1002);
    enable_and_probe(all_groups[0], 32'h3);

    // Draw every descriptor's group at random and acknowledge every packet
    gen_groups = all_groups;
    gen_on = 1;
    model.acks_may_drop = 1;
    ack_echo = 1;
    wait_core(400);

    $display("[workload] measuring over 10000 cycles");
    window_cycles = 0;
    window_accepts = 0;
    window_dispatches = 0;
    window_on = 1;
    for (int block = 0; block < 10; block++) begin
      wait_core(600);
      ahb_touch(REG_CNT_ACCEPTED);
      ahb_touch(REG_CNT_DISPATCHED);
      ahb_touch(REG_CREDIT + 4 * (block % 8));
      ahb_touch(REG_DEPTH + 4 * (block % 8));
      ahb_touch(REG_CNT_ACK_FOLDED);
      while (window_cycles < (block + 1) * 1000) wait_core(1);
      $display("[workload] %0d cycles, %0d accepted, %0d dispatched, %0d acknowledgments", window_cycles,
               window_accepts, window_dispatches, model.acks_total);
      check_errors();
    end
    window_on = 0;
    accept_pct = 100.0 * real'(window_accepts) / real'(window_cycles);
    dispatch_pct = 100.0 * real'(window_dispatches) / real'(window_cycles);

    // Count the folds once the last acknowledgment has left the FIFOs
    finish_echo();
    check_quiet();
    read_ack_counters(folded, full, aged);
    $display("[workload] %0d acknowledgments taken: %0d folded, %0d dropped at a full FIFO, %0d dropped for age",
             model.acks_total, folded, full, aged);
    if (folded + full + aged != model.acks_total)
      model.fail($sformatf("folded %0d + full %0d + age %0d is not the %0d acknowledgments taken", folded, full, aged,
                           model.acks_total));
    fold_pct = (model.acks_total > 0) ? 100.0 * real'(folded) / real'(model.acks_total) : 0.0;
    if (model.acks_total < window_cycles) model.fail($sformatf("only %0d acknowledgments taken", model.acks_total));

    $display("FIGURE accept_pct %0.3f", accept_pct);
    $display("FIGURE dispatch_pct %0.3f", dispatch_pct);
    $display("FIGURE ack_fold_pct %0.3f", fold_pct);
    if (accept_pct < 99.9) model.fail($sformatf("accepted in %0.3f%% of cycles", accept_pct));
    if (dispatch_pct < 99.9) model.fail($sformatf("dispatched in %0.3f%% of cycles", dispatch_pct));

    for (int k = 0; k < 6; k++) read_estimates(all_groups[k]);
    read_route_set(all_groups[1]);
  endtask

  // One descriptor through an idle block
  task automatic test_idle();
    bit [31:0] value;
    bring_up(40, 20);
    for (int v = 0; v < 8; v++) single_vc_group(16 + v, v);
    write_estimates(16, 0);
    enable_and_probe(16, 32'h1);
    $display("FIGURE idle_latency_cycles %0d", probe_latency);
    if (probe_latency != 10) model.fail($sformatf("idle latency %0d cycles, the interface gives 10", probe_latency));
    if (probe_latency > 14) model.fail("idle latency above the bound of 14");

    // Send one descriptor on each VC
    for (int v = 0; v < 8; v++) begin
      write_estimates(16 + v, random_estimates());
      desc_queue.push_back(make_desc(16 + v, v));
      wait_core(30);
    end

    // Disable ingress with a descriptor waiting
    ahb_write(REG_CTRL, 0);
    desc_queue.push_back(make_desc(17, 3));
    wait_core(60);
    ahb_write(REG_CTRL, 1);
    wait_core(30);
    ahb_read(REG_CTRL, value);
    check_quiet();
  endtask

  // Route selection cases
  bit        select_written[256];
  bit [31:0] select_words[256][8];

  task automatic select_case(int group, bit [31:0] words[8], bit [63:0] estimates, int count);
    bit same;
    same = select_written[group];
    for (int i = 0; i < 8; i++) if (select_words[group][i] != words[i]) same = 0;
    if (!same) write_route_set(group, words);
    select_written[group] = 1;
    for (int i = 0; i < 8; i++) select_words[group][i] = words[i];
    write_estimates(group, estimates);
    repeat (count) desc_queue.push_back(make_desc(group, $urandom_range(gen_tc_max)));
    wait_core(14);
  endtask

  task automatic test_select();
    int weights[$];
    int biases[$];
    bit [31:0] words[8];
    longint folded;
    bit [31:0] value;

    bring_up(40, 20);
    single_vc_group(6, 6);
    single_vc_group(7, 7);
    single_vc_group(8, 0);
    write_estimates(6, 0);
    write_estimates(7, 0);
    write_estimates(8, 0);
    enable_and_probe(8, 32'h1);

    // Fill VCs 6 and 7 to fixed depths
    $display("[select] filling VC 6 and VC 7");
    link_hold = 8'hC0;
    for (int i = 0; i < 32 + 20; i++) desc_queue.push_back(make_desc(6, $urandom_range(gen_tc_max)));
    for (int i = 0; i < 32 + 120; i++) desc_queue.push_back(make_desc(7, $urandom_range(gen_tc_max)));
    while (desc_queue.size() > 0 || desc_have) wait_core(1);
    wait_core(40);
    read_credits_and_depths();

    // Try random route sets under several weights
    $display("[select] random route sets");
    weights = '{'h111, 'h00F, 'h0F0, 'hF00, 'hFFF, 'h273, 'h000, 'h1F2};
    biases = '{0, 16, 'hFFFF, 300, 7};
    for (int k = 0; k < 10; k++) begin
      for (int i = 0; i < 8; i++) words[i] = make_route($urandom_range(9) > 1, $urandom_range(7), $urandom_range(7), $urandom);
      write_route_set(32 + k, words);
      write_estimates(32 + k, random_estimates());
    end
    foreach (weights[w]) begin
      set_config(weights[w], biases[w % biases.size()]);
      for (int k = 0; k < 10; k++) begin
        desc_queue.push_back(make_desc(32 + k, $urandom_range(gen_tc_max)));
        wait_core(12);
      end
      for (int k = 0; k < 2; k++) begin
        for (int i = 0; i < 8; i++) words[i] = make_route($urandom_range(9) > 1, $urandom_range(7), $urandom_range(7), $urandom);
        write_route_set(32 + (2 * w + k) % 10, words);
      end
      write_estimates(32 + w, random_estimates());
      check_errors();
    end

    // Try small terms, where a cost one off changes the choice
    for (int k = 0; k < 10; k++) begin
      bit [63:0] estimates;
      for (int i = 0; i < 8; i++) words[i] = make_route($urandom_range(9) > 0, $urandom_range(3), $urandom_range(5), $urandom);
      for (int i = 0; i < 8; i++) estimates[8*i +: 8] = $urandom_range(7);
      write_route_set(40 + k, words);
      write_estimates(40 + k, estimates);
    end
    weights = '{'h101, 'h111, 'h011, 'h102, 'h201};
    foreach (weights[w]) begin
      for (int bias = 0; bias < 3; bias++) begin
        set_config(weights[w], bias);
        for (int k = 0; k < 10; k++) begin
          desc_queue.push_back(make_desc(40 + k, $urandom_range(gen_tc_max)));
          wait_core(12);
        end
      end
      check_errors();
    end

    // Break ties
    $display("[select] ties, invalid routes and bias boundaries");
    set_config('h111, 0);
    for (int i = 0; i < 8; i++) words[i] = make_route(1, 2, 1, $urandom);
    select_case(50, words, {8{8'd10}}, 2);
    select_case(50, words, {8'd9, 8'd9, 8'd5, 8'd5, 8'd7, 8'd6, 8'd6, 8'd7}, 2);
    for (int i = 0; i < 4; i++) words[i][31] = 0;
    select_case(50, words, {8{8'd10}}, 2);
    select_case(50, words, {8'd3, 8'd4, 8'd3, 8'd4, 8'd0, 8'd0, 8'd0, 8'd0}, 2);

    // Skip an invalid cheapest route
    for (int i = 0; i < 8; i++) words[i] = make_route(i != 1 && i != 6, 2, i, $urandom);
    select_case(51, words, {8'd1, 8'd0, 8'd1, 8'd9, 8'd9, 8'd9, 8'd0, 8'd9}, 2);

    // Step the bias across the boundary
    for (int i = 0; i < 8; i++) words[i] = make_route(1, (i < 4) ? 1 : 4, 2, $urandom);
    set_config('h001, 24);
    select_case(52, words, {8'd60, 8'd60, 8'd60, 8'd60, 8'd50, 8'd50, 8'd40, 8'd40}, 2);
    set_config('h001, 20);
    select_case(52, words, {8'd60, 8'd60, 8'd60, 8'd60, 8'd50, 8'd50, 8'd40, 8'd40}, 2);
    set_config('h001, 19);
    select_case(52, words, {8'd60, 8'd60, 8'd60, 8'd60, 8'd50, 8'd50, 8'd40, 8'd40}, 2);
    set_config('h00F, 'hFFFF);
    select_case(52, words, {8'd1, 8'd1, 8'd1, 8'd1, 8'd2, 8'd2, 8'd2, 8'd2}, 2);
    select_case(52, words, {8'd255, 8'd255, 8'd255, 8'd255, 8'd1, 8'd1, 8'd1, 8'd1}, 2);

    // Offer only non-minimal routes
    for (int i = 0; i < 8; i++) words[i] = make_route(i >= 4, 5, 3, $urandom);
    select_case(53, words, {8'd200, 8'd150, 8'd100, 8'd50, 8'd0, 8'd0, 8'd0, 8'd0}, 3);
    set_config('hFFF, 'hFFFF);
    select_case(53, words, {8'd200, 8'd150, 8'd100, 8'd50, 8'd9, 8'd8, 8'd7, 8'd200}, 3);

    // Reach the largest costs
    for (int i = 0; i < 8; i++) words[i] = make_route(1, 7, (i % 2) ? 7 : 6, $urandom);
    select_case(54, words, {8{8'd255}}, 2);
    set_config('h111, 16);

    // Drop descriptors of a group with no route
    $display("[select] 600 descriptors without a route");
    for (int i = 0; i < 8; i++) words[i] = make_route(0, 1, 0, $urandom);
    write_route_set(60, words);
    write_estimates(60, 0);
    for (int i = 0; i < 600; i++) desc_queue.push_back(make_desc(60, $urandom_range(7)));
    while (desc_queue.size() > 0 || desc_have) wait_core(1);
    wait_core(20);
    ahb_touch(REG_CNT_NO_ROUTE);
    $display("[select] 300 descriptors after the drops");
    for (int i = 0; i < 300; i++) desc_queue.push_back(make_desc(8, $urandom_range(7)));
    while (desc_queue.size() > 0 || desc_have) wait_core(1);
    wait_core(40);
    read_counters();

    // Map traffic classes
    $display("[select] TC_MAP");
    link_hold[5] = 1;
    single_vc_group(65, 5);
    write_estimates(65, 0);
    wait_core(20);
    ahb_write(REG_TC_MAP, 32'h00D_2E53);
    ahb_touch(REG_TC_MAP);
    for (int i = 0; i < 32 + 24; i++) desc_queue.push_back(make_desc(65, $urandom_range(7)));
    while (desc_queue.size() > 0 || desc_have) wait_core(1);
    wait_core(30);
    link_trickle[5] = 3;
    wait_core(120);
    link_trickle[5] = 0;
    wait_core(20);
    ahb_write(REG_TC_MAP, 32'h249249);
    for (int i = 0; i < 24; i++) desc_queue.push_back(make_desc(65, $urandom_range(7)));
    while (desc_queue.size() > 0 || desc_have) wait_core(1);
    wait_core(20);
    link_trickle[5] = 2;
    wait_core(120);

    // Release the held VCs
    link_trickle[5] = 0;
    link_hold = 0;
    check_quiet();
  endtask

  // Feedback: one group, consecutive folds, parity banks, software writes and drops
  task automatic test_feedback();
    longint folded;
    longint full;
    longint aged;
    longint folded_before;
    longint full_before;
    longint aged_before;
    longint acks_before;
    bit [31:0] words[8];
    int ack_list_even[$];
    int ack_list_odd[$];
    int bank_groups[$];
    bit [31:0] value;
    longint taken;
    longint spent;
    real fold_pct;

    bring_up(40, 20);
    ahb_write(REG_FOLD, 32'h1002);
    ahb_write(REG_WEIGHT, 32'h001);
    ahb_write(REG_BIAS, 0);
    single_vc_group(53, 1);
    write_estimates(53, random_estimates());
    enable_and_probe(53, 32'h3);

    // Fold every cycle for one group
    $display("[feedback] one group, an acknowledgment every cycle");
    gen_groups = '{53};
    gen_on = 1;
    ack_groups = '{53};
    ack_pct = 100;
    ack_on = 1;
    wait_core(1500);
    ack_on = 0;
    stop_traffic();
    check_quiet();
    read_estimates(53);
    check_errors();

    // Fold twice in a row during lookups
    $display("[feedback] back-to-back folds with lookups");
    ahb_write(REG_FOLD, 32'h1000);
    for (int i = 0; i < 8; i++) words[i] = make_route(i < 4, 0, 3, $urandom);
    group_vc[70] = 3;
    write_route_set(70, words);
    write_estimates(70, {8'd200, 8'd200, 8'd200, 8'd200, 8'd120, 8'd80, 8'd40, 8'd0});
    gen_groups = '{70};
    gen_on = 1;
    wait_core(40);
    fold_pair(70, 8'h01, 4'hF, 8'h02, 4'hF);
    fold_pair(70, 8'h04, 4'hF, 8'h08, 4'hF);
    fold_pair(70, 8'h08, 4'h0, 8'h02, 4'h1);
    ahb_write(REG_FOLD, 32'h1000 | 32'h2);
    fold_pair(70, 8'h01, 4'h3, 8'h01, 4'hC);
    fold_pair(70, 8'h0F, 4'h7, 8'h05, 4'h2);
    stop_traffic();
    check_quiet();
    read_estimates(70);
    check_errors();

    // Spread even groups over both banks
    $display("[feedback] even groups over both banks");
    ack_list_even = '{10, 12, 18, 20};
    ack_list_odd = '{4, 8, 14, 16};
    foreach (ack_list_even[k]) write_estimates(ack_list_even[k], random_estimates());
    foreach (ack_list_odd[k]) write_estimates(ack_list_odd[k], random_estimates());
    single_vc_group(6, 4);
    single_vc_group(2, 5);
    write_estimates(6, random_estimates());
    write_estimates(2, random_estimates());
    gen_groups = '{6};
    gen_groups_odd = '{2};
    gen_alternate = 1;
    gen_on = 1;
    wait_core(20);
    for (int i = 0; i < 1000; i++) begin
      int group;
      group = (i % 2) ? ack_list_odd[$urandom_range(3)] : ack_list_even[$urandom_range(3)];
      ack_queue.push_back(make_ack(group));
      ack_queue_valid.push_back(1);
    end
    while (ack_queue.size() > 0) wait_core(1);
    gen_alternate = 0;
    stop_traffic();
    check_quiet();
    read_estimates(10);
    read_estimates(4);
    check_errors();

    // Write an estimate word during folds
    $display("[feedback] software estimate write during folds");
    write_estimates(90, random_estimates());
    wait_core(40);
    for (int i = 0; i < 300; i++) begin
      ack_queue.push_back(make_ack(90));
      ack_queue_valid.push_back((i % 3) == 0);
    end
    wait_core(100);
    ahb_write(REG_EST_DATA_LO, $urandom);
    ahb_write(REG_EST_DATA_HI, $urandom);
    ahb_write(REG_EST_CMD, 32'h100 | 90);
    ahb_write(REG_EST_CMD, 90);
    ahb_touch(REG_EST_DATA_LO);
    ahb_touch(REG_EST_DATA_HI);
    while (ack_queue.size() > 0) wait_core(1);
    wait_core(model.fold_latency() + 20);
    read_estimates(90);
    read_estimates(90);
    check_errors();

    // Queue folds of two groups behind lookups of a third, all in bank 1
    $display("[feedback] waiting folds served oldest first");
    single_vc_group(19, 2);
    single_vc_group(21, 2);
    single_vc_group(22, 2);
    write_estimates(19, random_estimates());
    write_estimates(21, random_estimates());
    write_estimates(22, random_estimates());
    for (int round = 0; round < 6; round++) begin
      int first;
      int second;
      first = (round % 2) ? 21 : 19;
      second = (round % 2) ? 19 : 21;
      for (int i = 0; i < 10; i++) desc_queue.push_back(make_desc(22, 0));
      for (int i = 0; i < 3; i++) desc_queue.push_back(make_desc(first, 0));
      for (int i = 0; i < 3; i++) desc_queue.push_back(make_desc(second, 0));
      for (int i = 0; i < 6; i++) begin
        ack_queue.push_back(make_ack(first));
        ack_queue_valid.push_back(i >= 2);
      end
      if (round >= 2) begin
        ack_queue[4][7:0] = second;
        ack_queue[$][7:0] = second;
      end
      wait_core(60);
    end
    check_quiet();
    read_estimates(19);
    read_estimates(21);
    check_errors();

    // Free the lowest FIFO slot under an older fold of 21, then refill it
    // with a younger fold of 21. SHIFT 0 makes the later fold win, so the
    // read-back shows the order in which the two were applied.
    $display("[feedback] younger fold in a lower FIFO slot than an older one of its group");
    ahb_write(REG_FOLD, 32'h4000);
    write_estimates(19, random_estimates());
    write_estimates(21, random_estimates());
    for (int i = 0; i < 12; i++) desc_queue.push_back(make_desc(22, 0));
    desc_queue.push_back(make_desc(19, 0));
    for (int i = 0; i < 9; i++) desc_queue.push_back(make_desc(22, 0));
    desc_queue.push_back(make_desc(21, 0));
    for (int i = 0; i < 4; i++) desc_queue.push_back(make_desc(22, 0));
    ack_queue.push_back(make_ack(0));
    ack_queue_valid.push_back(0);
    ack_queue.push_back(fixed_ack(19, 8'hFF, 4'h5));
    ack_queue_valid.push_back(1);
    ack_queue.push_back(fixed_ack(19, 8'h0F, 4'h9));
    ack_queue_valid.push_back(1);
    ack_queue.push_back(fixed_ack(21, 8'hFF, 4'h3));
    ack_queue_valid.push_back(1);
    while (desc_queue.size() > 13) wait_core(1);
    wait_core(4);
    ack_queue.push_back(fixed_ack(21, 8'h3C, 4'hC));
    ack_queue_valid.push_back(1);
    wait_core(60);
    check_quiet();
    read_estimates(19);
    read_estimates(21);
    ahb_write(REG_FOLD, 32'h1002);
    check_errors();

    // Fold into bank 1 while bank 0 is busy
    $display("[feedback] bank 0 busy, acknowledgments to bank 1");
    single_vc_group(3, 6);
    single_vc_group(5, 6);
    write_estimates(3, random_estimates());
    write_estimates(5, random_estimates());
    write_estimates(1, random_estimates());
    write_estimates(7, random_estimates());
    write_estimates(9, random_estimates());
    write_estimates(11, random_estimates());
    ahb_write(REG_FOLD, 32'h1402);
    gen_groups = '{3, 5};
    gen_on = 1;
    wait_core(20);
    ack_groups = '{1, 7};
    ack_pct = 100;
    ack_spacing = 0;
    ack_on = 1;
    wait_core(400);
    ack_on = 0;
    wait_core(model.fold_latency() + 20);
    read_ack_counters(folded_before, full_before, aged_before);
    if (full_before != 0 || aged_before != 0)
      model.fail($sformatf("acknowledgments dropped with the bank idle (%0d full, %0d age)", full_before, aged_before));

    // Send acknowledgments for bank 0 groups that no lookup matches: they wait, fill the FIFO and age out
    $display("[feedback] bank 0 busy, acknowledgments to bank 0");
    model.acks_may_drop = 1;
    acks_before = model.acks_total;
    ack_groups = '{9, 10};
    ack_on = 1;
    wait_core(300);
    ack_on = 0;
    wait_core(model.fold_latency() + 40);
    read_ack_counters(folded, full, aged);
    if (folded != folded_before)
      model.fail($sformatf("%0d acknowledgments folded although no lookup left bank 0 idle", folded - folded_before));
    if (full == full_before || aged == aged_before)
      model.fail($sformatf("expected drops both at a full FIFO and for age, saw %0d and %0d", full - full_before, aged - aged_before));
    if (folded + full + aged != model.acks_total)
      model.fail($sformatf("folded %0d + full %0d + age %0d is not the %0d acknowledgments taken", folded, full, aged, model.acks_total));

    // Swap the banks: lookups on bank 1, acknowledgments to bank 1 groups that no lookup matches
    $display("[feedback] bank 1 busy, acknowledgments to bank 1");
    folded_before = folded;
    full_before = full;
    aged_before = aged;
    gen_groups = '{19, 22};
    wait_core(30);
    ack_groups = '{1, 7};
    ack_on = 1;
    wait_core(300);
    ack_on = 0;
    wait_core(model.fold_latency() + 40);
    read_ack_counters(folded, full, aged);
    if (folded != folded_before)
      model.fail($sformatf("%0d acknowledgments folded although no lookup left bank 1 idle", folded - folded_before));
    if (full == full_before || aged == aged_before)
      model.fail($sformatf("bank 1: expected drops both at a full FIFO and for age, saw %0d and %0d", full - full_before, aged - aged_before));
    if (folded + full + aged != model.acks_total)
      model.fail($sformatf("folded %0d + full %0d + age %0d is not the %0d acknowledgments taken", folded, full, aged, model.acks_total));
    gen_groups = '{3, 5};
    wait_core(30);

    // Set MAX_AGE to 0
    $display("[feedback] MAX_AGE 0");
    ahb_write(REG_FOLD, 32'h0002);
    folded_before = folded;
    full_before = full;
    aged_before = aged;
    for (int i = 0; i < 200; i++) begin
      ack_queue.push_back(make_ack((i % 2) ? 7 : 9));
      ack_queue_valid.push_back(1);
    end
    while (ack_queue.size() > 0) wait_core(1);
    wait_core(40);
    read_ack_counters(folded, full, aged);
    if (folded - folded_before != 100 || aged - aged_before != 100 || full != full_before)
      model.fail($sformatf("MAX_AGE 0: folded %0d, age %0d, full %0d of 100 and 100",
                           folded - folded_before, aged - aged_before, full - full_before));

    // Lower MAX_AGE under acknowledgments that wait behind lookups of other groups of
    // their bank, and free the bank a different number of cycles after the write in each
    // round. An entry past MAX_AGE + 1 cycles is dropped and never folded, so the folds
    // that land are always of the oldest entries. Acknowledgment i updates slot i alone,
    // so the slots that changed must be the lowest ones.
    $display("[feedback] MAX_AGE lowered under waiting acknowledgments");
    gen_valid_pct = 100;
    for (int round = 0; round < 24; round++) begin
      ahb_req lower;
      bit [31:0] low_word;
      bit [31:0] high_word;
      bit [7:0] changed;
      longint landed;
      ahb_write(REG_FOLD, 32'hFF00);
      write_estimates(9, 64'h0);
      gen_groups = '{3, 5};
      gen_on = 1;
      wait_core(20);
      read_ack_counters(folded_before, full_before, aged_before);
      for (int i = 0; i < 5; i++) begin
        ack_queue.push_back(fixed_ack(9, 8'h01 << i, 4'hF));
        ack_queue_valid.push_back(1);
      end
      while (ack_queue.size() > 0) wait_core(1);
      wait_core(10);
      lower = new();
      lower.addr = REG_FOLD;
      lower.write = 1;
      lower.wdata = 32'h0000;
      ahb_post(lower);
      while (lower.taken_fab == 0 && !lower.done) wait_core(1);
      wait_core(round % 12);
      gen_on = 0;
      ahb_wait(lower);
      stop_traffic();
      wait_core(40);
      read_ack_counters(folded, full, aged);
      ahb_write(REG_EST_CMD, 9);
      ahb_read(REG_EST_DATA_LO, low_word);
      ahb_read(REG_EST_DATA_HI, high_word);
      changed = 0;
      for (int i = 0; i < 5; i++) changed[i] = ((i < 4) ? low_word[8*i +: 8] : high_word[7:0]) != 0;
      landed = folded - folded_before;
      $display("[feedback] round %0d: bank freed %0d cycles after the address phase, %0d folded, %0d dropped for age, slots %b",
               round, round % 12, landed, aged - aged_before, changed[4:0]);
      if (full != full_before || landed + aged - aged_before != 5)
        model.fail($sformatf("MAX_AGE lowered: %0d folded, %0d dropped at a full FIFO, %0d for age, of 5",
                             landed, full - full_before, aged - aged_before));
      if (landed > 5 || changed != (8'h01 << landed) - 8'h01)
        model.fail($sformatf("MAX_AGE lowered: slots %b folded, not the %0d oldest acknowledgments", changed[4:0], landed));
    end
    gen_groups = '{3, 5};
    gen_on = 1;
    ahb_write(REG_FOLD, 32'h0002);
    stop_traffic();
    ahb_write(REG_FOLD, 32'h4002);
    check_quiet();
    read_estimates(9);
    read_estimates(1);
    read_estimates(7);

    // Confine traffic to 32 groups of bank 0, each packet acknowledged, as in the workload
    $display("[feedback] traffic and acknowledgments confined to bank 0");
    for (int group = 160; bank_groups.size() < 32; group++) begin
      if (parity(group) == 0) bank_groups.push_back(group);
    end
    for (int i = 0; i < 8; i++) words[i] = make_route(1, (i < 4) ? 2 : 4, i, $urandom);
    write_route_set(bank_groups[0], words);
    write_estimates(bank_groups[0], random_estimates());
    foreach (bank_groups[k]) begin
      if (k == 0) continue;
      group_vc[bank_groups[k]] = -1;
      ahb_write(REG_ROUTE_CMD, 32'h100 | bank_groups[k]);
      ahb_write(REG_EST_CMD, 32'h100 | bank_groups[k]);
    end
    ahb_write(REG_FOLD, 32'h1002);
    read_ack_counters(folded_before, full_before, aged_before);
    acks_before = model.acks_total;
    gen_groups = bank_groups;
    gen_on = 1;
    ack_echo = 1;
    wait_core(3000);
    finish_echo();
    read_ack_counters(folded, full, aged);
    taken = model.acks_total - acks_before;
    $display("[feedback] bank 0 alone: %0d acknowledgments taken, %0d folded, %0d dropped at a full FIFO, %0d for age",
             taken, folded - folded_before, full - full_before, aged - aged_before);
    if (folded + full + aged != model.acks_total)
      model.fail($sformatf("folded %0d + full %0d + age %0d is not the %0d acknowledgments taken", folded, full, aged,
                           model.acks_total));
    if (taken < 2000) model.fail($sformatf("only %0d acknowledgments taken with bank 0 alone", taken));
    fold_pct = (taken > 0) ? 100.0 * real'(folded - folded_before) / real'(taken) : 0.0;
    $display("FIGURE ack_fold_pct_one_bank %0.3f", fold_pct);
    check_errors();

    // Drop acknowledgments at a full FIFO until CNT_ACK_DROP_FULL passes bit 17.
    // Lookups of a group without a route keep bank 0 busy, so the bank never reads
    // for a fold, and with MAX_AGE 255 only one FIFO's worth of entries gets in per
    // 256 acknowledgments. Masks of 0 keep the model's work per acknowledgment small.
    $display("[feedback] CNT_ACK_DROP_FULL past bit 17");
    for (int i = 0; i < 8; i++) words[i] = make_route(0, 1, 0, $urandom);
    write_route_set(60, words);
    write_estimates(60, random_estimates());
    ahb_write(REG_FOLD, 32'hFF02);
    read_ack_counters(folded_before, full_before, aged_before);
    gen_groups = '{60};
    gen_on = 1;
    wait_core(20);
    ack_groups = '{9, 10};
    ack_pct = 100;
    ack_spacing = 0;
    ack_mask_zero = 1;
    ack_on = 1;
    spent = 0;
    value = 0;
    while (value < 32'h2_0000 + 1000 && spent < 150000) begin
      int step;
      step = 16384;
      if (value + step > 32'h2_0000 + 1000) step = (32'h2_0000 + 1000 - value) * 17 / 16 + 64;
      wait_core(step);
      spent += step;
      ahb_read(REG_CNT_ACK_FULL, value);
      $display("[feedback] %0d cycles, CNT_ACK_DROP_FULL %0d", spent, value);
      check_errors();
    end
    ack_on = 0;
    ack_mask_zero = 0;
    wait_core(300);
    stop_traffic();
    wait_core(model.fold_latency() + 40);
    read_ack_counters(folded, full, aged);
    $display("[feedback] %0d acknowledgments taken in all: %0d folded, %0d dropped at a full FIFO, %0d for age",
             model.acks_total, folded, full, aged);
    if (full < 64'h2_0000)
      model.fail($sformatf("CNT_ACK_DROP_FULL reached only %0d, short of bit 17", full));
    if (folded != folded_before)
      model.fail($sformatf("%0d acknowledgments folded although bank 0 was never idle", folded - folded_before));
    if (folded + full + aged != model.acks_total)
      model.fail($sformatf("folded %0d + full %0d + age %0d is not the %0d acknowledgments taken", folded, full, aged,
                           model.acks_total));
    ahb_write(REG_FOLD, 32'h4002);
    check_quiet();

    // Disable feedback
    $display("[feedback] feedback disabled");
    ahb_write(REG_CTRL, 32'h1);
    wait_core(4);
    for (int i = 0; i < 50; i++) begin
      ack_queue.push_back(make_ack(90));
      ack_queue_valid.push_back(1);
    end
    while (ack_queue.size() > 0) wait_core(1);
    wait_core(40);
    read_counters();
    read_estimates(90);
    model.acks_may_drop = 0;
  endtask

  task automatic fold_pair(int group, bit [7:0] mask_a, bit [3:0] sample_a, bit [7:0] mask_b, bit [3:0] sample_b);
    bit [47:0] ack_a;
    bit [47:0] ack_b;
    ack_a = make_ack(group);
    ack_b = make_ack(group);
    ack_a[15:8] = mask_a;
    ack_b[15:8] = mask_b;
    for (int i = 0; i < 8; i++) begin
      ack_a[16 + 4*i +: 4] = sample_a;
      ack_b[16 + 4*i +: 4] = sample_b;
    end
    ack_queue.push_back(ack_a);
    ack_queue_valid.push_back(1);
    ack_queue.push_back(ack_b);
    ack_queue_valid.push_back(1);
    wait_core(80);
  endtask

  // Two-level round-robin with one VC credit-limited
  task automatic test_fairness();
    bring_up(40, 20);
    for (int v = 0; v < 8; v++) begin
      single_vc_group(100 + v, v);
      write_estimates(100 + v, 0);
    end
    enable_and_probe(101, 32'h1);

    // Limit VC 0 to one credit at a time
    $display("[fairness] VC 0 credit-limited, other VCs busy");
    link_hold[0] = 1;
    for (int i = 0; i < 40; i++) desc_queue.push_back(make_desc(100, i % 8));
    while (desc_queue.size() > 0 || desc_have) wait_core(1);
    wait_core(30);
    link_trickle[0] = 3;
    gen_groups = '{100, 100, 100, 100, 101, 102, 103, 104, 105, 106, 107};
    gen_vc_cap = 60;
    gen_on = 1;
    for (int k = 0; k < 6; k++) begin
      wait_core(1000);
      ahb_touch(REG_CREDIT);
      ahb_touch(REG_DEPTH);
      check_errors();
    end
    stop_traffic();
    $display("[fairness] longest wait of a backlogged class: %0d picks of its VC", model.class_wait_max);

    // Return a credit every cycle on VC 0
    link_trickle[0] = 1;
    wait_core(200);
    link_trickle[0] = 0;
    link_hold[0] = 0;
    gen_vc_cap = 0;
    check_quiet();

    // Return excess credits
    $display("[fairness] credit errors");
    link_extra = 8'h20;
    wait_core(10);
    ahb_touch(REG_STATUS);
    ahb_touch(REG_CREDIT + 4*5);
    ahb_write(REG_STATUS, 32'h0);
    ahb_touch(REG_STATUS);
    ahb_write(REG_STATUS, 32'hFFFF_FFDF);
    ahb_touch(REG_STATUS);
    ahb_write(REG_STATUS, 32'h20);
    ahb_touch(REG_STATUS);
    link_extra = 8'h81;
    wait_core(4);
    link_extra = 8'h01;
    wait_core(10);
    ahb_touch(REG_STATUS);
    ahb_write(REG_STATUS, 32'h01);
    ahb_touch(REG_STATUS);
    ahb_write(REG_STATUS, 32'h80);
    ahb_touch(REG_STATUS);

    // Fill the count, then return one more
    link_hold[2] = 1;
    desc_queue.push_back(make_desc(102, 1));
    wait_core(30);
    link_hold[2] = 0;
    wait_core(6);
    link_extra = 8'h04;
    wait_core(10);
    ahb_touch(REG_STATUS);
    ahb_touch(REG_CREDIT + 4*2);
    ahb_write(REG_STATUS, 32'hFF);
    check_quiet();
  endtask

  // Registers over AHB: reset values, access rules and bus cases
  task automatic test_ahb();
    int rw_regs[$];
    int ro_regs[$];
    int unmapped[$];
    ahb_req batch[$];
    bit [31:0] value;

    release_resets(40, 20);
    wait_core(16);
    $display("[ahb] reset values");
    ahb_read(REG_ID, value);
    if (value[31:8] == ID_TAG) model.set_num_tc(int'(value[7:0]));
    rw_regs = '{REG_CTRL, REG_WEIGHT, REG_BIAS, REG_FOLD, REG_TC_MAP, REG_ROUTE_CMD, REG_EST_CMD,
                REG_EST_DATA_LO, REG_EST_DATA_HI};
    for (int i = 0; i < 8; i++) rw_regs.push_back(REG_ROUTE_DATA + 4*i);
    ro_regs = '{REG_CNT_ACCEPTED, REG_CNT_DISPATCHED, REG_CNT_NO_ROUTE, REG_CNT_ACK_FOLDED, REG_CNT_ACK_FULL,
                REG_CNT_ACK_AGE, REG_ID};
    for (int v = 0; v < 8; v++) begin
      ro_regs.push_back(REG_CREDIT + 4*v);
      ro_regs.push_back(REG_DEPTH + 4*v);
    end
    foreach (rw_regs[k]) ahb_touch(rw_regs[k]);
    foreach (ro_regs[k]) ahb_touch(ro_regs[k]);
    ahb_touch(REG_STATUS);

    $display("[ahb] read and write every register");
    foreach (rw_regs[k]) begin
      if (rw_regs[k] == REG_ROUTE_CMD || rw_regs[k] == REG_EST_CMD) continue;
      ahb_write(rw_regs[k], 32'hFFFF_FFFF);
      ahb_touch(rw_regs[k]);
      ahb_write(rw_regs[k], 32'h0);
      ahb_touch(rw_regs[k]);
      ahb_write(rw_regs[k], $urandom);
      ahb_touch(rw_regs[k]);
    end
    ahb_write(REG_CTRL, 0);
    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
    ahb_touch(REG_STATUS);

    // Read back the command registers
    for (int i = 0; i < 8; i++) ahb_write(REG_ROUTE_DATA + 4*i, $urandom);
    ahb_write(REG_ROUTE_CMD, 32'hFFFF_FF80 | 32'h100);
    ahb_touch(REG_ROUTE_CMD);
    for (int i = 0; i < 8; i++) ahb_write(REG_ROUTE_DATA + 4*i, $urandom);
    ahb_write(REG_ROUTE_CMD, 32'hFFFF_FE80);
    ahb_touch(REG_ROUTE_CMD);
    for (int i = 0; i < 8; i++) ahb_touch(REG_ROUTE_DATA + 4*i);
    ahb_write(REG_EST_DATA_LO, $urandom);
    ahb_write(REG_EST_DATA_HI, $urandom);
    ahb_write(REG_EST_CMD, 32'h1C3);
    ahb_write(REG_EST_DATA_LO, $urandom);
    ahb_write(REG_EST_DATA_HI, $urandom);
    ahb_write(REG_EST_CMD, 32'hFFFF_FEC3);
    ahb_touch(REG_EST_CMD);
    ahb_touch(REG_EST_DATA_LO);
    ahb_touch(REG_EST_DATA_HI);

    $display("[ahb] ERROR cases");
    foreach (ro_regs[k]) begin
      ahb_write(ro_regs[k], $urandom);
      ahb_touch(ro_regs[k]);
    end
    unmapped = '{'h018, 'h01C, 'h028, 'h02C, 'h030, 'h03C, 'h068, 'h06C, 'h07C, 'h098, 'h09C, 'h0E4, 'h0E8,
                 'h0FC, 'h100, 'h104, 'h400, 'h7FC, 'h800, 'hFFC};
    foreach (unmapped[k]) begin
      ahb_write(unmapped[k], $urandom);
      ahb_touch(unmapped[k]);
    end
    for (int size = 0; size < 8; size++) begin
      ahb_req req;
      if (size == 2) continue;
      req = new();
      req.addr = REG_BIAS;
      req.write = 1;
      req.wdata = $urandom;
      req.size = size;
      ahb_post(req);
      ahb_wait(req);
      req = new();
      req.addr = REG_WEIGHT;
      req.size = size;
      ahb_post(req);
      ahb_wait(req);
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_write(REG_BIAS + offset, $urandom);
      ahb_touch(REG_WEIGHT + offset);
    end
    ahb_touch(REG_BIAS);
    ahb_touch(REG_WEIGHT);

    $display("[ahb] back-to-back, other slaves, IDLE and BUSY");
    for (int round = 0; round < 12; round++) begin
      batch.delete();
      for (int k = 0; k < 10; k++) begin
        ahb_req req;
        int choice;
        req = new();
        choice = $urandom_range(9);
        req.addr = rw_regs[$urandom_range(rw_regs.size() - 1)];
        if (req.addr == REG_ROUTE_CMD || req.addr == REG_EST_CMD || req.addr == REG_CTRL) req.addr = REG_BIAS;
        req.write = $urandom_range(1);
        req.wdata = $urandom;
        case (choice)
          0: begin
            req.sel = 0;
            req.other_waits = $urandom_range(4);
          end
          1: req.trans = 2'b00;
          2: req.trans = 2'b01;
          3: req.trans = 2'b11;
          4: req.addr = unmapped[$urandom_range(unmapped.size() - 1)];
          5: req.size = 1;
          6: req.addr = ro_regs[$urandom_range(ro_regs.size() - 1)];
          default: ;
        endcase
        if (req.trans == 2'b01 || req.trans == 2'b00) req.sel = $urandom_range(1);
        batch.push_back(req);
        ahb_post(req);
      end
      foreach (batch[k]) ahb_wait(batch[k]);
      if (round % 3 == 0) wait_fab($urandom_range(6));
      check_errors();
    end
    foreach (rw_regs[k]) ahb_touch(rw_regs[k]);

    // Hold hrdata over idle cycles
    ahb_touch(REG_ID);
    wait_fab(20);
    ahb_write(REG_BIAS, 32'h1234);
    wait_fab(10);
    read_counters();
    read_credits_and_depths();
  endtask

  // Core reset alone, in traffic and across AHB transfers
  task automatic test_reset_core();
    int groups_even[$];
    int groups_odd[$];
    int all_groups[$];
    int kinds;

    bring_up(40, 20);
    groups_even = '{3, 5, 6, 9};
    groups_odd = '{1, 2, 4, 7};
    all_groups = {groups_even, groups_odd};
    foreach (all_groups[k]) begin
      single_vc_group(all_groups[k], k);
      write_estimates(all_groups[k], random_estimates());
    end
    enable_and_probe(3, 32'h3);

    for (int round = 0; round < 18; round++) begin
      ahb_req req;
      bit [31:0] words[8];
      bit acks_running;
      int offset;

      // Run traffic on every VC
      gen_groups = groups_even;
      gen_groups_odd = groups_odd;
      gen_alternate = 1;
      gen_valid_pct = 100;
      gen_on = 1;
      ack_groups = all_groups;
      ack_pct = 40;
      ack_spacing = 1;
      acks_running = (round % 4) == 3;
      ack_on = acks_running;
      wait_core(120 + $urandom_range(60));
      if (!acks_running) begin
        ack_on = 0;
        wait_core(model.fold_latency() + 8);
      end

      // Start a transfer
      req = new();
      req.write = 1;
      case (round % 4)
        0: begin
          req.addr = REG_ROUTE_DATA + 4 * (round % 8);
          req.wdata = $urandom;
        end
        1: begin
          req.addr = REG_CNT_ACCEPTED;
          req.write = 0;
        end
        2: begin
          for (int i = 0; i < 8; i++) words[i] = make_route(1, 2, round % 8, $urandom);
          for (int i = 0; i < 8; i++) ahb_write(REG_ROUTE_DATA + 4*i, words[i]);
          req.addr = REG_ROUTE_CMD;
          req.wdata = 32'h100 | 200;
        end
        default: begin
          ahb_write(REG_EST_DATA_LO, $urandom);
          ahb_write(REG_EST_DATA_HI, $urandom);
          req.addr = REG_EST_CMD;
          req.wdata = 32'h100 | 201;
        end
      endcase
      // Sweep the reset over the transfer
      offset = round;
      ahb_post(req);
      while (req.taken_fab == 0 && !req.done) wait_core(1);
      wait_core(offset);
      $display("[reset_core] round %0d: core reset %0d core cycles into a transfer to %s", round, offset, reg_name(req.addr));
      core_rst_target = 1;
      wait_core(4);

      // Keep desc_valid high and access the bus in reset
      gen_on = 1;
      wait_core(14);
      ahb_write(REG_CTRL, 32'h3);
      ahb_touch(REG_BIAS);
      ahb_wait(req);
      while (cyc - core_fall_cycle < 32 + (round % 3) * 5) wait_core(1);

      // Use every port in the first cycle after reset
      ack_on = 0;
      ack_queue.push_back(make_ack(all_groups[round % 8]));
      ack_queue_valid.push_back(1);
      link_extra = 8'(1 << (round % 8));
      core_rst_target = 0;
      begin
        ahb_req first;
        @(negedge fab_clk);
        while (core_rst_n !== 1'b1) @(negedge fab_clk);
        first = new();
        first.addr = REG_BIAS;
        first.write = 1;
        first.wdata = 32'h55;
        ahb_post(first);
        wait_core(2);
        gen_on = 0;
        ahb_wait(first);
      end
      wait_core(40);

      // Read the reset values and credits
      for (int v = 0; v < 8; v++) ahb_touch(REG_CREDIT + 4*v);
      ahb_touch(REG_STATUS);
      ahb_write(REG_STATUS, 32'hFF);
      foreach (all_groups[k]) ahb_touch(REG_DEPTH + 4*k);
      ahb_touch(REG_CTRL);
      ahb_touch(REG_BIAS);
      ahb_touch(REG_WEIGHT);
      ahb_touch(REG_FOLD);
      read_counters();
      if (round % 4 == 2) read_route_set(200);
      if (round % 4 == 3) read_estimates(201);
      if (acks_running) begin
        foreach (all_groups[k]) read_estimates(all_groups[k]);
      end

      // Resume traffic on every VC
      for (int v = 0; v < 8; v++) launched_on[v] = 0;
      desc_have = 0;
      ahb_write(REG_CTRL, 32'h3);
      gen_on = 1;
      wait_core(100);
      for (int v = 0; v < 8; v++) begin
        if (launched_on[v] == 0) model.fail($sformatf("no packet on VC %0d after the core reset", v));
      end
      check_errors();
    end
    gen_alternate = 0;
    check_quiet();

    // Reset the core with test_mode high, so the pin bypasses the synchronizer
    $display("[reset_core] core reset at minimum length with test_mode high");
    ahb_write(REG_BIAS, 32'h55);
    ahb_write(REG_FOLD, 32'h2307);
    test_mode = 1;
    wait_core(4);
    core_rst_length = 32;
    core_rst_target = 1;
    wait_core(4);
    while (core_rst_n !== 1'b1) wait_core(1);
    wait_core(6);
    test_mode = 0;
    wait_core(40);

    // Read the reset values, then run traffic again
    ahb_touch(REG_CTRL);
    ahb_touch(REG_BIAS);
    ahb_touch(REG_FOLD);
    read_counters();
    read_credits_and_depths();
    enable_and_probe(3, 32'h3);
    gen_groups = all_groups;
    gen_on = 1;
    wait_core(200);
    check_quiet();
  endtask

  // Power-up on a one-slave bus, through the fabric reset
  task automatic power_up_reset();
    ahb_req first;
    bit [31:0] value;
    int checked;
    int fab_length;

    fab_length = 48;
    core_rst_length = 40;
    checked = 0;
    $display("[%s] one-slave bus, hready from hreadyout; fabric reset held for %0d cycles from power-up",
             test_name, fab_length);

    // Check the slave's reset values once the synchronized reset has been asserted for two cycles
    while (fcyc < fab_length) begin
      @(negedge fab_clk);
      #0.02;
      if (fcyc >= fab_fall_cycle + 4) begin
        checked++;
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          model.fail($sformatf("fabric cycle %0d in reset: hreadyout %b hresp %b, expected 1 and 0", fcyc, hreadyout, hresp));
      end
    end
    $display("[%s] hreadyout and hresp checked in %0d fabric cycles of reset", test_name, checked);
    if (checked < fab_length - 4) model.fail($sformatf("only %0d fabric cycles of reset checked", checked));
    if (core_rst_n !== 1'b1) model.fail("core still in reset when the fabric reset ends");

    // Release the pin with an access waiting, so its address phase is the first cycle after the rise
    @(posedge fab_clk);
    first = new();
    first.addr = REG_BIAS;
    first.write = 1;
    first.wdata = 32'h5A5A;
    ahb_post(first);
    fab_rst_target = 0;
    ahb_wait(first);
    if (first.taken_fab != fab_rise_cycle + 1)
      model.fail($sformatf("first access taken at fabric edge %0d, the pin rose before edge %0d", first.taken_fab,
                           fab_rise_cycle + 1));
    if (!first.resp || first.waits < 1)
      model.fail($sformatf("access in the first cycle after the fabric reset ended with %s after %0d wait states, expected ERROR after wait states",
                           first.resp ? "ERROR" : "OKAY", first.waits));
    $display("[%s] access in the first fabric cycle after reset: %s after %0d wait states", test_name,
             first.resp ? "ERROR" : "OKAY", first.waits);

    // Read back the register that the failed write named, then use it normally
    ahb_read(REG_BIAS, value);
    $display("[%s] BIAS reads %h after the failed write", test_name, value);
    ahb_write(REG_BIAS, 32'hC3A5);
    ahb_touch(REG_BIAS);
    ahb_touch(REG_ID);
  endtask

  // One-slave power-up alone
  task automatic test_power_up();
    power_up_reset();
  endtask

  // Fabric reset alone, swept over the cycles of a bridge transfer
  task automatic test_reset_fab();
    int groups_even[$];
    int groups_odd[$];
    bit [31:0] value;

    power_up_reset();
    bring_up(40, 20);
    groups_even = '{3, 5};
    groups_odd = '{1, 2};
    foreach (groups_even[k]) begin
      single_vc_group(groups_even[k], k);
      write_estimates(groups_even[k], random_estimates());
    end
    foreach (groups_odd[k]) begin
      single_vc_group(groups_odd[k], 4 + k);
      write_estimates(groups_odd[k], random_estimates());
    end
    ahb_write(REG_WEIGHT, 32'h213);
    ahb_write(REG_BIAS, 32'h44);
    write_estimates(150, random_estimates());
    enable_and_probe(3, 32'h1);
    gen_groups = groups_even;
    gen_groups_odd = groups_odd;
    gen_alternate = 1;
    gen_valid_pct = 90;
    gen_on = 1;

    for (int round = 0; round < 16; round++) begin
      ahb_req req;
      ahb_req held;
      int offset;
      offset = round % 12;
      req = new();
      case (round % 4)
        0, 2: begin
          req.addr = REG_ROUTE_DATA + 4 * (round % 8);
          req.write = 1;
          req.wdata = $urandom;
        end
        1: begin
          req.addr = REG_ROUTE_CMD;
          req.write = 1;
          req.wdata = 150;
        end
        default: begin
          req.addr = REG_EST_CMD;
          req.write = 1;
          req.wdata = 32'h100 | 150;
        end
      endcase
      ahb_post(req);
      while (req.taken_fab == 0 && !req.done) @(negedge fab_clk);
      wait_fab(offset);
      $display("[reset_fab] round %0d: fabric reset %0d cycles into a transfer to %s", round, offset, reg_name(req.addr));
      fab_rst_target = 1;
      wait_fab(6);

      // Access the bus in reset
      held = null;
      if (round % 2 == 0) begin
        held = new();
        held.addr = REG_ROUTE_DATA + 4 * ((round + 1) % 8);
        held.write = 1;
        held.wdata = $urandom;
        ahb_post(held);
      end
      wait_fab(10);
      fab_rst_target = 0;

      // Access the bus in the first cycle after reset
      begin
        ahb_req first;
        @(negedge fab_clk);
        first = new();
        first.addr = REG_EST_DATA_LO;
        first.write = 1;
        first.wdata = $urandom;
        ahb_post(first);
        ahb_wait(first);
        if (held != null) begin
          ahb_wait(held);
          $display("[reset_fab] access taken with fab_rst_n low: %s after %0d wait states", held.resp ? "ERROR" : "OKAY",
                   held.waits);
        end
        $display("[reset_fab] access in the first cycle after reset: %s after %0d wait states", first.resp ? "ERROR" : "OKAY",
                 first.waits);
      end
      ahb_wait(req);

      // Read back for lost, repeated or phantom writes
      for (int i = 0; i < 8; i++) ahb_touch(REG_ROUTE_DATA + 4*i);
      ahb_touch(REG_EST_DATA_LO);
      ahb_touch(REG_EST_DATA_HI);
      ahb_write(REG_ROUTE_DATA + 4 * (round % 8), 32'hA5A5_0000 | round);
      ahb_write(REG_EST_DATA_LO, 32'h5A5A_0000 | round);
      wait_fab(8);
      ahb_touch(REG_ROUTE_DATA + 4 * (round % 8));
      ahb_touch(REG_EST_DATA_LO);
      ahb_touch(REG_CTRL);
      ahb_touch(REG_WEIGHT);
      ahb_touch(REG_BIAS);
      ahb_touch(REG_CNT_ACCEPTED);
      if (round % 4 == 3) read_estimates(150);
      check_errors();
    end

    // Start fabric resets under misaligned writes taken at their first three edges. Each
    // ERROR response runs through both cycles, also where the reset takes effect between
    // them, and WEIGHT keeps its value.
    $display("[reset_fab] ERROR responses at the start of a fabric reset");
    for (int round = 0; round < 6; round++) begin
      ahb_req odd;
      int lead;
      lead = round % 3;
      odd = new();
      odd.addr = REG_WEIGHT;
      odd.write = 1;
      odd.wdata = 32'h3C5;
      odd.size = 1;
      @(posedge fab_clk);
      fab_rst_length = 16;
      fab_rst_target = 1;
      for (int i = 0; i < lead; i++) begin
        ahb_req spacer;
        spacer = new();
        spacer.trans = 2'b00;
        ahb_post(spacer);
      end
      ahb_post(odd);
      ahb_wait(odd);
      $display("[reset_fab] misaligned write at fabric edge %0d after fab_rst_n falls: %s after %0d wait states",
               odd.taken_fab - fab_fall_cycle, odd.resp ? "ERROR" : "OKAY", odd.waits);
      if (odd.taken_fab != fab_fall_cycle + 1 + lead)
        model.fail($sformatf("misaligned write taken at fabric edge %0d after fab_rst_n falls, expected %0d",
                             odd.taken_fab - fab_fall_cycle, 1 + lead));
      while (fab_rst_n !== 1'b1) @(negedge fab_clk);
      wait_fab(4);
      ahb_touch(REG_WEIGHT);
      check_errors();
    end
    gen_alternate = 0;
    gen_valid_pct = 100;
    check_quiet();
  endtask

  // Both resets at their minimum lengths, from a busy block gone idle
  task automatic test_reset_both();
    int groups[$];
    bring_up(32, 16);
    groups = '{40, 41, 42, 43, 44, 45, 46, 47};
    model.acks_may_drop = 1;
    foreach (groups[k]) begin
      single_vc_group(groups[k], k);
      write_estimates(groups[k], random_estimates());
    end

    for (int round = 0; round < 4; round++) begin
      int core_length;
      int fab_length;
      enable_and_probe(40 + round, 32'h3);
      gen_groups = groups;
      gen_on = 1;
      gen_valid_pct = 60 + 10 * round;
      link_hold = 8'($urandom) | 8'h10;
      ack_groups = groups;
      ack_pct = 20;
      ack_spacing = 0;
      ack_on = 1;
      $display("[reset_both] round %0d: traffic with VCs %b held", round, link_hold);
      wait_core(300 + $urandom_range(200));
      ack_on = 0;
      stop_traffic();
      gen_valid_pct = 100;
      wait_core(model.fold_latency() + 40);
      read_credits_and_depths();

      // Reset both domains for their minimum lengths
      core_length = 32;
      fab_length = 16;
      core_rst_length = core_length;
      fab_rst_length = fab_length;
      core_rst_target = 1;
      fab_rst_target = 1;
      wait_core(4);
      while (core_rst_n !== 1'b1 || fab_rst_n !== 1'b1) wait_core(1);
      link_hold = 0;
      for (int v = 0; v < 8; v++) link_trickle[v] = 0;
      wait_core(30);
      read_credits_and_depths();
      read_counters();
      ahb_touch(REG_CTRL);
      ahb_touch(REG_TC_MAP);
      check_errors();
    end
    // Reset with acknowledgments waiting in a bank 0 FIFO, their gates closed
    $display("[reset_both] reset with acknowledgments waiting");
    enable_and_probe(44, 32'h3);
    ahb_write(REG_FOLD, 32'hFF02);
    model.acks_may_drop = 0;
    write_estimates(48, random_estimates());
    gen_groups = '{40, 43, 45, 46};
    gen_valid_pct = 100;
    gen_on = 1;
    wait_core(20);
    for (int i = 0; i < 4; i++) begin
      ack_queue.push_back(make_ack(48));
      ack_queue_valid.push_back(1);
    end
    wait_core(30);
    core_rst_length = 32;
    fab_rst_length = 16;
    core_rst_target = 1;
    fab_rst_target = 1;
    wait_core(4);
    gen_on = 0;
    while (core_rst_n !== 1'b1 || fab_rst_n !== 1'b1) wait_core(1);
    desc_have = 0;
    wait_core(100);
    read_counters();
    read_estimates(48);

    enable_and_probe(44, 32'h3);
    gen_groups = groups;
    gen_on = 1;
    wait_core(600);
    check_quiet();
  endtask

  // Every store entry and route set rewritten with new contents
  task automatic test_reuse();
    int groups[$];
    bit [31:0] words[8];
    bring_up(40, 20);
    groups = '{200, 201, 202, 203, 204, 205, 206, 207};
    foreach (groups[k]) begin
      for (int i = 0; i < 8; i++) words[i] = {1'b1, 3'($urandom | $urandom), 3'(k), 25'($urandom | $urandom | $urandom)};
      group_vc[groups[k]] = k;
      write_route_set(groups[k], words);
      write_estimates(groups[k], {$urandom | $urandom, $urandom | $urandom});
    end
    ahb_write(REG_WEIGHT, 32'h111);
    enable_and_probe(200, 32'h1);
    gen_groups = groups;

    for (int pass = 0; pass < 3; pass++) begin
      $display("[reuse] pass %0d over the store", pass);
      gen_payload = (pass == 0) ? 1 : (pass == 1) ? 2 : 0;
      gen_valid_pct = 100;
      for (int i = 0; i < 300; i++) desc_queue.push_back(next_generated());
      while (desc_queue.size() > 0 || desc_have) wait_core(1);
      drain(2000);
      check_errors();
    end

    $display("[reuse] rewriting route sets and estimates");
    foreach (groups[k]) read_route_set(groups[k]);
    foreach (groups[k]) begin
      for (int i = 0; i < 8; i++) words[i] = {1'b1, 3'($urandom & $urandom), 3'(7 - k), 25'($urandom & $urandom & $urandom)};
      group_vc[groups[k]] = 7 - k;
      write_route_set(groups[k], words);
      read_route_set(groups[k]);
      read_estimates(groups[k]);
      write_estimates(groups[k], {$urandom & $urandom, $urandom & $urandom});
      read_estimates(groups[k]);
    end
    gen_payload = 0;
    for (int i = 0; i < 300; i++) desc_queue.push_back(next_generated());
    while (desc_queue.size() > 0 || desc_have) wait_core(1);
    check_quiet();
  endtask

  // Random traffic, credit stalls, software SRAM access during traffic and feedback
  task automatic test_mixed();
    int traffic[$];
    int acked[$];
    bit [31:0] words[8];
    bring_up(40, 20);
    for (int k = 0; k < 12; k++) traffic.push_back(k * 17 + 3);
    for (int k = 0; k < 8; k++) acked.push_back(k * 7 + 200);
    foreach (traffic[k]) begin
      random_group(traffic[k], 25);
      write_estimates(traffic[k], random_estimates());
    end
    foreach (acked[k]) write_estimates(acked[k], random_estimates());
    ahb_write(REG_WEIGHT, 32'h000 | ($urandom & 32'hFFF));
    ahb_write(REG_BIAS, $urandom_range(200));
    ahb_write(REG_TC_MAP, $urandom);
    enable_and_probe(traffic[0], 32'h3);
    model.acks_may_drop = 1;
    gen_groups = traffic;
    gen_valid_pct = 85;
    gen_on = 1;
    ack_groups = acked;
    ack_pct = 60;
    ack_spacing = 0;
    ack_on = 1;

    for (int step = 0; step < 16; step++) begin
      int choice;
      choice = $urandom_range(7);
      case (choice)
        0: begin
          random_group(traffic[$urandom_range(traffic.size() - 1)], 25);
        end
        1: read_route_set(traffic[$urandom_range(traffic.size() - 1)]);
        2: read_estimates(traffic[$urandom_range(traffic.size() - 1)]);
        3: begin
          int g;
          g = traffic[$urandom_range(traffic.size() - 1)];
          write_estimates(g, random_estimates());
        end
        4: begin
          link_hold = 8'(1 << $urandom_range(7));
          link_trickle[$urandom_range(7)] = $urandom_range(4, 1);
        end
        5: begin
          link_hold = 0;
          for (int v = 0; v < 8; v++) begin
            link_trickle[v] = 0;
          end
        end
        6: begin
          read_counters();
          read_credits_and_depths();
        end
        default: begin
          read_estimates(acked[$urandom_range(acked.size() - 1)]);
        end
      endcase
      wait_core($urandom_range(300, 50));
      check_errors();
    end
    link_hold = 0;
    for (int v = 0; v < 8; v++) link_trickle[v] = 0;
    ack_on = 0;
    check_quiet();
    foreach (acked[k]) read_estimates(acked[k]);
    model.acks_may_drop = 0;
  endtask

  //--------------------------------------------------------------------
  // Main

  initial begin
    cyc = 0;
    fcyc = 0;
    core_rst_n = 0;
    fab_rst_n = 0;
    core_rst_target = 1;
    fab_rst_target = 1;
    core_rst_length = 0;
    fab_rst_length = 0;
    core_fall_cycle = 0;
    core_rise_cycle = -1;
    core_fall_time = 0;
    core_rise_time = -1;
    fab_fall_cycle = 0;
    fab_rise_cycle = -1;
    desc_valid = 0;
    desc_data = 0;
    crd_return = 0;
    ack_valid = 0;
    ack_data = 0;
    hsel = 0;
    haddr = 0;
    htrans = 0;
    hwrite = 0;
    hsize = 2;
    hready_bus = 1;
    one_slave = 0;
    hwdata = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    desc_have = 0;
    desc_current = 0;
    gen_on = 0;
    gen_alternate = 0;
    gen_parity = 0;
    gen_valid_pct = 100;
    gen_payload = 0;
    gen_tc_max = 7;
    gen_vc_cap = 0;
    seq_next = 1;
    accepted_count = 0;
    launched_count = 0;
    for (int g = 0; g < 256; g++) begin
      group_vc[g] = -2;
      select_written[g] = 0;
      for (int i = 0; i < 8; i++) select_words[g][i] = 0;
    end
    for (int v = 0; v < 8; v++) begin
      link_owed[v] = 0;
      link_trickle[v] = 0;
      launched_on[v] = 0;
    end
    link_hold = 0;
    link_delay_min = 2;
    link_delay_max = 6;
    link_extra = 0;
    ack_on = 0;
    ack_pct = 0;
    ack_spacing = 0;
    ack_bank_last[0] = 0;
    ack_bank_last[1] = 0;
    ack_sent = 0;
    ack_mask_zero = 0;
    ack_echo = 0;
    echo_delay_min = 20;
    echo_delay_max = 40;
    probe_seq = -1;
    probe_accept = 0;
    probe_latency = 0;
    probe_waiting = 0;
    window_on = 0;
    window_cycles = 0;
    window_accepts = 0;
    window_dispatches = 0;
    addr_req = null;
    data_req = null;
    other_req = null;
    other_left = 0;
    hready_now = 1;
    seen_readyout = 1;
    seen_resp = 0;
    seen_rdata = 0;
    error_first = 0;
    wait_count = 0;
    hrdata_known = 0;
    hrdata_hold = 0;
    ahb_errors_seen = 0;
    model = new();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    one_slave = test_name == "reset_fab" || test_name == "power_up";
    void'($urandom(seed));
    $display("[%s] start, seed %0d, core period %0.3f ns", test_name, seed, core_period);

    case (test_name)
      "workload":   test_workload();
      "idle":       test_idle();
      "select":     test_select();
      "feedback":   test_feedback();
      "fairness":   test_fairness();
      "ahb":        test_ahb();
      "reset_core": test_reset_core();
      "reset_fab":  test_reset_fab();
      "power_up":   test_power_up();
      "reset_both": test_reset_both();
      "reuse":      test_reuse();
      "mixed":      test_mixed();
      default:      model.fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

  // Watchdog, longer for the feedback run's counter section
  initial begin
    realtime limit;
    #1;
    limit = (test_name == "feedback") ? 250000 : 60000;
    #(limit - 1);
    model.fail($sformatf("watchdog: run still going after %0.0f ns", limit));
    finish_test();
  end

endmodule
