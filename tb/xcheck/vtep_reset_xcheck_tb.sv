// Four-state reset testbench

`timescale 1ps/1ps

module vtep_reset_xcheck_tb;

  localparam int CORE_LOW_PS = 470;
  localparam int CORE_HIGH_PS = 471;
  localparam int CORE_PERIOD_PS = CORE_LOW_PS + CORE_HIGH_PS;
  localparam int CFG_PERIOD_PS = 10000;
  localparam int CORE_RESET_PS = 4 * CORE_PERIOD_PS;
  localparam int CFG_RESET_PS = 4 * CFG_PERIOD_PS + 4 * CORE_PERIOD_PS;
  localparam int READY_TIMEOUT = 400;
  localparam int RESULT_TIMEOUT = 100;
  localparam int ACK_TIMEOUT = 20;
  localparam int CHECK_CYCLES = 700;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_released = 1'b0;
  logic cfg_released = 1'b0;
  int core_cycle = 0;
  int errors = 0;
  int access_done = 0;

  // Run both clocks from low
  always begin
    #CORE_LOW_PS core_clk = 1'b1;
    #CORE_HIGH_PS core_clk = 1'b0;
  end

  always #(CFG_PERIOD_PS / 2) cfg_clk = ~cfg_clk;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // Report the first few unknown samples of one output, then only count them
  localparam int OUTPUTS = 16;
  int reports [OUTPUTS];
  string names [OUTPUTS];

  task automatic unknown(input int index, input string name, input string detail);
    errors++;
    names[index] = name;
    reports[index]++;
    if (reports[index] <= 3) begin
      $display("XCHECK FAIL %s is unknown %s (core cycle %0d, %0t ps)", name, detail, core_cycle, $time);
    end
  endtask

`ifdef XCHECK_PARTITION

  localparam logic [2:0] OP_LOOKUP = 3'd0;

  // Partition ports
  logic rst_n = 1'b0;
  logic req_valid = 1'b0;
  logic [2:0] req_op = 'x;
  logic [7:0] req_bucket = 'x;
  logic [1:0] req_way = 'x;
  logic req_kind = 1'bx;
  logic [59:0] req_key = 'x;
  logic [119:0] req_data = 'x;
  logic [7:0] req_check_flip = 'x;
  logic [1:0] req_hit = 'x;
  wire rsp_valid;
  wire [35:0] rsp_ways;
  wire [1:0] rsp_way;
  wire [119:0] rsp_data;
  wire rsp_cleared;
  wire scan_out;

  vtep_bank dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(1'bx),
    .scan_out(scan_out),
    .req_valid(req_valid),
    .req_op(req_op),
    .req_bucket(req_bucket),
    .req_way(req_way),
    .req_kind(req_kind),
    .req_key(req_key),
    .req_data(req_data),
    .req_check_flip(req_check_flip),
    .req_hit(req_hit),
    .rsp_valid(rsp_valid),
    .rsp_ways(rsp_ways),
    .rsp_way(rsp_way),
    .rsp_data(rsp_data),
    .rsp_cleared(rsp_cleared)
  );

  // Release the synchronous reset after the core minimum, just after an edge as the top's synchronizer does
  initial begin
    $display("xcheck: partition, rst_n low for %0d ps", CORE_RESET_PS);
    #(CORE_RESET_PS);
    @(posedge core_clk);
    rst_n <= 1'b1;
    core_released = 1'b1;
    $display("xcheck: rst_n released at %0t ps", $time);
  end

  // Check the control outputs in the middle of every cycle after the release
  always @(negedge core_clk) begin
    if (core_released) begin
      if ($isunknown(rsp_valid)) unknown(0, "rsp_valid", "after reset");
      if ($isunknown(rsp_cleared)) unknown(1, "rsp_cleared", "after reset");
      if ($isunknown(scan_out)) unknown(2, "scan_out", "after reset");
    end
  end

  // Make the first lookup as soon as the table is cleared
  initial begin
    int waited;
    wait (core_released);
    waited = 0;
    while (rsp_cleared !== 1'b1 && waited < READY_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    if (rsp_cleared !== 1'b1) begin
      $display("XCHECK FAIL rsp_cleared did not rise within %0d cycles of the release", READY_TIMEOUT);
      errors++;
    end else begin
      $display("xcheck: rsp_cleared rose %0d cycles after the release", waited);
      req_valid <= 1'b1;
      req_op <= OP_LOOKUP;
      req_bucket <= 8'd17;
      req_way <= 2'd0;
      req_kind <= 1'b1;
      req_key <= 60'h0123456789abcde;
      req_data <= '0;
      req_check_flip <= '0;
      req_hit <= '0;
      @(posedge core_clk);
      req_valid <= 1'b0;
      req_op <= 'x;
      req_bucket <= 'x;
      req_way <= 'x;
      req_kind <= 1'bx;
      req_key <= 'x;
      req_data <= 'x;
      req_check_flip <= 'x;
      req_hit <= 'x;
      waited = 0;
      while (rsp_valid !== 1'b1 && waited < RESULT_TIMEOUT) begin
        @(negedge core_clk);
        waited++;
      end
      if (rsp_valid !== 1'b1) begin
        $display("XCHECK FAIL no response to the first lookup");
        errors++;
      end else begin
        if ($isunknown(rsp_ways)) unknown(3, "rsp_ways", "in the first response");
        if ($isunknown(rsp_way)) unknown(4, "rsp_way", "in the first response");
        if ($isunknown(rsp_data)) unknown(5, "rsp_data", "in the first response");
        $display("xcheck: first lookup answered, rsp_ways %h", rsp_ways);
      end
    end
    access_done = 1;
  end

  // Report unknown data bits while idle, which the specification allows
  task automatic report_data();
    $display("XCHECK NOTE data outputs while idle: rsp_ways %0d, rsp_way %0d, rsp_data %0d unknown bits",
             count_unknown(rsp_ways), count_unknown(rsp_way), count_unknown(rsp_data));
  endtask

`else

  // Top ports
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic desc_valid = 1'b0;
  logic [127:0] desc_data = 'x;
  logic ntf_ready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'bx;
  logic [11:0] reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  logic [511:0] md_in = '0;
  wire desc_ready;
  wire res_valid;
  wire [31:0] res_data;
  wire ntf_valid;
  wire [95:0] ntf_data;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [511:0] md_out;
  wire [`XCHECK_BANKS-1:0] scan_out;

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
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in({`XCHECK_BANKS{1'bx}}),
    .scan_out(scan_out)
  );

  // Assert both resets at once from the unknown start, each for its minimum length
  initial begin
    $display("xcheck: top, core_rst_n low for %0d ps, cfg_rst_n low for %0d ps", CORE_RESET_PS, CFG_RESET_PS);
    #(CORE_RESET_PS);
    core_rst_n = 1'b1;
    core_released = 1'b1;
    $display("xcheck: core_rst_n released at %0t ps", $time);
    #(CFG_RESET_PS - CORE_RESET_PS);
    cfg_rst_n = 1'b1;
    cfg_released = 1'b1;
    $display("xcheck: cfg_rst_n released at %0t ps", $time);
  end

  // Drive known metadata from the start
  logic [511:0] md_count = '0;
  int md_edges = 0;

  always @(posedge core_clk) begin
    md_count <= md_count + 1'b1;
    md_in <= {16{md_count[31:0] ^ 32'h5a5a_a5a5}};
    md_edges <= md_edges + 1;
  end

  // Check the control outputs in the middle of every cycle of their own clock after its reset ends
  always @(negedge core_clk) begin
    if (core_released) begin
      if ($isunknown(desc_ready)) unknown(6, "desc_ready", "after reset");
      if ($isunknown(res_valid)) unknown(7, "res_valid", "after reset");
      if ($isunknown(ntf_valid)) unknown(8, "ntf_valid", "after reset");
      if ($isunknown(scan_out)) unknown(2, "scan_out", "after reset");
      if (md_edges >= 2 && $isunknown(md_out)) unknown(9, "md_out", "two edges after md_in became known");
      if (res_valid === 1'b1 && $isunknown(res_data)) unknown(10, "res_data", "while res_valid is high");
      if (ntf_valid === 1'b1 && $isunknown(ntf_data)) unknown(11, "ntf_data", "while ntf_valid is high");
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_released) begin
      if ($isunknown(reg_ack)) unknown(12, "reg_ack", "after reset");
    end
  end

  // Read ID in the first cfg_clk cycle after the release
  int register_done = 0;

  initial begin
    int waited;
    wait (cfg_released);
    @(posedge cfg_clk);
    reg_req <= 1'b1;
    reg_write <= 1'b0;
    reg_addr <= 12'h000;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(posedge cfg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      $display("XCHECK FAIL no acknowledge to the first register read within %0d cfg_clk cycles", ACK_TIMEOUT);
      errors++;
    end else begin
      if ($isunknown(reg_rdata)) unknown(13, "reg_rdata", "with reg_ack high after a read");
      $display("xcheck: ID read %h, acknowledged after %0d cfg_clk cycles", reg_rdata, waited);
    end
    reg_req <= 1'b0;
    reg_write <= 1'bx;
    reg_addr <= 'x;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(posedge cfg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      $display("XCHECK FAIL reg_ack did not fall after the request was dropped");
      errors++;
    end
    register_done = 1;
  end

  // Offer the first descriptor before desc_ready rises, so it is taken in the first cycle allowed
  initial begin
    int waited;
    wait (core_released);
    @(posedge core_clk);
    desc_valid <= 1'b1;
    desc_data <= {24'h000123, 48'h0200_0000_0001, 32'h0a00_0001, 16'h0001, 8'h00};
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (desc_ready !== 1'b1 && waited < READY_TIMEOUT);
    desc_valid <= 1'b0;
    desc_data <= 'x;
    if (desc_ready !== 1'b1) begin
      $display("XCHECK FAIL desc_ready did not rise within %0d cycles of the release", READY_TIMEOUT);
      errors++;
    end else begin
      $display("xcheck: first descriptor accepted %0d cycles after the release", waited);
      waited = 0;
      while (res_valid !== 1'b1 && waited < RESULT_TIMEOUT) begin
        @(negedge core_clk);
        waited++;
      end
      if (res_valid !== 1'b1) begin
        $display("XCHECK FAIL no result for the first descriptor within %0d cycles", RESULT_TIMEOUT);
        errors++;
      end else begin
        $display("xcheck: first result %h after %0d cycles", res_data, waited);
      end
    end
    wait (register_done);
    access_done = 1;
  end

  // Report unknown data bits while idle, which the specification allows
  task automatic report_data();
    $display("XCHECK NOTE data outputs while idle: res_data %0d, ntf_data %0d, reg_rdata %0d unknown bits",
             count_unknown(res_data), count_unknown(ntf_data), count_unknown(reg_rdata));
  endtask

`endif

  function automatic int count_unknown(input logic [511:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < 512; bit_index++) begin
      if ($isunknown(value[bit_index])) count++;
    end
    return count;
  endfunction

  // Run the checks for a fixed number of cycles after the release
  initial begin
    wait (core_released);
    repeat (CHECK_CYCLES) @(posedge core_clk);
    if (!access_done) begin
      $display("XCHECK FAIL the first accesses did not finish within %0d cycles", CHECK_CYCLES);
      errors++;
    end
    report_data();
    for (int index = 0; index < OUTPUTS; index++) begin
      if (reports[index] > 0) begin
        $display("XCHECK NOTE %s unknown in %0d samples", names[index], reports[index]);
      end
    end
    $display("XCHECK DONE errors=%0d", errors);
    $finish;
  end

endmodule
