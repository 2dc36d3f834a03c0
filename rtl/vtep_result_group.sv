// Result slot group

module vtep_result_group
  import vtep_pkg::*;
#(
  parameter int SLOTS = 8
) (
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [SLOTS-1:0] alloc_hit,
  input  logic [15:0] alloc_seq,
  input  logic [47:0] alloc_mac,
  input  logic [VALUE_BITS-1:0] alloc_ipv4,
  input  logic alloc_learn_disable,

  input  logic [SLOTS-1:0] lookup_hit,
  input  logic lookup_found,
  input  logic [11:0] lookup_bd,
  input  logic [2*(BANK_BITS+BUCKET_BITS)-1:0] lookup_candidates,

  input  logic [SLOTS-1:0] decide_hit,
  input  logic [3:0] decide_status,
  input  logic decide_update,
  input  logic decide_recheck,
  input  logic [FILTER_COUNT_BITS-1:0] decide_evict_count,
  input  logic filter_cleared,

  input  logic broadcast_valid,
  input  logic [KEY_BITS-1:0] broadcast_key,
  input  logic [SLOTS-1:0] recheck_select,
  output logic recheck_any,

  input  logic [SLOTS-1:0] head_select,
  input  logic [SLOTS-1:0] head_select_next,
  input  logic [SLOTS-1:0] handoff_select,
  input  logic [SLOTS-1:0] handoff_select_next,
  input  logic [1+16+12+4-1:0] head_share_here,
  input  logic [1+16+12+4-1:0] head_share_next,
  input  logic [4+12+48+VALUE_BITS+2*(BANK_BITS+BUCKET_BITS)+1+FILTER_COUNT_BITS-1:0] handoff_share_here,
  input  logic [4+12+48+VALUE_BITS+2*(BANK_BITS+BUCKET_BITS)+1+FILTER_COUNT_BITS-1:0] handoff_share_next,
  output logic [1+16+12+4-1:0] head_read_here,
  output logic [1+16+12+4-1:0] head_read_next,
  output logic [4+12+48+VALUE_BITS+2*(BANK_BITS+BUCKET_BITS)+1+FILTER_COUNT_BITS-1:0] handoff_read_here,
  output logic [4+12+48+VALUE_BITS+2*(BANK_BITS+BUCKET_BITS)+1+FILTER_COUNT_BITS-1:0] handoff_read_next
);

  localparam int CANDIDATE_BITS = 2 * (BANK_BITS + BUCKET_BITS);
  localparam int HEAD_BITS = 1 + 16 + 12 + 4;
  localparam int HANDOFF_BITS = 4 + 12 + 48 + VALUE_BITS + CANDIDATE_BITS + 1 + FILTER_COUNT_BITS;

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
  logic [SLOTS-1:0] slot_blocked;
  logic [SLOTS-1:0][FILTER_COUNT_BITS-1:0] slot_evict_count;
  logic [SLOTS-1:0] bcast_hit;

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

  // broadcast compares
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      bcast_hit[i] = broadcast_valid && slot_known[i] && {slot_bd[i], slot_mac[i]} == broadcast_key;
    end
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

        // The decision of this cycle read the filter before the clear.
        if (filter_cleared && ((slot_decided[i] && slot_blocked[i]) || (decide_hit[i] && decide_status == STATUS_LEARN_BLOCKED))) begin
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
        slot_blocked[i] <= 1'b0;
      end else if (decide_hit[i]) begin
        slot_status[i] <= decide_status;
        slot_update[i] <= decide_update;
        slot_blocked[i] <= decide_status == STATUS_LEARN_BLOCKED;
        slot_evict_count[i] <= decide_evict_count;
      end
    end
  end

  assign recheck_any = |(recheck_select & (slot_recheck | bcast_hit));

  // add this group's slots to the share of the groups beyond
  always_comb begin
    head_read_here = head_share_here;
    head_read_next = head_share_next;
    handoff_read_here = handoff_share_here;
    handoff_read_next = handoff_share_next;
    for (int i = 0; i < SLOTS; i++) begin
      logic [HEAD_BITS-1:0] head_word;
      logic [HANDOFF_BITS-1:0] handoff_word;
      head_word = {slot_decided[i], slot_seq[i], slot_bd[i], slot_status[i]};
      handoff_word = {slot_decided[i], slot_known[i] && !slot_learn_disable[i], slot_recheck[i], slot_update[i],
                      slot_bd[i], slot_mac[i], slot_ipv4[i], slot_candidates[i], slot_blocked[i], slot_evict_count[i]};
      head_read_here = head_read_here | ({HEAD_BITS{head_select[i]}} & head_word);
      head_read_next = head_read_next | ({HEAD_BITS{head_select_next[i]}} & head_word);
      handoff_read_here = handoff_read_here | ({HANDOFF_BITS{handoff_select[i]}} & handoff_word);
      handoff_read_next = handoff_read_next | ({HANDOFF_BITS{handoff_select_next[i]}} & handoff_word);
    end
  end

endmodule
