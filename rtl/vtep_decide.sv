// Lookup answers and decision

module vtep_decide
  import vtep_pkg::*;
#(
  parameter int TAG_BITS = 5,
  parameter int L1_PAYLOAD_BITS = 129,
  parameter int L2_PAYLOAD_BITS = 33
) (
  input  logic core_clk,
  input  logic rst_n,

  input  logic l1_resp_valid,
  input  logic [TAG_BITS-1:0] l1_resp_tag,
  input  logic [L1_PAYLOAD_BITS-1:0] l1_resp_payload,
  input  logic [WAYS-1:0] l1_resp_match_a,
  input  logic [11:0] l1_resp_bd_a,
  input  logic [WAYS-1:0] l1_resp_match_b,
  input  logic [11:0] l1_resp_bd_b,
  input  logic l1_migrate,
  input  logic [TAG_BITS-1:0] l1_ready_tag,
  input  logic [12:0] l1_ready_answer,
  input  logic [L1_PAYLOAD_BITS-1:0] l1_ready_payload,
  output logic l1_answer_valid,
  output logic [TAG_BITS-1:0] l1_answer_tag,
  output logic [12:0] l1_answer,

  output logic l2_next_valid,
  output logic [KEY_BITS-1:0] l2_next_key,
  output logic l2_in_valid,
  output logic [TAG_BITS-1:0] l2_in_tag,
  output logic [KEY_BITS-1:0] l2_in_key,
  output logic [L2_PAYLOAD_BITS-1:0] l2_in_payload,
  output logic [BUCKET_BITS-1:0] l2_in_bucket_a,
  output logic [BUCKET_BITS-1:0] l2_in_bucket_b,
  output logic [NUM_BANKS-1:0] l2_in_mask_a,
  output logic [NUM_BANKS-1:0] l2_in_mask_b,
  output logic lookup_valid,
  output logic lookup_found,
  output logic [11:0] lookup_bd,
  output logic [2*(BANK_BITS+BUCKET_BITS)-1:0] lookup_candidates,

  input  logic [TAG_BITS-1:0] l2_coming_tag,
  input  logic l2_resp_valid,
  input  logic [TAG_BITS-1:0] l2_resp_tag,
  input  logic [KEY_BITS-1:0] l2_resp_key,
  input  logic [L2_PAYLOAD_BITS-1:0] l2_resp_payload,
  input  logic [WAYS-1:0] l2_resp_match_a,
  input  logic [VALUE_BITS-1:0] l2_resp_value_a,
  input  logic l2_resp_static_a,
  input  logic [WAYS-1:0] l2_resp_match_b,
  input  logic [VALUE_BITS-1:0] l2_resp_value_b,
  input  logic l2_resp_static_b,
  input  logic l2_ready_valid,
  input  logic [TAG_BITS-1:0] l2_ready_tag,
  input  logic [KEY_BITS-1:0] l2_ready_key,
  input  logic [L2_PAYLOAD_BITS-1:0] l2_ready_payload,
  input  logic [VALUE_BITS+2:0] l2_ready_answer,
  output logic l2_take,
  output logic l2_answer_valid,
  output logic [TAG_BITS-1:0] l2_answer_tag,
  output logic [VALUE_BITS+2:0] l2_answer,

  output logic [TAG_BITS-1:0] recheck_tag,
  input  logic slot_recheck,

  output logic [KEY_BITS-1:0] filter_query_key,
  input  logic filter_query_hit,

  output logic decide_valid,
  output logic [TAG_BITS-1:0] decide_tag,
  output logic [3:0] decide_status,
  output logic decide_update,
  output logic decide_recheck
);

  logic leader1_found;
  logic [11:0] leader1_bd;
  logic answer1_valid;
  logic [TAG_BITS-1:0] answer1_tag;
  logic [L1_PAYLOAD_BITS-1:0] answer1_payload;
  logic [47:0] mac;
  logic answer1_found;
  logic [11:0] answer1_bd;
  logic [11:0] other_bd;
  logic use_bd_a;
  logic [47:0] bd_hash_a;
  logic [47:0] other_hash;
  logic [47:0] mac_hash;
  logic [47:0] hash_with_a;
  logic [47:0] hash_with_other;
  logic [2*NUM_BANKS-1:0] masks_with_a;
  logic [2*NUM_BANKS-1:0] masks_with_other;
  logic [KEY_BITS-1:0] key2;
  logic [NUM_BANKS-1:0] mask2_a;
  logic [NUM_BANKS-1:0] mask2_b;

  logic leader2_found;
  logic [VALUE_BITS-1:0] leader2_value;
  logic leader2_static;
  logic found2;
  logic [VALUE_BITS-1:0] value2;
  logic static2;
  logic [L2_PAYLOAD_BITS-1:0] payload2;
  logic decision_valid;
  logic [TAG_BITS-1:0] decision_tag;
  logic [3:0] status;
  logic update;
  logic [VALUE_BITS-1:0] ipv4;
  logic learn_disable;

  // Candidate banks as one-hot masks, the same function as vtep_pkg::candidates. The
  // product for bank b is split into its high part and a borrow from the low part, so
  // the only carry chain left is the three-bit sum.
  function automatic logic [2*NUM_BANKS-1:0] bank_masks(input logic [15:0] high_a, input logic [15:0] high_b);
    logic [16+BANK_BITS-1:0] scaled_b;
    logic [BANK_BITS-1:0] bank_a;
    logic [BANK_BITS:0] base;
    logic borrow;
    logic [NUM_BANKS-1:0] base_mask;
    logic [NUM_BANKS-1:0] lower_mask;
    bank_a = BANK_BITS'(((16+BANK_BITS)'(high_a) * (16+BANK_BITS)'(NUM_BANKS)) >> 16);
    scaled_b = (16+BANK_BITS)'(high_b) * (16+BANK_BITS)'(NUM_BANKS);
    borrow = scaled_b[15:0] < high_b;
    base = (BANK_BITS+1)'(bank_a) + (BANK_BITS+1)'(1) + (BANK_BITS+1)'(scaled_b[16 +: BANK_BITS]);
    if (base >= (BANK_BITS+1)'(NUM_BANKS)) begin
      base = base - (BANK_BITS+1)'(NUM_BANKS);
    end
    base_mask = NUM_BANKS'(1) << base;
    lower_mask = {base_mask[0], base_mask[NUM_BANKS-1:1]};
    return {NUM_BANKS'(1) << bank_a, borrow ? lower_mask : base_mask};
  endfunction

  // Bits 31:16 and 7:0 of the H3 hash vtep_pkg::hash_word, the only ones the candidates
  // use, each written as one balanced XOR tree so synthesis does not build a long chain.
  function automatic logic [23:0] hash_used(input logic [64*32-1:0] columns, input logic [63:0] x);
    logic [23:0] hash;
    logic [63:0] taps;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      for (int i = 0; i < 64; i++) begin
        taps[i] = columns[i*32 + (bit_index < 8 ? bit_index : bit_index + 8)];
      end
      hash[bit_index] = ^(x & taps);
    end
    return hash;
  endfunction

  // used hash bits of a key part: {a[31:16], a[7:0], b[31:16], b[7:0]}
  function automatic logic [47:0] hash_part(input logic [11:0] bd);
    return {hash_used(HASH_COLUMNS_A, {4'd0, bd, 48'd0}), hash_used(HASH_COLUMNS_B, {4'd0, bd, 48'd0})};
  endfunction


  function automatic logic [BANK_BITS-1:0] bank_number(input logic [NUM_BANKS-1:0] mask);
    logic [BANK_BITS-1:0] number;
    number = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      number = number | ({BANK_BITS{mask[bank]}} & BANK_BITS'(bank));
    end
    return number;
  endfunction

  // lookup-1 leader: either candidate bucket may hold the mapping
  assign leader1_found = |l1_resp_match_a || |l1_resp_match_b;
  assign leader1_bd = |l1_resp_match_a ? l1_resp_bd_a : l1_resp_bd_b;

  assign l1_answer_valid = l1_resp_valid;
  assign l1_answer_tag = l1_resp_tag;
  assign l1_answer = {leader1_found, leader1_bd};

  // The leader has the answer stage first. An answered follower moves when the scheduler
  // has lookup-2 room for it.
  assign answer1_valid = l1_resp_valid || l1_migrate;
  assign answer1_tag = l1_resp_valid ? l1_resp_tag : l1_ready_tag;
  assign answer1_payload = l1_resp_valid ? l1_resp_payload : l1_ready_payload;
  assign mac_hash = answer1_payload[L1_PAYLOAD_BITS-1 -: 48];
  assign mac = answer1_payload[L1_PAYLOAD_BITS-49 -: 48];
  assign answer1_found = l1_resp_valid ? leader1_found : l1_ready_answer[12];
  assign answer1_bd = l1_resp_valid ? leader1_bd : l1_ready_answer[11:0];

  // MAC binding key and its candidates. The hash is linear: the MAC part comes with the
  // lookup, each possible bridge domain part is hashed here, both candidate sets are
  // formed, and the late match bits pick one at the end. Each part keeps hash bits 31:16
  // and 7:0 of both hashes.
  assign key2 = {answer1_bd, mac};
  assign use_bd_a = l1_resp_valid && |l1_resp_match_a;
  assign other_bd = l1_resp_valid ? l1_resp_bd_b : l1_ready_answer[11:0];
  assign bd_hash_a = hash_part(l1_resp_bd_a);
  assign other_hash = hash_part(other_bd);
  assign hash_with_a = mac_hash ^ bd_hash_a;
  assign hash_with_other = mac_hash ^ other_hash;
  assign masks_with_a = bank_masks(hash_with_a[47:32], hash_with_a[23:8]);
  assign masks_with_other = bank_masks(hash_with_other[47:32], hash_with_other[23:8]);
  assign {mask2_a, mask2_b} = use_bd_a ? masks_with_a : masks_with_other;

  assign l2_next_valid = answer1_valid && answer1_found;
  assign l2_next_key = key2;

  // lookup-2 input register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      l2_in_valid <= 1'b0;
    end else begin
      lookup_valid <= answer1_valid;
      l2_in_valid <= l2_next_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    lookup_found <= answer1_found;
    l2_in_tag <= answer1_tag;
    l2_in_key <= key2;
    l2_in_payload <= answer1_payload[L2_PAYLOAD_BITS-1:0];
    l2_in_bucket_a <= use_bd_a ? hash_with_a[31:24] : hash_with_other[31:24];
    l2_in_bucket_b <= use_bd_a ? hash_with_a[7:0] : hash_with_other[7:0];
    l2_in_mask_a <= mask2_a;
    l2_in_mask_b <= mask2_b;
  end

  // The result slot takes the key with bank numbers; a VNI miss reports bridge domain 0.
  assign lookup_bd = lookup_found ? l2_in_key[KEY_BITS-1 -: 12] : 12'd0;
  assign lookup_candidates = {bank_number(l2_in_mask_a), l2_in_bucket_a, bank_number(l2_in_mask_b), l2_in_bucket_b};

  // lookup-2 leader; two matching copies of a key during its move are identical
  assign leader2_found = |l2_resp_match_a || |l2_resp_match_b;
  assign leader2_value = |l2_resp_match_a ? l2_resp_value_a : l2_resp_value_b;
  assign leader2_static = |l2_resp_match_a ? l2_resp_static_a : l2_resp_static_b;

  // Followers inherit the recheck flag of their leader, whose read they share.
  assign l2_answer_valid = l2_resp_valid;
  assign l2_answer_tag = l2_resp_tag;
  assign l2_answer = {leader2_found, leader2_static, slot_recheck, leader2_value};

  // one decision per cycle, the leader first
  assign l2_take = l2_ready_valid && !l2_resp_valid;
  assign decision_valid = l2_resp_valid || l2_ready_valid;
  assign decision_tag = l2_resp_valid ? l2_resp_tag : l2_ready_tag;
  assign recheck_tag = l2_coming_tag;
  assign payload2 = l2_resp_valid ? l2_resp_payload : l2_ready_payload;
  assign ipv4 = payload2[L2_PAYLOAD_BITS-1 -: VALUE_BITS];
  assign learn_disable = payload2[0];
  assign filter_query_key = l2_resp_valid ? l2_resp_key : l2_ready_key;
  assign found2 = l2_resp_valid ? leader2_found : l2_ready_answer[VALUE_BITS+2];
  assign static2 = l2_resp_valid ? leader2_static : l2_ready_answer[VALUE_BITS+1];
  assign value2 = l2_resp_valid ? leader2_value : l2_ready_answer[VALUE_BITS-1:0];

  // hit, move or miss
  always_comb begin
    update = 1'b0;
    if (found2) begin
      if (value2 == ipv4) begin
        status = STATUS_HIT;
      end else if (static2) begin
        status = STATUS_STATIC_CONFLICT;
      end else begin
        status = STATUS_MOVE;
        update = !learn_disable;
      end
    end else if (filter_query_hit) begin
      status = STATUS_LEARN_BLOCKED;
    end else if (learn_disable) begin
      status = STATUS_MISS_NO_LEARN;
    end else begin
      status = STATUS_LEARN;
      update = 1'b1;
    end
  end

  // The decision is registered here, at the center, and reaches the result slot in the
  // next cycle; the wire to the result buffer along the south edge does not fit in the
  // decision cycle. This spends one of the two spare cycles of result latency.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= decision_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    decide_tag <= decision_tag;
    decide_status <= status;
    decide_update <= update;
    decide_recheck <= !l2_resp_valid && l2_ready_answer[VALUE_BITS];
  end

endmodule
