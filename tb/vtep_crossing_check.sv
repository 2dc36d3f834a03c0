// Register-port crossing words

module vtep_crossing_check
  import vtep_pkg::*;
(
  input logic core_clk,
  input logic cfg_clk,
  input logic cfg_side_rst_n,
  input logic core_half_rst_n,

  // cfg_clk to core_clk
  input logic xfer_toggle,
  input logic xfer_toggle_seen,
  input logic [1:0] xfer_target,
  input logic [23:0] xfer_wdata,
  input logic xfer_busy,
  input logic [KEY_BITS-1:0] stage_key,
  input logic stage_kind,
  input logic stage_static,
  input logic [VALUE_BITS-1:0] stage_value,
  input logic [BANK_BITS-1:0] stage_bank,
  input logic [BUCKET_BITS-1:0] stage_bucket,
  input logic [WAY_BITS-1:0] stage_way,
  input logic [15:0] stage_flip,

  // core_clk to cfg_clk
  input logic done_toggle,
  input logic done_toggle_seen,
  input logic [1:0] cmd_outcome,
  input logic [DATA_BITS-1:0] cmd_result_data,
  input logic [16:0] cmd_result_info,
  input logic ack_toggle,
  input logic ack_toggle_seen,
  input logic xfer_dropped
);

  localparam int REQUEST_BITS = 2 + 24 + 1 + KEY_BITS + 1 + 1 + VALUE_BITS + BANK_BITS + BUCKET_BITS + WAY_BITS + 16;
  localparam int RESULT_BITS = 2 + DATA_BITS + 17;

  logic [REQUEST_BITS-1:0] request_words;
  logic [RESULT_BITS-1:0] result_words;

  assign request_words = {xfer_target, xfer_wdata, xfer_busy, stage_key, stage_kind, stage_static, stage_value,
                          stage_bank, stage_bucket, stage_way, stage_flip};
  assign result_words = {cmd_outcome, cmd_result_data, cmd_result_info};

  longint core_cycle = 0;

  // one entry per word crossing, opened on its toggle and closed when the other side has taken it
  bit request_open = 0;
  bit result_open = 0;
  bit dropped_open = 0;
  logic [REQUEST_BITS-1:0] request_held;
  logic [RESULT_BITS-1:0] result_held;
  logic dropped_held;
  logic request_toggle_sent;
  logic done_toggle_sent;
  logic ack_toggle_sent;
  logic request_toggle_last = 0;
  logic done_toggle_last = 0;
  logic ack_toggle_last = 0;
  bit core_half_was_running = 0;
  longint request_count = 0;
  longint result_count = 0;
  longint dropped_count = 0;
  int reported = 0;

  function automatic string request_changes(logic [REQUEST_BITS-1:0] held, logic [REQUEST_BITS-1:0] now);
    string names [11] = '{"xfer_target", "xfer_wdata", "xfer_busy", "stage_key", "stage_kind", "stage_static", "stage_value",
                          "stage_bank", "stage_bucket", "stage_way", "stage_flip"};
    int widths [11] = '{2, 24, 1, KEY_BITS, 1, 1, VALUE_BITS, BANK_BITS, BUCKET_BITS, WAY_BITS, 16};
    string text;
    int top;
    text = "";
    top = REQUEST_BITS;
    for (int i = 0; i < 11; i++) begin
      logic [REQUEST_BITS-1:0] mask;
      mask = ((REQUEST_BITS'(1) << widths[i]) - 1) << (top - widths[i]);
      if ((held & mask) != (now & mask)) begin
        text = {text, $sformatf(" %s %0h->%0h", names[i], (held & mask) >> (top - widths[i]), (now & mask) >> (top - widths[i]))};
      end
      top = top - widths[i];
    end
    return text;
  endfunction

  function automatic string result_changes(logic [RESULT_BITS-1:0] held, logic [RESULT_BITS-1:0] now);
    string text;
    text = "";
    if (held[RESULT_BITS-1 -: 2] != now[RESULT_BITS-1 -: 2]) begin
      text = {text, $sformatf(" cmd_outcome %0h->%0h", held[RESULT_BITS-1 -: 2], now[RESULT_BITS-1 -: 2])};
    end
    if (held[17 +: DATA_BITS] != now[17 +: DATA_BITS]) begin
      text = {text, $sformatf(" cmd_result_data %0h->%0h", held[17 +: DATA_BITS], now[17 +: DATA_BITS])};
    end
    if (held[16:0] != now[16:0]) begin
      text = {text, $sformatf(" cmd_result_info %0h->%0h", held[16:0], now[16:0])};
    end
    return text;
  endfunction

  // Report the first change of each crossing only, since a word that moved stays moved.
  function automatic void report(string what, string changes, bit at_core);
    reported++;
    vtep_tb_pkg::fail($sformatf("[%0d] %s changed at a %s edge before the other side took them:%s", core_cycle, what,
                                at_core ? "core_clk" : "cfg_clk", changes));
  endfunction

  // Compare every open crossing against the words held at its toggle. A crossing closes when the
  // other side's copy of the toggle has taken the value sent, or when that side is in reset. The
  // sender's own toggle does not close it, because a reset can return that toggle while the old
  // value is still in the synchronizer.
  function automatic void check_words(bit at_core);
    if (request_open && (!core_half_rst_n || xfer_toggle_seen == request_toggle_sent)) begin
      request_open = 0;
    end
    if (request_open && request_words != request_held) begin
      report("request words", request_changes(request_held, request_words), at_core);
      request_open = 0;
    end

    if (result_open && (!cfg_side_rst_n || done_toggle_seen == done_toggle_sent)) begin
      result_open = 0;
    end
    if (result_open && result_words != result_held) begin
      report("result words", result_changes(result_held, result_words), at_core);
      result_open = 0;
    end

    if (dropped_open && (!cfg_side_rst_n || ack_toggle_seen == ack_toggle_sent)) begin
      dropped_open = 0;
    end
    if (dropped_open && xfer_dropped != dropped_held) begin
      report("xfer_dropped", $sformatf(" %0b->%0b", dropped_held, xfer_dropped), at_core);
      dropped_open = 0;
    end
  endfunction

  // The values read at a core edge are those of the previous edge, so a toggle that moved is
  // seen one edge late and the words it carries are held from then on.
  always @(posedge core_clk) begin
    core_cycle++;
    check_words(1);

    // open a request when the cfg side has flipped its toggle out of reset
    if (xfer_toggle != request_toggle_last && cfg_side_rst_n && core_half_rst_n) begin
      request_open = 1;
      request_held = request_words;
      request_toggle_sent = xfer_toggle;
      request_count++;
    end
    request_toggle_last = xfer_toggle;

    // open a result or drop flag when the running core half flipped its toggle
    if (done_toggle != done_toggle_last && core_half_was_running && cfg_side_rst_n) begin
      result_open = 1;
      result_held = result_words;
      done_toggle_sent = done_toggle;
      result_count++;
    end
    done_toggle_last = done_toggle;
    if (ack_toggle != ack_toggle_last && core_half_was_running && cfg_side_rst_n) begin
      dropped_open = 1;
      dropped_held = xfer_dropped;
      ack_toggle_sent = ack_toggle;
      dropped_count++;
    end
    ack_toggle_last = ack_toggle;
    core_half_was_running = core_half_rst_n;
  end

  always @(posedge cfg_clk) begin
    check_words(0);
  end

  final begin
    $display("crossing check: %0d request, %0d result and %0d acknowledge crossings, %0d changed", request_count,
             result_count, dropped_count, reported);
  end

endmodule

bind vtep_learner vtep_crossing_check u_crossing_check (
  .core_clk(core_clk),
  .cfg_clk(cfg_clk),
  .cfg_side_rst_n(u_regs.rst_n),
  .core_half_rst_n(u_command_sync.rst_n),
  .xfer_toggle(u_regs.xfer_toggle),
  .xfer_toggle_seen(u_command_sync.xfer_toggle_seen),
  .xfer_target(u_regs.xfer_target),
  .xfer_wdata(u_regs.xfer_wdata),
  .xfer_busy(u_regs.xfer_busy),
  .stage_key(u_regs.stage_key),
  .stage_kind(u_regs.stage_kind),
  .stage_static(u_regs.stage_static),
  .stage_value(u_regs.stage_value),
  .stage_bank(u_regs.stage_bank),
  .stage_bucket(u_regs.stage_bucket),
  .stage_way(u_regs.stage_way),
  .stage_flip(u_regs.stage_flip),
  .done_toggle(u_command_sync.done_toggle),
  .done_toggle_seen(u_regs.done_toggle_seen),
  .cmd_outcome(u_engine.cmd_outcome),
  .cmd_result_data(u_engine.cmd_result_data),
  .cmd_result_info(u_engine.cmd_result_info),
  .ack_toggle(u_command_sync.xfer_ack_toggle),
  .ack_toggle_seen(u_regs.ack_toggle_seen),
  .xfer_dropped(u_command_sync.xfer_dropped)
);
