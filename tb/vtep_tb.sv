// Learner top-level testbench

`timescale 1ns/1ps

module vtep_tb;

  import vtep_tb_pkg::*;

  // design ports
  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic desc_valid;
  logic desc_ready;
  logic [127:0] desc_data;
  logic res_valid;
  logic [31:0] res_data;
  logic ntf_valid;
  logic ntf_ready;
  logic [95:0] ntf_data;
  logic reg_req;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [511:0] md_in;
  logic [511:0] md_out;
  logic scan_en;
  logic scan_mode;
  logic [NUM_BANKS-1:0] scan_in;
  logic [NUM_BANKS-1:0] scan_out;

  // inputs as the bench sets them at a rising edge
  logic desc_valid_next = 0;
  logic [127:0] desc_data_next = 0;
  logic ntf_ready_next = 0;
  logic [511:0] md_in_next = 0;
  logic reg_req_next = 0;
  logic reg_write_next = 0;
  logic [11:0] reg_addr_next = 0;
  logic [31:0] reg_wdata_next = 0;

  vtep_learner dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .res_valid(res_valid),
    .res_data(res_data),
    .ntf_valid(ntf_valid),
    .ntf_ready(ntf_ready),
    .ntf_data(ntf_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .md_in(md_in),
    .md_out(md_out),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "smoke";
  int unsigned seed = 1;
  real period_ns = 0.941;
  real core_period_ns = 0.941;
  real cfg_period_ns = 10.0;
  longint cycle = 0;

  bit verbose = 0;

  // Resets and scan_mode change at least this far from a rising edge of either clock.
  real edge_margin_ns = 0.1;

  initial begin
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "smoke";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_period_ns = period_ns;
    end
  end

  // first rising edge and period of each clock, in picoseconds
  longint core_rise_ps = 0;
  longint core_period_ps = 941;
  longint cfg_rise_ps = 0;
  longint cfg_period_ps = 10000;

  // core clock, split into whole picoseconds so the period is exact
  initial begin
    int period_ps;
    real high_ns;
    real low_ns;
    core_clk = 0;
    #0;
    period_ps = int'(core_period_ns * 1000.0 + 0.5);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    core_period_ps = period_ps;
    core_rise_ps = period_ps - period_ps / 2;
    forever begin
      #(low_ns);
      core_clk = 1;
      #(high_ns);
      core_clk = 0;
    end
  end

  // cfg clock at a seed-dependent phase
  initial begin
    int phase_ps;
    cfg_clk = 0;
    #0;
    phase_ps = 1 + (seed * 7919) % 9000;
    cfg_period_ps = longint'(cfg_period_ns * 1000.0);
    cfg_rise_ps = phase_ps + cfg_period_ps / 2;
    #(real'(phase_ps) / 1000.0);
    forever begin
      #(cfg_period_ns / 2.0);
      cfg_clk = ~cfg_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // distance from a time to the nearest rising edge of one clock
  function automatic longint edge_distance_ps(longint time_ps, longint rise_ps, longint period_ps);
    longint offset;
    offset = (time_ps - rise_ps) % period_ps;
    if (offset < 0) begin
      offset += period_ps;
    end
    return (offset < period_ps - offset) ? offset : period_ps - offset;
  endfunction

  // true when a time lies at least the margin from every rising edge of both clocks
  function automatic bit clear_of_edges(realtime at_ns);
    longint time_ps;
    longint margin_ps;
    time_ps = longint'(at_ns * 1000.0);
    margin_ps = longint'(edge_margin_ns * 1000.0);
    return edge_distance_ps(time_ps, core_rise_ps, core_period_ps) >= margin_ps
           && edge_distance_ps(time_ps, cfg_rise_ps, cfg_period_ps) >= margin_ps;
  endfunction

  // a random delay up to span_ns after which a reset pulse of either length starts and ends
  // clear of the clock edges
  function automatic real clear_delay(real span_ns, real length_ns, real other_length_ns = 0.0);
    real delay;
    do begin
      delay = real'(rng_below(1000)) / 1000.0 * span_ns;
    end while (!clear_of_edges($realtime + delay) || !clear_of_edges($realtime + delay + length_ns)
               || !clear_of_edges($realtime + delay + other_length_ns));
    return delay;
  endfunction

  // Apply the inputs on the falling edge. Driven on the rising edge itself, an input can
  // reach a flop behind a clock gate or a buffered clock before or after that flop's edge.
  always @(negedge core_clk) begin
    desc_valid = desc_valid_next;
    desc_data = desc_data_next;
    ntf_ready = ntf_ready_next;
    md_in = md_in_next;
  end

  always @(negedge cfg_clk) begin
    reg_req = reg_req_next;
    reg_write = reg_write_next;
    reg_addr = reg_addr_next;
    reg_wdata = reg_wdata_next;
  end

  // change scan_mode clear of both clocks, since it selects the reset path of both domains
  task automatic set_scan_mode(bit value);
    while (!clear_of_edges($realtime)) begin
      #0.01;
    end
    scan_mode = value;
  endtask

  // pass or fail
  task automatic finish_bench();
    $display("FIGURE cycles %0d", cycle);
    $display("[%0d] %s: %0d errors, %0d descriptors, %0d results, %0d notifications",
             cycle, test_name, error_count, sb.accept_count, sb.result_count, sb.notify_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // watchdog on simulated time
  longint watchdog_ns = 800000;

  initial begin
    #1;
    while ($time < watchdog_ns) begin
      #1000;
    end
    fail($sformatf("watchdog expired at %0d ns", watchdog_ns));
    finish_bench();
  end

  // metadata bus, checked against its input two cycles earlier
  logic [511:0] md_previous1;
  logic [511:0] md_previous2;
  int md_filled = 0;
  longint md_checked = 0;

  function automatic logic [511:0] random_word512();
    logic [511:0] word;
    for (int i = 0; i < 16; i++) begin
      word[i*32 +: 32] = rng32();
    end
    return word;
  endfunction

  always @(posedge core_clk) begin
    if (md_filled >= 2) begin
      md_checked <= md_checked + 1;
      if (md_out !== md_previous2) begin
        fail($sformatf("[%0d] md_out differs from md_in two cycles earlier", cycle));
      end
    end
    md_previous2 <= md_previous1;
    md_previous1 <= md_in;
    md_in_next = random_word512();
    if (md_filled < 2) begin
      md_filled <= md_filled + 1;
    end
  end

  scoreboard sb = new();
  logic [31:0] flip_staged = 0;
  bit raw_ways[int];
  bit allow_overrun = 0;
  bit sweep_used = 0;

  // ---------------------------------------------------------------------------------------
  // descriptor driver, result and notification monitors
  // ---------------------------------------------------------------------------------------

  typedef struct packed {
    logic [127:0] data;
    int gap;
    bit probe;
    bit timed;
  } send_t;

  send_t send_queue[$];
  send_t presented;
  logic [15:0] next_seq = 0;
  bit random_idle_data = 1;

  // acceptance window for throughput figures
  bit window_open = 0;
  longint window_accepts = 0;
  longint window_cycles = 0;
  bit window_valid_dropped = 0;
  longint first_accept_cycle = -1;
  longint last_accept_cycle = -1;
  bit mark_first_accept = 0;
  bit waiting_at_reset = 0;
  longint stall_count = 0;
  longint marked_accept_cycle = -1;

  // ntf_ready policy: 0 always ready, 1 held low, 2 random
  int ntf_policy = 0;
  int ntf_ready_percent = 50;

  // reset tracking
  int core_reset_edges = 0;
  realtime core_reset_fall = -1.0;
  bit core_clearing = 0;
  longint core_release_cycle = -1;
  longint desc_ready_rise_cycle = -1;
  int clear_low_cycles = 256;
  int clear_high_cycles = 300;
  bit ntf_held_previous = 0;
  logic [95:0] ntf_data_previous;

  initial begin
    core_rst_n = 1;
    cfg_rst_n = 1;
    desc_valid = 0;
    desc_data = 0;
    ntf_ready = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
    md_in = 0;
    md_previous1 = 0;
    md_previous2 = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;
    presented = '0;
    ntf_data_previous = 0;
  end

  always @(posedge core_clk) begin
    bit accepted;
    bit in_reset;

    // descriptor handshake
    sb.now = cycle;
    accepted = desc_valid && desc_ready;
    if (accepted) begin
      sb.on_accept(desc_data, presented.probe, presented.timed);
      if (first_accept_cycle < 0) begin
        first_accept_cycle = cycle;
      end
      if (mark_first_accept) begin
        marked_accept_cycle = cycle;
        mark_first_accept = 0;
      end
      last_accept_cycle = cycle;
    end
    if (desc_valid && !desc_ready && core_rst_n && !core_clearing) begin
      stall_count++;
    end
    if (window_open) begin
      window_cycles++;
      if (accepted) begin
        window_accepts++;
      end
      if (!desc_valid) begin
        window_valid_dropped = 1;
      end
    end

    // Judge results and notifications only outside core reset. A netlist from a random
    // start can show them before the first edge of reset has acted.
    if (res_valid && core_rst_n) begin
      if (verbose && sb.flights.size() > 0) begin
        $display("[%0d] result seq %04h %s bd %03h for mac %012h ipv4 %08h%s, %0d cycles", cycle, res_data[31:16],
                 status_name(int'(res_data[3:0])), res_data[15:4], sb.flights[0].data[103:56], sb.flights[0].data[55:24],
                 sb.flights[0].data[0] ? " learn_disable" : "", cycle - sb.flights[0].accepted);
      end
      sb.on_result(res_data);
    end
    if (ntf_held_previous && core_rst_n && core_reset_edges == 0) begin
      if (!ntf_valid || ntf_data != ntf_data_previous) begin
        fail($sformatf("[%0d] ntf_valid or ntf_data changed before ntf_ready", cycle));
      end
    end
    ntf_held_previous = ntf_valid && !ntf_ready;
    ntf_data_previous = ntf_data;
    if (ntf_valid && ntf_ready && core_rst_n) begin
      if (verbose) begin
        $display("[%0d] notification %s kind %0d bd %03h mac %012h ipv4 %08h", cycle, event_name(int'(ntf_data[94:92])),
                 ntf_data[95], ntf_data[91:80], ntf_data[79:32], ntf_data[31:0]);
      end
      sb.on_notification(ntf_data);
    end

    // Core reset: outputs quiet one edge after assertion, everything in flight is lost. An
    // edge at the very time of the assertion counts as the last edge before it.
    in_reset = !core_rst_n && $realtime > core_reset_fall;
    if (in_reset) begin
      if (core_reset_edges == 0) begin
        sb.reset_model();
        raw_ways.delete();
        core_clearing = 1;
        desc_ready_rise_cycle = -1;
        mark_first_accept = 1;
        marked_accept_cycle = -1;
        waiting_at_reset = desc_valid || send_queue.size() > 0;
      end else if (desc_ready || res_valid || ntf_valid) begin
        fail($sformatf("[%0d] desc_ready, res_valid or ntf_valid high in core reset", cycle));
      end
      core_reset_edges++;
      core_release_cycle = -1;
    end else begin
      if (core_reset_edges > 0) begin
        core_release_cycle = cycle;
      end
      core_reset_edges = 0;
      if (core_clearing) begin
        if (desc_ready) begin
          core_clearing = 0;
          desc_ready_rise_cycle = cycle;
          if (core_release_cycle >= 0 && cycle - core_release_cycle < clear_low_cycles) begin
            fail($sformatf("[%0d] desc_ready rose %0d cycles after core reset, before the tables were cleared",
                           cycle, cycle - core_release_cycle));
          end
        end else if (res_valid || ntf_valid) begin
          fail($sformatf("[%0d] res_valid or ntf_valid while the tables clear", cycle));
        end
        if (core_clearing && core_release_cycle >= 0 && cycle - core_release_cycle > clear_high_cycles) begin
          fail($sformatf("[%0d] desc_ready still low %0d cycles after core reset", cycle, cycle - core_release_cycle));
          core_release_cycle = -1;
        end
      end
    end

    // present the next descriptor
    if (accepted || !desc_valid) begin
      if (send_queue.size() > 0 && send_queue[0].gap > 0) begin
        send_queue[0].gap--;
        desc_valid_next = 0;
        desc_data_next = random_idle_data ? {rng32(), rng32(), rng32(), rng32()} : 128'd0;
      end else if (send_queue.size() > 0) begin
        presented = send_queue.pop_front();
        desc_valid_next = 1;
        desc_data_next = presented.data;
      end else begin
        desc_valid_next = 0;
        desc_data_next = random_idle_data ? {rng32(), rng32(), rng32(), rng32()} : 128'd0;
      end
    end

    // notification acceptance
    case (ntf_policy)
      0: ntf_ready_next = 1;
      1: ntf_ready_next = 0;
      default: ntf_ready_next = (rng_below(100) < ntf_ready_percent);
    endcase
  end

  // ---------------------------------------------------------------------------------------
  // register port (cfg_clk), four-phase
  // ---------------------------------------------------------------------------------------

  bit reg_req_previous = 0;
  bit reg_ack_previous = 0;
  logic [31:0] reg_rdata_previous = 0;
  int cfg_reset_edges = 0;
  int ack_limit = 11;
  int ack_fall_limit = 4;
  int cpu_delay_max = 2;
  realtime cfg_reset_fall = -1.0;

  // An edge at the very time of the reset's assertion counts as the last edge before it,
  // because the design can take the edge either way.
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n && $realtime > cfg_reset_fall) begin
      if (cfg_reset_edges > 0 && reg_ack) begin
        fail($sformatf("[%0d] reg_ack high in cfg reset", cycle));
      end
      cfg_reset_edges++;
    end else begin
      if (cfg_reset_edges == 0) begin
        if (reg_ack && !reg_ack_previous && !reg_req_previous) begin
          fail($sformatf("[%0d] reg_ack rose without reg_req", cycle));
        end
        if (!reg_ack && reg_ack_previous && reg_req_previous) begin
          fail($sformatf("[%0d] reg_ack fell while reg_req was still high", cycle));
        end
        if (reg_ack && reg_ack_previous && !reg_write && reg_rdata != reg_rdata_previous) begin
          fail($sformatf("[%0d] reg_rdata changed while reg_ack was high", cycle));
        end
      end
      cfg_reset_edges = 0;
    end
    reg_req_previous = reg_req;
    reg_ack_previous = reg_ack;
    reg_rdata_previous = reg_rdata;
  end

  int last_ack_wait = 0;
  realtime last_transfer_end = -1.0;

  // One handshake; done is 0 when a cfg reset cut it off. A transfer that follows another
  // at once starts on the edge where the previous acknowledge was seen low.
  task automatic port_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                               output logic [31:0] rdata, output bit done);
    int waited;
    done = 0;
    rdata = 0;
    if ($realtime != last_transfer_end) begin
      @(posedge cfg_clk);
    end
    while (!cfg_rst_n || reg_ack) begin
      @(posedge cfg_clk);
    end
    reg_write_next = write;
    reg_addr_next = addr;
    reg_wdata_next = wdata;
    reg_req_next = 1;

    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (!reg_ack && cfg_rst_n && waited < ack_limit);
    last_ack_wait = waited;
    if (!cfg_rst_n) begin
      reg_req_next = 0;
      return;
    end
    if (!reg_ack) begin
      fail($sformatf("[%0d] no reg_ack within %0d cfg cycles for %s %03h", cycle, ack_limit - 1, write ? "write" : "read", addr));
      reg_req_next = 0;
      return;
    end
    rdata = reg_rdata;
    repeat (rng_below(cpu_delay_max + 1)) @(posedge cfg_clk);

    reg_req_next = 0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack && cfg_rst_n && waited < ack_fall_limit + 20);
    if (waited > ack_fall_limit && cfg_rst_n) begin
      fail($sformatf("[%0d] reg_ack fell %0d cfg cycles after reg_req, limit 3", cycle, waited - 1));
    end
    if (reg_ack) begin
      return;
    end
    reg_write_next = 1'(rng32());
    reg_addr_next = 12'(rng32());
    reg_wdata_next = rng32();
    done = cfg_rst_n;
    last_transfer_end = $realtime;
  endtask

  // Every register access goes through one server process, so that the handshake is
  // compiled once rather than at each call site.
  typedef struct packed {
    bit is_command;
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
    bit with_key;
    logic [31:0] key_lo;
    logic [31:0] key_hi;
    logic [31:0] value;
    bit with_location;
    logic [31:0] location;
    bit with_flip;
    logic [31:0] flip;
    logic [3:0] op;
    bit read_results;
  } cpu_request_t;

  typedef struct packed {
    bit done;
    logic [31:0] rdata;
    logic [31:0] status;
    logic [119:0] entry;
    logic [31:0] info;
  } cpu_reply_t;

  cpu_request_t cpu_requests[$];
  cpu_reply_t cpu_replies[int];
  int cpu_issued = 0;
  int cpu_served = 0;
  event cpu_request_event;
  event cpu_reply_event;

  initial begin
    cpu_request_t request;
    cpu_reply_t reply;
    logic [11:0] addresses[$];
    logic [31:0] values[$];
    bit writes[$];
    logic [31:0] data;
    bit done;
    int polls;
    forever begin
      while (cpu_requests.size() == 0) begin
        @(cpu_request_event);
      end
      request = cpu_requests.pop_front();
      reply.done = 1;
      reply.rdata = 0;
      reply.status = 0;
      reply.entry = 0;
      reply.info = 0;

      // staging writes, then the access itself
      addresses.delete();
      values.delete();
      writes.delete();
      if (request.with_key) begin
        addresses.push_back(ADDR_KEY_LO);
        values.push_back(request.key_lo);
        addresses.push_back(ADDR_KEY_HI);
        values.push_back(request.key_hi);
        addresses.push_back(ADDR_VALUE);
        values.push_back(request.value);
      end
      if (request.with_location) begin
        addresses.push_back(ADDR_LOCATION);
        values.push_back(request.location);
      end
      if (request.with_flip) begin
        addresses.push_back(ADDR_FLIP);
        values.push_back(request.flip);
      end
      foreach (addresses[i]) begin
        writes.push_back(1);
      end
      if (request.is_command) begin
        addresses.push_back(ADDR_COMMAND);
        values.push_back({28'd0, request.op});
        writes.push_back(1);
      end else begin
        addresses.push_back(request.addr);
        values.push_back(request.data);
        writes.push_back(request.write);
      end
      foreach (addresses[i]) begin
        if (reply.done) begin
          port_transfer(writes[i], addresses[i], values[i], data, done);
          reply.rdata = data;
          reply.done = done;
        end
      end

      // completion and result registers
      if (request.is_command && reply.done) begin
        polls = 0;
        do begin
          port_transfer(0, ADDR_STATUS, 0, data, done);
          polls++;
        end while (done && data[0] && polls < 400);
        reply.status = data;
        reply.done = done;
        if (done && data[0]) begin
          fail($sformatf("[%0d] command %0d still busy after %0d polls", cycle, request.op, polls));
          reply.done = 0;
        end
      end
      if (request.is_command && request.read_results && reply.done) begin
        for (int i = 0; i < 5; i++) begin
          if (reply.done) begin
            port_transfer(0, (i < 4) ? ADDR_RESULT0 + 12'(4 * i) : ADDR_RESULT_INFO, 0, data, done);
            reply.done = done;
            if (i < 3) begin
              reply.entry[i*32 +: 32] = data;
            end else if (i == 3) begin
              reply.entry[119:96] = data[23:0];
            end else begin
              reply.info = data;
            end
          end
        end
      end
      cpu_served++;
      cpu_replies[cpu_served] = reply;
      ->cpu_reply_event;
    end
  end

  // command results
  logic [119:0] result_entry;
  logic [31:0] result_info;
  logic [31:0] last_status;

  // VNI mappings that the bench has added
  logic [11:0] vni_bd[logic [23:0]];
  logic [23:0] bd_vni[logic [11:0]];
  logic [23:0] vni_list[$];

  // minimum reset lengths
  real core_reset_min_ns;
  real cfg_reset_min_ns;

  // VNI of the fence keys
  int fence_count = 0;
  logic [23:0] fence_vni;
  bit fence_vni_valid = 0;

  // ---------------------------------------------------------------------------------------
  // bench procedures, kept in a class so that each is compiled once
  // ---------------------------------------------------------------------------------------

  class bench_runner;

    task automatic progress(string text);
      $display("[%0d] %s: %s", cycle, test_name, text);
    endtask

    // queue one descriptor
    task automatic send(logic [23:0] vni, logic [47:0] mac, logic [31:0] ip, bit learn_disable = 0, int gap = 0, bit probe = 0, bit timed = 0);
      send_t item;
      item.data = descriptor(vni, mac, ip, next_seq, learn_disable, 7'(rng32()));
      item.gap = gap;
      item.probe = probe;
      item.timed = timed;
      next_seq++;
      send_queue.push_back(item);
    endtask

    task automatic wait_cycles(int count);
      repeat (count) @(posedge core_clk);
    endtask

    // wait until every queued descriptor has its result
    task automatic wait_results(int limit = 200000);
      int waited;
      waited = 0;
      while ((send_queue.size() > 0 || desc_valid || sb.flights.size() > 0) && waited < limit) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= limit) begin
        fail($sformatf("[%0d] %0d descriptors still without a result", cycle, sb.flights.size() + send_queue.size()));
      end
    endtask

    function automatic cpu_request_t empty_request();
      return '0;
    endfunction

    task automatic cpu_call(input cpu_request_t request, output cpu_reply_t reply);
      int id;
      cpu_issued++;
      id = cpu_issued;
      cpu_requests.push_back(request);
      ->cpu_request_event;
      while (cpu_served < id) begin
        @(cpu_reply_event);
      end
      reply = cpu_replies[id];
      cpu_replies.delete(id);
    endtask

    task automatic reg_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                output logic [31:0] rdata, output bit done);
      cpu_request_t request;
      cpu_reply_t reply;
      request = empty_request();
      request.write = write;
      request.addr = addr;
      request.data = wdata;
      cpu_call(request, reply);
      rdata = reply.rdata;
      done = reply.done;
    endtask

    task automatic reg_wr(logic [11:0] addr, logic [31:0] data);
      logic [31:0] unused;
      bit done;
      reg_transfer(1, addr, data, unused, done);
    endtask

    task automatic reg_rd(input logic [11:0] addr, output logic [31:0] data);
      bit done;
      reg_transfer(0, addr, 0, data, done);
    endtask

    task automatic reg_expect(logic [11:0] addr, logic [31:0] mask, logic [31:0] expected, string what);
      logic [31:0] data;
      reg_rd(addr, data);
      if ((data & mask) != (expected & mask)) begin
        fail($sformatf("[%0d] %s: register %03h reads %08h, expected %08h (mask %08h)", cycle, what, addr, data, expected, mask));
      end
    endtask

    function automatic logic [31:0] key_hi_word(logic kind, logic [59:0] key, logic is_static);
      return {2'b00, is_static, kind, key[59:32]};
    endfunction

    function automatic logic [31:0] location_word(int bank, int bucket, int way);
      return {18'd0, 2'(way), 1'b0, 3'(bank), 8'(bucket)};
    endfunction

    task automatic stage_key(logic kind, logic [59:0] key, logic is_static, logic [31:0] value);
      reg_wr(ADDR_KEY_LO, key[31:0]);
      reg_wr(ADDR_KEY_HI, key_hi_word(kind, key, is_static));
      reg_wr(ADDR_VALUE, value);
    endtask

    // a command with optional staging; outcome is -1 when none came
    task automatic command(input cpu_request_t request, output int outcome);
      cpu_reply_t reply;
      request.is_command = 1;
      cpu_call(request, reply);
      outcome = -1;
      if (!reply.done) begin
        return;
      end
      last_status = reply.status;
      if (reply.status[2] && !allow_overrun) begin
        fail($sformatf("[%0d] STATUS overrun after command %0d", cycle, request.op));
      end
      outcome = int'(reply.status[7:4]);
      if (request.read_results) begin
        result_entry = reply.entry;
        result_info = reply.info;
      end
    endtask

    task automatic run_command(input int op, output int outcome, input bit read_results = 0);
      cpu_request_t request;
      request = empty_request();
      request.op = 4'(op);
      request.read_results = read_results;
      command(request, outcome);
    endtask

    function automatic cpu_request_t key_request(int op, logic kind, logic [59:0] key, logic is_static, logic [31:0] value, bit read_results);
      cpu_request_t request;
      request = empty_request();
      request.op = 4'(op);
      request.with_key = 1;
      request.key_lo = key[31:0];
      request.key_hi = key_hi_word(kind, key, is_static);
      request.value = value;
      request.read_results = read_results;
      return request;
    endfunction

    task automatic cpu_add(logic kind, logic [59:0] key, logic [31:0] value, logic is_static, int expected = OUTCOME_DONE,
                           bit read_results = 0);
      int outcome;
      command(key_request(CMD_ADD, kind, key, is_static, value, read_results), outcome);
      sb.note_add(kind, key, value, is_static, outcome, expected);
    endtask

    task automatic cpu_delete(logic kind, logic [59:0] key, int expected);
      int outcome;
      command(key_request(CMD_DELETE, kind, key, 0, 0, 0), outcome);
      sb.note_delete(kind, key, outcome, expected);
    endtask

    // LOOKUP, checked against the settled model
    task automatic cpu_lookup_check(logic kind, logic [59:0] key, bit exact_age = 1, bit expect_hit_bit = 0, bit check_hit = 0);
      int outcome;
      command(key_request(CMD_LOOKUP, kind, key, 0, 0, 1), outcome);
      sb.check_lookup(kind, key, outcome, result_entry, result_info, exact_age, expect_hit_bit, check_hit);
    endtask

    task automatic cpu_read_raw(int bank, int bucket, int way);
      int outcome;
      cpu_request_t request;
      request = empty_request();
      request.op = CMD_READ_RAW;
      request.with_location = 1;
      request.location = location_word(bank, bucket, way);
      request.read_results = 1;
      command(request, outcome);
      if (outcome != OUTCOME_DONE) begin
        fail($sformatf("[%0d] READ_RAW %0d/%0d/%0d: outcome %0d", cycle, bank, bucket, way, outcome));
      end
    endtask

    // WRITE_RAW with up to two codeword bits inverted (bit index < 0 for none)
    task automatic cpu_write_raw(int bank, int bucket, int way, logic kind, logic [59:0] key, logic [31:0] value,
                                 logic is_static, int flip_a = -1, int flip_b = -1, bit track = 1, bit read_results = 0);
      int outcome;
      cpu_request_t request;
      logic [31:0] flip;
      flip = 0;
      if (flip_a >= 0) begin
        flip[6:0] = 7'(flip_a);
        flip[7] = 1;
      end
      if (flip_b >= 0) begin
        flip[14:8] = 7'(flip_b);
        flip[15] = 1;
      end
      request = key_request(CMD_WRITE_RAW, kind, key, is_static, value, read_results);
      request.with_location = 1;
      request.location = location_word(bank, bucket, way);
      request.with_flip = flip != flip_staged;
      request.flip = flip;
      flip_staged = flip;
      raw_ways[bucket_index(3'(bank), 8'(bucket)) * 4 + way] = 1;
      command(request, outcome);
      if (outcome != OUTCOME_DONE) begin
        fail($sformatf("[%0d] WRITE_RAW %0d/%0d/%0d: outcome %0d", cycle, bank, bucket, way, outcome));
      end
      if (track) begin
        key_record r;
        r = sb.record(name_of(kind, key));
        sb.outside_change(r, make_state(1, is_static, value));
        r.single_error = (flip_a >= 0) != (flip_b >= 0);
        r.single_error_version = r.last_index();
        r.single_error_slot = bucket_index(3'(bank), 8'(bucket)) * 4 + way;
      end
    endtask

    // CONTROL and SWEEP_INTERVAL, with the model following
    task automatic set_control(int new_age_limit, int new_path_limit, bit new_sweep_enable);
      if (sb.sweep_enable && !new_sweep_enable) begin
        sb.sweep_active_until = cycle + 2000;
      end

      // the core uses the new value from the acknowledge on, so widen the model first
      if (new_age_limit < sb.age_limit) begin
        sb.age_limit = new_age_limit;
      end
      sb.sweep_enable = sb.sweep_enable || new_sweep_enable;
      sb.update_age_guard();
      reg_wr(ADDR_CONTROL, {15'd0, new_sweep_enable, 4'd0, 4'(new_path_limit), 5'd0, 3'(new_age_limit)});
      if (new_sweep_enable) begin
        sweep_used = 1;
      end
      sb.age_limit = new_age_limit;
      sb.path_limit = new_path_limit;
      sb.sweep_enable = new_sweep_enable;
      sb.update_age_guard(200);
    endtask

    task automatic set_sweep_interval(int interval);
      if (interval < sb.sweep_interval) begin
        sb.sweep_interval = interval;
        sb.update_age_guard();
      end
      reg_wr(ADDR_SWEEP_INTERVAL, 32'(interval));
      sb.sweep_interval = interval;
      sb.update_age_guard(200);
    endtask

    task automatic add_vni(logic [23:0] vni, logic [11:0] bd);
      cpu_add(KIND_VNI, vni_key(vni), {20'd0, bd}, 1);
      vni_bd[vni] = bd;
      bd_vni[bd] = vni;
      vni_list.push_back(vni);
    endtask

    // a VNI and bridge domain not used yet
    task automatic new_vni(output logic [23:0] vni, output logic [11:0] bd);
      do begin
        vni = 24'(rng32());
        bd = 12'(rng32());
      end while (vni_bd.exists(vni) || bd_vni.exists(bd) || bd == 0);
      add_vni(vni, bd);
    endtask

    task automatic core_reset_pulse(real length_ns, bit random_phase = 1);
      if (random_phase) begin
        #(clear_delay(0.9 * core_period_ns, length_ns));
      end
      core_rst_n = 0;
      core_reset_fall = $realtime;
      #(length_ns);
      core_rst_n = 1;
    endtask

    // registers and core copies return to their reset values
    function automatic void cfg_reset_model();
      if (sb.sweep_enable) begin
        sb.sweep_active_until = cycle + 200;
      end
      sb.age_limit = 7;
      sb.path_limit = 8;
      sb.sweep_enable = 0;
      sb.sweep_interval = 4096;
      flip_staged = 0;
      sb.update_age_guard(200);
    endfunction

    task automatic cfg_reset_pulse(real length_ns, bit random_phase = 1);
      if (random_phase) begin
        #(clear_delay(0.9 * cfg_period_ns, length_ns));
      end
      cfg_rst_n = 0;
      cfg_reset_fall = $realtime;
      cfg_reset_model();
      #(length_ns);
      cfg_rst_n = 1;
    endtask

    // wait for desc_ready after a core reset
    task automatic wait_core_ready(int limit = 2000);
      int waited;
      waited = 0;
      @(posedge core_clk);
      while ((core_clearing || !core_rst_n) && waited < limit) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= limit) begin
        fail($sformatf("[%0d] core never became ready", cycle));
      end
    endtask

    // Learn a fresh key and probe it until it hits. Updates are taken in order, so every
    // earlier update has been applied by then.
    task automatic fence(int limit = 100000);
      logic [47:0] mac;
      logic [31:0] ip;
      int waited;
      key_record r;
      if (!fence_vni_valid) begin
        logic [11:0] bd;
        new_vni(fence_vni, bd);
        fence_vni_valid = 1;
      end
      waited = 0;
      for (int attempt = 0; attempt < 3; attempt++) begin
        do begin
          mac = random_mac();
          ip = rng32();
          r = sb.record(name_of(KIND_MAC, mac_key(vni_bd[fence_vni], mac)));
        end while (r.history.size() > 1 || r.final_state().present);
        fence_count++;
        send(fence_vni, mac, ip);
        wait_results();
        while (!r.failed && waited <= limit) begin
          send(fence_vni, mac, ip, 1, 8, 1);
          wait_results();
          waited = waited + 20;
          if (!r.loose && r.floor == r.last_index() && r.final_state().present) begin
            wait_cycles(40);
            return;
          end
        end
      end
      fail($sformatf("[%0d] fence key never learned", cycle));
    endtask

    task automatic settle();
      wait_results();
      fence();
      sb.settle_model();
    endtask

    // probe every settled MAC binding at line rate, then read a few back through the register port
    task automatic probe_table(int cpu_samples);
      kkey_t names[$];
      foreach (sb.records[name]) begin
        if (name[60] == KIND_MAC && bd_vni.exists(name[59:48])) begin
          names.push_back(name);
        end
      end
      progress($sformatf("probing %0d MAC bindings", names.size()));
      foreach (names[i]) begin
        key_record r;
        state_t s;
        logic [31:0] ip;
        r = sb.records[names[i]];
        s = r.final_state();
        ip = s.present ? s.value : (r.values_seen.size() > 0 ? r.values_seen[0] : rng32());
        send(bd_vni[names[i][59:48]], names[i][47:0], ip, 1, 0, 1);
      end
      wait_results();
      sb.settle_model();
      for (int i = 0; i < cpu_samples && names.size() > 0; i++) begin
        kkey_t name;
        name = names[rng_below(names.size())];
        cpu_lookup_check(KIND_MAC, name[59:0], !sweep_used);

        // the way that LOOKUP named holds the same entry
        if (result_info[2]) begin
          logic [119:0] found;
          logic [31:0] info;
          found = result_entry;
          info = result_info;
          cpu_read_raw(int'(info[10:8]), int'(info[23:16]), int'(info[1:0]));
          if (result_entry != found || result_info != info) begin
            fail($sformatf("[%0d] READ_RAW of %s: %030h info %08h, LOOKUP gave %030h info %08h", cycle,
                           name_text(name), result_entry, result_info, found, info));
          end
        end
      end
    endtask

  `include "vtep_tb_tests.svh"

  endclass

  bench_runner bench = new();

  // ---------------------------------------------------------------------------------------
  // run selection
  // ---------------------------------------------------------------------------------------

  initial begin
    #0;
    rng_seed(seed);
    hash_init();
    null_space_init();
    if (!pin_init()) begin
      fail("the hash columns cannot fix both candidates of a MAC");
    end
    core_reset_min_ns = 4.0 * core_period_ns;
    cfg_reset_min_ns = 4.0 * cfg_period_ns + 4.0 * core_period_ns;
    sb.update_age_guard();
    bench.check_hash();
    bench.progress($sformatf("seed %0d, core_clk %.3f ns, cfg_clk %.1f ns, %0d banks", seed, core_period_ns, cfg_period_ns, NUM_BANKS));

    case (test_name)
      "smoke": bench.test_smoke();
      "workload": bench.test_workload();
      "burst": bench.test_burst();
      "coalesce": bench.test_coalesce();
      "moves": bench.test_moves();
      "backpressure": bench.test_backpressure();
      "displace": bench.test_displace();
      "sweep": bench.test_sweep();
      "core_reset": bench.test_core_reset();
      "cfg_reset": bench.test_cfg_reset();
      "both_resets": bench.test_both_resets();
      "mixed": bench.test_mixed();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (md_checked == 0) begin
      fail("md_out never checked");
    end
    finish_bench();
  end

endmodule
