// Register port, cfg_clk side

module vtep_regs
  import vtep_pkg::*;
(
  input  logic cfg_clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic reg_req,
  input  logic reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  output logic xfer_toggle,
  output logic [1:0] xfer_target,
  output logic [23:0] xfer_wdata,
  output logic xfer_busy,
  output logic [KEY_BITS-1:0] stage_key,
  output logic stage_kind,
  output logic stage_static,
  output logic [VALUE_BITS-1:0] stage_value,
  output logic [BANK_BITS-1:0] stage_bank,
  output logic [BUCKET_BITS-1:0] stage_bucket,
  output logic [WAY_BITS-1:0] stage_way,
  output logic [15:0] stage_flip,
  input  logic xfer_ack_toggle,
  input  logic xfer_dropped,
  input  logic done_toggle,
  input  logic core_ready,

  input  logic [1:0] cmd_outcome,
  input  logic [DATA_BITS-1:0] cmd_result_data,
  input  logic [16:0] cmd_result_info
);

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
  localparam logic [9:0] ADDRESS_INTERVAL = 10'h002;
  localparam logic [9:0] ADDRESS_STATUS = 10'h003;
  localparam logic [9:0] ADDRESS_KEY_LO = 10'h004;
  localparam logic [9:0] ADDRESS_KEY_HI = 10'h005;
  localparam logic [9:0] ADDRESS_VALUE = 10'h006;
  localparam logic [9:0] ADDRESS_LOCATION = 10'h007;
  localparam logic [9:0] ADDRESS_FLIP = 10'h008;
  localparam logic [9:0] ADDRESS_COMMAND = 10'h009;
  localparam logic [9:0] ADDRESS_RESULT0 = 10'h00C;
  localparam logic [9:0] ADDRESS_RESULT1 = 10'h00D;
  localparam logic [9:0] ADDRESS_RESULT2 = 10'h00E;
  localparam logic [9:0] ADDRESS_RESULT3 = 10'h00F;
  localparam logic [9:0] ADDRESS_RESULT_INFO = 10'h010;

  localparam logic [1:0] TARGET_CONTROL = 2'd1;
  localparam logic [1:0] TARGET_INTERVAL = 2'd2;
  localparam logic [1:0] TARGET_COMMAND = 2'd3;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_CROSSING,
    PORT_HOLD
  } port_state_t;

  // input register
  logic request;
  logic write;
  logic [9:0] address;
  logic [31:0] wdata;

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
    write <= reg_write;
    address <= reg_addr[11:2];
    wdata <= reg_wdata;
  end

  // toggles and status from the core
  logic ack_toggle_synced;
  logic done_toggle_synced;
  logic core_ready_synced;

  vtep_sync u_ack_sync (
    .clk(cfg_clk),
    .d(xfer_ack_toggle),
    .q(ack_toggle_synced)
  );

  vtep_sync u_done_sync (
    .clk(cfg_clk),
    .d(done_toggle),
    .q(done_toggle_synced)
  );

  vtep_sync u_ready_sync (
    .clk(cfg_clk),
    .d(core_ready),
    .q(core_ready_synced)
  );

  port_state_t port_state;
  logic ack_toggle_seen;
  logic done_toggle_seen;
  logic crossing_done;
  logic command_done;
  logic start;
  logic write_start;
  logic xfer_start;
  logic busy;
  logic overrun;

  assign crossing_done = ack_toggle_synced != ack_toggle_seen;
  assign command_done = done_toggle_synced != done_toggle_seen;
  assign start = port_state == PORT_IDLE && request;
  assign write_start = start && write;
  assign xfer_start = write_start && (address == ADDRESS_CONTROL || address == ADDRESS_INTERVAL || address == ADDRESS_COMMAND);

  // staging and configuration registers
  logic [2:0] age_limit;
  logic [3:0] path_limit;
  logic sweep_enable;
  logic [23:0] sweep_interval;
  logic [31:0] key_low;
  logic [29:0] key_high;
  logic control_clk;
  logic interval_clk;
  logic key_low_clk;
  logic key_high_clk;
  logic value_clk;
  logic location_clk;
  logic flip_clk;
  logic xfer_clk;
  logic stage_clear;

  // A reset that meets a transfer in flight clears the staging registers one edge late. The core
  // half can still take them until the cfg reset has passed its synchronizer, at most four core_clk
  // edges, which is well inside one cfg_clk period.
  assign stage_clear = !rst_n && port_state != PORT_CROSSING;

  vtep_clock_gate u_control_gate (
    .clk(cfg_clk),
    .enable(!rst_n || (write_start && address == ADDRESS_CONTROL)),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      age_limit <= 3'd7;
      path_limit <= 4'd8;
      sweep_enable <= 1'b0;
    end else begin
      age_limit <= wdata[2:0];
      path_limit <= wdata[11:8];
      sweep_enable <= wdata[16];
    end
  end

  vtep_clock_gate u_interval_gate (
    .clk(cfg_clk),
    .enable(!rst_n || (write_start && address == ADDRESS_INTERVAL)),
    .test_enable(scan_en),
    .gated_clk(interval_clk)
  );

  always_ff @(posedge interval_clk) begin
    if (!rst_n) begin
      sweep_interval <= 24'd4096;
    end else begin
      sweep_interval <= wdata[23:0];
    end
  end

  vtep_clock_gate u_key_low_gate (
    .clk(cfg_clk),
    .enable(stage_clear || (write_start && address == ADDRESS_KEY_LO)),
    .test_enable(scan_en),
    .gated_clk(key_low_clk)
  );

  always_ff @(posedge key_low_clk) begin
    if (stage_clear) begin
      key_low <= '0;
    end else begin
      key_low <= wdata;
    end
  end

  vtep_clock_gate u_key_high_gate (
    .clk(cfg_clk),
    .enable(stage_clear || (write_start && address == ADDRESS_KEY_HI)),
    .test_enable(scan_en),
    .gated_clk(key_high_clk)
  );

  always_ff @(posedge key_high_clk) begin
    if (stage_clear) begin
      key_high <= '0;
    end else begin
      key_high <= wdata[29:0];
    end
  end

  vtep_clock_gate u_value_gate (
    .clk(cfg_clk),
    .enable(stage_clear || (write_start && address == ADDRESS_VALUE)),
    .test_enable(scan_en),
    .gated_clk(value_clk)
  );

  always_ff @(posedge value_clk) begin
    if (stage_clear) begin
      stage_value <= '0;
    end else begin
      stage_value <= wdata;
    end
  end

  vtep_clock_gate u_location_gate (
    .clk(cfg_clk),
    .enable(stage_clear || (write_start && address == ADDRESS_LOCATION)),
    .test_enable(scan_en),
    .gated_clk(location_clk)
  );

  always_ff @(posedge location_clk) begin
    if (stage_clear) begin
      stage_bank <= '0;
      stage_bucket <= '0;
      stage_way <= '0;
    end else begin
      stage_bank <= wdata[10:8];
      stage_bucket <= wdata[7:0];
      stage_way <= wdata[13:12];
    end
  end

  vtep_clock_gate u_flip_gate (
    .clk(cfg_clk),
    .enable(stage_clear || (write_start && address == ADDRESS_FLIP)),
    .test_enable(scan_en),
    .gated_clk(flip_clk)
  );

  always_ff @(posedge flip_clk) begin
    if (stage_clear) begin
      stage_flip <= '0;
    end else begin
      stage_flip <= wdata[15:0];
    end
  end

  assign stage_key = {key_high[27:0], key_low};
  assign stage_kind = key_high[28];
  assign stage_static = key_high[29];

  // Transfer register, held until the core half answers. It has no reset, so a cfg reset cannot
  // change it while the core half may still take it.
  vtep_clock_gate u_xfer_gate (
    .clk(cfg_clk),
    .enable(rst_n && xfer_start),
    .test_enable(scan_en),
    .gated_clk(xfer_clk)
  );

  always_ff @(posedge xfer_clk) begin
    xfer_target <= address == ADDRESS_CONTROL ? TARGET_CONTROL : address == ADDRESS_INTERVAL ? TARGET_INTERVAL : TARGET_COMMAND;
    xfer_wdata <= wdata[23:0];
    xfer_busy <= busy;
  end

  // handshake
  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      port_state <= PORT_IDLE;
      reg_ack <= 1'b0;
      xfer_toggle <= 1'b0;
      ack_toggle_seen <= ack_toggle_synced;
      done_toggle_seen <= done_toggle_synced;
      busy <= 1'b0;
      overrun <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (xfer_start) begin
            xfer_toggle <= !xfer_toggle;
            port_state <= PORT_CROSSING;
          end else if (start) begin
            reg_ack <= 1'b1;
            port_state <= PORT_HOLD;
          end
        end
        PORT_CROSSING: begin
          if (crossing_done) begin
            ack_toggle_seen <= ack_toggle_synced;
            reg_ack <= 1'b1;
            port_state <= PORT_HOLD;
            if (xfer_target == TARGET_COMMAND) begin
              overrun <= xfer_dropped;
              busy <= !xfer_dropped || busy;
            end
          end
        end
        default: begin
          if (!request) begin
            reg_ack <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
      endcase
      // A completion seen in the same cycle as its own acknowledge still clears busy.
      if (command_done) begin
        done_toggle_seen <= done_toggle_synced;
        busy <= 1'b0;
      end
    end
  end

  // results of the last command
  logic [1:0] last_outcome;
  logic [DATA_BITS-1:0] result_data;
  logic [16:0] result_info;
  logic result_clk;

  vtep_clock_gate u_result_gate (
    .clk(cfg_clk),
    .enable(!rst_n || command_done),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      last_outcome <= '0;
      result_data <= '0;
      result_info <= '0;
    end else begin
      last_outcome <= cmd_outcome;
      result_data <= cmd_result_data;
      result_info <= cmd_result_info;
    end
  end

  // read data
  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (start && !write) begin
      case (address)
        ADDRESS_ID: reg_rdata <= 32'h56544550;
        ADDRESS_CONTROL: reg_rdata <= {15'd0, sweep_enable, 4'd0, path_limit, 5'd0, age_limit};
        ADDRESS_INTERVAL: reg_rdata <= {8'd0, sweep_interval};
        ADDRESS_STATUS: reg_rdata <= {24'd0, 2'd0, last_outcome, 1'b0, overrun, core_ready_synced, busy};
        ADDRESS_KEY_LO: reg_rdata <= key_low;
        ADDRESS_KEY_HI: reg_rdata <= {2'd0, key_high};
        ADDRESS_VALUE: reg_rdata <= stage_value;
        ADDRESS_LOCATION: reg_rdata <= {18'd0, stage_way, 1'b0, stage_bank, stage_bucket};
        ADDRESS_FLIP: reg_rdata <= {16'd0, stage_flip};
        ADDRESS_RESULT0: reg_rdata <= result_data[31:0];
        ADDRESS_RESULT1: reg_rdata <= result_data[63:32];
        ADDRESS_RESULT2: reg_rdata <= result_data[95:64];
        ADDRESS_RESULT3: reg_rdata <= {8'd0, result_data[119:96]};
        ADDRESS_RESULT_INFO: reg_rdata <= {8'd0, result_info[16:9], 5'd0, result_info[8:6], 2'd0, result_info[5:0]};
        default: reg_rdata <= '0;
      endcase
    end
  end

endmodule
