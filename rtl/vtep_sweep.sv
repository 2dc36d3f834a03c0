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
  logic running;
  logic interval_end;

  assign running = sweep_enable && sweep_interval != 24'd0;
  assign interval_end = timer >= sweep_interval - 24'd1;
  assign step_last = step_bank == BANK_BITS'(NUM_BANKS - 1) && step_bucket == BUCKET_BITS'(BUCKETS - 1);

  // count the interval
  always_ff @(posedge core_clk) begin
    if (!rst_n || !running) begin
      timer <= '0;
      step_due <= 1'b0;
    end else begin
      timer <= interval_end ? 24'd0 : timer + 24'd1;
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
