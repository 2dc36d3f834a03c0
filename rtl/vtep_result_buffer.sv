// Result buffer

module vtep_result_buffer
  import vtep_pkg::*;
#(
  parameter int SLOTS = 32,
  parameter int TAG_BITS = 5
) (
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic alloc_valid,
  input  logic [15:0] alloc_seq,
  input  logic [47:0] alloc_mac,
  input  logic [VALUE_BITS-1:0] alloc_ipv4,
  input  logic alloc_learn_disable,
  output logic [TAG_BITS-1:0] alloc_tag,
  output logic [TAG_BITS:0] slot_count,

  input  logic lookup_valid,
  input  logic [TAG_BITS-1:0] lookup_tag,
  input  logic lookup_found,
  input  logic [11:0] lookup_bd,
  input  logic [2*(BANK_BITS+BUCKET_BITS)-1:0] lookup_candidates,

  input  logic decide_valid,
  input  logic [TAG_BITS-1:0] decide_tag,
  input  logic [3:0] decide_status,
  input  logic decide_update,
  input  logic decide_recheck,

  input  logic [TAG_BITS-1:0] recheck_tag,
  output logic recheck,

  output logic res_valid,
  output logic [31:0] res_data,

  output logic upd_valid,
  input  logic upd_ready,
  output logic upd_recheck,
  output logic [KEY_BITS-1:0] upd_key,
  output logic [VALUE_BITS-1:0] upd_value,
  output logic [2*(BANK_BITS+BUCKET_BITS)-1:0] upd_candidates,
  input  logic eng_key_valid,
  input  logic [KEY_BITS-1:0] eng_key,
  input  logic bcast_valid,
  input  logic bcast_kind,
  input  logic [KEY_BITS-1:0] bcast_key
);

  localparam int CANDIDATE_BITS = 2 * (BANK_BITS + BUCKET_BITS);

  // slot storage
  logic [SLOTS-1:0][15:0] slot_seq;
  logic [SLOTS-1:0][47:0] slot_mac;
  logic [SLOTS-1:0][VALUE_BITS-1:0] slot_ipv4;
  logic [SLOTS-1:0] slot_learn_disable;
  logic [SLOTS-1:0][11:0] slot_bd;
  logic [SLOTS-1:0][CANDIDATE_BITS-1:0] slot_candidates;
  logic [SLOTS-1:0] slot_known;
  logic [SLOTS-1:0] slot_decided;
  logic [SLOTS-1:0][3:0] slot_status;
  logic [SLOTS-1:0] slot_update;
  logic [SLOTS-1:0] slot_recheck;

  // pointers carry a wrap bit
  logic [TAG_BITS:0] tail;
  logic [TAG_BITS:0] head;
  logic [TAG_BITS:0] handoff;
  logic [TAG_BITS:0] free;
  logic [SLOTS-1:0] head_select;
  logic [SLOTS-1:0] handoff_select;

  logic [SLOTS-1:0] alloc_hit;
  logic [SLOTS-1:0] lookup_hit;
  logic [SLOTS-1:0] decide_hit;
  logic bcast_lookup_bd;
  logic [SLOTS-1:0] bcast_mac;
  logic [SLOTS-1:0] bcast_known;
  logic [SLOTS-1:0] bcast_hit;
  logic [SLOTS-1:0] recheck_select;
  logic head_decided;
  logic [31:0] head_result;
  logic handoff_decided;
  logic handoff_flagged;
  logic handoff_update;
  logic handoff_checkable;
  logic [SLOTS-1:0] slot_checkable;
  logic [SLOTS-1:0] slot_flagged;
  logic [11:0] handoff_bd;
  logic [47:0] handoff_mac;
  logic [KEY_BITS-1:0] handoff_key;
  logic [VALUE_BITS-1:0] handoff_ipv4;
  logic [CANDIDATE_BITS-1:0] handoff_candidates;
  logic handoff_valid;
  logic handoff_needs;
  logic handoff_behind;
  logic register_free;
  logic handoff_offer;
  logic head_ready;
  logic handoff_advance;

  assign alloc_tag = tail[TAG_BITS-1:0];
  assign slot_count = tail - free;

  // slot write enables
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      alloc_hit[i] = alloc_valid && tail[TAG_BITS-1:0] == TAG_BITS'(i);
      lookup_hit[i] = lookup_valid && lookup_tag == TAG_BITS'(i);
      decide_hit[i] = decide_valid && decide_tag == TAG_BITS'(i);
    end
  end

  // Compare the broadcast with every known MAC binding key, including a key being
  // written in this cycle, so no slot misses a change made after its read.
  assign bcast_lookup_bd = lookup_found && lookup_bd == bcast_key[59:48];

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      bcast_mac[i] = bcast_valid && bcast_kind == KIND_MAC && slot_mac[i] == bcast_key[47:0];
      bcast_known[i] = bcast_mac[i] && slot_known[i] && slot_bd[i] == bcast_key[59:48];
      if (lookup_hit[i]) begin
        bcast_hit[i] = bcast_mac[i] && bcast_lookup_bd;
      end else begin
        bcast_hit[i] = bcast_known[i];
      end
    end
  end

  // gated payload and lookup fields
  for (genvar i = 0; i < SLOTS; i++) begin : gen_slot
    logic payload_clk;
    logic lookup_clk;
    logic [15:0] seq;
    logic [47:0] mac_address;
    logic [VALUE_BITS-1:0] ipv4;
    logic learn_disable;
    logic [11:0] bd;
    logic [CANDIDATE_BITS-1:0] mac_candidates;

    vtep_clock_gate u_payload_gate (
      .clk(core_clk),
      .enable(alloc_hit[i]),
      .test_enable(scan_en),
      .gated_clk(payload_clk)
    );

    vtep_clock_gate u_lookup_gate (
      .clk(core_clk),
      .enable(lookup_hit[i]),
      .test_enable(scan_en),
      .gated_clk(lookup_clk)
    );

    always_ff @(posedge payload_clk) begin
      seq <= alloc_seq;
      mac_address <= alloc_mac;
      ipv4 <= alloc_ipv4;
      learn_disable <= alloc_learn_disable;
    end

    always_ff @(posedge lookup_clk) begin
      bd <= lookup_bd;
      mac_candidates <= lookup_candidates;
    end

    assign slot_seq[i] = seq;
    assign slot_mac[i] = mac_address;
    assign slot_ipv4[i] = ipv4;
    assign slot_learn_disable[i] = learn_disable;
    assign slot_bd[i] = bd;
    assign slot_candidates[i] = mac_candidates;
  end

  // slot flags
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (!rst_n || alloc_hit[i]) begin
        slot_known[i] <= 1'b0;
        slot_decided[i] <= 1'b0;
        slot_recheck[i] <= 1'b0;
      end else begin
        if (lookup_hit[i]) begin
          slot_known[i] <= lookup_found;
        end
        if (lookup_hit[i] && !lookup_found) begin
          slot_decided[i] <= 1'b1;
        end
        if (decide_hit[i]) begin
          slot_decided[i] <= 1'b1;
        end
        if (bcast_hit[i] || (decide_hit[i] && decide_recheck)) begin
          slot_recheck[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (lookup_hit[i] && !lookup_found) begin
        slot_status[i] <= STATUS_VNI_MISS;
        slot_update[i] <= 1'b0;
      end else if (decide_hit[i]) begin
        slot_status[i] <= decide_status;
        slot_update[i] <= decide_update;
      end
    end
  end

  // slot selects
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      recheck_select[i] = recheck_tag == TAG_BITS'(i);
    end
  end

  // The leader's flag is read a cycle ahead, with this cycle's broadcast, and given out
  // from a register beside the decision.
  always_ff @(posedge core_clk) begin
    recheck <= |(recheck_select & (slot_recheck | bcast_hit));
  end

  // A slot whose MAC binding key is known and whose descriptor may change the table is
  // checked again at hand-off, whatever its decision, because the engine may have written
  // its key after the lookup read. MISS_NO_LEARN and every learn_disable slot are left out.
  // A slot is decided at least one cycle after its lookup answer is written, so the
  // hand-off never needs the broadcast compare against the lookup answer of this cycle.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_checkable[i] = slot_known[i] && !slot_learn_disable[i];
      slot_flagged[i] = slot_recheck[i] || bcast_known[i];
    end
  end

  always_comb begin
    head_decided = 1'b0;
    head_result = '0;
    handoff_decided = 1'b0;
    handoff_flagged = 1'b0;
    handoff_update = 1'b0;
    handoff_checkable = 1'b0;
    handoff_bd = '0;
    handoff_mac = '0;
    handoff_ipv4 = '0;
    handoff_candidates = '0;
    for (int i = 0; i < SLOTS; i++) begin
      head_decided = head_decided | (head_select[i] & slot_decided[i]);
      head_result = head_result | ({32{head_select[i]}} & {slot_seq[i], slot_bd[i], slot_status[i]});
      handoff_decided = handoff_decided | (handoff_select[i] & slot_decided[i]);
      handoff_flagged = handoff_flagged | (handoff_select[i] & slot_flagged[i]);
      handoff_update = handoff_update | (handoff_select[i] & slot_update[i]);
      handoff_checkable = handoff_checkable | (handoff_select[i] & slot_checkable[i]);
      handoff_bd = handoff_bd | ({12{handoff_select[i]}} & slot_bd[i]);
      handoff_mac = handoff_mac | ({48{handoff_select[i]}} & slot_mac[i]);
      handoff_ipv4 = handoff_ipv4 | ({VALUE_BITS{handoff_select[i]}} & slot_ipv4[i]);
      handoff_candidates = handoff_candidates | ({CANDIDATE_BITS{handoff_select[i]}} & slot_candidates[i]);
    end
  end

  assign handoff_key = {handoff_bd, handoff_mac};

  // results leave in order
  assign head_ready = head != tail && head_decided;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= '0;
    end else begin
      res_valid <= head_ready;
      if (head_ready) begin
        res_data <= head_result;
      end
    end
  end

  // Updates go to the engine in order through the upd_ register, which holds a copy of
  // the slot, so the slot is released as soon as its update is loaded. While the register
  // waits for the engine, the pointer passes every slot that needs no update, so engine
  // time does not hold result slots. It stops at the next update, and at a checkable slot
  // of the key in the register, which must follow that update as a key operation.
  assign handoff_valid = handoff != tail && handoff_decided;
  assign handoff_needs = handoff_update || (handoff_checkable && (handoff_flagged || (eng_key_valid && handoff_key == eng_key)));
  assign handoff_behind = upd_valid && handoff_checkable && handoff_key == upd_key;
  assign register_free = !upd_valid || upd_ready;
  assign handoff_offer = handoff_valid && (handoff_needs || handoff_behind) && register_free;
  assign handoff_advance = handoff_offer || (handoff_valid && !handoff_needs && !handoff_behind);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
    end else if (handoff_offer) begin
      upd_valid <= 1'b1;
    end else if (upd_ready) begin
      upd_valid <= 1'b0;
    end
  end

  // The fields load whenever the register is free, so the late offer drives only upd_valid.
  always_ff @(posedge core_clk) begin
    if (register_free) begin
      upd_recheck <= !handoff_update;
      upd_key <= handoff_key;
      upd_value <= handoff_ipv4;
      upd_candidates <= handoff_candidates;
    end
  end

  // The engine shows a taken update as its current key from the next cycle. Icarus
  // cannot parse the property, so it is left out there.
`ifndef __ICARUS__
  taken_is_current: assert property (@(posedge core_clk) disable iff (!rst_n)
    upd_valid && upd_ready |=> eng_key_valid && eng_key == $past(upd_key));
`endif

  // The head and hand-off pointers also run as one-hot rings, which select the slot
  // without a decoder.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_select <= SLOTS'(1);
      handoff_select <= SLOTS'(1);
    end else begin
      if (head_ready) begin
        head_select <= {head_select[SLOTS-2:0], head_select[SLOTS-1]};
      end
      if (handoff_advance) begin
        handoff_select <= {handoff_select[SLOTS-2:0], handoff_select[SLOTS-1]};
      end
    end
  end

  // pointers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tail <= '0;
      head <= '0;
      handoff <= '0;
      free <= '0;
    end else begin
      if (alloc_valid) begin
        tail <= tail + 1'b1;
      end
      if (head_ready) begin
        head <= head + 1'b1;
      end
      if (handoff_advance) begin
        handoff <= handoff + 1'b1;
      end
      if (free != head && free != handoff) begin
        free <= free + 1'b1;
      end
    end
  end

endmodule
