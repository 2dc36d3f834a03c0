// VXLAN tunnel-endpoint learner

module vtep_learner
  import vtep_pkg::*;
(
  input  logic core_clk,
  input  logic cfg_clk,
  input  logic core_rst_n,
  input  logic cfg_rst_n,

  input  logic desc_valid,
  output logic desc_ready,
  input  logic [127:0] desc_data,

  output logic res_valid,
  output logic [31:0] res_data,

  output logic ntf_valid,
  input  logic ntf_ready,
  output logic [95:0] ntf_data,

  input  logic reg_req,
  input  logic reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  input  logic [511:0] md_in,
  output logic [511:0] md_out,

  input  logic scan_en,
  input  logic scan_mode,
  input  logic [NUM_BANKS-1:0] scan_in,
  output logic [NUM_BANKS-1:0] scan_out
);

  localparam int POOL_DEPTH = 8;
  localparam int SLOTS = 32;
  localparam int TAG_BITS = 5;
  localparam int POOL_COUNT_BITS = $clog2(POOL_DEPTH + 1);
  localparam int CANDIDATE_BITS = 2 * (BANK_BITS + BUCKET_BITS);
  localparam int L1_ANSWER_BITS = 13;
  localparam int L2_ANSWER_BITS = VALUE_BITS + 3;
  localparam int L1_PAYLOAD_BITS = 48 + 48 + VALUE_BITS + 1;
  localparam int L2_PAYLOAD_BITS = VALUE_BITS + 1;

  // resets
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;

  // descriptor input
  logic tables_ready;
  logic alloc_valid;
  logic [TAG_BITS-1:0] alloc_tag;
  logic [15:0] alloc_seq;
  logic [47:0] alloc_mac;
  logic [VALUE_BITS-1:0] alloc_ipv4;
  logic alloc_learn_disable;
  logic [TAG_BITS:0] slot_count;
  logic slot_room;
  logic slot_room_after_accept;
  logic l1_next_valid;
  logic [TAG_BITS-1:0] l1_next_tag;
  logic [23:0] l1_next_vni;
  logic [L1_PAYLOAD_BITS-1:0] l1_next_payload;
  logic [BUCKET_BITS-1:0] l1_next_bucket_a;
  logic [BUCKET_BITS-1:0] l1_next_bucket_b;
  logic [NUM_BANKS-1:0] l1_next_mask_a;
  logic [NUM_BANKS-1:0] l1_next_mask_b;

  // lookup-1 pool
  logic l1_in_valid;
  logic unused_l1_in_follow;
  logic unused_l1_in_claim;
  logic l1_in_ready;
  logic l1_in_clash;
  logic [TAG_BITS-1:0] unused_l1_in_tag;
  logic [23:0] unused_l1_in_vni;
  logic [BUCKET_BITS-1:0] unused_l1_in_bucket_a;
  logic [BUCKET_BITS-1:0] unused_l1_in_bucket_b;
  logic [NUM_BANKS-1:0] l1_in_mask_a;
  logic [NUM_BANKS-1:0] l1_in_mask_b;
  logic [NUM_BANKS-1:0] l1_block_next;
  logic [POOL_DEPTH-1:0] unused_l1_wait;
  logic [POOL_DEPTH-1:0] l1_wait_ready;
  logic [POOL_DEPTH-1:0] l1_wait_clash;
  logic [POOL_DEPTH-1:0][NUM_BANKS-1:0] l1_mask_a;
  logic [POOL_DEPTH-1:0][NUM_BANKS-1:0] l1_mask_b;
  logic [POOL_DEPTH-1:0][POOL_DEPTH-1:0] l1_older;
  logic unused_l1_head_valid;
  logic [POOL_DEPTH-1:0] unused_l1_head_slot;
  logic [NUM_BANKS-1:0] unused_l1_head_mask_a;
  logic [NUM_BANKS-1:0] unused_l1_head_mask_b;
  logic [23:0] unused_l1_first_vni;
  logic [BUCKET_BITS-1:0] unused_l1_first_bucket_a;
  logic [BUCKET_BITS-1:0] unused_l1_first_bucket_b;
  logic [POOL_COUNT_BITS-1:0] l1_count;
  logic [POOL_DEPTH-1:0] l1_choice;
  logic l1_choice_none;
  logic [POOL_DEPTH-1:0] l1_grant;
  logic l1_in_grant;
  logic [TAG_BITS-1:0] l1_grant_tag;
  logic [23:0] l1_grant_vni;
  logic [L1_PAYLOAD_BITS-1:0] l1_grant_payload;
  logic [BUCKET_BITS-1:0] l1_grant_bucket_a;
  logic [BUCKET_BITS-1:0] l1_grant_bucket_b;
  logic l1_answer_valid;
  logic [TAG_BITS-1:0] l1_answer_tag;
  logic [L1_ANSWER_BITS-1:0] l1_answer;
  logic l1_ready_valid;
  logic [TAG_BITS-1:0] l1_ready_next_tag;
  logic [23:0] unused_l1_ready_next_vni;
  logic [L1_PAYLOAD_BITS-1:0] l1_ready_next_payload;
  logic [L1_ANSWER_BITS-1:0] l1_ready_next_answer;
  logic l1_migrate;
  logic l1_granted;
  logic l2_granted;

  // lookup-2 pool
  logic l2_next_valid;
  logic [TAG_BITS-1:0] l2_next_tag;
  logic [KEY_BITS-1:0] l2_next_key;
  logic [L2_PAYLOAD_BITS-1:0] l2_next_payload;
  logic [BUCKET_BITS-1:0] l2_next_bucket_a;
  logic [BUCKET_BITS-1:0] l2_next_bucket_b;
  logic [NUM_BANKS-1:0] l2_next_mask_a;
  logic [NUM_BANKS-1:0] l2_next_mask_b;
  logic unused_l2_in_valid;
  logic l2_in_claim;
  logic [TAG_BITS-1:0] l2_in_tag;
  logic [11:0] l2_in_bd;
  logic [47:0] unused_l2_in_mac;
  logic [BUCKET_BITS-1:0] l2_in_bucket_a;
  logic [BUCKET_BITS-1:0] l2_in_bucket_b;
  logic [11:0] lookup_bd;
  logic [CANDIDATE_BITS-1:0] lookup_candidates;
  logic [NUM_BANKS-1:0] l2_in_mask_a;
  logic [NUM_BANKS-1:0] l2_in_mask_b;
  logic unused_l2_in_follow;
  logic unused_l2_in_ready;
  logic unused_l2_in_clash;
  logic [POOL_DEPTH-1:0] l2_wait;
  logic [POOL_DEPTH-1:0] unused_l2_wait_ready;
  logic [POOL_DEPTH-1:0] unused_l2_wait_clash;
  logic [POOL_DEPTH-1:0][NUM_BANKS-1:0] l2_mask_a;
  logic [POOL_DEPTH-1:0][NUM_BANKS-1:0] l2_mask_b;
  logic [POOL_DEPTH-1:0][POOL_DEPTH-1:0] unused_l2_older;
  logic l2_head_valid;
  logic [POOL_DEPTH-1:0] l2_head_slot;
  logic [NUM_BANKS-1:0] l2_head_mask_a;
  logic [NUM_BANKS-1:0] l2_head_mask_b;
  logic [KEY_BITS-1:0] l2_first_key;
  logic [BUCKET_BITS-1:0] l2_first_bucket_a;
  logic [BUCKET_BITS-1:0] l2_first_bucket_b;
  logic [POOL_COUNT_BITS-1:0] unused_l2_count;
  logic [POOL_DEPTH-1:0] l2_choice;
  logic l2_choice_none;
  logic [POOL_DEPTH-1:0] l2_grant;
  logic l2_in_grant;
  logic [TAG_BITS-1:0] l2_grant_tag;
  logic [KEY_BITS-1:0] l2_grant_key;
  logic [L2_PAYLOAD_BITS-1:0] l2_grant_payload;
  logic [BUCKET_BITS-1:0] unused_l2_grant_bucket_a;
  logic [BUCKET_BITS-1:0] unused_l2_grant_bucket_b;
  logic l2_answer_valid;
  logic [TAG_BITS-1:0] l2_answer_tag;
  logic [L2_ANSWER_BITS-1:0] l2_answer;
  logic l2_ready_valid;
  logic [TAG_BITS-1:0] l2_ready_next_tag;
  logic [KEY_BITS-1:0] l2_ready_next_key;
  logic [L2_PAYLOAD_BITS-1:0] l2_ready_next_payload;
  logic [L2_ANSWER_BITS-1:0] l2_ready_next_answer;
  logic l2_take;

  // bank selects
  logic [1:0][NUM_BANKS-1:0] engine_select;
  logic [NUM_BANKS-1:0] l2_choice_a;
  logic [NUM_BANKS-1:0] l2_choice_b;
  logic [NUM_BANKS-1:0] l1_choice_a;
  logic [NUM_BANKS-1:0] l2_select_a;
  logic [NUM_BANKS-1:0] l2_select_b;
  logic [NUM_BANKS-1:0] l1_select_a;
  logic [NUM_BANKS-1:0] l1_select_b;

  // partition requests and responses
  logic [NUM_BANKS-1:0] req_valid;
  logic [NUM_BANKS-1:0][2:0] req_op;
  logic [NUM_BANKS-1:0][BUCKET_BITS-1:0] req_bucket;
  logic [NUM_BANKS-1:0][WAY_BITS-1:0] req_way;
  logic [NUM_BANKS-1:0] req_kind;
  logic [NUM_BANKS-1:0][KEY_BITS-1:0] req_key;
  logic [NUM_BANKS-1:0][DATA_BITS-1:0] req_data;
  logic [NUM_BANKS-1:0][CHECK_BITS-1:0] req_check_flip;
  logic [NUM_BANKS-1:0][1:0] req_hit;
  logic [NUM_BANKS-1:0] rsp_valid;
  logic [NUM_BANKS-1:0][WAYS*WAY_INFO_BITS-1:0] rsp_ways;
  logic [NUM_BANKS-1:0][WAY_BITS-1:0] rsp_way;
  logic [NUM_BANKS-1:0][DATA_BITS-1:0] rsp_data;
  logic [NUM_BANKS-1:0] rsp_cleared;

  // lookups in flight and their answers
  logic l1_flight_valid;
  logic [TAG_BITS-1:0] l1_flight_tag;
  logic [23:0] l1_flight_vni;
  logic l2_flight_valid;
  logic [TAG_BITS-1:0] l2_flight_tag;
  logic [KEY_BITS-1:0] l2_flight_key;
  logic l1_resp_valid;
  logic l1_coming_valid;
  logic [TAG_BITS-1:0] l1_coming_tag;
  logic [L1_PAYLOAD_BITS-1:0] l1_coming_payload;
  logic [WAYS-1:0] l1_resp_match_a;
  logic [11:0] l1_resp_bd_a;
  logic [WAYS-1:0] l1_resp_match_b;
  logic [11:0] l1_resp_bd_b;
  logic l2_coming_valid;
  logic [TAG_BITS-1:0] l2_coming_tag;
  logic [KEY_BITS-1:0] l2_coming_key;
  logic [L2_PAYLOAD_BITS-1:0] l2_coming_payload;
  logic l2_resp_valid;
  logic [WAYS-1:0] l2_resp_match_a;
  logic [VALUE_BITS-1:0] l2_resp_value_a;
  logic l2_resp_static_a;
  logic [WAYS-1:0] l2_resp_match_b;
  logic [VALUE_BITS-1:0] l2_resp_value_b;
  logic l2_resp_static_b;

  // result slots
  logic lookup_valid;
  logic lookup_found;
  logic [TAG_BITS-1:0] recheck_tag;
  logic slot_recheck;
  logic decide_valid;
  logic [TAG_BITS-1:0] decide_tag;
  logic [3:0] decide_status;
  logic decide_update;
  logic decide_recheck;

  // engine interface
  logic upd_valid;
  logic upd_ready;
  logic upd_recheck;
  logic [KEY_BITS-1:0] upd_key;
  logic [VALUE_BITS-1:0] upd_value;
  logic [CANDIDATE_BITS-1:0] upd_candidates;
  logic eng_key_valid;
  logic [KEY_BITS-1:0] eng_key;
  logic bcast_valid;
  logic bcast_kind;
  logic [KEY_BITS-1:0] bcast_key;
  logic [KEY_BITS-1:0] filter_query_key;
  logic filter_query_hit;
  logic [FILTER_COUNT_BITS-1:0] filter_query_evict_count;
  logic [FILTER_COUNT_BITS-1:0] filter_insert_count;
  logic filter_clear;
  logic [FILTER_COUNT_BITS-1:0] decide_evict_count;
  logic [1:0] eop_valid;
  logic [1:0][BANK_BITS-1:0] eop_bank;
  logic [1:0][2:0] eop_op;
  logic [1:0][BUCKET_BITS-1:0] eop_bucket;
  logic [1:0][WAY_BITS-1:0] eop_way;
  logic [1:0] eop_kind;
  logic [1:0][KEY_BITS-1:0] eop_key;
  // The engine ties the lane 1 write fields, since lane 1 only reads and sets hit bits.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][DATA_BITS-1:0] eop_data;
  logic [1:0][CHECK_BITS-1:0] eop_check_flip;
  logic [1:0][1:0] eop_hit;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0] erp_valid;
  logic [1:0][WAYS*WAY_INFO_BITS-1:0] erp_ways;
  logic [1:0][WAY_BITS-1:0] erp_way;
  logic [1:0][DATA_BITS-1:0] erp_data;

  // register port and crossing
  logic xfer_toggle;
  logic [1:0] xfer_target;
  logic [23:0] xfer_wdata;
  logic xfer_busy;
  logic [KEY_BITS-1:0] stage_key;
  logic stage_kind;
  logic stage_static;
  logic [VALUE_BITS-1:0] stage_value;
  logic [BANK_BITS-1:0] stage_bank;
  logic [BUCKET_BITS-1:0] stage_bucket;
  logic [WAY_BITS-1:0] stage_way;
  logic [15:0] stage_flip;
  logic xfer_ack_toggle;
  logic xfer_dropped;
  logic done_toggle;
  logic core_ready;
  logic [AGE_BITS-1:0] age_limit;
  logic [3:0] path_limit;
  logic sweep_enable;
  logic [23:0] sweep_interval;
  logic cmd_valid;
  logic cmd_ready;
  logic [2:0] cmd_op;
  logic cmd_kind;
  logic cmd_static;
  logic [KEY_BITS-1:0] cmd_key;
  logic [VALUE_BITS-1:0] cmd_value;
  logic [BANK_BITS-1:0] cmd_bank;
  logic [BUCKET_BITS-1:0] cmd_bucket;
  logic [WAY_BITS-1:0] cmd_way;
  logic [15:0] cmd_flip;
  logic cmd_done;
  logic [1:0] cmd_outcome;
  logic [DATA_BITS-1:0] cmd_result_data;
  logic [16:0] cmd_result_info;

  // reset synchronizers
  vtep_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_sync_n)
  );

  vtep_reset_sync u_cfg_reset_sync (
    .clk(cfg_clk),
    .rst_in_n(cfg_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(cfg_rst_sync_n)
  );

  // metadata bus, two stages with no reset
  logic [511:0] md_middle;

  vtep_md_stage u_md_stage1 (
    .clk(core_clk),
    .d(md_in),
    .q(md_middle)
  );

  vtep_md_stage u_md_stage2 (
    .clk(core_clk),
    .d(md_middle),
    .q(md_out)
  );

  // raw descriptor register and VNI hash
  vtep_ingress #(
    .SLOTS(SLOTS),
    .TAG_BITS(TAG_BITS)
  ) u_ingress (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .bank_cleared(rsp_cleared),
    .tables_ready(tables_ready),
    .slot_count(slot_count),
    .slot_room(slot_room),
    .slot_room_after_accept(slot_room_after_accept),
    .alloc_tag(alloc_tag),
    .alloc_valid(alloc_valid),
    .alloc_seq(alloc_seq),
    .alloc_mac(alloc_mac),
    .alloc_ipv4(alloc_ipv4),
    .alloc_learn_disable(alloc_learn_disable),
    .next_valid(l1_next_valid),
    .next_tag(l1_next_tag),
    .next_vni(l1_next_vni),
    .next_payload(l1_next_payload),
    .next_bucket_a(l1_next_bucket_a),
    .next_bucket_b(l1_next_bucket_b),
    .next_mask_a(l1_next_mask_a),
    .next_mask_b(l1_next_mask_b)
  );

  // lookup pools
  vtep_lookup_pool #(
    .KEY_WIDTH(24),
    .ANSWER_WIDTH(L1_ANSWER_BITS),
    .PAYLOAD_WIDTH(L1_PAYLOAD_BITS),
    .DEPTH(POOL_DEPTH),
    .TAG_BITS(TAG_BITS)
  ) u_lookup1_pool (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .next_valid(l1_next_valid),
    .next_tag(l1_next_tag),
    .next_key(l1_next_vni),
    .next_payload(l1_next_payload),
    .next_bucket_a(l1_next_bucket_a),
    .next_bucket_b(l1_next_bucket_b),
    .next_mask_a(l1_next_mask_a),
    .next_mask_b(l1_next_mask_b),
    .block_banks_next(l1_block_next),
    .claim_mask_a_next(l2_next_mask_a),
    .claim_mask_b_next(l2_next_mask_b),
    .in_valid(l1_in_valid),
    .in_follow(unused_l1_in_follow),
    .in_claim(unused_l1_in_claim),
    .in_ready(l1_in_ready),
    .in_clash(l1_in_clash),
    .in_tag(unused_l1_in_tag),
    .in_key(unused_l1_in_vni),
    .in_bucket_a(unused_l1_in_bucket_a),
    .in_bucket_b(unused_l1_in_bucket_b),
    .in_mask_a(l1_in_mask_a),
    .in_mask_b(l1_in_mask_b),
    .flight_valid(l1_flight_valid),
    .flight_tag(l1_flight_tag),
    .flight_key(l1_flight_vni),
    .wait_valid(unused_l1_wait),
    .wait_ready(l1_wait_ready),
    .wait_clash(l1_wait_clash),
    .wait_mask_a(l1_mask_a),
    .wait_mask_b(l1_mask_b),
    .head_valid(unused_l1_head_valid),
    .head_slot(unused_l1_head_slot),
    .head_mask_a(unused_l1_head_mask_a),
    .head_mask_b(unused_l1_head_mask_b),
    .first_key(unused_l1_first_vni),
    .first_bucket_a(unused_l1_first_bucket_a),
    .first_bucket_b(unused_l1_first_bucket_b),
    .older(l1_older),
    .count(l1_count),
    .choice(l1_choice),
    .choice_none(l1_choice_none),
    .grant(l1_grant),
    .in_grant(l1_in_grant),
    .grant_tag(l1_grant_tag),
    .grant_key(l1_grant_vni),
    .grant_payload(l1_grant_payload),
    .grant_bucket_a(l1_grant_bucket_a),
    .grant_bucket_b(l1_grant_bucket_b),
    .answer_valid(l1_answer_valid),
    .answer_tag(l1_answer_tag),
    .answer(l1_answer),
    .ready_valid(l1_ready_valid),
    .ready_next_tag(l1_ready_next_tag),
    .ready_next_key(unused_l1_ready_next_vni),
    .ready_next_payload(l1_ready_next_payload),
    .ready_next_answer(l1_ready_next_answer),
    .ready_take(l1_migrate)
  );

  vtep_lookup_pool #(
    .KEY_WIDTH(KEY_BITS),
    .ANSWER_WIDTH(L2_ANSWER_BITS),
    .PAYLOAD_WIDTH(L2_PAYLOAD_BITS),
    .DEPTH(POOL_DEPTH),
    .TAG_BITS(TAG_BITS)
  ) u_lookup2_pool (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .next_valid(l2_next_valid),
    .next_tag(l2_next_tag),
    .next_key(l2_next_key),
    .next_payload(l2_next_payload),
    .next_bucket_a(l2_next_bucket_a),
    .next_bucket_b(l2_next_bucket_b),
    .next_mask_a(l2_next_mask_a),
    .next_mask_b(l2_next_mask_b),
    .block_banks_next('0),
    .claim_mask_a_next('0),
    .claim_mask_b_next('0),
    .in_valid(unused_l2_in_valid),
    .in_follow(unused_l2_in_follow),
    .in_claim(l2_in_claim),
    .in_ready(unused_l2_in_ready),
    .in_clash(unused_l2_in_clash),
    .in_tag(l2_in_tag),
    .in_key({l2_in_bd, unused_l2_in_mac}),
    .in_bucket_a(l2_in_bucket_a),
    .in_bucket_b(l2_in_bucket_b),
    .in_mask_a(l2_in_mask_a),
    .in_mask_b(l2_in_mask_b),
    .flight_valid(l2_flight_valid),
    .flight_tag(l2_flight_tag),
    .flight_key(l2_flight_key),
    .wait_valid(l2_wait),
    .wait_ready(unused_l2_wait_ready),
    .wait_clash(unused_l2_wait_clash),
    .wait_mask_a(l2_mask_a),
    .wait_mask_b(l2_mask_b),
    .head_valid(l2_head_valid),
    .head_slot(l2_head_slot),
    .head_mask_a(l2_head_mask_a),
    .head_mask_b(l2_head_mask_b),
    .first_key(l2_first_key),
    .first_bucket_a(l2_first_bucket_a),
    .first_bucket_b(l2_first_bucket_b),
    .older(unused_l2_older),
    .count(unused_l2_count),
    .choice(l2_choice),
    .choice_none(l2_choice_none),
    .grant(l2_grant),
    .in_grant(l2_in_grant),
    .grant_tag(l2_grant_tag),
    .grant_key(l2_grant_key),
    .grant_payload(l2_grant_payload),
    .grant_bucket_a(unused_l2_grant_bucket_a),
    .grant_bucket_b(unused_l2_grant_bucket_b),
    .answer_valid(l2_answer_valid),
    .answer_tag(l2_answer_tag),
    .answer(l2_answer),
    .ready_valid(l2_ready_valid),
    .ready_next_tag(l2_ready_next_tag),
    .ready_next_key(l2_ready_next_key),
    .ready_next_payload(l2_ready_next_payload),
    .ready_next_answer(l2_ready_next_answer),
    .ready_take(l2_take)
  );

  // bank scheduler
  vtep_scheduler #(
    .DEPTH(POOL_DEPTH)
  ) u_scheduler (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .eop_valid(eop_valid),
    .eop_bank(eop_bank),
    .l2_wait(l2_wait),
    .l2_mask_a(l2_mask_a),
    .l2_mask_b(l2_mask_b),
    .l2_head_valid(l2_head_valid),
    .l2_head_slot(l2_head_slot),
    .l2_head_mask_a(l2_head_mask_a),
    .l2_head_mask_b(l2_head_mask_b),
    .l2_in_claim(l2_in_claim),
    .l2_in_mask_a(l2_in_mask_a),
    .l2_in_mask_b(l2_in_mask_b),
    .l1_wait_ready(l1_wait_ready),
    .l1_wait_clash(l1_wait_clash),
    .l1_mask_a(l1_mask_a),
    .l1_mask_b(l1_mask_b),
    .l1_older(l1_older),
    .l1_in_valid(l1_in_valid),
    .l1_in_ready(l1_in_ready),
    .l1_in_clash(l1_in_clash),
    .l1_in_mask_a(l1_in_mask_a),
    .l1_in_mask_b(l1_in_mask_b),
    .l1_answer_busy(l1_resp_valid),
    .l1_ready_valid(l1_ready_valid),
    .l2_next_valid(l2_next_valid),
    .l2_ready_valid(l2_ready_valid),
    .l2_take(l2_take),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .tables_ready(tables_ready),
    .slot_room(slot_room),
    .slot_room_after_accept(slot_room_after_accept),
    .raw_valid(l1_next_valid),
    .l1_count(l1_count),
    .l1_block_next(l1_block_next),
    .l2_choice(l2_choice),
    .l2_choice_none(l2_choice_none),
    .l2_grant(l2_grant),
    .l2_in_grant(l2_in_grant),
    .l1_choice(l1_choice),
    .l1_choice_none(l1_choice_none),
    .l1_grant(l1_grant),
    .l1_in_grant(l1_in_grant),
    .l1_granted(l1_granted),
    .l2_granted(l2_granted),
    .l1_migrate(l1_migrate),
    .engine_select(engine_select),
    .l2_choice_a(l2_choice_a),
    .l2_choice_b(l2_choice_b),
    .l1_choice_a(l1_choice_a),
    .l2_select_a(l2_select_a),
    .l2_select_b(l2_select_b),
    .l1_select_a(l1_select_a),
    .l1_select_b(l1_select_b)
  );

  // crossbars
  vtep_request_crossbar u_request_crossbar (
    .engine_select(engine_select),
    .l2_choice_a(l2_choice_a),
    .l2_choice_b(l2_choice_b),
    .l1_choice_a(l1_choice_a),
    .l2_select_a(l2_select_a),
    .l2_select_b(l2_select_b),
    .l1_select_a(l1_select_a),
    .l1_select_b(l1_select_b),
    .eop_op(eop_op),
    .eop_bucket(eop_bucket),
    .eop_way(eop_way),
    .eop_kind(eop_kind),
    .eop_key(eop_key),
    .write_data(eop_data[0]),
    .write_check_flip(eop_check_flip[0]),
    .write_hit(eop_hit[0]),
    .l2_key(l2_first_key),
    .l2_bucket_a(l2_first_bucket_a),
    .l2_bucket_b(l2_first_bucket_b),
    .l1_vni(l1_grant_vni),
    .l1_bucket_a(l1_grant_bucket_a),
    .l1_bucket_b(l1_grant_bucket_b),
    .req_valid(req_valid),
    .req_op(req_op),
    .req_bucket(req_bucket),
    .req_way(req_way),
    .req_kind(req_kind),
    .req_key(req_key),
    .req_data(req_data),
    .req_check_flip(req_check_flip),
    .req_hit(req_hit)
  );

  vtep_response_crossbar #(
    .TAG_BITS(TAG_BITS),
    .L1_PAYLOAD_BITS(L1_PAYLOAD_BITS),
    .L2_PAYLOAD_BITS(L2_PAYLOAD_BITS)
  ) u_response_crossbar (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .l1_grant_valid(l1_granted),
    .l1_grant_tag(l1_grant_tag),
    .l1_grant_vni(l1_grant_vni),
    .l1_grant_payload(l1_grant_payload),
    .l1_select_a(l1_select_a),
    .l1_select_b(l1_select_b),
    .l2_grant_valid(l2_granted),
    .l2_grant_tag(l2_grant_tag),
    .l2_grant_key(l2_grant_key),
    .l2_grant_payload(l2_grant_payload),
    .l2_select_a(l2_select_a),
    .l2_select_b(l2_select_b),
    .engine_select(engine_select),
    .rsp_valid(rsp_valid),
    .rsp_ways(rsp_ways),
    .rsp_way(rsp_way),
    .rsp_data(rsp_data),
    .l1_flight_valid(l1_flight_valid),
    .l1_flight_tag(l1_flight_tag),
    .l1_flight_vni(l1_flight_vni),
    .l2_flight_valid(l2_flight_valid),
    .l2_flight_tag(l2_flight_tag),
    .l2_flight_key(l2_flight_key),
    .l1_coming_valid(l1_coming_valid),
    .l1_coming_tag(l1_coming_tag),
    .l1_coming_payload(l1_coming_payload),
    .l1_resp_valid(l1_resp_valid),
    .l1_resp_match_a(l1_resp_match_a),
    .l1_resp_bd_a(l1_resp_bd_a),
    .l1_resp_match_b(l1_resp_match_b),
    .l1_resp_bd_b(l1_resp_bd_b),
    .l2_coming_valid(l2_coming_valid),
    .l2_coming_tag(l2_coming_tag),
    .l2_coming_key(l2_coming_key),
    .l2_coming_payload(l2_coming_payload),
    .l2_resp_valid(l2_resp_valid),
    .l2_resp_match_a(l2_resp_match_a),
    .l2_resp_value_a(l2_resp_value_a),
    .l2_resp_static_a(l2_resp_static_a),
    .l2_resp_match_b(l2_resp_match_b),
    .l2_resp_value_b(l2_resp_value_b),
    .l2_resp_static_b(l2_resp_static_b),
    .erp_valid(erp_valid),
    .erp_ways(erp_ways),
    .erp_way(erp_way),
    .erp_data(erp_data)
  );

  // lookup-1 answer and lookup-2 decision
  vtep_decide #(
    .TAG_BITS(TAG_BITS),
    .L1_PAYLOAD_BITS(L1_PAYLOAD_BITS),
    .L2_PAYLOAD_BITS(L2_PAYLOAD_BITS)
  ) u_decide (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .l1_coming_valid(l1_coming_valid),
    .l1_coming_tag(l1_coming_tag),
    .l1_coming_payload(l1_coming_payload),
    .l1_ready_next_tag(l1_ready_next_tag),
    .l1_ready_next_payload(l1_ready_next_payload),
    .l1_ready_next_answer(l1_ready_next_answer),
    .l1_resp_valid(l1_resp_valid),
    .l1_resp_match_a(l1_resp_match_a),
    .l1_resp_bd_a(l1_resp_bd_a),
    .l1_resp_match_b(l1_resp_match_b),
    .l1_resp_bd_b(l1_resp_bd_b),
    .l1_migrate(l1_migrate),
    .l1_answer_valid(l1_answer_valid),
    .l1_answer_tag(l1_answer_tag),
    .l1_answer(l1_answer),
    .l2_next_valid(l2_next_valid),
    .l2_next_tag(l2_next_tag),
    .l2_next_key(l2_next_key),
    .l2_next_payload(l2_next_payload),
    .l2_next_bucket_a(l2_next_bucket_a),
    .l2_next_bucket_b(l2_next_bucket_b),
    .l2_next_mask_a(l2_next_mask_a),
    .l2_next_mask_b(l2_next_mask_b),
    .l2_in_bd(l2_in_bd),
    .l2_in_bucket_a(l2_in_bucket_a),
    .l2_in_bucket_b(l2_in_bucket_b),
    .l2_in_mask_a(l2_in_mask_a),
    .l2_in_mask_b(l2_in_mask_b),
    .lookup_valid(lookup_valid),
    .lookup_found(lookup_found),
    .lookup_bd(lookup_bd),
    .lookup_candidates(lookup_candidates),
    .l2_coming_valid(l2_coming_valid),
    .l2_coming_tag(l2_coming_tag),
    .l2_coming_key(l2_coming_key),
    .l2_coming_payload(l2_coming_payload),
    .l2_resp_valid(l2_resp_valid),
    .l2_resp_match_a(l2_resp_match_a),
    .l2_resp_value_a(l2_resp_value_a),
    .l2_resp_static_a(l2_resp_static_a),
    .l2_resp_match_b(l2_resp_match_b),
    .l2_resp_value_b(l2_resp_value_b),
    .l2_resp_static_b(l2_resp_static_b),
    .l2_ready_next_tag(l2_ready_next_tag),
    .l2_ready_next_key(l2_ready_next_key),
    .l2_ready_next_payload(l2_ready_next_payload),
    .l2_ready_next_answer(l2_ready_next_answer),
    .l2_ready_valid(l2_ready_valid),
    .l2_take(l2_take),
    .l2_answer_valid(l2_answer_valid),
    .l2_answer_tag(l2_answer_tag),
    .l2_answer(l2_answer),
    .recheck_tag(recheck_tag),
    .slot_recheck(slot_recheck),
    .filter_query_key(filter_query_key),
    .filter_query_hit(filter_query_hit),
    .filter_query_evict_count(filter_query_evict_count),
    .decide_valid(decide_valid),
    .decide_tag(decide_tag),
    .decide_status(decide_status),
    .decide_update(decide_update),
    .decide_recheck(decide_recheck),
    .decide_evict_count(decide_evict_count)
  );

  // in-order results and update hand-off
  vtep_result_buffer #(
    .SLOTS(SLOTS),
    .TAG_BITS(TAG_BITS)
  ) u_result_buffer (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .alloc_valid(alloc_valid),
    .alloc_seq(alloc_seq),
    .alloc_mac(alloc_mac),
    .alloc_ipv4(alloc_ipv4),
    .alloc_learn_disable(alloc_learn_disable),
    .alloc_tag(alloc_tag),
    .slot_count(slot_count),
    .lookup_valid(lookup_valid),
    .lookup_tag(l2_in_tag),
    .lookup_found(lookup_found),
    .lookup_bd(lookup_bd),
    .lookup_candidates(lookup_candidates),
    .decide_valid(decide_valid),
    .decide_tag(decide_tag),
    .decide_status(decide_status),
    .decide_update(decide_update),
    .decide_recheck(decide_recheck),
    .decide_evict_count(decide_evict_count),
    .filter_insert_count(filter_insert_count),
    .filter_clear(filter_clear),
    .recheck_tag(recheck_tag),
    .recheck(slot_recheck),
    .res_valid(res_valid),
    .res_data(res_data),
    .upd_valid(upd_valid),
    .upd_ready(upd_ready),
    .upd_recheck(upd_recheck),
    .upd_key(upd_key),
    .upd_value(upd_value),
    .upd_candidates(upd_candidates),
    .eng_key_valid(eng_key_valid),
    .eng_key(eng_key),
    .bcast_valid(bcast_valid),
    .bcast_kind(bcast_kind),
    .bcast_key(bcast_key)
  );

  // table partitions

  vtep_bank u_bank0 (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .scan_in(scan_in[0]),
    .scan_out(scan_out[0]),
    .req_valid(req_valid[0]),
    .req_op(req_op[0]),
    .req_bucket(req_bucket[0]),
    .req_way(req_way[0]),
    .req_kind(req_kind[0]),
    .req_key(req_key[0]),
    .req_data(req_data[0]),
    .req_check_flip(req_check_flip[0]),
    .req_hit(req_hit[0]),
    .rsp_valid(rsp_valid[0]),
    .rsp_ways(rsp_ways[0]),
    .rsp_way(rsp_way[0]),
    .rsp_data(rsp_data[0]),
    .rsp_cleared(rsp_cleared[0])
  );

  vtep_bank u_bank1 (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .scan_in(scan_in[1]),
    .scan_out(scan_out[1]),
    .req_valid(req_valid[1]),
    .req_op(req_op[1]),
    .req_bucket(req_bucket[1]),
    .req_way(req_way[1]),
    .req_kind(req_kind[1]),
    .req_key(req_key[1]),
    .req_data(req_data[1]),
    .req_check_flip(req_check_flip[1]),
    .req_hit(req_hit[1]),
    .rsp_valid(rsp_valid[1]),
    .rsp_ways(rsp_ways[1]),
    .rsp_way(rsp_way[1]),
    .rsp_data(rsp_data[1]),
    .rsp_cleared(rsp_cleared[1])
  );

  vtep_bank u_bank2 (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .scan_in(scan_in[2]),
    .scan_out(scan_out[2]),
    .req_valid(req_valid[2]),
    .req_op(req_op[2]),
    .req_bucket(req_bucket[2]),
    .req_way(req_way[2]),
    .req_kind(req_kind[2]),
    .req_key(req_key[2]),
    .req_data(req_data[2]),
    .req_check_flip(req_check_flip[2]),
    .req_hit(req_hit[2]),
    .rsp_valid(rsp_valid[2]),
    .rsp_ways(rsp_ways[2]),
    .rsp_way(rsp_way[2]),
    .rsp_data(rsp_data[2]),
    .rsp_cleared(rsp_cleared[2])
  );

  vtep_bank u_bank3 (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .scan_in(scan_in[3]),
    .scan_out(scan_out[3]),
    .req_valid(req_valid[3]),
    .req_op(req_op[3]),
    .req_bucket(req_bucket[3]),
    .req_way(req_way[3]),
    .req_kind(req_kind[3]),
    .req_key(req_key[3]),
    .req_data(req_data[3]),
    .req_check_flip(req_check_flip[3]),
    .req_hit(req_hit[3]),
    .rsp_valid(rsp_valid[3]),
    .rsp_ways(rsp_ways[3]),
    .rsp_way(rsp_way[3]),
    .rsp_data(rsp_data[3]),
    .rsp_cleared(rsp_cleared[3])
  );

  vtep_bank u_bank4 (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .scan_in(scan_in[4]),
    .scan_out(scan_out[4]),
    .req_valid(req_valid[4]),
    .req_op(req_op[4]),
    .req_bucket(req_bucket[4]),
    .req_way(req_way[4]),
    .req_kind(req_kind[4]),
    .req_key(req_key[4]),
    .req_data(req_data[4]),
    .req_check_flip(req_check_flip[4]),
    .req_hit(req_hit[4]),
    .rsp_valid(rsp_valid[4]),
    .rsp_ways(rsp_ways[4]),
    .rsp_way(rsp_way[4]),
    .rsp_data(rsp_data[4]),
    .rsp_cleared(rsp_cleared[4])
  );

  vtep_bank u_bank5 (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .scan_in(scan_in[5]),
    .scan_out(scan_out[5]),
    .req_valid(req_valid[5]),
    .req_op(req_op[5]),
    .req_bucket(req_bucket[5]),
    .req_way(req_way[5]),
    .req_kind(req_kind[5]),
    .req_key(req_key[5]),
    .req_data(req_data[5]),
    .req_check_flip(req_check_flip[5]),
    .req_hit(req_hit[5]),
    .rsp_valid(rsp_valid[5]),
    .rsp_ways(rsp_ways[5]),
    .rsp_way(rsp_way[5]),
    .rsp_data(rsp_data[5]),
    .rsp_cleared(rsp_cleared[5])
  );

  vtep_bank u_bank6 (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .scan_in(scan_in[6]),
    .scan_out(scan_out[6]),
    .req_valid(req_valid[6]),
    .req_op(req_op[6]),
    .req_bucket(req_bucket[6]),
    .req_way(req_way[6]),
    .req_kind(req_kind[6]),
    .req_key(req_key[6]),
    .req_data(req_data[6]),
    .req_check_flip(req_check_flip[6]),
    .req_hit(req_hit[6]),
    .rsp_valid(rsp_valid[6]),
    .rsp_ways(rsp_ways[6]),
    .rsp_way(rsp_way[6]),
    .rsp_data(rsp_data[6]),
    .rsp_cleared(rsp_cleared[6])
  );

  vtep_bank u_bank7 (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .scan_in(scan_in[7]),
    .scan_out(scan_out[7]),
    .req_valid(req_valid[7]),
    .req_op(req_op[7]),
    .req_bucket(req_bucket[7]),
    .req_way(req_way[7]),
    .req_kind(req_kind[7]),
    .req_key(req_key[7]),
    .req_data(req_data[7]),
    .req_check_flip(req_check_flip[7]),
    .req_hit(req_hit[7]),
    .rsp_valid(rsp_valid[7]),
    .rsp_ways(rsp_ways[7]),
    .rsp_way(rsp_way[7]),
    .rsp_data(rsp_data[7]),
    .rsp_cleared(rsp_cleared[7])
  );

  // update engine with its sweep, filter and notification queue
  vtep_engine u_engine (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .tables_ready(tables_ready),
    .age_limit(age_limit),
    .path_limit(path_limit),
    .sweep_enable(sweep_enable),
    .sweep_interval(sweep_interval),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_op(cmd_op),
    .cmd_kind(cmd_kind),
    .cmd_static(cmd_static),
    .cmd_key(cmd_key),
    .cmd_value(cmd_value),
    .cmd_bank(cmd_bank),
    .cmd_bucket(cmd_bucket),
    .cmd_way(cmd_way),
    .cmd_flip(cmd_flip),
    .cmd_done(cmd_done),
    .cmd_outcome(cmd_outcome),
    .cmd_result_data(cmd_result_data),
    .cmd_result_info(cmd_result_info),
    .upd_valid(upd_valid),
    .upd_ready(upd_ready),
    .upd_recheck(upd_recheck),
    .upd_key(upd_key),
    .upd_value(upd_value),
    .upd_candidates(upd_candidates),
    .eng_key_valid(eng_key_valid),
    .eng_key(eng_key),
    .bcast_valid(bcast_valid),
    .bcast_kind(bcast_kind),
    .bcast_key(bcast_key),
    .filter_query_key(filter_query_key),
    .filter_query_hit(filter_query_hit),
    .filter_query_evict_count(filter_query_evict_count),
    .filter_insert_count(filter_insert_count),
    .filter_clear(filter_clear),
    .eop_valid(eop_valid),
    .eop_bank(eop_bank),
    .eop_op(eop_op),
    .eop_bucket(eop_bucket),
    .eop_way(eop_way),
    .eop_kind(eop_kind),
    .eop_key(eop_key),
    .eop_data(eop_data),
    .eop_check_flip(eop_check_flip),
    .eop_hit(eop_hit),
    .erp_valid(erp_valid),
    .erp_ways(erp_ways),
    .erp_way(erp_way),
    .erp_data(erp_data),
    .ntf_valid(ntf_valid),
    .ntf_ready(ntf_ready),
    .ntf_data(ntf_data)
  );

  // register port, cfg_clk side
  vtep_regs u_regs (
    .cfg_clk(cfg_clk),
    .rst_n(cfg_rst_sync_n),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .xfer_toggle(xfer_toggle),
    .xfer_target(xfer_target),
    .xfer_wdata(xfer_wdata),
    .xfer_busy(xfer_busy),
    .stage_key(stage_key),
    .stage_kind(stage_kind),
    .stage_static(stage_static),
    .stage_value(stage_value),
    .stage_bank(stage_bank),
    .stage_bucket(stage_bucket),
    .stage_way(stage_way),
    .stage_flip(stage_flip),
    .xfer_ack_toggle(xfer_ack_toggle),
    .xfer_dropped(xfer_dropped),
    .done_toggle(done_toggle),
    .core_ready(core_ready),
    .cmd_outcome(cmd_outcome),
    .cmd_result_data(cmd_result_data),
    .cmd_result_info(cmd_result_info)
  );

  // register port, core half
  vtep_command_sync u_command_sync (
    .core_clk(core_clk),
    .cfg_rst_n(cfg_rst_sync_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .tables_ready(tables_ready),
    .xfer_toggle(xfer_toggle),
    .xfer_target(xfer_target),
    .xfer_wdata(xfer_wdata),
    .xfer_busy(xfer_busy),
    .stage_key(stage_key),
    .stage_kind(stage_kind),
    .stage_static(stage_static),
    .stage_value(stage_value),
    .stage_bank(stage_bank),
    .stage_bucket(stage_bucket),
    .stage_way(stage_way),
    .stage_flip(stage_flip),
    .xfer_ack_toggle(xfer_ack_toggle),
    .xfer_dropped(xfer_dropped),
    .done_toggle(done_toggle),
    .core_ready(core_ready),
    .age_limit(age_limit),
    .path_limit(path_limit),
    .sweep_enable(sweep_enable),
    .sweep_interval(sweep_interval),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_op(cmd_op),
    .cmd_kind(cmd_kind),
    .cmd_static(cmd_static),
    .cmd_key(cmd_key),
    .cmd_value(cmd_value),
    .cmd_bank(cmd_bank),
    .cmd_bucket(cmd_bucket),
    .cmd_way(cmd_way),
    .cmd_flip(cmd_flip),
    .cmd_done(cmd_done)
  );

endmodule
