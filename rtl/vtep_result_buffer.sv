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
  logic [SLOTS-1:0] bcast_hit;
  logic [SLOTS-1:0] recheck_select;
  logic head_decided;
  logic [31:0] head_result;
  logic handoff_decided;
  logic handoff_offer_bit;
  logic handoff_update;
  logic [SLOTS-1:0] watch_hit;
  logic [SLOTS-1:0] slot_offer;
  logic [CANDIDATE_BITS-1:0] watch_candidates;
  logic [11:0] handoff_bd;
  logic [47:0] handoff_mac;
  logic [VALUE_BITS-1:0] handoff_ipv4;
  logic [CANDIDATE_BITS-1:0] handoff_candidates;
  logic handoff_offer;
  logic head_ready;
  logic handoff_pending;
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
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      bcast_hit[i] = bcast_valid && bcast_kind == KIND_MAC && slot_mac[i] == bcast_key[47:0];
      if (lookup_hit[i]) begin
        bcast_hit[i] = bcast_hit[i] && lookup_found && lookup_bd == bcast_key[59:48];
      end else begin
        bcast_hit[i] = bcast_hit[i] && slot_known[i] && slot_bd[i] == bcast_key[59:48];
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

  // A slot offers an update for a move or learn, or for a hit whose key changed after its
  // read or whose candidates are those of the engine's current key operation. The last
  // test works on the candidates held in the slot, so it needs no key compare across the
  // buffer; a different key in the same buckets only adds a harmless key operation.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      watch_hit[i] = eng_key_valid && slot_candidates[i] == watch_candidates;
      slot_offer[i] = slot_update[i] || (slot_status[i] == STATUS_HIT && !slot_learn_disable[i] && (slot_recheck[i] || bcast_hit[i] || watch_hit[i]));
    end
  end

  always_comb begin
    head_decided = 1'b0;
    head_result = '0;
    handoff_decided = 1'b0;
    handoff_offer_bit = 1'b0;
    handoff_update = 1'b0;
    handoff_bd = '0;
    handoff_mac = '0;
    handoff_ipv4 = '0;
    handoff_candidates = '0;
    for (int i = 0; i < SLOTS; i++) begin
      head_decided = head_decided | (head_select[i] & slot_decided[i]);
      head_result = head_result | ({32{head_select[i]}} & {slot_seq[i], slot_bd[i], slot_status[i]});
      handoff_decided = handoff_decided | (handoff_select[i] & slot_decided[i]);
      handoff_offer_bit = handoff_offer_bit | (handoff_select[i] & slot_offer[i]);
      handoff_update = handoff_update | (handoff_select[i] & slot_update[i]);
      handoff_bd = handoff_bd | ({12{handoff_select[i]}} & slot_bd[i]);
      handoff_mac = handoff_mac | ({48{handoff_select[i]}} & slot_mac[i]);
      handoff_ipv4 = handoff_ipv4 | ({VALUE_BITS{handoff_select[i]}} & slot_ipv4[i]);
      handoff_candidates = handoff_candidates | ({CANDIDATE_BITS{handoff_select[i]}} & slot_candidates[i]);
    end
  end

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

  // Updates go to the engine in order, from a register. A slot is looked at only while
  // the register is empty, so the engine has already taken every older update.
  assign handoff_pending = handoff != tail && handoff_decided && !upd_valid;
  assign handoff_offer = handoff_pending && handoff_offer_bit;
  assign handoff_advance = (handoff_pending && !handoff_offer_bit) || (upd_valid && upd_ready);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
    end else if (handoff_offer) begin
      upd_valid <= 1'b1;
    end else if (upd_ready) begin
      upd_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!upd_valid) begin
      upd_recheck <= !handoff_update;
      upd_key <= {handoff_bd, handoff_mac};
      upd_value <= handoff_ipv4;
      upd_candidates <= handoff_candidates;
    end
  end

  // candidates of the update the engine took last, its current key operation
  always_ff @(posedge core_clk) begin
    if (upd_valid && upd_ready) begin
      watch_candidates <= upd_candidates;
    end
  end

  // The engine shows a taken update as its current key from the next cycle.
  taken_is_current: assert property (@(posedge core_clk) disable iff (!rst_n)
    upd_valid && upd_ready |=> eng_key_valid && eng_key == $past(upd_key));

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
