// Register port core half

module vtep_command_sync
  import vtep_pkg::*;
(
  input  logic core_clk,
  input  logic cfg_rst_n,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic tables_ready,

  input  logic xfer_toggle,
  input  logic [1:0] xfer_target,
  input  logic [23:0] xfer_wdata,
  input  logic xfer_busy,
  input  logic [KEY_BITS-1:0] stage_key,
  input  logic stage_kind,
  input  logic stage_static,
  input  logic [VALUE_BITS-1:0] stage_value,
  input  logic [BANK_BITS-1:0] stage_bank,
  input  logic [BUCKET_BITS-1:0] stage_bucket,
  input  logic [WAY_BITS-1:0] stage_way,
  input  logic [15:0] stage_flip,
  output logic xfer_ack_toggle,
  output logic xfer_dropped,
  output logic done_toggle,
  output logic core_ready,

  output logic [AGE_BITS-1:0] age_limit,
  output logic [3:0] path_limit,
  output logic sweep_enable,
  output logic [23:0] sweep_interval,
  output logic cmd_valid,
  input  logic cmd_ready,
  output logic [2:0] cmd_op,
  output logic cmd_kind,
  output logic cmd_static,
  output logic [KEY_BITS-1:0] cmd_key,
  output logic [VALUE_BITS-1:0] cmd_value,
  output logic [BANK_BITS-1:0] cmd_bank,
  output logic [BUCKET_BITS-1:0] cmd_bucket,
  output logic [WAY_BITS-1:0] cmd_way,
  output logic [15:0] cmd_flip,
  input  logic cmd_done
);

  localparam logic [1:0] TARGET_CONTROL = 2'd1;
  localparam logic [1:0] TARGET_INTERVAL = 2'd2;
  localparam logic [1:0] TARGET_COMMAND = 2'd3;

  // The cfg reset is synchronized on both edges, so it can only take effect on a core_clk edge
  // and never while the engine is copying the command register.
  logic cfg_reset_synced_n;
  logic rst_n;

  vtep_sync u_cfg_reset_core_sync (
    .clk(core_clk),
    .d(cfg_rst_n),
    .q(cfg_reset_synced_n)
  );

  assign rst_n = scan_mode ? cfg_rst_n : cfg_reset_synced_n;

  // transfer toggle from the cfg side
  logic xfer_toggle_synced;
  logic xfer_toggle_seen;
  logic xfer_arrived;
  logic xfer_accept;
  logic command_drop;
  logic command_taken;
  logic command_load;

  vtep_sync u_xfer_sync (
    .clk(core_clk),
    .d(xfer_toggle),
    .q(xfer_toggle_synced)
  );

  assign xfer_arrived = xfer_toggle_synced != xfer_toggle_seen;
  assign xfer_accept = xfer_arrived && (xfer_target != TARGET_COMMAND || core_ready);
  assign command_drop = xfer_busy || cmd_valid || command_taken;

  // A command waits for the core to be ready before it is acknowledged.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      xfer_toggle_seen <= xfer_toggle_synced;
      xfer_ack_toggle <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      core_ready <= tables_ready;
      if (xfer_accept) begin
        xfer_toggle_seen <= xfer_toggle_synced;
        xfer_ack_toggle <= !xfer_ack_toggle;
      end
    end
  end

  // The drop flag has no reset, so it changes only with the acknowledge toggle that qualifies it.
  always_ff @(posedge core_clk) begin
    if (rst_n && xfer_accept) begin
      xfer_dropped <= xfer_target == TARGET_COMMAND && command_drop;
    end
  end

  // core copies of CONTROL and SWEEP_INTERVAL
  logic control_clk;
  logic interval_clk;

  vtep_clock_gate u_control_gate (
    .clk(core_clk),
    .enable(!rst_n || (xfer_accept && xfer_target == TARGET_CONTROL)),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      age_limit <= 3'd7;
      path_limit <= 4'd8;
      sweep_enable <= 1'b0;
    end else begin
      age_limit <= xfer_wdata[2:0];
      path_limit <= xfer_wdata[11:8];
      sweep_enable <= xfer_wdata[16];
    end
  end

  vtep_clock_gate u_interval_gate (
    .clk(core_clk),
    .enable(!rst_n || (xfer_accept && xfer_target == TARGET_INTERVAL)),
    .test_enable(scan_en),
    .gated_clk(interval_clk)
  );

  always_ff @(posedge interval_clk) begin
    if (!rst_n) begin
      sweep_interval <= 24'd4096;
    end else begin
      sweep_interval <= xfer_wdata[23:0];
    end
  end

  // command register and its state
  assign command_load = xfer_accept && xfer_target == TARGET_COMMAND && !command_drop;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      command_taken <= 1'b0;
      done_toggle <= 1'b0;
    end else begin
      if (command_load) begin
        cmd_valid <= 1'b1;
      end else if (cmd_valid && cmd_ready) begin
        cmd_valid <= 1'b0;
        command_taken <= 1'b1;
      end
      // A core reset while the engine holds the command loses it, and it completes with no outcome.
      if (command_taken && (cmd_done || !tables_ready)) begin
        command_taken <= 1'b0;
        done_toggle <= !done_toggle;
      end
    end
  end

  logic command_clk;

  vtep_clock_gate u_command_gate (
    .clk(core_clk),
    .enable(command_load),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    cmd_op <= xfer_wdata[2:0];
    cmd_kind <= stage_kind;
    cmd_static <= stage_static;
    cmd_key <= stage_key;
    cmd_value <= stage_value;
    cmd_bank <= stage_bank;
    cmd_bucket <= stage_bucket;
    cmd_way <= stage_way;
    cmd_flip <= stage_flip;
  end

endmodule
