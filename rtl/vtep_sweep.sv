// Age sweep scheduler

module vtep_sweep
  import vtep_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic sweep_enable,
  input  logic [23:0] sweep_interval,
  input  logic step_taken,
  output logic step_due,
  output logic [BANK_BITS-1:0] step_bank,
  output logic [BUCKET_BITS-1:0] step_bucket,
  output logic step_last
);

  logic [23:0] timer;
  logic low_full;
  logic [23:0] interval_last;
  logic past_last;
  logic running;
  logic interval_end;

  // The interval ends on an equal count. A count already past a shortened interval is caught a
  // cycle later by a registered compare, which keeps the magnitude compare off the counter loop.
  always_ff @(posedge core_clk) begin
    interval_last <= sweep_interval - 24'd1;
    past_last <= !interval_end && timer > interval_last;
    running <= sweep_enable && sweep_interval != 24'd0;
  end

  assign interval_end = timer == interval_last || past_last;
  assign step_last = step_bank == BANK_BITS'(NUM_BANKS - 1) && step_bucket == BUCKET_BITS'(BUCKETS - 1);

  // Count the interval in two halves. The carry into the upper half is registered a cycle
  // ahead, when the lower half reaches 0xFFE, so neither adder spans all 24 bits.
  always_ff @(posedge core_clk) begin
    if (!rst_n || !running || interval_end) begin
      timer <= '0;
      low_full <= 1'b0;
    end else begin
      timer[11:0] <= timer[11:0] + 12'd1;
      timer[23:12] <= timer[23:12] + 12'(low_full);
      low_full <= timer[11:0] == 12'hFFE;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n || !running) begin
      step_due <= 1'b0;
    end else begin
      step_due <= interval_end || (step_due && !step_taken);
    end
  end

  // walk every bucket of every bank
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      step_bank <= '0;
      step_bucket <= '0;
    end else if (step_taken) begin
      step_bucket <= step_bucket + BUCKET_BITS'(1);
      if (step_bucket == BUCKET_BITS'(BUCKETS - 1)) begin
        step_bank <= step_last ? '0 : step_bank + BANK_BITS'(1);
      end
    end
  end

endmodule
