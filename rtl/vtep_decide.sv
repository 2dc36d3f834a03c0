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

  input  logic l1_coming_valid,
  input  logic [TAG_BITS-1:0] l1_coming_tag,
  input  logic [L1_PAYLOAD_BITS-1:0] l1_coming_payload,
  input  logic [TAG_BITS-1:0] l1_ready_next_tag,
  input  logic [L1_PAYLOAD_BITS-1:0] l1_ready_next_payload,
  input  logic [12:0] l1_ready_next_answer,
  input  logic l1_resp_valid,
  input  logic [WAYS-1:0] l1_resp_match_a,
  input  logic [11:0] l1_resp_bd_a,
  input  logic [WAYS-1:0] l1_resp_match_b,
  input  logic [11:0] l1_resp_bd_b,
  input  logic l1_migrate,
  output logic l1_answer_valid,
  output logic [TAG_BITS-1:0] l1_answer_tag,
  output logic [12:0] l1_answer,

  output logic l2_next_valid,
  output logic [TAG_BITS-1:0] l2_next_tag,
  output logic [KEY_BITS-1:0] l2_next_key,
  output logic [L2_PAYLOAD_BITS-1:0] l2_next_payload,
  output logic [BUCKET_BITS-1:0] l2_next_bucket_a,
  output logic [BUCKET_BITS-1:0] l2_next_bucket_b,
  output logic [NUM_BANKS-1:0] l2_next_mask_a,
  output logic [NUM_BANKS-1:0] l2_next_mask_b,
  input  logic [11:0] l2_in_bd,
  input  logic [BUCKET_BITS-1:0] l2_in_bucket_a,
  input  logic [BUCKET_BITS-1:0] l2_in_bucket_b,
  input  logic [NUM_BANKS-1:0] l2_in_mask_a,
  input  logic [NUM_BANKS-1:0] l2_in_mask_b,
  output logic lookup_valid,
  output logic lookup_found,
  output logic [11:0] lookup_bd,
  output logic [2*(BANK_BITS+BUCKET_BITS)-1:0] lookup_candidates,

  input  logic l2_coming_valid,
  input  logic [TAG_BITS-1:0] l2_coming_tag,
  input  logic [KEY_BITS-1:0] l2_coming_key,
  input  logic [L2_PAYLOAD_BITS-1:0] l2_coming_payload,
  input  logic [TAG_BITS-1:0] l2_ready_next_tag,
  input  logic [KEY_BITS-1:0] l2_ready_next_key,
  input  logic [L2_PAYLOAD_BITS-1:0] l2_ready_next_payload,
  input  logic [VALUE_BITS+2:0] l2_ready_next_answer,
  input  logic l2_resp_valid,
  input  logic [WAYS-1:0] l2_resp_match_a,
  input  logic [VALUE_BITS-1:0] l2_resp_value_a,
  input  logic l2_resp_static_a,
  input  logic [WAYS-1:0] l2_resp_match_b,
  input  logic [VALUE_BITS-1:0] l2_resp_value_b,
  input  logic l2_resp_static_b,
  input  logic l2_ready_valid,
  output logic l2_take,
  output logic l2_answer_valid,
  output logic [TAG_BITS-1:0] l2_answer_tag,
  output logic [VALUE_BITS+2:0] l2_answer,

  output logic [TAG_BITS-1:0] recheck_tag,
  input  logic slot_recheck,

  output logic [KEY_BITS-1:0] filter_query_key,
  input  logic filter_query_hit,
  input  logic [FILTER_COUNT_BITS-1:0] filter_query_evict_count,

  output logic decide_valid,
  output logic [TAG_BITS-1:0] decide_tag,
  output logic [3:0] decide_status,
  output logic decide_update,
  output logic decide_recheck,
  output logic [FILTER_COUNT_BITS-1:0] decide_evict_count
);

  // answer registers, holding the leader that answers or else the oldest answered follower
  logic [TAG_BITS-1:0] answer1_tag;
  logic [L1_PAYLOAD_BITS-1:0] answer1_payload;
  logic [12:0] follower1_answer;
  logic [TAG_BITS-1:0] answer2_tag;
  logic [KEY_BITS-1:0] answer2_key;
  logic [L2_PAYLOAD_BITS-1:0] answer2_payload;
  logic [VALUE_BITS+2:0] follower2_answer;

  logic leader1_found;
  logic [11:0] leader1_bd;
  logic answer1_valid;
  logic [47:0] mac;
  logic answer1_found;
  logic [11:0] answer1_bd;
  logic [11:0] other_bd;
  logic use_bd_a;
  logic [KEY_HASH_BITS-1:0] mac_part;
  logic [KEY_HASH_BITS-1:0] hash_with_a;
  logic [KEY_HASH_BITS-1:0] hash_with_other;
  logic [2*NUM_BANKS-1:0] masks_with_a;
  logic [2*NUM_BANKS-1:0] masks_with_other;

  logic leader2_found;
  logic [VALUE_BITS-1:0] leader2_value;
  logic leader2_static;
  logic leader2_same;
  logic follower2_same;
  logic found2;
  logic same2;
  logic static2;
  logic [3:0] status;
  logic update;
  logic [VALUE_BITS-1:0] ipv4;
  logic learn_disable;

  // Load the answer registers a cycle ahead. A leader answers at fixed latency, so its
  // fields are known then, and otherwise the pool names its oldest answered follower.
  // Only the leader's match and data bits are then late.
  always_ff @(posedge core_clk) begin
    answer1_tag <= l1_coming_valid ? l1_coming_tag : l1_ready_next_tag;
    answer1_payload <= l1_coming_valid ? l1_coming_payload : l1_ready_next_payload;
    follower1_answer <= l1_ready_next_answer;
    answer2_tag <= l2_coming_valid ? l2_coming_tag : l2_ready_next_tag;
    answer2_key <= l2_coming_valid ? l2_coming_key : l2_ready_next_key;
    answer2_payload <= l2_coming_valid ? l2_coming_payload : l2_ready_next_payload;
    follower2_answer <= l2_ready_next_answer;
  end

  // lookup-1 leader: either candidate bucket may hold the mapping
  assign leader1_found = |l1_resp_match_a || |l1_resp_match_b;
  assign leader1_bd = use_bd_a ? l1_resp_bd_a : l1_resp_bd_b;

  assign l1_answer_valid = l1_resp_valid;
  assign l1_answer_tag = answer1_tag;
  assign l1_answer = {leader1_found, leader1_bd};

  // The leader has the answer stage first. An answered follower moves when the scheduler
  // has lookup-2 room for it.
  assign answer1_valid = l1_resp_valid || l1_migrate;
  assign mac = answer1_payload[L1_PAYLOAD_BITS-KEY_HASH_BITS-1 -: 48];
  assign answer1_found = l1_resp_valid ? leader1_found : follower1_answer[12];
  assign answer1_bd = use_bd_a ? l1_resp_bd_a : other_bd;

  // MAC binding key and its candidates. The MAC part of the hash comes with the lookup and
  // only the bridge domain part is hashed here. Both candidate sets, with bucket a's
  // bridge domain and with the other one, are formed in parallel, and the late match bits
  // pick one at the end. The response crossbar's bank selects are zero unless a leader
  // answers, so the follower's bridge domain joins bucket b's by an OR and bucket a never
  // matches for a follower.
  assign use_bd_a = |l1_resp_match_a;
  assign other_bd = l1_resp_bd_b | ({12{!l1_resp_valid}} & follower1_answer[11:0]);
  assign mac_part = answer1_payload[L1_PAYLOAD_BITS-1 -: KEY_HASH_BITS];
  assign hash_with_a = mac_part ^ bd_hash(l1_resp_bd_a);
  assign hash_with_other = mac_part ^ bd_hash(other_bd);
  assign masks_with_a = bank_masks(hash_with_a);
  assign masks_with_other = bank_masks(hash_with_other);

  // next lookup-2, registered in the lookup-2 pool
  assign l2_next_valid = answer1_valid && answer1_found;
  assign l2_next_tag = answer1_tag;
  assign l2_next_key = {answer1_bd, mac};
  assign l2_next_payload = answer1_payload[L2_PAYLOAD_BITS-1:0];
  assign l2_next_bucket_a = use_bd_a ? hash_with_a[31:24] : hash_with_other[31:24];
  assign l2_next_bucket_b = use_bd_a ? hash_with_a[7:0] : hash_with_other[7:0];
  assign {l2_next_mask_a, l2_next_mask_b} = use_bd_a ? masks_with_a : masks_with_other;

  // answer into the result slot
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= answer1_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    lookup_found <= answer1_found;
  end

  // The result slot takes the key with bank numbers; a VNI miss reports bridge domain 0.
  assign lookup_bd = lookup_found ? l2_in_bd : 12'd0;
  assign lookup_candidates = {bank_number(l2_in_mask_a), l2_in_bucket_a, bank_number(l2_in_mask_b), l2_in_bucket_b};

  // lookup-2 leader; two matching copies of a key during its move are identical
  assign leader2_found = |l2_resp_match_a || |l2_resp_match_b;
  assign leader2_value = |l2_resp_match_a ? l2_resp_value_a : l2_resp_value_b;
  assign leader2_static = |l2_resp_match_a ? l2_resp_static_a : l2_resp_static_b;

  // Followers inherit the recheck flag of their leader, whose read they share.
  assign l2_answer_valid = l2_resp_valid;
  assign l2_answer_tag = answer2_tag;
  assign l2_answer = {leader2_found, leader2_static, slot_recheck, leader2_value};

  // one decision per cycle, the leader first
  assign l2_take = l2_ready_valid && !l2_resp_valid;
  assign recheck_tag = l2_coming_tag;
  assign ipv4 = answer2_payload[L2_PAYLOAD_BITS-1 -: VALUE_BITS];
  assign learn_disable = answer2_payload[0];
  assign filter_query_key = answer2_key;

  // Compare the descriptor's address with both answers and pick the result, so the late
  // leader value goes through the comparator alone.
  assign leader2_same = leader2_value == ipv4;
  assign follower2_same = follower2_answer[VALUE_BITS-1:0] == ipv4;
  assign found2 = l2_resp_valid ? leader2_found : follower2_answer[VALUE_BITS+2];
  assign static2 = l2_resp_valid ? leader2_static : follower2_answer[VALUE_BITS+1];
  assign same2 = l2_resp_valid ? leader2_same : follower2_same;

  // hit, move or miss
  always_comb begin
    update = 1'b0;
    if (found2) begin
      if (same2) begin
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
  // next cycle, because the wire to the result buffer along the south edge does not fit
  // in the decision cycle.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= l2_resp_valid || l2_ready_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    decide_tag <= answer2_tag;
    decide_status <= status;
    decide_update <= update;
    decide_recheck <= !l2_resp_valid && follower2_answer[VALUE_BITS];
    decide_evict_count <= filter_query_evict_count;
  end

endmodule
