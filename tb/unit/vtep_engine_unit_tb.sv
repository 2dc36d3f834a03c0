// Update path unit testbench

`timescale 1ps / 1ps

module vtep_engine_unit_tb;
  import vtep_pkg::*;

  localparam int CORE_PERIOD = 941;
  localparam int CFG_PERIOD = 10000;
  localparam int LOCATION_BITS = BANK_BITS + BUCKET_BITS;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_INTERVAL = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_KEY_LO = 12'h010;
  localparam logic [11:0] ADDRESS_KEY_HI = 12'h014;
  localparam logic [11:0] ADDRESS_VALUE = 12'h018;
  localparam logic [11:0] ADDRESS_LOCATION = 12'h01C;
  localparam logic [11:0] ADDRESS_FLIP = 12'h020;
  localparam logic [11:0] ADDRESS_COMMAND = 12'h024;
  localparam logic [11:0] ADDRESS_RESULT0 = 12'h030;
  localparam logic [11:0] ADDRESS_RESULT_INFO = 12'h040;

  localparam logic [2:0] COMMAND_ADD = 3'd1;
  localparam logic [2:0] COMMAND_DELETE = 3'd2;
  localparam logic [2:0] COMMAND_LOOKUP = 3'd3;
  localparam logic [2:0] COMMAND_READ_RAW = 3'd4;
  localparam logic [2:0] COMMAND_WRITE_RAW = 3'd5;

  localparam logic [11:0] BRIDGE_DOMAIN = 12'h2A5;

  // clocks and resets
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(CFG_PERIOD / 2) cfg_clk = !cfg_clk;

  // register port
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // engine interface
  logic upd_valid = 1'b0;
  logic upd_ready;
  logic [KEY_BITS-1:0] upd_key = '0;
  logic [VALUE_BITS-1:0] upd_value = '0;
  logic [2*LOCATION_BITS-1:0] upd_candidates = '0;
  logic eng_key_valid;
  logic [KEY_BITS-1:0] eng_key;
  logic bcast_valid;
  logic bcast_kind;
  logic [KEY_BITS-1:0] bcast_key;
  logic [KEY_BITS-1:0] filter_query_key = '0;
  logic filter_query_hit;
  logic ntf_valid;
  logic ntf_ready = 1'b1;
  logic [95:0] ntf_data;
  logic tables_ready;

  logic [1:0] eop_valid;
  logic [1:0][BANK_BITS-1:0] eop_bank;
  logic [1:0][2:0] eop_op;
  logic [1:0][BUCKET_BITS-1:0] eop_bucket;
  logic [1:0][WAY_BITS-1:0] eop_way;
  logic [1:0] eop_kind;
  logic [1:0][KEY_BITS-1:0] eop_key;
  logic [1:0][DATA_BITS-1:0] eop_data;
  logic [1:0][CHECK_BITS-1:0] eop_check_flip;
  logic [1:0][1:0] eop_hit;
  logic [1:0] erp_valid;
  logic [1:0][WAYS*WAY_INFO_BITS-1:0] erp_ways;
  logic [1:0][WAY_BITS-1:0] erp_way;
  logic [1:0][DATA_BITS-1:0] erp_data;

  // crossing between the register halves
  logic xfer_toggle;
  logic [1:0] xfer_target;
  logic [23:0] xfer_wdata;
  logic xfer_busy;
  logic [KEY_BITS-1:0] stage_key;
  logic stage_kind;
  logic stage_static;
  logic [VALUE_BITS-1:0] stage_value;
  logic [BANK_BITS-1:0] stage_bank;
  logic [BUCKET_BITS-1:0] stage_bucket;
  logic [WAY_BITS-1:0] stage_way;
  logic [15:0] stage_flip;
  logic xfer_ack_toggle;
  logic xfer_dropped;
  logic done_toggle;
  logic core_ready;
  logic [AGE_BITS-1:0] age_limit;
  logic [3:0] path_limit;
  logic sweep_enable;
  logic [23:0] sweep_interval;
  logic cmd_valid;
  logic cmd_ready;
  logic [2:0] cmd_op;
  logic cmd_kind;
  logic cmd_static;
  logic [KEY_BITS-1:0] cmd_key;
  logic [VALUE_BITS-1:0] cmd_value;
  logic [BANK_BITS-1:0] cmd_bank;
  logic [BUCKET_BITS-1:0] cmd_bucket;
  logic [WAY_BITS-1:0] cmd_way;
  logic [15:0] cmd_flip;
  logic cmd_done;
  logic [1:0] cmd_outcome;
  logic [DATA_BITS-1:0] cmd_result_data;
  logic [16:0] cmd_result_info;

  // reset synchronizers
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;

  vtep_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_sync_n)
  );

  vtep_reset_sync u_cfg_reset_sync (
    .clk(cfg_clk),
    .rst_in_n(cfg_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(cfg_rst_sync_n)
  );

  vtep_regs u_regs (
    .cfg_clk(cfg_clk),
    .rst_n(cfg_rst_sync_n),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .xfer_toggle(xfer_toggle),
    .xfer_target(xfer_target),
    .xfer_wdata(xfer_wdata),
    .xfer_busy(xfer_busy),
    .stage_key(stage_key),
    .stage_kind(stage_kind),
    .stage_static(stage_static),
    .stage_value(stage_value),
    .stage_bank(stage_bank),
    .stage_bucket(stage_bucket),
    .stage_way(stage_way),
    .stage_flip(stage_flip),
    .xfer_ack_toggle(xfer_ack_toggle),
    .xfer_dropped(xfer_dropped),
    .done_toggle(done_toggle),
    .core_ready(core_ready),
    .cmd_outcome(cmd_outcome),
    .cmd_result_data(cmd_result_data),
    .cmd_result_info(cmd_result_info)
  );

  vtep_command_sync u_command_sync (
    .core_clk(core_clk),
    .cfg_rst_n(cfg_rst_sync_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .tables_ready(tables_ready),
    .xfer_toggle(xfer_toggle),
    .xfer_target(xfer_target),
    .xfer_wdata(xfer_wdata),
    .xfer_busy(xfer_busy),
    .stage_key(stage_key),
    .stage_kind(stage_kind),
    .stage_static(stage_static),
    .stage_value(stage_value),
    .stage_bank(stage_bank),
    .stage_bucket(stage_bucket),
    .stage_way(stage_way),
    .stage_flip(stage_flip),
    .xfer_ack_toggle(xfer_ack_toggle),
    .xfer_dropped(xfer_dropped),
    .done_toggle(done_toggle),
    .core_ready(core_ready),
    .age_limit(age_limit),
    .path_limit(path_limit),
    .sweep_enable(sweep_enable),
    .sweep_interval(sweep_interval),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_op(cmd_op),
    .cmd_kind(cmd_kind),
    .cmd_static(cmd_static),
    .cmd_key(cmd_key),
    .cmd_value(cmd_value),
    .cmd_bank(cmd_bank),
    .cmd_bucket(cmd_bucket),
    .cmd_way(cmd_way),
    .cmd_flip(cmd_flip),
    .cmd_done(cmd_done)
  );

  vtep_engine u_engine (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .tables_ready(tables_ready),
    .age_limit(age_limit),
    .path_limit(path_limit),
    .sweep_enable(sweep_enable),
    .sweep_interval(sweep_interval),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_op(cmd_op),
    .cmd_kind(cmd_kind),
    .cmd_static(cmd_static),
    .cmd_key(cmd_key),
    .cmd_value(cmd_value),
    .cmd_bank(cmd_bank),
    .cmd_bucket(cmd_bucket),
    .cmd_way(cmd_way),
    .cmd_flip(cmd_flip),
    .cmd_done(cmd_done),
    .cmd_outcome(cmd_outcome),
    .cmd_result_data(cmd_result_data),
    .cmd_result_info(cmd_result_info),
    .upd_valid(upd_valid),
    .upd_ready(upd_ready),
    .upd_recheck(1'b0),
    .upd_key(upd_key),
    .upd_value(upd_value),
    .upd_candidates(upd_candidates),
    .eng_key_valid(eng_key_valid),
    .eng_key(eng_key),
    .bcast_valid(bcast_valid),
    .bcast_kind(bcast_kind),
    .bcast_key(bcast_key),
    .filter_query_key(filter_query_key),
    .filter_query_hit(filter_query_hit),
    .eop_valid(eop_valid),
    .eop_bank(eop_bank),
    .eop_op(eop_op),
    .eop_bucket(eop_bucket),
    .eop_way(eop_way),
    .eop_kind(eop_kind),
    .eop_key(eop_key),
    .eop_data(eop_data),
    .eop_check_flip(eop_check_flip),
    .eop_hit(eop_hit),
    .erp_valid(erp_valid),
    .erp_ways(erp_ways),
    .erp_way(erp_way),
    .erp_data(erp_data),
    .ntf_valid(ntf_valid),
    .ntf_ready(ntf_ready),
    .ntf_data(ntf_data)
  );

  // bank requests: engine lanes first, then a lookup from the bench
  logic probe_valid = 1'b0;
  logic [BANK_BITS-1:0] probe_bank = '0;
  logic [BUCKET_BITS-1:0] probe_bucket = '0;
  logic [KEY_BITS-1:0] probe_key = '0;
  logic probe_granted;

  logic [NUM_BANKS-1:0] req_valid;
  logic [NUM_BANKS-1:0][2:0] req_op;
  logic [NUM_BANKS-1:0][BUCKET_BITS-1:0] req_bucket;
  logic [NUM_BANKS-1:0][WAY_BITS-1:0] req_way;
  logic [NUM_BANKS-1:0] req_kind;
  logic [NUM_BANKS-1:0][KEY_BITS-1:0] req_key;
  logic [NUM_BANKS-1:0][DATA_BITS-1:0] req_data;
  logic [NUM_BANKS-1:0][CHECK_BITS-1:0] req_check_flip;
  logic [NUM_BANKS-1:0][1:0] req_hit;
  logic [NUM_BANKS-1:0] rsp_valid;
  logic [NUM_BANKS-1:0][WAYS*WAY_INFO_BITS-1:0] rsp_ways;
  logic [NUM_BANKS-1:0][WAY_BITS-1:0] rsp_way;
  logic [NUM_BANKS-1:0][DATA_BITS-1:0] rsp_data;
  logic [NUM_BANKS-1:0] rsp_cleared;
  logic [NUM_BANKS-1:0] scan_out;
  int lane_collisions = 0;

  always_comb begin
    probe_granted = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      req_valid[b] = 1'b0;
      req_op[b] = OP_READ;
      req_bucket[b] = '0;
      req_way[b] = '0;
      req_kind[b] = 1'b0;
      req_key[b] = '0;
      req_data[b] = '0;
      req_check_flip[b] = '0;
      req_hit[b] = HIT_KEEP;
      if (eop_valid[0] && eop_bank[0] == BANK_BITS'(b)) begin
        req_valid[b] = 1'b1;
        req_op[b] = eop_op[0];
        req_bucket[b] = eop_bucket[0];
        req_way[b] = eop_way[0];
        req_kind[b] = eop_kind[0];
        req_key[b] = eop_key[0];
        req_data[b] = eop_data[0];
        req_check_flip[b] = eop_check_flip[0];
        req_hit[b] = eop_hit[0];
      end else if (eop_valid[1] && eop_bank[1] == BANK_BITS'(b)) begin
        req_valid[b] = 1'b1;
        req_op[b] = eop_op[1];
        req_bucket[b] = eop_bucket[1];
        req_way[b] = eop_way[1];
        req_kind[b] = eop_kind[1];
        req_key[b] = eop_key[1];
        req_data[b] = eop_data[1];
        req_check_flip[b] = eop_check_flip[1];
        req_hit[b] = eop_hit[1];
      end else if (probe_valid && probe_bank == BANK_BITS'(b)) begin
        probe_granted = 1'b1;
        req_valid[b] = 1'b1;
        req_op[b] = OP_LOOKUP;
        req_bucket[b] = probe_bucket;
        req_kind[b] = KIND_MAC;
        req_key[b] = probe_key;
      end
    end
  end

  // The engine must never send both lanes to one bank.
  always @(posedge core_clk) begin
    if (eop_valid == 2'b11 && eop_bank[0] == eop_bank[1]) begin
      lane_collisions++;
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    vtep_bank u_bank (
      .core_clk(core_clk),
      .rst_n(core_rst_sync_n),
      .scan_en(scan_en),
      .scan_in(1'b0),
      .scan_out(scan_out[b]),
      .req_valid(req_valid[b]),
      .req_op(req_op[b]),
      .req_bucket(req_bucket[b]),
      .req_way(req_way[b]),
      .req_kind(req_kind[b]),
      .req_key(req_key[b]),
      .req_data(req_data[b]),
      .req_check_flip(req_check_flip[b]),
      .req_hit(req_hit[b]),
      .rsp_valid(rsp_valid[b]),
      .rsp_ways(rsp_ways[b]),
      .rsp_way(rsp_way[b]),
      .rsp_data(rsp_data[b]),
      .rsp_cleared(rsp_cleared[b])
    );
  end

  always_ff @(posedge core_clk) begin
    tables_ready <= &rsp_cleared;
  end

  // responses return on the lane that asked, three cycles later
  logic [2:0][1:0] lane_pipe_valid;
  logic [2:0][1:0][BANK_BITS-1:0] lane_pipe_bank;

  always_ff @(posedge core_clk) begin
    lane_pipe_valid <= {lane_pipe_valid[1:0], eop_valid};
    lane_pipe_bank <= {lane_pipe_bank[1:0], eop_bank};
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      erp_valid[l] = lane_pipe_valid[2][l] && rsp_valid[lane_pipe_bank[2][l]];
      erp_ways[l] = rsp_ways[lane_pipe_bank[2][l]];
      erp_way[l] = rsp_way[lane_pipe_bank[2][l]];
      erp_data[l] = rsp_data[lane_pipe_bank[2][l]];
    end
  end

  // checking
  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("  MISMATCH: %s", what);
    end
  endtask

  // engine reads and writes on lane 0
  int lane_reads = 0;
  int lane_writes = 0;
  int sweep_steps = 0;

  always @(posedge core_clk) begin
    if (eop_valid[0] && eop_op[0] == OP_READ) begin
      lane_reads++;
    end
    if (eop_valid[0] && eop_op[0] == OP_WRITE) begin
      lane_writes++;
    end
    if (eop_valid[0] && eop_op[0] == OP_SWEEP) begin
      sweep_steps++;
    end
  end

  // notifications as they leave
  logic [95:0] received[$];
  int received_steps[$];
  int taken_steps;

  always @(posedge core_clk) begin
    if (ntf_valid && ntf_ready) begin
      received.push_back(ntf_data);
      received_steps.push_back(sweep_steps);
    end
  end

  int broadcasts = 0;
  logic [KEY_BITS-1:0] last_broadcast;

  always @(posedge core_clk) begin
    if (bcast_valid) begin
      broadcasts++;
      last_broadcast = bcast_key;
    end
  end

  // The result buffer sets its recheck flags at the end of the broadcast cycle, so a traffic
  // operation must still show its key in that cycle.
  bit engine_traffic = 1'b0;
  int traffic_broadcasts = 0;
  int broadcasts_without_key = 0;

  always @(posedge core_clk) begin
    if (bcast_valid && engine_traffic) begin
      traffic_broadcasts++;
      if (!(eng_key_valid && eng_key == bcast_key)) begin
        broadcasts_without_key++;
      end
    end
    if (upd_ready) begin
      engine_traffic = 1'b1;
    end else if (cmd_valid && cmd_ready) begin
      engine_traffic = 1'b0;
    end
  end

  // engine writes to one watched slot
  int watch_bank = -1;
  int watch_bucket = -1;
  int watch_way = -1;
  logic [1:0] watch_hits[$];
  logic [DATA_BITS-1:0] watch_data[$];

  always @(posedge core_clk) begin
    if (eop_valid[0] && eop_op[0] == OP_WRITE && int'(eop_bank[0]) == watch_bank && int'(eop_bucket[0]) == watch_bucket &&
        int'(eop_way[0]) == watch_way) begin
      watch_hits.push_back(eop_hit[0]);
      watch_data.push_back(eop_data[0]);
    end
  end

  // watchdog
  initial begin
    #(2_000_000_000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // register port, four-phase
  task automatic cpu_access(input bit is_write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] rdata);
    int wait_cycles;
    @(negedge cfg_clk);
    reg_write = is_write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    wait_cycles = 0;
    while (!reg_ack) begin
      @(negedge cfg_clk);
      wait_cycles++;
      if (wait_cycles > 2000) begin
        $display("BENCH FAIL: no acknowledge at 0x%03h", address);
        $finish;
      end
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack) begin
      @(negedge cfg_clk);
    end
  endtask

  task automatic cpu_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    cpu_access(1'b1, address, data, unused);
  endtask

  task automatic cpu_read(input logic [11:0] address, output logic [31:0] data);
    cpu_access(1'b0, address, '0, data);
  endtask

  // commands
  task automatic set_key(input logic kind, input logic is_static, input logic [KEY_BITS-1:0] key);
    cpu_write(ADDRESS_KEY_LO, key[31:0]);
    cpu_write(ADDRESS_KEY_HI, {2'b00, is_static, kind, key[59:32]});
  endtask

  task automatic set_location(input int bank, input int bucket, input int way);
    cpu_write(ADDRESS_LOCATION, {18'd0, 2'(way), 1'b0, 3'(bank), 8'(bucket)});
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      cpu_read(ADDRESS_STATUS, status);
      polls++;
      if (polls > 1000) begin
        $display("BENCH FAIL: command never completed");
        $finish;
      end
    end while (status[0]);
  endtask

  task automatic run_command(input logic [2:0] op, output logic [1:0] outcome);
    logic [31:0] status;
    cpu_write(ADDRESS_COMMAND, {29'd0, op});
    wait_idle();
    cpu_read(ADDRESS_STATUS, status);
    outcome = status[5:4];
  endtask

  task automatic read_result(output logic [DATA_BITS-1:0] data, output logic [31:0] info);
    logic [31:0] word;
    for (int i = 0; i < 4; i++) begin
      cpu_read(ADDRESS_RESULT0 + 12'(4 * i), word);
      if (i < 3) begin
        data[32*i +: 32] = word;
      end else begin
        data[119:96] = word[23:0];
      end
    end
    cpu_read(ADDRESS_RESULT_INFO, info);
  endtask

  task automatic cpu_add(input logic kind, input logic is_static, input logic [KEY_BITS-1:0] key, input logic [31:0] value,
                         output logic [1:0] outcome);
    set_key(kind, is_static, key);
    cpu_write(ADDRESS_VALUE, value);
    run_command(COMMAND_ADD, outcome);
  endtask

  task automatic cpu_lookup(input logic kind, input logic [KEY_BITS-1:0] key, output logic [1:0] outcome,
                            output logic [DATA_BITS-1:0] data, output logic [31:0] info);
    set_key(kind, 1'b0, key);
    run_command(COMMAND_LOOKUP, outcome);
    read_result(data, info);
  endtask

  task automatic cpu_delete(input logic kind, input logic [KEY_BITS-1:0] key, output logic [1:0] outcome);
    set_key(kind, 1'b0, key);
    run_command(COMMAND_DELETE, outcome);
  endtask

  task automatic raw_write(input int bank, input int bucket, input int way, input logic kind, input logic is_static,
                           input logic [KEY_BITS-1:0] key, input logic [31:0] value, input logic [15:0] flip);
    logic [1:0] outcome;
    set_key(kind, is_static, key);
    cpu_write(ADDRESS_VALUE, value);
    set_location(bank, bucket, way);
    cpu_write(ADDRESS_FLIP, {16'd0, flip});
    run_command(COMMAND_WRITE_RAW, outcome);
    check(outcome == 2'd1, "raw write outcome");
  endtask

  task automatic raw_read(input int bank, input int bucket, input int way, output logic [DATA_BITS-1:0] data,
                          output logic [31:0] info);
    logic [1:0] outcome;
    set_location(bank, bucket, way);
    run_command(COMMAND_READ_RAW, outcome);
    check(outcome == 2'd1, "raw read outcome");
    read_result(data, info);
  endtask

  // Traffic key operations. The bench stands in for the result buffer: a one-cycle upd_valid with
  // the fields held until the engine's upd_ready pulse.
  task automatic traffic(input logic [KEY_BITS-1:0] key, input logic [31:0] value);
    int wait_cycles;
    @(negedge core_clk);
    upd_valid = 1'b1;
    upd_key = key;
    upd_value = value;
    upd_candidates = candidates(KIND_MAC, key);
    @(negedge core_clk);
    upd_valid = 1'b0;
    wait_cycles = 0;
    while (!upd_ready) begin
      @(negedge core_clk);
      wait_cycles++;
      if (wait_cycles > 100000) begin
        $display("BENCH FAIL: engine never took an update");
        $finish;
      end
    end
  endtask

  task automatic traffic_done(input logic [KEY_BITS-1:0] key, input logic [31:0] value);
    traffic(key, value);
    while (eng_key_valid) begin
      @(negedge core_clk);
    end
  endtask

  // hit bit set by a bench lookup
  task automatic probe(input logic [KEY_BITS-1:0] key, input int bank, input int bucket);
    @(negedge core_clk);
    probe_valid = 1'b1;
    probe_bank = BANK_BITS'(bank);
    probe_bucket = BUCKET_BITS'(bucket);
    probe_key = key;
    @(posedge core_clk);
    while (!probe_granted) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
    probe_valid = 1'b0;
  endtask

  // notifications
  function automatic logic [95:0] notification(input logic [2:0] event_code, input logic [KEY_BITS-1:0] key, input logic [31:0] value);
    return {KIND_MAC, event_code, key[59:48], key[47:0], value};
  endfunction

  task automatic expect_notifications(input int count, input int timeout_cycles);
    int waited;
    waited = 0;
    while (received.size() < count && waited < timeout_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    check(received.size() == count, $sformatf("expected %0d notifications, have %0d", count, received.size()));
  endtask

  function automatic bit take_notification(input logic [95:0] expected);
    for (int i = 0; i < received.size(); i++) begin
      if (received[i] == expected) begin
        taken_steps = received_steps[i];
        received.delete(i);
        received_steps.delete(i);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // entries
  function automatic logic [DATA_BITS-1:0] entry(input logic kind, input logic is_static, input logic [2:0] age,
                                                 input logic [KEY_BITS-1:0] key, input logic [31:0] value);
    return {1'b1, kind, is_static, age, key, value, 22'd0};
  endfunction

  function automatic logic [KEY_BITS-1:0] mac_key(input int serial);
    return {BRIDGE_DOMAIN, 16'h02AA, 32'(serial)};
  endfunction

  // a key with one candidate at the given bucket; the other candidate is returned
  int key_serial = 1000;

  task automatic find_key(input int bank, input int bucket, output logic [KEY_BITS-1:0] key,
                          output int other_bank, output int other_bucket, input bit first_only = 1'b0);
    logic [2*LOCATION_BITS-1:0] places;
    forever begin
      key_serial++;
      key = mac_key(key_serial);
      places = candidates(KIND_MAC, key);
      if (first_only) begin
        if (int'(places[21:19]) == bank && int'(places[18:11]) == bucket) begin
          return;
        end
      end else if (int'(places[21:19]) == bank && int'(places[18:11]) == bucket) begin
        other_bank = int'(places[10:8]);
        other_bucket = int'(places[7:0]);
        return;
      end
      if (!first_only && int'(places[10:8]) == bank && int'(places[7:0]) == bucket) begin
        other_bank = int'(places[21:19]);
        other_bucket = int'(places[18:11]);
        return;
      end
    end
  endtask

  function automatic int bank_of(input logic [KEY_BITS-1:0] key, input bit second);
    logic [2*LOCATION_BITS-1:0] places;
    places = candidates(KIND_MAC, key);
    return second ? int'(places[10:8]) : int'(places[21:19]);
  endfunction

  function automatic int bucket_of(input logic [KEY_BITS-1:0] key, input bit second);
    logic [2*LOCATION_BITS-1:0] places;
    places = candidates(KIND_MAC, key);
    return second ? int'(places[7:0]) : int'(places[18:11]);
  endfunction

  // fill a bucket with static entries, leaving the listed ways
  task automatic fill_static(input int bank, input int bucket, input logic [3:0] ways);
    for (int w = 0; w < WAYS; w++) begin
      if (ways[w]) begin
        key_serial++;
        raw_write(bank, bucket, w, KIND_MAC, 1'b1, mac_key(50000 + key_serial), 32'hC0A80000 + 32'(key_serial), 16'd0);
      end
    end
  endtask

  // two full buckets whose only way out is a path of two moves
  typedef struct {
    logic [KEY_BITS-1:0] key;
    int bank_a;
    int bucket_a;
    int bank_b;
    int bucket_b;
    logic [KEY_BITS-1:0] first;
    int first_bank;
    int first_bucket;
    logic [KEY_BITS-1:0] second;
    int second_bank;
    int second_bucket;
    int free_bank;
    int free_bucket;
  } path_setup_t;

  int setup_serial = 0;

  task automatic build_path(output path_setup_t setup, input bit return_to_first_bank);
    int other_bank;
    int other_bucket;
    bit distinct;
    do begin
      setup_serial++;
      setup.key = {12'h3C1, 16'h0E00, 32'(setup_serial * 7919)};
      setup.bank_a = bank_of(setup.key, 1'b0);
      setup.bucket_a = bucket_of(setup.key, 1'b0);
      setup.bank_b = bank_of(setup.key, 1'b1);
      setup.bucket_b = bucket_of(setup.key, 1'b1);
      find_key(setup.bank_a, setup.bucket_a, setup.first, other_bank, other_bucket);
      setup.second_bank = other_bank;
      setup.second_bucket = other_bucket;
      find_key(setup.second_bank, setup.second_bucket, setup.second, other_bank, other_bucket);
      setup.free_bank = other_bank;
      setup.free_bucket = other_bucket;
      setup.first_bank = setup.bank_a;
      setup.first_bucket = setup.bucket_a;
      distinct = 1'b1;
      if (setup.second_bank == setup.bank_a && setup.second_bucket == setup.bucket_a) distinct = 1'b0;
      if (setup.second_bank == setup.bank_b && setup.second_bucket == setup.bucket_b) distinct = 1'b0;
      if (setup.free_bank == setup.bank_a && setup.free_bucket == setup.bucket_a) distinct = 1'b0;
      if (setup.free_bank == setup.bank_b && setup.free_bucket == setup.bucket_b) distinct = 1'b0;
      if (setup.free_bank == setup.second_bank && setup.free_bucket == setup.second_bucket) distinct = 1'b0;
      if (return_to_first_bank && setup.free_bank != setup.bank_a) distinct = 1'b0;
    end while (!distinct);

    fill_static(setup.bank_b, setup.bucket_b, 4'b1111);
    fill_static(setup.bank_a, setup.bucket_a, 4'b0111);
    raw_write(setup.bank_a, setup.bucket_a, 3, KIND_MAC, 1'b0, setup.first, 32'h0A000001, 16'd0);
    fill_static(setup.second_bank, setup.second_bucket, 4'b1101);
    raw_write(setup.second_bank, setup.second_bucket, 1, KIND_MAC, 1'b0, setup.second, 32'h0A000002, 16'd0);
  endtask

  // A chain of full buckets, each with one dynamic resident whose other bucket is the next, ends in a bucket
  // of static entries. An insert of the returned key searches the whole chain and fails.
  task automatic build_chain(input int steps, output logic [KEY_BITS-1:0] key);
    int bank;
    int bucket;
    int next_bank;
    int next_bucket;
    logic [KEY_BITS-1:0] resident;
    key_serial++;
    key = {12'h3C7, 16'h0E00, 32'(key_serial)};
    fill_static(bank_of(key, 1'b1), bucket_of(key, 1'b1), 4'b1111);
    bank = bank_of(key, 1'b0);
    bucket = bucket_of(key, 1'b0);
    for (int step = 0; step < steps; step++) begin
      find_key(bank, bucket, resident, next_bank, next_bucket);
      fill_static(bank, bucket, 4'b0111);
      raw_write(bank, bucket, 3, KIND_MAC, 1'b0, resident, 32'h0A000800 + 32'(step), 16'd0);
      bank = next_bank;
      bucket = next_bucket;
    end
    fill_static(bank, bucket, 4'b1111);
  endtask

  // check one slot
  task automatic expect_slot(input int bank, input int bucket, input int way, input logic [DATA_BITS-1:0] expected,
                             input bit hit, input string what);
    logic [DATA_BITS-1:0] data;
    logic [31:0] info;
    raw_read(bank, bucket, way, data, info);
    check(data == expected, $sformatf("%s: data %h, expected %h", what, data, expected));
    check(info[5] == hit, $sformatf("%s: hit bit %0d, expected %0d", what, info[5], hit));
  endtask

  // Count the cycles after the engine takes an update of the key in which a HIT of that key,
  // handed off then, would be missed by the engine key, the broadcast and the recheck flag.
  task automatic watch_handoff(input logic [KEY_BITS-1:0] key, input int cycles, output int missed, output bit flagged);
    missed = 0;
    flagged = 1'b0;
    @(posedge core_clk iff (upd_ready && upd_key == key));
    repeat (cycles) begin
      @(posedge core_clk);
      if (!(flagged || (eng_key_valid && eng_key == key) || (bcast_valid && bcast_key == key))) begin
        missed++;
      end
      if (bcast_valid && bcast_kind == KIND_MAC && bcast_key == key) begin
        flagged = 1'b1;
      end
    end
  endtask

  // Look the key up in the cycle after the SWEEP of its bucket, so the hit lands after the sample.
  task automatic hit_after_sweep(input logic [KEY_BITS-1:0] key, input int bank, input int bucket);
    @(posedge core_clk iff (eop_valid[0] && eop_op[0] == OP_SWEEP && int'(eop_bank[0]) == bank &&
                            int'(eop_bucket[0]) == bucket));
    probe(key, bank, bucket);
  endtask

  task automatic watch_slot(input int bank, input int bucket, input int way);
    watch_bank = bank;
    watch_bucket = bucket;
    watch_way = way;
    watch_hits.delete();
    watch_data.delete();
  endtask

  // Wait until the sweep has finished its step on one bucket, then stop it.
  task automatic sweep_once(input int bank, input int bucket, input logic [31:0] control);
    cpu_write(ADDRESS_INTERVAL, 32'd1);
    cpu_write(ADDRESS_CONTROL, control | 32'h00010000);
    @(posedge core_clk iff (eop_valid[0] && eop_op[0] == OP_SWEEP && int'(eop_bank[0]) == bank &&
                            int'(eop_bucket[0]) == bucket));
    @(posedge core_clk iff (eop_valid[0] && eop_op[0] == OP_SWEEP));
    cpu_write(ADDRESS_CONTROL, control);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    do begin
      cpu_read(ADDRESS_STATUS, status);
    end while (!status[1]);
  endtask

  // hand-off window of a move and a learn
  task automatic engine_key_window(input logic [KEY_BITS-1:0] moved_key, input logic [KEY_BITS-1:0] new_key);
    int missed;
    bit flagged;

    $display("engine unit: engine key held until the broadcast has landed");
    fork
      watch_handoff(moved_key, 40, missed, flagged);
      traffic_done(moved_key, 32'h0A000104);
    join
    check(flagged && missed == 0, $sformatf("move: broadcast %0d, %0d cycles with a hit hand-off missed", flagged, missed));

    fork
      watch_handoff(new_key, 40, missed, flagged);
      traffic_done(new_key, 32'h0A000105);
    join
    check(flagged && missed == 0, $sformatf("learn: broadcast %0d, %0d cycles with a hit hand-off missed", flagged, missed));

    expect_notifications(1, 50);
    check(take_notification(notification(EVENT_MOVE, moved_key, 32'h0A000104)), "MOVE notification of the watched move");
  endtask

  // late hits against sweep deletes and age writes
  task automatic sweep_late_hits();
    logic [KEY_BITS-1:0] late_key;
    logic [KEY_BITS-1:0] idle_key;
    int bank;
    int bucket;
    int unused_bank;
    int unused_bucket;

    $display("engine unit: a hit after the sweep sample stops a delete");
    core_rst_n = 1'b0;
    core_cycles(4);
    core_rst_n = 1'b1;
    wait_ready();
    received.delete();
    received_steps.delete();
    late_key = mac_key(400);
    bank = bank_of(late_key, 1'b0);
    bucket = bucket_of(late_key, 1'b0);
    find_key(bank, bucket, idle_key, unused_bank, unused_bucket, 1'b1);
    raw_write(bank, bucket, 1, KIND_MAC, 1'b0, late_key, 32'h0F000001, 16'd0);
    raw_write(bank, bucket, 2, KIND_MAC, 1'b0, idle_key, 32'h0F000002, 16'd0);
    watch_slot(bank, bucket, 1);
    fork
      hit_after_sweep(late_key, bank, bucket);
      sweep_once(bank, bucket, 32'h00000801);
    join
    check(watch_hits.size() == 2 && watch_hits[0] == HIT_CLEAR && watch_data[0] == '0 && watch_hits[1] == HIT_SET,
          $sformatf("delete then restore of the hit entry (%0d writes)", watch_hits.size()));
    expect_slot(bank, bucket, 1, entry(KIND_MAC, 1'b0, 3'd0, late_key, 32'h0F000001), 1'b1,
                "late hit entry restored at age 0 with its hit bit");
    expect_slot(bank, bucket, 2, '0, 1'b0, "idle neighbour deleted");
    expect_notifications(1, 50);
    check(take_notification(notification(EVENT_AGE, idle_key, 32'h0F000002)), "AGE of the idle neighbour");
    check(received.size() == 0, "no AGE for the late hit entry");

    $display("engine unit: a restored entry still ages out on time");
    watch_slot(bank, bucket, 1);
    sweep_once(bank, bucket, 32'h00000801);
    check(watch_hits.size() == 0, "the pass after the restore finds the hit and writes nothing");
    sweep_once(bank, bucket, 32'h00000801);
    check(watch_hits.size() == 1 && watch_hits[0] == HIT_CLEAR && watch_data[0] == '0, "the idle pass deletes the entry");
    expect_notifications(1, 50);
    check(take_notification(notification(EVENT_AGE, late_key, 32'h0F000001)), "AGE of the restored entry");

    $display("engine unit: a hit after the sweep sample survives an age write");
    late_key = mac_key(402);
    bank = bank_of(late_key, 1'b0);
    bucket = bucket_of(late_key, 1'b0);
    raw_write(bank, bucket, 0, KIND_MAC, 1'b0, late_key, 32'h0F000003, 16'd0);
    watch_slot(bank, bucket, 0);
    fork
      hit_after_sweep(late_key, bank, bucket);
      sweep_once(bank, bucket, 32'h00000803);
    join
    check(watch_hits.size() == 1 && watch_hits[0] == HIT_KEEP, "one age write with HIT_KEEP");
    expect_slot(bank, bucket, 0, entry(KIND_MAC, 1'b0, 3'd1, late_key, 32'h0F000003), 1'b1, "aged entry keeps the late hit");
    sweep_once(bank, bucket, 32'h00000803);
    expect_slot(bank, bucket, 0, entry(KIND_MAC, 1'b0, 3'd0, late_key, 32'h0F000003), 1'b0,
                "next pass takes the late hit as age 0");
    core_cycles(20);
    check(received.size() == 0, "no notification for the aged entry");
  endtask

  // tests
  logic [1:0] outcome;
  logic [DATA_BITS-1:0] data;
  logic [31:0] info;
  logic [31:0] word;
  logic [KEY_BITS-1:0] key;
  logic [KEY_BITS-1:0] other;
  path_setup_t setup;
  int broadcasts_before;
  bit update_taken;

  initial begin
    $display("engine unit: reset");
    repeat (6) @(posedge cfg_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_ready();

    $display("engine unit: register port");
    cpu_read(ADDRESS_ID, word);
    check(word == 32'h56544550, "ID");
    cpu_read(ADDRESS_CONTROL, word);
    check(word == 32'h00000807, $sformatf("CONTROL reset value %h", word));
    cpu_read(ADDRESS_INTERVAL, word);
    check(word == 32'd4096, "SWEEP_INTERVAL reset value");
    cpu_write(ADDRESS_VALUE, 32'hDEADBEEF);
    cpu_read(ADDRESS_VALUE, word);
    check(word == 32'hDEADBEEF, "VALUE read back");
    cpu_write(ADDRESS_LOCATION, 32'hFFFFFFFF);
    cpu_read(ADDRESS_LOCATION, word);
    check(word == 32'h000037FF, $sformatf("LOCATION read back %h", word));
    cpu_read(12'h02C, word);
    check(word == 32'd0, "unmapped address reads 0");
    cpu_read(ADDRESS_COMMAND, word);
    check(word == 32'd0, "COMMAND reads 0");
    cpu_write(ADDRESS_CONTROL, 32'h00010305);
    cpu_read(ADDRESS_CONTROL, word);
    check(word == 32'h00010305, "CONTROL read back");
    check(age_limit == 3'd5 && path_limit == 4'd3 && sweep_enable, "CONTROL reached the core");
    cpu_write(ADDRESS_CONTROL, 32'h00000807);
    cpu_write(ADDRESS_INTERVAL, 32'd77);
    check(sweep_interval == 24'd77, "SWEEP_INTERVAL reached the core");
    cpu_write(ADDRESS_INTERVAL, 32'd4096);

    $display("engine unit: CPU add, lookup and delete");
    key = mac_key(1);
    cpu_add(KIND_MAC, 1'b0, key, 32'h0A0B0C0D, outcome);
    check(outcome == 2'd1, "add outcome");
    cpu_lookup(KIND_MAC, key, outcome, data, info);
    check(outcome == 2'd1, "lookup outcome");
    check(data == entry(KIND_MAC, 1'b0, 3'd0, key, 32'h0A0B0C0D), "lookup data");
    check(info[2] && info[5], "lookup found with hit bit set");
    cpu_add(KIND_MAC, 1'b1, key, 32'h01020304, outcome);
    cpu_lookup(KIND_MAC, key, outcome, data, info);
    check(data == entry(KIND_MAC, 1'b1, 3'd0, key, 32'h01020304), "add in place");
    cpu_delete(KIND_MAC, key, outcome);
    check(outcome == 2'd1, "delete outcome");
    cpu_lookup(KIND_MAC, key, outcome, data, info);
    check(outcome == 2'd2, "lookup after delete");
    cpu_delete(KIND_MAC, key, outcome);
    check(outcome == 2'd2, "delete of an absent key");
    key = {36'd0, 24'h00BEEF};
    cpu_add(KIND_VNI, 1'b0, key, 32'h00000123, outcome);
    cpu_lookup(KIND_VNI, key, outcome, data, info);
    check(outcome == 2'd1 && data == entry(KIND_VNI, 1'b1, 3'd0, key, 32'h123), "VNI mapping is static");

    $display("engine unit: learn into a free way");
    key = mac_key(2);
    broadcasts_before = broadcasts;
    traffic_done(key, 32'h0A000102);
    check(broadcasts == broadcasts_before + 1 && last_broadcast == key, "learn broadcast");
    cpu_lookup(KIND_MAC, key, outcome, data, info);
    check(outcome == 2'd1 && data == entry(KIND_MAC, 1'b0, 3'd0, key, 32'h0A000102), "learned entry");
    check(int'(info[10:8]) == bank_of(key, 1'b0) && int'(info[23:16]) == bucket_of(key, 1'b0), "equal buckets: learned into bucket a");

    $display("engine unit: learn into the bucket with more free ways");
    other = mac_key(4);
    fill_static(bank_of(other, 1'b0), bucket_of(other, 1'b0), 4'b0001);
    traffic_done(other, 32'h0A000104);
    cpu_lookup(KIND_MAC, other, outcome, data, info);
    check(outcome == 2'd1 && int'(info[10:8]) == bank_of(other, 1'b1) && int'(info[23:16]) == bucket_of(other, 1'b1) &&
          info[1:0] == 2'd0, "learned into the lowest free way of bucket b");
    core_cycles(20);
    check(received.size() == 0, "a learn sends no notification");

    $display("engine unit: move with one notification");
    broadcasts_before = broadcasts;
    traffic_done(key, 32'h0A000103);
    check(broadcasts == broadcasts_before + 1 && last_broadcast == key, "move broadcast");
    traffic_done(key, 32'h0A000103);
    check(broadcasts == broadcasts_before + 1, "no broadcast for the same address");
    expect_notifications(1, 50);
    check(take_notification(notification(EVENT_MOVE, key, 32'h0A000103)), "MOVE notification");
    cpu_lookup(KIND_MAC, key, outcome, data, info);
    check(data == entry(KIND_MAC, 1'b0, 3'd0, key, 32'h0A000103), "moved entry");

    engine_key_window(key, mac_key(5));

    $display("engine unit: static binding is not moved");
    other = mac_key(3);
    cpu_add(KIND_MAC, 1'b1, other, 32'h0A000200, outcome);
    traffic_done(other, 32'h0A000201);
    core_cycles(20);
    check(received.size() == 0, "no notification for a static binding");
    cpu_lookup(KIND_MAC, other, outcome, data, info);
    check(data == entry(KIND_MAC, 1'b1, 3'd0, other, 32'h0A000200), "static binding unchanged");

    $display("engine unit: search stops at the path limit");
    // The free way is in the first bank again, so a carried hit bit goes to the bank of the next write.
    build_path(setup, 1'b1);
    cpu_write(ADDRESS_CONTROL, 32'h00000107);
    traffic_done(setup.key, 32'h0A000300);
    expect_notifications(1, 50);
    check(take_notification(notification(EVENT_INSERT_FAIL, setup.key, 32'h0A000300)), "INSERT_FAIL notification");
    filter_query_key = setup.key;
    core_cycles(1);
    check(filter_query_hit, "failed key is in the filter");
    traffic_done(setup.key, 32'h0A000300);
    core_cycles(20);
    check(received.size() == 0, "filter stops a second search");

    $display("engine unit: filter cleared on delete");
    cpu_delete(KIND_MAC, other, outcome);
    core_cycles(1);
    check(!filter_query_hit, "filter cleared by a delete");

    $display("engine unit: displacement of depth 2 with the hit bit carried");
    cpu_write(ADDRESS_CONTROL, 32'h00000207);
    probe(setup.first, setup.first_bank, setup.first_bucket);
    probe(setup.second, setup.second_bank, setup.second_bucket);
    expect_slot(setup.first_bank, setup.first_bucket, 3, entry(KIND_MAC, 1'b0, 3'd0, setup.first, 32'h0A000001), 1'b1,
                "first resident before the move");
    broadcasts_before = broadcasts;
    traffic_done(setup.key, 32'h0A000301);
    check(broadcasts == broadcasts_before + 1 && last_broadcast == setup.key, "one broadcast for the new key");
    expect_slot(setup.free_bank, setup.free_bucket, 0, entry(KIND_MAC, 1'b0, 3'd0, setup.second, 32'h0A000002), 1'b1,
                "second resident keeps its hit bit");
    expect_slot(setup.second_bank, setup.second_bucket, 1, entry(KIND_MAC, 1'b0, 3'd0, setup.first, 32'h0A000001), 1'b1,
                "first resident keeps its hit bit");
    expect_slot(setup.bank_a, setup.bucket_a, 3, entry(KIND_MAC, 1'b0, 3'd0, setup.key, 32'h0A000301), 1'b1,
                "new key in the first slot");
    check(received.size() == 0, "a displacement sends no notification");
    cpu_lookup(KIND_MAC, setup.first, outcome, data, info);
    check(outcome == 2'd1 && data[53:22] == 32'h0A000001, "moved key still found");

    $display("engine unit: a path never uses a slot twice");
    begin
      int loop_bank;
      int loop_bucket;
      int unused_bank;
      int unused_bucket;
      logic [KEY_BITS-1:0] first_key;
      logic [KEY_BITS-1:0] back_key;
      key = {12'h3C4, 48'h0000CAFE0003};
      fill_static(bank_of(key, 1'b1), bucket_of(key, 1'b1), 4'b1111);
      fill_static(bank_of(key, 1'b0), bucket_of(key, 1'b0), 4'b0111);
      find_key(bank_of(key, 1'b0), bucket_of(key, 1'b0), first_key, loop_bank, loop_bucket);
      raw_write(bank_of(key, 1'b0), bucket_of(key, 1'b0), 3, KIND_MAC, 1'b0, first_key, 32'h0A000701, 16'd0);
      // The second resident is placed against its hash so that its other bucket leads back to the first.
      find_key(bank_of(key, 1'b0), bucket_of(key, 1'b0), back_key, unused_bank, unused_bucket, 1'b1);
      fill_static(loop_bank, loop_bucket, 4'b1110);
      raw_write(loop_bank, loop_bucket, 0, KIND_MAC, 1'b0, back_key, 32'h0A000702, 16'd0);
      cpu_write(ADDRESS_CONTROL, 32'h00000807);
      lane_reads = 0;
      lane_writes = 0;
      traffic_done(key, 32'h0A000700);
      // Three bucket reads, and a victim read wherever the victim is not at the pointer.
      check(lane_reads >= 3 && lane_reads <= 5, $sformatf("search stops at a visited slot after %0d reads", lane_reads));
      check(lane_writes == 0, "a failed search writes nothing");
      expect_notifications(1, 50);
      check(take_notification(notification(EVENT_INSERT_FAIL, key, 32'h0A000700)), "INSERT_FAIL on a closed path");
    end

    $display("engine unit: failed search without a victim");
    cpu_write(ADDRESS_CONTROL, 32'h00000807);
    key = {12'h3C2, 48'h0000CAFE0001};
    fill_static(bank_of(key, 1'b0), bucket_of(key, 1'b0), 4'b1111);
    fill_static(bank_of(key, 1'b1), bucket_of(key, 1'b1), 4'b1111);
    traffic_done(key, 32'h0A000400);
    expect_notifications(1, 50);
    check(take_notification(notification(EVENT_INSERT_FAIL, key, 32'h0A000400)), "INSERT_FAIL with no victim");
    set_key(KIND_MAC, 1'b0, key);
    cpu_write(ADDRESS_VALUE, 32'h0A000401);
    run_command(COMMAND_ADD, outcome);
    check(outcome == 2'd3, "CPU add into full buckets reports table full");
    core_cycles(20);
    check(received.size() == 0, "a failed CPU add sends no notification");

    // The second command must arrive before the first has completed, so the first is an add that searches a
    // chain of eight full buckets and fails.
    $display("engine unit: overrun");
    begin
      logic [KEY_BITS-1:0] chain_key;
      build_chain(8, chain_key);
      cpu_write(ADDRESS_CONTROL, 32'h00000807);
      set_key(KIND_MAC, 1'b0, chain_key);
      cpu_write(ADDRESS_VALUE, 32'h0A000880);
      cpu_write(ADDRESS_COMMAND, {29'd0, COMMAND_ADD});
      cpu_write(ADDRESS_COMMAND, {29'd0, COMMAND_LOOKUP});
      cpu_read(ADDRESS_STATUS, word);
      check(word[2], "overrun set by a command while busy");
      wait_idle();
      cpu_read(ADDRESS_STATUS, word);
      check(word[7:4] == 4'd3 && word[2], "first command completed as table full, overrun kept");
    end

    $display("engine unit: entries keep their age when moved");
    build_path(setup, 1'b0);
    cpu_write(ADDRESS_INTERVAL, 32'd1);
    cpu_write(ADDRESS_CONTROL, 32'h00010207);
    sweep_steps = 0;
    while (sweep_steps < 2 * NUM_BANKS * BUCKETS) begin
      @(posedge core_clk);
    end
    cpu_write(ADDRESS_CONTROL, 32'h00000207);
    cpu_write(ADDRESS_INTERVAL, 32'd4096);
    begin
      logic [DATA_BITS-1:0] first_before;
      logic [DATA_BITS-1:0] second_before;
      raw_read(setup.first_bank, setup.first_bucket, 3, first_before, info);
      raw_read(setup.second_bank, setup.second_bucket, 1, second_before, info);
      check(first_before[116:114] >= 3'd2 && second_before[116:114] >= 3'd2, "residents aged before the move");
    set_key(KIND_MAC, 1'b0, setup.key);
    cpu_write(ADDRESS_VALUE, 32'h0A000500);
    cpu_write(ADDRESS_COMMAND, {29'd0, COMMAND_ADD});
    wait_idle();
    cpu_read(ADDRESS_STATUS, word);
    check(word[7:4] == 4'd1 && !word[2], "add completed, overrun cleared by the accepted command");
    expect_slot(setup.bank_a, setup.bucket_a, 3, entry(KIND_MAC, 1'b0, 3'd0, setup.key, 32'h0A000500), 1'b1,
                "CPU add through a displacement");
      expect_slot(setup.second_bank, setup.second_bucket, 1, first_before, 1'b0,
                  "idle first resident moved with its age and its hit bit clear");
      expect_slot(setup.free_bank, setup.free_bucket, 0, second_before, 1'b0,
                  "idle second resident moved with its age and its hit bit clear");
    end
    cpu_lookup(KIND_MAC, setup.key, outcome, data, info);
    cpu_read(ADDRESS_STATUS, word);
    check(!word[2] && outcome == 2'd1, "added key found and overrun still clear");

    $display("engine unit: notification queue full");
    for (int i = 0; i < 10; i++) begin
      traffic_done(mac_key(100 + i), 32'h0B000000 + 32'(i));
    end
    ntf_ready = 1'b0;
    for (int i = 0; i < 8; i++) begin
      traffic_done(mac_key(100 + i), 32'h0C000000 + 32'(i));
    end
    update_taken = 1'b0;
    fork
      begin
        traffic(mac_key(108), 32'h0C000008);
        update_taken = 1'b1;
      end
    join_none
    core_cycles(20);
    check(!update_taken, "engine waits with the queue full");
    cpu_lookup(KIND_MAC, mac_key(100), outcome, data, info);
    check(outcome == 2'd1 && data[53:22] == 32'h0C000000, "CPU command completes while notifications wait");
    check(!update_taken, "update still waits after the CPU command");
    fork
      begin
        wait (update_taken);
        traffic(mac_key(109), 32'h0C000009);
      end
      begin
        core_cycles(200);
        ntf_ready = 1'b1;
      end
    join
    expect_notifications(10, 500);
    for (int i = 0; i < 10; i++) begin
      check(received.size() > 0 && received[0] == notification(EVENT_MOVE, mac_key(100 + i), 32'h0C000000 + 32'(i)),
            $sformatf("MOVE notification %0d in order", i));
      if (received.size() > 0) begin
        void'(received.pop_front());
        void'(received_steps.pop_front());
      end
    end

    $display("engine unit: core reset loses a command the engine holds");
    set_key(KIND_MAC, 1'b0, mac_key(100));
    fork
      cpu_write(ADDRESS_COMMAND, {29'd0, COMMAND_LOOKUP});
      begin
        @(posedge core_clk iff (cmd_valid && cmd_ready));
        core_cycles(3);
        core_rst_n = 1'b0;
        core_cycles(4);
        core_rst_n = 1'b1;
      end
    join
    wait_idle();
    cpu_read(ADDRESS_STATUS, word);
    check(word[5:4] == 2'd0, "a lost command completes with no outcome");

    $display("engine unit: core reset alone");
    core_rst_n = 1'b0;
    core_cycles(4);
    core_rst_n = 1'b1;
    fork
      cpu_write(ADDRESS_COMMAND, {29'd0, COMMAND_LOOKUP});
      begin
        int early_acks;
        early_acks = 0;
        while (!tables_ready) begin
          @(posedge core_clk);
          early_acks += int'(reg_ack);
        end
        check(early_acks == 0, "COMMAND not acknowledged while the tables clear");
      end
    join
    wait_idle();
    cpu_read(ADDRESS_CONTROL, word);
    check(word == 32'h00000207, "core reset keeps the register port");
    check(path_limit == 4'd2, "core reset keeps the core copy of CONTROL");
    cpu_lookup(KIND_MAC, mac_key(100), outcome, data, info);
    check(outcome == 2'd2, "core reset clears the table");

    $display("engine unit: sweep interval");
    cpu_write(ADDRESS_INTERVAL, 32'd100);
    cpu_write(ADDRESS_CONTROL, 32'h00010807);
    sweep_steps = 0;
    core_cycles(100000);
    check(sweep_steps >= 999 && sweep_steps <= 1001, $sformatf("one step per 100 cycles: %0d steps in 100000", sweep_steps));
    cpu_write(ADDRESS_INTERVAL, 32'd0);
    sweep_steps = 0;
    core_cycles(1000);
    check(sweep_steps == 0, "interval 0 stops the sweep");
    cpu_write(ADDRESS_CONTROL, 32'h00000807);

    $display("engine unit: filter keeps the last eight keys");
    for (int i = 0; i < 9; i++) begin
      key = {12'h3D0, 48'h0000CAFE0100 + 48'(i)};
      fill_static(bank_of(key, 1'b0), bucket_of(key, 1'b0), 4'b1111);
      fill_static(bank_of(key, 1'b1), bucket_of(key, 1'b1), 4'b1111);
      traffic_done(key, 32'h0A000800);
    end
    expect_notifications(9, 100);
    received.delete();
    received_steps.delete();
    for (int i = 0; i < 9; i++) begin
      filter_query_key = {12'h3D0, 48'h0000CAFE0100 + 48'(i)};
      core_cycles(1);
      check(filter_query_hit == (i != 0), $sformatf("filter entry %0d", i));
    end
    core_rst_n = 1'b0;
    core_cycles(4);
    core_rst_n = 1'b1;
    wait_ready();

    $display("engine unit: sweep ageing, scrub and ECC delete");
    key = {12'h3D1, 48'h0000CAFE0200};
    fill_static(bank_of(key, 1'b0), bucket_of(key, 1'b0), 4'b1111);
    fill_static(bank_of(key, 1'b1), bucket_of(key, 1'b1), 4'b1111);
    traffic_done(key, 32'h0A000900);
    expect_notifications(1, 50);
    check(take_notification(notification(EVENT_INSERT_FAIL, key, 32'h0A000900)), "INSERT_FAIL before the sweep");
    filter_query_key = key;
    key = mac_key(200);
    cpu_add(KIND_MAC, 1'b0, key, 32'h0D000001, outcome);
    other = mac_key(201);
    traffic_done(other, 32'h0D000002);
    cpu_add(KIND_VNI, 1'b0, {36'd0, 24'h000777}, 32'h00000456, outcome);
    raw_write(1, 17, 2, KIND_MAC, 1'b1, mac_key(202), 32'h0D000003, {8'd0, 1'b1, 7'd40});
    raw_write(2, 18, 0, KIND_MAC, 1'b0, mac_key(203), 32'h0D000004, {8'd0, 1'b1, 7'd125});
    raw_write(3, 19, 1, KIND_MAC, 1'b0, mac_key(204), 32'h0D000005, {1'b1, 7'd121, 1'b1, 7'd120});
    raw_read(1, 17, 2, data, info);
    check(info[3] && !info[4] && data == entry(KIND_MAC, 1'b1, 3'd0, mac_key(202), 32'h0D000003), "single flip is corrected");
    raw_read(3, 19, 1, data, info);
    check(info[4], "double flip is uncorrectable");
    sweep_steps = 0;
    cpu_write(ADDRESS_CONTROL, 32'h00010802);
    cpu_write(ADDRESS_INTERVAL, 32'd1);
    expect_notifications(1, 40000);
    check(take_notification({KIND_MAC, EVENT_ECC_DELETE, mac_key(204)[59:48], mac_key(204)[47:0], 32'h0D000005}),
          "ECC_DELETE notification");
    check(!filter_query_hit && taken_steps < NUM_BANKS * BUCKETS, "ECC delete clears the filter within the pass");
    expect_notifications(3, 150000);
    check(take_notification(notification(EVENT_AGE, key, 32'h0D000001)), "AGE of a CPU binding");
    check(taken_steps > 2 * NUM_BANKS * BUCKETS && taken_steps <= 3 * NUM_BANKS * BUCKETS,
          $sformatf("a hit binding ages out in the third pass (step %0d)", taken_steps));
    check(take_notification(notification(EVENT_AGE, other, 32'h0D000002)), "AGE of a learned binding");
    check(take_notification(notification(EVENT_AGE, mac_key(203), 32'h0D000004)), "AGE of a scrubbed binding");
    check(taken_steps > NUM_BANKS * BUCKETS && taken_steps <= 2 * NUM_BANKS * BUCKETS,
          $sformatf("an idle binding ages out in the second pass (step %0d)", taken_steps));
    cpu_write(ADDRESS_CONTROL, 32'h00000802);
    raw_read(1, 17, 2, data, info);
    check(!info[3] && data == entry(KIND_MAC, 1'b1, 3'd0, mac_key(202), 32'h0D000003), "static entry scrubbed");
    raw_read(3, 19, 1, data, info);
    check(data == '0 && !info[4], "uncorrectable entry deleted");
    cpu_lookup(KIND_VNI, {36'd0, 24'h000777}, outcome, data, info);
    check(outcome == 2'd1, "VNI mapping never ages");
    check(received.size() == 0, "no other notification");

    $display("engine unit: a hit keeps a binding");
    key = mac_key(300);
    raw_write(bank_of(key, 1'b0), bucket_of(key, 1'b0), 3, KIND_MAC, 1'b0, key, 32'h0E000001, {8'd0, 1'b1, 7'd70});
    probe(key, bank_of(key, 1'b0), bucket_of(key, 1'b0));
    cpu_write(ADDRESS_CONTROL, 32'h00010802);
    for (int i = 0; i < 20; i++) begin
      core_cycles(6000);
      probe(key, bank_of(key, 1'b0), bucket_of(key, 1'b0));
      probe(key, bank_of(key, 1'b1), bucket_of(key, 1'b1));
    end
    cpu_write(ADDRESS_CONTROL, 32'h00000802);
    cpu_lookup(KIND_MAC, key, outcome, data, info);
    check(outcome == 2'd1, "active binding survives the sweep");
    raw_read(bank_of(key, 1'b0), bucket_of(key, 1'b0), 3, data, info);
    check(!info[3] && data == entry(KIND_MAC, 1'b0, 3'd0, key, 32'h0E000001), "active binding scrubbed at age 0");
    check(received.size() == 0, "no AGE for an active binding");

    $display("engine unit: sweep pass clears the filter");
    key = {12'h3C3, 48'h0000CAFE0002};
    fill_static(bank_of(key, 1'b0), bucket_of(key, 1'b0), 4'b1111);
    fill_static(bank_of(key, 1'b1), bucket_of(key, 1'b1), 4'b1111);
    traffic_done(key, 32'h0A000600);
    expect_notifications(1, 50);
    check(take_notification(notification(EVENT_INSERT_FAIL, key, 32'h0A000600)), "INSERT_FAIL before the pass");
    filter_query_key = key;
    core_cycles(1);
    check(filter_query_hit, "key in the filter before the pass");
    cpu_write(ADDRESS_CONTROL, 32'h00010802);
    core_cycles(60000);
    check(!filter_query_hit, "filter cleared at the end of a pass");
    cpu_write(ADDRESS_CONTROL, 32'h00000802);

    sweep_late_hits();

    $display("engine unit: cfg reset in each cycle of a static add");
    for (int offset = 0; offset < 60; offset++) begin
      key = {36'd0, 24'h100000 + 24'(offset)};
      set_key(KIND_VNI, 1'b1, key);
      cpu_write(ADDRESS_VALUE, 32'h00000321);
      @(negedge cfg_clk);
      reg_write = 1'b1;
      reg_addr = ADDRESS_COMMAND;
      reg_wdata = {29'd0, COMMAND_ADD};
      reg_req = 1'b1;
      core_cycles(offset);
      cfg_rst_n = 1'b0;
      reg_req = 1'b0;
      repeat (4) @(posedge cfg_clk);
      core_cycles(4);
      cfg_rst_n = 1'b1;
      repeat (4) @(posedge cfg_clk);
      cpu_lookup(KIND_VNI, key, outcome, data, info);
      check(outcome == 2'd2 || (outcome == 2'd1 && data == entry(KIND_VNI, 1'b1, 3'd0, key, 32'h321)),
            $sformatf("cfg reset at core cycle %0d: entry absent or exact", offset));
      cpu_delete(KIND_VNI, key, outcome);
    end

    check(lane_collisions == 0, "no two lanes to one bank");
    check(traffic_broadcasts > 0 && broadcasts_without_key == 0,
          $sformatf("engine key shown in %0d of %0d traffic broadcasts", traffic_broadcasts - broadcasts_without_key,
                    traffic_broadcasts));
    $display("FIGURE engine_unit_checks %0d", checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d of %0d checks", errors, checks);
    end
    $finish;
  end

endmodule
