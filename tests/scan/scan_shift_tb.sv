// Scan shift testbench

`timescale 1ps/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int DEPTH = `SCAN_DEPTH;
  localparam int PERIOD_PS = 10000;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [DEPTH];
  int cycles;
  int log_file;

  // Run both clocks at the shift period
  always #(PERIOD_PS / 2) clock = ~clock;

  // Functional inputs are left unknown, so the shift path must not depend on them.
`ifdef SCAN_LEARNER
  vtep_learner dut (
    .core_clk(clock),
    .cfg_clk(clock),
    .core_rst_n(1'bx),
    .cfg_rst_n(1'bx),
    .desc_valid(1'bx),
    .desc_ready(),
    .desc_data({128{1'bx}}),
    .res_valid(),
    .res_data(),
    .ntf_valid(),
    .ntf_ready(1'bx),
    .ntf_data(),
    .reg_req(1'bx),
    .reg_write(1'bx),
    .reg_addr({12{1'bx}}),
    .reg_wdata({32{1'bx}}),
    .reg_ack(),
    .reg_rdata(),
    .md_in({512{1'bx}}),
    .md_out(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  vtep_bank dut (
    .core_clk(clock),
    .rst_n(1'bx),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(1'bx),
    .req_op({3{1'bx}}),
    .req_bucket({8{1'bx}}),
    .req_way({2{1'bx}}),
    .req_kind(1'bx),
    .req_key({60{1'bx}}),
    .req_data({120{1'bx}}),
    .req_check_flip({8{1'bx}}),
    .req_hit({2{1'bx}}),
    .rsp_valid(),
    .rsp_ways(),
    .rsp_way(),
    .rsp_data(),
    .rsp_cleared()
  );
`endif

  // Shift the pattern and log scan_out once per cycle
  // scan_out is read late in the cycle, after a lockup latch at the end of a chain has passed its bit.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles > DEPTH) begin
      $display("scan: bad or missing +cycles");
      $finish;
    end
    $readmemb(`SCAN_PATTERN, pattern);
    log_file = $fopen(`SCAN_LOG, "w");
    scan_in = pattern[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clock);
      #(PERIOD_PS * 9 / 10);
      $fdisplay(log_file, "%b", scan_out);
      if (cycle + 1 < cycles) begin
        scan_in = pattern[cycle + 1];
      end
      if ((cycle + 1) % 500 == 0) begin
        $display("scan: shifted %0d of %0d cycles", cycle + 1, cycles);
      end
    end
    $fclose(log_file);
    $display("scan: shift done");
    $finish;
  end

endmodule
