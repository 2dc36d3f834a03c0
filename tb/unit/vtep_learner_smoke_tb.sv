// Learner smoke test

`timescale 1ps/100fs

module vtep_learner_smoke_tb;
  import vtep_pkg::*;

  localparam int CORE_PERIOD_PS = 941;
  localparam int CFG_PERIOD_PS = 10000;
  localparam int MAX_LATENCY = 12;
  localparam int POOL_DEPTH = 8;

  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_SWEEP_INTERVAL = 12'h008;
  localparam logic [11:0] ADDR_KEY_LO = 12'h010;
  localparam logic [11:0] ADDR_KEY_HI = 12'h014;
  localparam logic [11:0] ADDR_VALUE = 12'h018;
  localparam logic [11:0] ADDR_COMMAND = 12'h024;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_RESULT0 = 12'h030;
  localparam logic [11:0] ADDR_RESULT1 = 12'h034;
  localparam logic [11:0] ADDR_RESULT_INFO = 12'h040;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [127:0] desc_data = '0;
  logic res_valid;
  logic [31:0] res_data;
  logic ntf_valid;
  logic ntf_ready = 1'b1;
  logic [95:0] ntf_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [511:0] md_in = '0;
  logic [511:0] md_out;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [NUM_BANKS-1:0] scan_in = '0;
  logic [NUM_BANKS-1:0] scan_out;

  vtep_learner dut (.*);

  always #(CORE_PERIOD_PS / 2.0) core_clk = !core_clk;
  always #(CFG_PERIOD_PS / 2.0) cfg_clk = !cfg_clk;

  // cycle count and watchdog
  int cycle = 0;
  int errors = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > 200000) begin
      $display("SMOKE FAIL watchdog at cycle %0d", cycle);
      $fatal(1);
    end
  end

  // expected results, in order
  logic [15:0] expect_seq [$];
  logic [11:0] expect_bd [$];
  logic [3:0] expect_status [$];
  int accept_cycle [$];
  int max_latency = 0;
  int burst_latency = 0;
  bit in_burst = 1'b0;
  int results = 0;

  always @(negedge core_clk) begin
    if (desc_valid && desc_ready) begin
      accept_cycle.push_back(cycle);
    end
  end

  always @(negedge core_clk) begin
    if (res_valid) begin
      int latency;
      results++;
      latency = cycle - accept_cycle.pop_front();
      if (in_burst) begin
        burst_latency = latency > burst_latency ? latency : burst_latency;
      end else if (latency > max_latency) begin
        max_latency = latency;
      end
      if (expect_seq.size() == 0) begin
        $display("SMOKE ERROR unexpected result %h", res_data);
        errors++;
      end else begin
        logic [15:0] seq;
        logic [11:0] bd;
        logic [3:0] status;
        seq = expect_seq.pop_front();
        bd = expect_bd.pop_front();
        status = expect_status.pop_front();
        if (res_data != {seq, bd, status}) begin
          $display("SMOKE ERROR result seq %h bd %h status %0d, expected seq %h bd %h status %0d",
                   res_data[31:16], res_data[15:4], res_data[3:0], seq, bd, status);
          errors++;
        end else begin
          if (!in_burst) begin
            $display("  result seq %h bd %h status %0d after %0d cycles", seq, bd, status, latency);
          end
        end
      end
    end
  end

  // notifications
  logic [95:0] notifications [$];

  always @(negedge core_clk) begin
    if (ntf_valid && ntf_ready) begin
      notifications.push_back(ntf_data);
      $display("  notification event %0d bd %h mac %h ipv4 %h", ntf_data[94:92], ntf_data[91:80], ntf_data[79:32], ntf_data[31:0]);
    end
  end

  // register access, four-phase
  task automatic reg_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    while (!reg_ack) begin
      @(negedge cfg_clk);
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack) begin
      @(negedge cfg_clk);
    end
  endtask

  task automatic reg_write_word(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] ignored;
    reg_access(1'b1, addr, wdata, ignored);
  endtask

  task automatic reg_read_word(input logic [11:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, '0, rdata);
  endtask

  // descriptors
  task automatic send(input logic [23:0] vni, input logic [47:0] mac, input logic [31:0] ipv4, input logic [15:0] seq,
                      input logic learn_disable, input logic [11:0] bd, input logic [3:0] status);
    expect_seq.push_back(seq);
    expect_bd.push_back(bd);
    expect_status.push_back(status);
    @(negedge core_clk);
    desc_valid = 1'b1;
    desc_data = {vni, mac, ipv4, seq, 7'd0, learn_disable};
    while (!desc_ready) begin
      @(negedge core_clk);
    end
    @(posedge core_clk);
  endtask

  task automatic idle(input int cycles);
    @(negedge core_clk);
    desc_valid = 1'b0;
    repeat (cycles) begin
      @(negedge core_clk);
    end
  endtask

  task automatic drain;
    idle(1);
    while (expect_seq.size() != 0) begin
      @(negedge core_clk);
    end
  endtask

  // candidate banks and buckets of every lookup against the package function
  task automatic check_masks(input string stage, input logic kind, input logic [KEY_BITS-1:0] key,
                             input logic [NUM_BANKS-1:0] mask_a, input logic [BUCKET_BITS-1:0] bucket_a,
                             input logic [NUM_BANKS-1:0] mask_b, input logic [BUCKET_BITS-1:0] bucket_b);
    logic [2*(BANK_BITS+BUCKET_BITS)-1:0] expected;
    expected = vtep_pkg::candidates(kind, key);
    if (mask_a != NUM_BANKS'(1) << expected[2*BUCKET_BITS+BANK_BITS +: BANK_BITS] ||
        bucket_a != expected[BUCKET_BITS+BANK_BITS +: BUCKET_BITS] ||
        mask_b != NUM_BANKS'(1) << expected[BUCKET_BITS +: BANK_BITS] ||
        bucket_b != expected[BUCKET_BITS-1:0]) begin
      $display("SMOKE ERROR %s candidates of key %h", stage, key);
      errors++;
    end
  endtask

  always @(negedge core_clk) begin
    if (dut.u_lookup1_pool.in_valid) begin
      check_masks("lookup-1", KIND_VNI, {36'd0, dut.u_lookup1_pool.in_key}, dut.u_lookup1_pool.in_mask_a,
                  dut.u_lookup1_pool.in_bucket_a, dut.u_lookup1_pool.in_mask_b, dut.u_lookup1_pool.in_bucket_b);
    end
    if (dut.u_lookup2_pool.in_valid) begin
      check_masks("lookup-2", KIND_MAC, dut.u_lookup2_pool.in_key, dut.u_lookup2_pool.in_mask_a,
                  dut.u_lookup2_pool.in_bucket_a, dut.u_lookup2_pool.in_mask_b, dut.u_lookup2_pool.in_bucket_b);
    end
  end

  // every lookup that reaches a partition reads one of its key's candidate buckets
  always @(negedge core_clk) begin
    logic [2*(BANK_BITS+BUCKET_BITS)-1:0] expected;
    logic [BANK_BITS-1:0] bank_a;
    logic [BANK_BITS-1:0] bank_b;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (core_rst_n && dut.req_valid[bank] && dut.req_op[bank] == OP_LOOKUP) begin
        expected = candidates(dut.req_kind[bank], dut.req_key[bank]);
        bank_a = expected[2*BUCKET_BITS+BANK_BITS +: BANK_BITS];
        bank_b = expected[BUCKET_BITS +: BANK_BITS];
        if (!(bank_a == BANK_BITS'(bank) && dut.req_bucket[bank] == expected[BUCKET_BITS+BANK_BITS +: BUCKET_BITS]) &&
            !(bank_b == BANK_BITS'(bank) && dut.req_bucket[bank] == expected[BUCKET_BITS-1:0])) begin
          $display("SMOKE ERROR lookup of kind %0d key %h at bank %0d bucket %h at cycle %0d", dut.req_kind[bank],
                   dut.req_key[bank], bank, dut.req_bucket[bank], cycle);
          errors++;
        end
      end
    end
  end

  // the scheduler's lookup-2 demand counter against what it counts
  always @(negedge core_clk) begin
    int occupied;
    occupied = dut.u_lookup2_pool.in_valid + $countones(dut.u_response_crossbar.l1_valid);
    for (int i = 0; i < POOL_DEPTH; i++) begin
      occupied += dut.u_lookup2_pool.state[i] != 2'd0;
    end
    if (core_rst_n && dut.u_scheduler.demand != occupied) begin
      $display("SMOKE ERROR lookup-2 demand %0d, occupied %0d at cycle %0d", dut.u_scheduler.demand, occupied, cycle);
      errors++;
    end
  end

  // the registered ready flags of lookup-1 against the banks of waiting lookup-2 entries
  always @(negedge core_clk) begin
    logic [NUM_BANKS-1:0] banks;
    logic ready;
    banks = '0;
    for (int i = 0; i < POOL_DEPTH; i++) begin
      if (dut.u_lookup2_pool.state[i] == 2'd1) begin
        banks |= dut.u_lookup2_pool.wait_mask_a[i] | dut.u_lookup2_pool.wait_mask_b[i];
      end
    end
    for (int i = 0; i < POOL_DEPTH; i++) begin
      ready = dut.u_lookup1_pool.state[i] == 2'd1 &&
              ((dut.u_lookup1_pool.wait_mask_a[i] | dut.u_lookup1_pool.wait_mask_b[i]) & banks) == '0;
      if (core_rst_n && dut.u_lookup1_pool.wait_ready[i] != ready) begin
        $display("SMOKE ERROR lookup-1 entry %0d ready %b, waiting lookup-2 banks %b at cycle %0d", i,
                 dut.u_lookup1_pool.wait_ready[i], banks, cycle);
        errors++;
      end
    end
    ready = dut.u_lookup1_pool.in_valid && !dut.u_lookup1_pool.in_follow &&
            ((dut.u_lookup1_pool.in_mask_a | dut.u_lookup1_pool.in_mask_b) & banks) == '0;
    if (core_rst_n && dut.u_lookup1_pool.in_ready != ready) begin
      $display("SMOKE ERROR lookup-1 input ready %b, waiting lookup-2 banks %b at cycle %0d", dut.u_lookup1_pool.in_ready,
               banks, cycle);
      errors++;
    end
  end

  // the registered oldest waiting lookup-2 against its states and age order
  always @(negedge core_clk) begin
    logic [POOL_DEPTH-1:0] oldest;
    for (int i = 0; i < POOL_DEPTH; i++) begin
      oldest[i] = dut.u_lookup2_pool.state[i] == 2'd1;
      for (int j = 0; j < POOL_DEPTH; j++) begin
        if (j != i && dut.u_lookup2_pool.state[j] == 2'd1 && dut.u_lookup2_pool.older[j][i]) begin
          oldest[i] = 1'b0;
        end
      end
    end
    if (core_rst_n && (dut.u_lookup2_pool.head_slot != oldest || dut.u_lookup2_pool.head_valid != (oldest != '0))) begin
      $display("SMOKE ERROR lookup-2 oldest waiting %b, expected %b at cycle %0d", dut.u_lookup2_pool.head_slot, oldest, cycle);
      errors++;
    end
    for (int i = 0; i < POOL_DEPTH; i++) begin
      if (core_rst_n && oldest[i] && {dut.u_lookup2_pool.first_key, dut.u_lookup2_pool.head_mask_a, dut.u_lookup2_pool.head_mask_b} !=
          {dut.u_lookup2_pool.entry_key[i], dut.u_lookup2_pool.wait_mask_a[i], dut.u_lookup2_pool.wait_mask_b[i]}) begin
        $display("SMOKE ERROR lookup-2 oldest waiting fields differ from entry %0d at cycle %0d", i, cycle);
        errors++;
      end
    end
  end

  // the registered oldest answered entry of each pool against its states and age order
  function automatic logic [POOL_DEPTH-1:0] oldest_answered(input logic [POOL_DEPTH-1:0][1:0] state, input logic [POOL_DEPTH-1:0][POOL_DEPTH-1:0] older);
    logic [POOL_DEPTH-1:0] oldest;
    for (int i = 0; i < POOL_DEPTH; i++) begin
      oldest[i] = state[i] == 2'd3;
      for (int j = 0; j < POOL_DEPTH; j++) begin
        if (j != i && state[j] == 2'd3 && older[j][i]) begin
          oldest[i] = 1'b0;
        end
      end
    end
    return oldest;
  endfunction

  always @(negedge core_clk) begin
    logic [POOL_DEPTH-1:0] expected1;
    logic [POOL_DEPTH-1:0] expected2;
    expected1 = oldest_answered(dut.u_lookup1_pool.state, dut.u_lookup1_pool.older);
    expected2 = oldest_answered(dut.u_lookup2_pool.state, dut.u_lookup2_pool.older);
    if (core_rst_n && (dut.u_lookup1_pool.ready_slot != expected1 || dut.u_lookup1_pool.ready_valid != (expected1 != '0))) begin
      $display("SMOKE ERROR lookup-1 answered pointer %b, expected %b at cycle %0d", dut.u_lookup1_pool.ready_slot, expected1, cycle);
      errors++;
    end
    if (core_rst_n && (dut.u_lookup2_pool.ready_slot != expected2 || dut.u_lookup2_pool.ready_valid != (expected2 != '0))) begin
      $display("SMOKE ERROR lookup-2 answered pointer %b, expected %b at cycle %0d", dut.u_lookup2_pool.ready_slot, expected2, cycle);
      errors++;
    end
  end

  // how often the pools hold waiting entries and followers
  int l1_followers = 0;
  int l2_waiting = 0;
  int l2_followers = 0;
  int engine_ops = 0;

  always @(negedge core_clk) begin
    for (int i = 0; i < POOL_DEPTH; i++) begin
      l1_followers += dut.u_lookup1_pool.state[i] == 2'd2;
      l2_waiting += dut.u_lookup2_pool.state[i] == 2'd1;
      l2_followers += dut.u_lookup2_pool.state[i] == 2'd2;
    end
    engine_ops += in_burst ? $countones(dut.eop_valid) : 0;
  end

  // the metadata bus is two cycles late in every cycle
  logic [511:0] md_history [2];

  always @(posedge core_clk) begin
    md_in <= {16{$urandom()}};
    md_history[0] <= md_in;
    md_history[1] <= md_history[0];
  end

  always @(negedge core_clk) begin
    if (cycle > 4 && md_out != md_history[1]) begin
      $display("SMOKE ERROR md_out differs at cycle %0d", cycle);
      errors++;
    end
  end

  localparam logic [23:0] VNI = 24'h012345;
  localparam logic [11:0] BD = 12'h2A7;
  localparam logic [47:0] MAC1 = 48'h02_00_00_00_10_01;
  localparam logic [47:0] MAC2 = 48'h02_00_00_00_10_02;
  localparam logic [31:0] IP_A = 32'h0A00_0001;
  localparam logic [31:0] IP_B = 32'h0A00_0002;

  // The split hash of a MAC binding, the MAC part XOR the bridge domain part, gives the
  // candidates of vtep_pkg::candidates for every bridge domain, and the VNI form does for
  // random VNIs.
  task automatic check_split_hash;
    logic [47:0] mac;
    logic [59:0] key;
    int mismatches;
    mismatches = 0;
    for (int bd = 0; bd < 4096; bd++) begin
      for (int k = 0; k < 8; k++) begin
        mac = {$urandom(), $urandom()};
        if (k < 2) begin
          mac = k == 0 ? 48'd0 : '1;
        end
        if (hash_candidates(mac_hash(mac) ^ bd_hash(12'(bd))) != candidates(KIND_MAC, {12'(bd), mac})) begin
          mismatches++;
        end
      end
    end
    for (int i = 0; i < 100000; i++) begin
      key = {36'd0, 24'($urandom())};
      if (hash_candidates(key_hash(KIND_VNI, key)) != candidates(KIND_VNI, key)) begin
        mismatches++;
      end
      key = {$urandom(), $urandom()};
      if (hash_candidates(key_hash(KIND_MAC, key)) != candidates(KIND_MAC, key)) begin
        mismatches++;
      end
    end
    $display("SMOKE split hash: %0d of %0d candidate sets differ", mismatches, 4096 * 8 + 200000);
    if (mismatches != 0) begin
      $display("SMOKE ERROR split hash differs from vtep_pkg::candidates");
      errors++;
    end
  endtask

  initial begin
    logic [31:0] word;
    int start;

    if ($size(dut.u_lookup1_pool.state) != POOL_DEPTH || $size(dut.u_lookup2_pool.state) != POOL_DEPTH) begin
      $display("SMOKE ERROR pools hold %0d and %0d entries, the test models %0d", $size(dut.u_lookup1_pool.state),
               $size(dut.u_lookup2_pool.state), POOL_DEPTH);
      errors++;
    end

    $display("SMOKE split hash against the reference candidates");
    check_split_hash();

    $display("SMOKE reset");
    repeat (4) @(negedge cfg_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    $display("SMOKE waiting for the tables to clear");
    start = cycle;
    while (!desc_ready) begin
      @(negedge core_clk);
    end
    $display("SMOKE ready after %0d cycles", cycle - start);

    reg_read_word(ADDR_ID, word);
    if (word != 32'h56544550) begin
      $display("SMOKE ERROR ID %h", word);
      errors++;
    end

    $display("SMOKE adding VNI %h as bridge domain %h", VNI, BD);
    reg_write_word(ADDR_KEY_LO, {8'd0, VNI});
    reg_write_word(ADDR_KEY_HI, 32'h2000_0000);
    reg_write_word(ADDR_VALUE, {20'd0, BD});
    reg_write_word(ADDR_COMMAND, 32'd1);
    do begin
      reg_read_word(ADDR_STATUS, word);
    end while (word[0]);
    if (word[7:4] != 4'd1) begin
      $display("SMOKE ERROR add outcome %0d", word[7:4]);
      errors++;
    end

    $display("SMOKE learn, then hit, then move");
    send(VNI, MAC1, IP_A, 16'h0001, 1'b0, BD, STATUS_LEARN);
    drain();
    idle(40);
    send(VNI, MAC1, IP_A, 16'h0002, 1'b0, BD, STATUS_HIT);
    drain();
    send(VNI, MAC1, IP_B, 16'h0003, 1'b0, BD, STATUS_MOVE);
    drain();
    idle(40);
    send(VNI, MAC1, IP_B, 16'h0004, 1'b0, BD, STATUS_HIT);
    drain();

    $display("SMOKE misses");
    send(24'h00BEEF, MAC1, IP_B, 16'h0005, 1'b0, 12'd0, STATUS_VNI_MISS);
    drain();
    send(VNI, MAC2, IP_A, 16'h0006, 1'b1, BD, STATUS_MISS_NO_LEARN);
    drain();

    $display("SMOKE back-to-back burst");
    send(VNI, MAC1, IP_B, 16'h0010, 1'b0, BD, STATUS_HIT);
    send(VNI, MAC1, IP_B, 16'h0011, 1'b0, BD, STATUS_HIT);
    send(24'h00BEEF, MAC1, IP_B, 16'h0012, 1'b0, 12'd0, STATUS_VNI_MISS);
    send(VNI, MAC1, IP_B, 16'h0013, 1'b0, BD, STATUS_HIT);
    send(VNI, MAC2, IP_A, 16'h0014, 1'b1, BD, STATUS_MISS_NO_LEARN);
    send(VNI, MAC1, IP_B, 16'h0015, 1'b0, BD, STATUS_HIT);
    send(VNI, MAC1, IP_B, 16'h0016, 1'b0, BD, STATUS_HIT);
    send(VNI, MAC1, IP_B, 16'h0017, 1'b0, BD, STATUS_HIT);
    drain();
    idle(40);

    // Banks are busy here, so the latency is reported and not held to the limit. A sweep
    // step every cycle keeps the engine on the banks.
    $display("SMOKE random burst of known and unknown VNIs while the sweep runs");
    reg_write_word(ADDR_SWEEP_INTERVAL, 32'd1);
    reg_write_word(ADDR_CONTROL, 32'h0001_0807);
    in_burst = 1'b1;
    start = cycle;
    for (int i = 0; i < 600; i++) begin
      int pick;
      pick = $urandom_range(0, 3);
      if (pick == 0) begin
        send(VNI, MAC1, IP_B, 16'(16'h1000 + i), 1'b0, BD, STATUS_HIT);
      end else if (pick == 1) begin
        send(VNI, {24'h020001, 24'($urandom())}, IP_A, 16'(16'h1000 + i), 1'b1, BD, STATUS_MISS_NO_LEARN);
      end else begin
        send(24'h800000 | 24'($urandom_range(0, 4095)), MAC1, IP_A, 16'(16'h1000 + i), 1'b0, 12'd0, STATUS_VNI_MISS);
      end
    end
    $display("SMOKE 600 descriptors accepted in %0d cycles", cycle - start);
    drain();
    reg_write_word(ADDR_CONTROL, 32'h0000_0807);
    in_burst = 1'b0;
    $display("SMOKE longest burst latency %0d cycles", burst_latency);
    idle(40);

    if (notifications.size() != 1 || notifications[0] != {1'b1, EVENT_MOVE, BD, MAC1, IP_B}) begin
      $display("SMOKE ERROR expected one MOVE notification, got %0d", notifications.size());
      errors++;
    end

    // A hit that overtakes a pending move must put the address back.
    $display("SMOKE move and a hit one cycle later, notifications held back");
    ntf_ready = 1'b0;
    send(VNI, MAC1, IP_A, 16'h2001, 1'b0, BD, STATUS_MOVE);
    send(VNI, MAC1, IP_B, 16'h2002, 1'b0, BD, STATUS_HIT);
    drain();
    idle(100);
    ntf_ready = 1'b1;
    idle(100);
    if (notifications.size() != 3 || notifications[1] != {1'b1, EVENT_MOVE, BD, MAC1, IP_A} ||
        notifications[2] != {1'b1, EVENT_MOVE, BD, MAC1, IP_B}) begin
      $display("SMOKE ERROR expected MOVE to %h then MOVE to %h", IP_A, IP_B);
      errors++;
    end
    reg_write_word(ADDR_KEY_LO, MAC1[31:0]);
    reg_write_word(ADDR_KEY_HI, {3'd0, KIND_MAC, BD, MAC1[47:32]});
    reg_write_word(ADDR_COMMAND, 32'd3);
    do begin
      reg_read_word(ADDR_STATUS, word);
    end while (word[0]);
    begin
      logic [31:0] low;
      logic [31:0] high;
      logic [31:0] info;
      reg_read_word(ADDR_RESULT0, low);
      reg_read_word(ADDR_RESULT1, high);
      reg_read_word(ADDR_RESULT_INFO, info);
      if (!info[2] || {high[21:0], low[31:22]} != IP_B) begin
        $display("SMOKE ERROR table holds %h for the station, expected %h", {high[21:0], low[31:22]}, IP_B);
        errors++;
      end
    end
    // A core reset alone in mid-traffic drops the descriptors in flight and clears the
    // table; the metadata bus keeps its two-cycle delay throughout.
    $display("SMOKE core reset in mid-traffic");
    fork
      begin
        for (int i = 0; i < 20; i++) begin
          send(VNI, MAC1, IP_B, 16'(16'h3000 + i), 1'b0, BD, STATUS_HIT);
        end
      end
      begin
        repeat (8) @(posedge core_clk);
        #(CORE_PERIOD_PS / 3.0);
        core_rst_n = 1'b0;
      end
    join_any
    disable fork;
    desc_valid = 1'b0;
    repeat (4) @(posedge core_clk);
    expect_seq.delete();
    expect_bd.delete();
    expect_status.delete();
    accept_cycle.delete();
    #(CORE_PERIOD_PS / 5.0);
    core_rst_n = 1'b1;
    start = cycle;
    while (!desc_ready) begin
      @(negedge core_clk);
    end
    $display("SMOKE ready %0d cycles after the core reset", cycle - start);
    send(VNI, MAC1, IP_B, 16'h3100, 1'b0, 12'd0, STATUS_VNI_MISS);
    drain();
    idle(20);

    if (max_latency > MAX_LATENCY) begin
      $display("SMOKE ERROR result latency %0d cycles", max_latency);
      errors++;
    end
    $display("SMOKE %0d results, longest latency with free banks %0d cycles", results, max_latency);
    $display("SMOKE entry-cycles: lookup-1 followers %0d, lookup-2 waiting %0d, lookup-2 followers %0d, engine requests %0d",
             l1_followers, l2_waiting, l2_followers, engine_ops);

    if (errors != 0) begin
      $display("SMOKE FAIL %0d errors", errors);
      $fatal(1);
    end
    $display("SMOKE PASS");
    $finish;
  end

endmodule
