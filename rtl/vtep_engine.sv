// Table update engine

module vtep_engine
  import vtep_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic tables_ready,

  input  logic [AGE_BITS-1:0] age_limit,
  input  logic [3:0] path_limit,
  input  logic sweep_enable,
  input  logic [23:0] sweep_interval,

  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [2:0] cmd_op,
  input  logic cmd_kind,
  input  logic cmd_static,
  input  logic [KEY_BITS-1:0] cmd_key,
  input  logic [VALUE_BITS-1:0] cmd_value,
  input  logic [BANK_BITS-1:0] cmd_bank,
  input  logic [BUCKET_BITS-1:0] cmd_bucket,
  input  logic [WAY_BITS-1:0] cmd_way,
  input  logic [15:0] cmd_flip,
  output logic cmd_done,
  output logic [1:0] cmd_outcome,
  output logic [DATA_BITS-1:0] cmd_result_data,
  output logic [16:0] cmd_result_info,

  input  logic upd_valid,
  output logic upd_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic upd_recheck,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [KEY_BITS-1:0] upd_key,
  input  logic [VALUE_BITS-1:0] upd_value,
  input  logic [2*(BANK_BITS+BUCKET_BITS)-1:0] upd_candidates,
  input  logic upd_blocked,
  input  logic [FILTER_COUNT_BITS-1:0] upd_stamp,
  input  logic upd_cleared,
  output logic eng_key_valid,
  output logic [KEY_BITS-1:0] eng_key,
  output logic bcast_valid,
  output logic bcast_kind,
  output logic [KEY_BITS-1:0] bcast_key,
  input  logic [KEY_BITS-1:0] filter_query_key,
  output logic filter_query_hit,
  output logic [FILTER_COUNT_BITS-1:0] filter_query_evict_count,
  output logic [FILTER_COUNT_BITS-1:0] filter_insert_count,
  output logic filter_clear,

  output logic [1:0] eop_valid,
  output logic [1:0][BANK_BITS-1:0] eop_bank,
  output logic [1:0][2:0] eop_op,
  output logic [1:0][BUCKET_BITS-1:0] eop_bucket,
  output logic [1:0][WAY_BITS-1:0] eop_way,
  output logic [1:0] eop_kind,
  output logic [1:0][KEY_BITS-1:0] eop_key,
  output logic [1:0][DATA_BITS-1:0] eop_data,
  output logic [1:0][CHECK_BITS-1:0] eop_check_flip,
  output logic [1:0][1:0] eop_hit,
  input  logic [1:0] erp_valid,
  input  logic [1:0][WAYS*WAY_INFO_BITS-1:0] erp_ways,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0][WAY_BITS-1:0] erp_way,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0][DATA_BITS-1:0] erp_data,

  output logic ntf_valid,
  input  logic ntf_ready,
  output logic [95:0] ntf_data
);

  localparam int LOCATION_BITS = BANK_BITS + BUCKET_BITS;
  localparam int PATH_SLOTS = 9;
  localparam int RESPONSE_DELAY = 5;

  localparam logic [2:0] COMMAND_ADD = 3'd1;
  localparam logic [2:0] COMMAND_DELETE = 3'd2;
  localparam logic [2:0] COMMAND_LOOKUP = 3'd3;
  localparam logic [2:0] COMMAND_READ_RAW = 3'd4;
  localparam logic [2:0] COMMAND_WRITE_RAW = 3'd5;

  localparam logic [1:0] OUTCOME_NONE = 2'd0;
  localparam logic [1:0] OUTCOME_DONE = 2'd1;
  localparam logic [1:0] OUTCOME_NOT_FOUND = 2'd2;
  localparam logic [1:0] OUTCOME_TABLE_FULL = 2'd3;

  localparam logic [1:0] ACTION_NONE = 2'd0;
  localparam logic [1:0] ACTION_ZERO = 2'd1;
  localparam logic [1:0] ACTION_REWRITE = 2'd2;
  localparam logic [1:0] ACTION_DELETE = 2'd3;

  typedef enum logic [4:0] {
    STATE_IDLE,
    STATE_HASH,
    STATE_HASH_BANKS,
    STATE_KEY_READ,
    STATE_KEY_DECIDE,
    STATE_FOUND_DECIDE,
    STATE_SEARCH_SCAN,
    STATE_SEARCH_PICK,
    STATE_SEARCH_KEY,
    STATE_SEARCH_HASH,
    STATE_SEARCH_BANKS,
    STATE_SEARCH_ALT,
    STATE_SEARCH_FAIL,
    STATE_MOVE_WRITE,
    STATE_MOVE_NEW,
    STATE_MOVE_CARRY,
    STATE_RAW_READ,
    STATE_RAW_DONE,
    STATE_RAW_FLIP,
    STATE_RAW_WRITE,
    STATE_SWEEP_READ,
    STATE_SWEEP_DECIDE,
    STATE_SWEEP_ISSUE,
    STATE_SWEEP_DRAIN,
    STATE_SWEEP_WAY,
    STATE_SWEEP_WRITE,
    STATE_SWEEP_RESTORE,
    STATE_SWEEP_END,
    STATE_WAIT,
    STATE_FINISH
  } state_t;

  // entry word from its fields
  function automatic logic [DATA_BITS-1:0] make_entry(input logic kind, input logic is_static, input logic [KEY_BITS-1:0] key,
                                                      input logic [VALUE_BITS-1:0] value);
    return {1'b1, kind, is_static, AGE_BITS'(0), key, value, 22'd0};
  endfunction

  // notification word from an entry
  function automatic logic [95:0] make_notification(input logic [2:0] event_code, input logic kind,
                                                    input logic [KEY_BITS-1:0] key, input logic [VALUE_BITS-1:0] value);
    logic [11:0] bridge_domain;
    logic [31:0] address;
    bridge_domain = kind ? key[59:48] : value[11:0];
    address = kind ? value : 32'd0;
    return {kind, event_code, bridge_domain, key[47:0], address};
  endfunction

  // check bits that one flipped codeword bit changes
  function automatic logic [CHECK_BITS-1:0] flip_check(input logic [6:0] index);
    logic [6:0] position;
    if (index >= 7'd120) begin
      flip_check = CHECK_BITS'(1) << (index - 7'd120);
    end else begin
      position = index + 7'd3;
      position = position + 7'(index >= 7'd1) + 7'(index >= 7'd4) + 7'(index >= 7'd11);
      position = position + 7'(index >= 7'd26) + 7'(index >= 7'd57);
      flip_check = {~^position, position};
    end
  endfunction

  function automatic logic [DATA_BITS-1:0] flip_data(input logic [6:0] index);
    flip_data = (index < 7'd120) ? DATA_BITS'(1) << index : '0;
  endfunction

  function automatic logic [1:0] first_way(input logic [WAYS-1:0] ways);
    first_way = 2'd0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (ways[w]) begin
        first_way = 2'(w);
      end
    end
  endfunction

  function automatic logic [2:0] count_ways(input logic [WAYS-1:0] ways);
    count_ways = 3'd0;
    for (int w = 0; w < WAYS; w++) begin
      count_ways = count_ways + 3'(ways[w]);
    end
  endfunction

  // Bank arithmetic of vtep_pkg::candidates on registered hash bits, so the XOR trees and the
  // scaling fall in separate cycles. The assertion below holds it to the package.
  function automatic logic [2*LOCATION_BITS-1:0] bank_pair(input logic [15:0] high_a, input logic [7:0] low_a,
                                                           input logic [15:0] high_b, input logic [7:0] low_b);
    // The fraction of each scaled product is left unused on purpose.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [BANK_BITS+16:0] scaled_a;
    logic [BANK_BITS+16:0] scaled_b;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [BANK_BITS:0] sum;
    logic [BANK_BITS-1:0] first_bank;
    scaled_a = {{(BANK_BITS+1){1'b0}}, high_a} * (BANK_BITS+17)'(NUM_BANKS);
    scaled_b = {{(BANK_BITS+1){1'b0}}, high_b} * (BANK_BITS+17)'(NUM_BANKS - 1);
    first_bank = scaled_a[16 +: BANK_BITS];
    sum = {1'b0, first_bank} + 1'b1 + scaled_b[16 +: BANK_BITS+1];
    if (sum >= BANK_LIMIT) begin
      sum = sum - BANK_LIMIT;
    end
    return {first_bank, low_a, sum[BANK_BITS-1:0], low_b};
  endfunction

  state_t state;
  state_t resume;
  logic state_idle;
  logic state_search_pick;
  logic state_search_key;

  // boundary registers
  logic tables_ready_in;
  logic command_in_valid;
  logic command_hold;
  logic command_start;
  logic update_pending;
  logic update_start;
  logic update_taken;
  logic [KEY_BITS-1:0] update_key;
  logic [VALUE_BITS-1:0] update_value;
  logic [2*LOCATION_BITS-1:0] update_candidates;
  logic update_held;
  logic [FILTER_COUNT_BITS-1:0] update_stamp;
  logic op_held;
  logic [FILTER_COUNT_BITS-1:0] op_stamp;
  logic [FILTER_COUNT_BITS-1:0] stamp_distance;
  logic [1:0] clear_delay;
  logic clear_recent;
  logic [1:0] arrived_valid;
  logic [1:0][WAYS*WAY_INFO_BITS-1:0] arrived_ways;
  logic [WAY_BITS-1:0] arrived_way;
  logic [1:0][DATA_BITS-1:0] arrived_data;
  logic [AGE_BITS-1:0] age_limit_in;
  logic [3:0] depth_limit;
  logic sweep_enable_in;
  logic [23:0] sweep_interval_in;

  // bank requests before their output register
  logic [1:0] issue_valid;
  logic [1:0][BANK_BITS-1:0] issue_bank;
  logic [2:0] issue_op;
  logic [1:0][BUCKET_BITS-1:0] issue_bucket;
  logic [1:0][WAY_BITS-1:0] issue_way;
  logic [DATA_BITS-1:0] issue_data;
  logic [CHECK_BITS-1:0] issue_check_flip;
  logic [1:0] issue_hit;
  logic request_kind;
  logic [KEY_BITS-1:0] request_key;

  // broadcast and current key before their output register
  logic broadcast;
  logic key_busy;
  logic published_kind;
  logic [KEY_BITS-1:0] published_key;

  // operation registers
  logic from_cpu;
  logic command_running;
  logic from_traffic;
  logic [2:0] op_command;
  logic op_kind;
  logic op_static;
  logic [KEY_BITS-1:0] op_key;
  logic [VALUE_BITS-1:0] op_value;
  logic [BANK_BITS-1:0] op_bank;
  logic [BUCKET_BITS-1:0] op_bucket;
  logic [WAY_BITS-1:0] op_way;
  logic [15:0] op_flip;
  logic [2*LOCATION_BITS-1:0] op_candidates;
  logic op_last_step;

  // responses
  logic [3:0] lane0_pending;
  logic [RESPONSE_DELAY-1:0] lane0_writes;
  logic response_fresh;
  logic response_fresh_b;
  logic [WAYS*WAY_INFO_BITS-1:0] response_ways;
  logic [WAY_BITS-1:0] response_way;
  logic [DATA_BITS-1:0] response_data;
  logic [WAYS*WAY_INFO_BITS-1:0] response_ways_b;
  logic [DATA_BITS-1:0] response_data_b;
  logic response_keep;
  logic response_keep_b;
  logic lane_keep;
  logic current_lane;

  // path search
  logic [PATH_SLOTS-1:0][BANK_BITS-1:0] path_bank;
  logic [PATH_SLOTS-1:0][BUCKET_BITS-1:0] path_bucket;
  logic [PATH_SLOTS-1:0][WAY_BITS-1:0] path_way;
  logic [3:0] depth;
  logic [3:0] move_index;
  logic [3:0] read_index;
  logic [DATA_BITS-1:ENTRY_VALUE_LO] last_victim;
  logic [PATH_SLOTS-1:0] carry;
  logic [3:0] carry_index;
  logic [BANK_BITS-1:0] current_bank;
  logic [BUCKET_BITS-1:0] current_bucket;
  logic [WAY_BITS-1:0] rotate;
  logic hash_from_command;
  logic hash_from_response;
  logic hash_kind;
  logic [KEY_BITS-1:0] hash_key;
  logic [15:0] hash_high_a;
  logic [7:0] hash_low_a;
  logic [15:0] hash_high_b;
  logic [7:0] hash_low_b;
  logic [2*LOCATION_BITS-1:0] hash_out;
  logic [2*LOCATION_BITS-1:0] victim_candidates;
  logic scan_free;
  logic [WAY_BITS-1:0] scan_free_way;
  logic scan_stop;
  logic [WAY_BITS-1:0] scan_victim;
  logic scan_at_pointer;

  // sweep
  logic [WAYS-1:0][1:0] sweep_action;
  logic [WAYS-1:0] sweep_aged;
  logic [WAYS-1:0][AGE_BITS-1:0] sweep_age;
  logic [WAY_BITS-1:0] sweep_way;
  logic [WAYS-1:0] sweep_reads;
  logic [WAYS-1:0] sweep_issue;
  logic [WAY_BITS-1:0] issue_next;
  logic [WAY_BITS-1:0] drain_way;
  logic [WAYS-1:0] drained;
  logic read_fresh;
  logic sweep_due;
  logic sweep_start;
  logic [BANK_BITS-1:0] sweep_bank;
  logic [BUCKET_BITS-1:0] sweep_bucket;
  logic sweep_last;

  // filter and notifications
  logic filter_insert;
  logic filter_engine_hit;
  logic filter_hit;
  logic push_valid;
  logic [95:0] push_data;
  logic notice_valid;
  logic [95:0] notice_data;
  logic [3:0] free_slots;
  logic [3:0] free_slots_left;

  // response fields by way
  logic [WAYS-1:0] ways_valid;
  logic [WAYS-1:0] ways_static;
  logic [WAYS-1:0] ways_hit;
  logic [WAYS-1:0] ways_match;
  logic [WAYS-1:0] ways_corrected;
  logic [WAYS-1:0] ways_uncorrectable;
  logic [WAYS-1:0][AGE_BITS-1:0] ways_age;
  logic [WAYS-1:0] ways_b_valid;
  logic [WAYS-1:0] ways_b_match;
  logic [WAYS-1:0] ways_b_uncorrectable;
  logic [WAYS-1:0] current_free;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      ways_valid[w] = response_ways[w*WAY_INFO_BITS + INFO_VALID];
      ways_static[w] = response_ways[w*WAY_INFO_BITS + INFO_STATIC];
      ways_hit[w] = response_ways[w*WAY_INFO_BITS + INFO_HIT];
      ways_match[w] = response_ways[w*WAY_INFO_BITS + INFO_MATCH];
      ways_corrected[w] = response_ways[w*WAY_INFO_BITS + INFO_CORRECTED];
      ways_uncorrectable[w] = response_ways[w*WAY_INFO_BITS + INFO_UNCORRECTABLE];
      ways_age[w] = response_ways[w*WAY_INFO_BITS + INFO_AGE_HI -: AGE_BITS];
      ways_b_valid[w] = response_ways_b[w*WAY_INFO_BITS + INFO_VALID];
      ways_b_match[w] = response_ways_b[w*WAY_INFO_BITS + INFO_MATCH];
      ways_b_uncorrectable[w] = response_ways_b[w*WAY_INFO_BITS + INFO_UNCORRECTABLE];
    end
  end

  // A found traffic key keeps its entry if the value is the same or the entry is static. The
  // compare is made as the response is registered.
  assign lane_keep = current_lane ? response_keep_b : response_keep;
  // The search always works on a lane 0 read of the current bucket.
  assign current_free = ~ways_valid & ~ways_uncorrectable;

  // candidate buckets
  logic [BANK_BITS-1:0] bank_a;
  logic [BUCKET_BITS-1:0] bucket_a;
  logic [BANK_BITS-1:0] bank_b;
  logic [BUCKET_BITS-1:0] bucket_b;

  assign {bank_a, bucket_a, bank_b, bucket_b} = op_candidates;

  // key read outcome
  logic [WAYS-1:0] free_a;
  logic [WAYS-1:0] free_b;
  logic [WAYS-1:0] movable_a;
  logic [2:0] free_count_a;
  logic [2:0] free_count_b;
  logic found;
  logic found_in_a;
  logic use_bucket_b;
  logic any_free;

  assign free_a = ~ways_valid & ~ways_uncorrectable;
  assign free_b = ~ways_b_valid & ~ways_b_uncorrectable;
  assign movable_a = ways_valid & ~ways_static & ~ways_uncorrectable;
  assign free_count_a = count_ways(free_a);
  assign free_count_b = count_ways(free_b);
  assign found_in_a = |ways_match;
  assign found = found_in_a || |ways_b_match;
  assign use_bucket_b = free_count_b > free_count_a;
  assign any_free = |free_a || |free_b;

  logic [WAY_BITS-1:0] found_way;

  assign found_way = found_in_a ? first_way(ways_match) : first_way(ways_b_match);

  // victim choice
  logic [WAYS-1:0] on_path;
  logic [WAYS-1:0] eligible;
  logic [WAY_BITS-1:0] victim;

  always_comb begin
    on_path = '0;
    for (int j = 0; j < PATH_SLOTS - 1; j++) begin
      if (4'(j) < depth && path_bank[j] == current_bank && path_bucket[j] == current_bucket) begin
        on_path[path_way[j]] = 1'b1;
      end
    end
    eligible = ways_valid & ~ways_static & ~ways_uncorrectable & ~on_path;
    victim = rotate;
    for (int k = WAYS - 1; k >= 0; k--) begin
      if (eligible[rotate + 2'(k)]) begin
        victim = rotate + 2'(k);
      end
    end
  end

  // next carried hit bit
  logic carry_all;
  logic [PATH_SLOTS-1:0] carry_pending;
  logic [PATH_SLOTS-1:0] carry_ready;
  logic [3:0] carry_way;

  assign carry_all = carry_index == 4'hF;

  always_comb begin
    carry_way = '0;
    for (int j = PATH_SLOTS - 1; j >= 0; j--) begin
      carry_pending[j] = carry[j] && 4'(j) < depth;
      carry_ready[j] = carry_pending[j] && (carry_all || 4'(j) > carry_index);
    end
    for (int j = PATH_SLOTS - 1; j >= 0; j--) begin
      if (carry_ready[j]) begin
        carry_way = 4'(j);
      end
    end
  end

  // sweep decisions for each way
  logic [WAYS-1:0][1:0] way_action;
  logic [WAYS-1:0] way_aged;
  logic [WAYS-1:0][AGE_BITS-1:0] way_new_age;
  logic [WAYS-1:0] way_issue;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic [AGE_BITS:0] next_age;
      next_age = ways_hit[w] ? '0 : {1'b0, ways_age[w]} + 4'd1;
      way_aged[w] = 1'b0;
      way_new_age[w] = ways_age[w];
      way_action[w] = ACTION_NONE;
      if (ways_uncorrectable[w]) begin
        way_action[w] = ACTION_DELETE;
      end else if (!ways_valid[w]) begin
        // Scrub an empty way too, so that a second upset cannot turn it into an ECC_DELETE.
        way_action[w] = ways_corrected[w] ? ACTION_ZERO : ACTION_NONE;
      end else if (ways_static[w]) begin
        way_action[w] = ways_corrected[w] ? ACTION_REWRITE : ACTION_NONE;
      end else if (next_age >= {1'b0, age_limit_in}) begin
        way_action[w] = ACTION_DELETE;
        way_aged[w] = 1'b1;
        way_new_age[w] = '0;
      end else begin
        way_new_age[w] = next_age[AGE_BITS-1:0];
        if (next_age[AGE_BITS-1:0] != ways_age[w] || ways_corrected[w]) begin
          way_action[w] = ACTION_REWRITE;
        end
      end
      way_issue[w] = way_action[w] != ACTION_NONE && !way_aged[w];
    end
  end

  // flip masks of a raw write
  logic [DATA_BITS-1:0] raw_data_flip;
  logic [CHECK_BITS-1:0] flip_check_bits;
  logic [CHECK_BITS-1:0] raw_check_flip;

  always_comb begin
    raw_data_flip = '0;
    flip_check_bits = '0;
    if (op_flip[7]) begin
      raw_data_flip = raw_data_flip ^ flip_data(op_flip[6:0]);
      flip_check_bits = flip_check_bits ^ flip_check(op_flip[6:0]);
    end
    if (op_flip[15]) begin
      raw_data_flip = raw_data_flip ^ flip_data(op_flip[14:8]);
      flip_check_bits = flip_check_bits ^ flip_check(op_flip[14:8]);
    end
  end

  // entry written back by the sweep
  logic [DATA_BITS-1:0] sweep_entry;

  assign issue_next = first_way(sweep_issue);
  assign drain_way = first_way(sweep_reads);
  assign drained = read_fresh ? WAYS'(1) << drain_way : '0;
  assign sweep_entry = {response_data[DATA_BITS-1:ENTRY_AGE_HI+1], sweep_age[state == STATE_SWEEP_DRAIN ? drain_way : sweep_way],
                        response_data[ENTRY_AGE_LO-1:0]};

  // new entry of a key operation
  logic [DATA_BITS-1:0] new_entry;

  assign new_entry = make_entry(op_kind, op_static || op_kind == KIND_VNI, op_key, op_value);

  // Hash key of a command or a victim, and the victim's entry. The loads decode only
  // registered state flags, because the registers are wide, so they also load where the
  // value goes unused. An idle engine takes the command's key in every cycle, and only a
  // command start leads from STATE_IDLE to the hash states. A pick takes the entry at the
  // victim pointer even if the victim is elsewhere, which STATE_SEARCH_KEY then reloads,
  // and a path that ends at the pick has already used the last victim.
  assign hash_from_command = state_idle;
  assign hash_from_response = state_search_pick || state_search_key;

  always_ff @(posedge core_clk) begin
    if (hash_from_command) begin
      hash_kind <= cmd_kind;
      hash_key <= cmd_key;
    end else if (hash_from_response) begin
      hash_kind <= response_data[ENTRY_KIND];
      hash_key <= response_data[ENTRY_KEY_HI:ENTRY_KEY_LO];
    end
    if (hash_from_response) begin
      last_victim <= response_data[DATA_BITS-1:ENTRY_VALUE_LO];
    end
  end

  // Hash bits for commands and victims. The bank arithmetic follows a cycle later.
  // Bits 15:8 of each hash are left unused on purpose.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] hash_a;
  logic [31:0] hash_b;
  /* verilator lint_on UNUSEDSIGNAL */

  assign hash_a = hash_word(HASH_COLUMNS_A, hash_kind, hash_key);
  assign hash_b = hash_word(HASH_COLUMNS_B, hash_kind, hash_key);

  always_ff @(posedge core_clk) begin
    hash_high_a <= hash_a[31:16];
    hash_low_a <= hash_a[7:0];
    hash_high_b <= hash_b[31:16];
    hash_low_b <= hash_b[7:0];
  end

  assign hash_out = bank_pair(hash_high_a, hash_low_a, hash_high_b, hash_low_b);

  // The split hash gives the package's candidates. Icarus cannot parse the property, so it is
  // left out there.
`ifndef __ICARUS__
  split_hash_matches: assert property (@(posedge core_clk) disable iff (!rst_n)
    state == STATE_HASH_BANKS || state == STATE_SEARCH_BANKS |-> hash_out == candidates(hash_kind, hash_key));
`endif

  // start conditions
  logic can_start;
  logic raw_bank_ok;

  // A notification still in its register has no slot yet.
  assign free_slots_left = free_slots - 4'(notice_valid);
  assign can_start = state == STATE_IDLE && tables_ready_in;
  assign command_start = can_start && command_in_valid && !command_hold;
  assign sweep_start = sweep_due && free_slots_left >= 4'd4;
  assign update_start = can_start && !command_start && !sweep_start && update_pending && free_slots_left != 4'd0
                      && !clear_recent;
  assign raw_bank_ok = {1'b0, op_bank} < (BANK_BITS + 1)'(NUM_BANKS);

  // Only a CPU command needs STATE_FINISH to report its completion
  state_t finish_state;

  always_comb begin
    if (from_cpu) begin
      finish_state = STATE_FINISH;
    end else begin
      finish_state = STATE_IDLE;
    end
  end

  // The key stays busy in the cycle of its broadcast, so the result buffer sees the key or the
  // broadcast in every cycle from the hand-off on. A traffic operation is back in STATE_IDLE by then.
  assign key_busy = (state != STATE_IDLE || broadcast) && from_traffic;

  // The result buffer marks the queued operations that a clear follows at the end of the cycle
  // after the clear, and the mark reaches the update fields a cycle later, so no update starts
  // from the clear's cycle until then.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      clear_delay <= '0;
    end else begin
      clear_delay <= {clear_delay[0], filter_clear};
    end
  end

  assign clear_recent = filter_clear || |clear_delay;

  // inputs from afar
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tables_ready_in <= 1'b0;
      command_in_valid <= 1'b0;
      command_hold <= 1'b0;
      update_pending <= 1'b0;
      arrived_valid <= '0;
    end else begin
      tables_ready_in <= tables_ready;
      command_in_valid <= cmd_valid;
      update_pending <= upd_valid || (update_pending && !update_start);
      arrived_valid <= erp_valid;

      // cmd_valid is still seen for two cycles after a take, so the taken command is held off
      // until cmd_valid has fallen.
      if (command_start) begin
        command_hold <= 1'b1;
      end else if (!command_in_valid) begin
        command_hold <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    update_key <= upd_key;
    update_value <= upd_value;
    update_candidates <= upd_candidates;
    update_held <= upd_blocked && upd_cleared;
    update_stamp <= upd_stamp;
    arrived_ways <= erp_ways;
    arrived_way <= erp_way[0];
    arrived_data <= erp_data;
    age_limit_in <= age_limit;
    sweep_enable_in <= sweep_enable;
    sweep_interval_in <= sweep_interval;
  end

  always_ff @(posedge core_clk) begin
    if (path_limit == 4'd0) begin
      depth_limit <= 4'd1;
    end else if (path_limit > 4'd8) begin
      depth_limit <= 4'd8;
    end else begin
      depth_limit <= path_limit;
    end
  end

  // outputs that leave the engine
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      eop_valid <= '0;
      bcast_valid <= 1'b0;
      eng_key_valid <= 1'b0;
      update_taken <= 1'b0;
      upd_ready <= 1'b0;
      cmd_ready <= 1'b0;
    end else begin
      eop_valid <= issue_valid;
      bcast_valid <= broadcast;
      eng_key_valid <= key_busy;
      update_taken <= update_start;
      upd_ready <= update_taken;
      cmd_ready <= command_start;
    end
  end

  always_ff @(posedge core_clk) begin
    eop_bank <= issue_bank;
    eop_op[0] <= issue_op;
    eop_bucket <= issue_bucket;
    eop_way <= issue_way;
    eop_data[0] <= issue_data;
    eop_check_flip[0] <= issue_check_flip;
    eop_hit[0] <= issue_hit;
    request_kind <= op_kind;
    request_key <= op_key;
    published_kind <= op_kind;
    published_key <= op_key;
  end

  assign eop_op[1] = OP_READ;
  assign eop_data[1] = '0;
  assign eop_check_flip[1] = '0;
  assign eop_hit[1] = HIT_KEEP;
  assign eop_kind = {request_kind, request_kind};
  assign eop_key = {request_key, request_key};
  assign bcast_kind = published_kind;
  assign bcast_key = published_key;
  assign eng_key = published_key;

  // Writes are not waited for, so lane 0 requests are counted and only the last response is used.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lane0_pending <= '0;
      lane0_writes <= '0;
      response_fresh <= 1'b0;
      response_fresh_b <= 1'b0;
      read_fresh <= 1'b0;
    end else begin
      lane0_pending <= lane0_pending + 4'(issue_valid[0]) - 4'(arrived_valid[0]);
      lane0_writes <= {lane0_writes[RESPONSE_DELAY-2:0], issue_valid[0] && issue_op == OP_WRITE};
      response_fresh <= arrived_valid[0];
      read_fresh <= arrived_valid[0] && !lane0_writes[RESPONSE_DELAY-1];
      response_fresh_b <= arrived_valid[1];
    end
  end

  // A write response carries no entry, so the data of the last read is kept. A sweep delete
  // needs it after the write to restore the entry or to report it.
  always_ff @(posedge core_clk) begin
    if (arrived_valid[0]) begin
      response_ways <= arrived_ways[0];
    end
    if (arrived_valid[0] && !lane0_writes[RESPONSE_DELAY-1]) begin
      response_way <= arrived_way;
      response_data <= arrived_data[0];
      response_keep <= arrived_data[0][ENTRY_VALUE_HI:ENTRY_VALUE_LO] == op_value || arrived_data[0][ENTRY_STATIC];
    end
    if (arrived_valid[1]) begin
      response_ways_b <= arrived_ways[1];
      response_data_b <= arrived_data[1];
      response_keep_b <= arrived_data[1][ENTRY_VALUE_HI:ENTRY_VALUE_LO] == op_value || arrived_data[1][ENTRY_STATIC];
    end
  end

  // Control. The next state is also decoded into registered flags for the hash key.
  always_ff @(posedge core_clk) begin
    state_t state_next;

    if (!rst_n) begin
      state <= STATE_IDLE;
      state_idle <= 1'b1;
      state_search_pick <= 1'b0;
      state_search_key <= 1'b0;
      resume <= STATE_IDLE;
      from_cpu <= 1'b0;
      from_traffic <= 1'b0;
      command_running <= 1'b0;
      issue_valid <= '0;
      broadcast <= 1'b0;
      cmd_done <= 1'b0;
      // Clear the result words only for a command that the reset cuts short. After cmd_done they
      // are held until the next command starts, because the cfg side loads them under done_toggle.
      if (command_running) begin
        cmd_outcome <= OUTCOME_NONE;
        cmd_result_data <= '0;
        cmd_result_info <= '0;
      end
      filter_clear <= 1'b0;
      filter_insert <= 1'b0;
      rotate <= '0;
    end else begin
      state_next = state;
      issue_valid <= '0;
      broadcast <= 1'b0;
      cmd_done <= 1'b0;
      filter_clear <= 1'b0;
      filter_insert <= 1'b0;

      // Collect the old hit bits of the move writes, one response per write in order. The responses of the
      // hit-bit sets that follow are not counted.
      if (response_fresh && !carry_all && (state == STATE_MOVE_WRITE || state == STATE_MOVE_NEW || state == STATE_MOVE_CARRY)) begin
        carry[carry_index] <= ways_hit[path_way[carry_index]];
        carry_index <= carry_index - 4'd1;
      end

      case (state)
        STATE_IDLE: begin
          if (command_start) begin
            from_cpu <= 1'b1;
            from_traffic <= 1'b0;
            command_running <= 1'b1;
            op_command <= cmd_op;
            op_kind <= cmd_kind;
            op_static <= cmd_static;
            op_key <= cmd_key;
            op_value <= cmd_value;
            op_bank <= cmd_bank;
            op_bucket <= cmd_bucket;
            op_way <= cmd_way;
            op_flip <= cmd_flip;
            cmd_result_data <= '0;
            cmd_result_info <= '0;
            case (cmd_op)
              COMMAND_ADD, COMMAND_DELETE, COMMAND_LOOKUP: state_next = STATE_HASH;
              COMMAND_READ_RAW: state_next = STATE_RAW_READ;
              COMMAND_WRITE_RAW: state_next = STATE_RAW_FLIP;
              default: begin
                cmd_outcome <= OUTCOME_NONE;
                state_next = STATE_FINISH;
              end
            endcase
          end else if (can_start && sweep_start) begin
            from_cpu <= 1'b0;
            from_traffic <= 1'b0;
            op_bank <= sweep_bank;
            op_bucket <= sweep_bucket;
            op_last_step <= sweep_last;
            state_next = STATE_SWEEP_READ;
          end else if (update_start) begin
            from_cpu <= 1'b0;
            from_traffic <= 1'b1;
            op_kind <= KIND_MAC;
            op_static <= 1'b0;
            op_key <= update_key;
            op_value <= update_value;
            op_candidates <= update_candidates;
            op_held <= update_held;
            op_stamp <= update_stamp;

            // issue the key read from the hand-off register
            issue_valid <= 2'b11;
            issue_op <= OP_READ;
            issue_bank[0] <= update_candidates[2*LOCATION_BITS-1 -: BANK_BITS];
            issue_bucket[0] <= update_candidates[LOCATION_BITS+BUCKET_BITS-1 -: BUCKET_BITS];
            issue_way[0] <= rotate;
            issue_bank[1] <= update_candidates[LOCATION_BITS-1 -: BANK_BITS];
            issue_bucket[1] <= update_candidates[BUCKET_BITS-1:0];
            issue_way[1] <= rotate;
            resume <= STATE_KEY_DECIDE;
            state_next = STATE_WAIT;
          end
        end

        STATE_HASH: begin
          state_next = STATE_HASH_BANKS;
        end

        STATE_HASH_BANKS: begin
          op_candidates <= hash_out;
          state_next = STATE_KEY_READ;
        end

        // Read both candidate buckets at the victim pointer, so a search can often skip the victim read.
        STATE_KEY_READ: begin
          issue_valid <= 2'b11;
          issue_op <= OP_READ;
          issue_bank[0] <= bank_a;
          issue_bucket[0] <= bucket_a;
          issue_way[0] <= rotate;
          issue_bank[1] <= bank_b;
          issue_bucket[1] <= bucket_b;
          issue_way[1] <= rotate;
          resume <= STATE_KEY_DECIDE;
          state_next = STATE_WAIT;
        end

        STATE_KEY_DECIDE: begin
          if (found) begin
            op_bank <= found_in_a ? bank_a : bank_b;
            op_bucket <= found_in_a ? bucket_a : bucket_b;
            op_way <= found_in_a ? first_way(ways_match) : first_way(ways_b_match);
            if (command_running && op_command == COMMAND_ADD) begin
              issue_valid[0] <= 1'b1;
              issue_op <= OP_WRITE;
              issue_bank[0] <= found_in_a ? bank_a : bank_b;
              issue_bucket[0] <= found_in_a ? bucket_a : bucket_b;
              issue_way[0] <= found_in_a ? first_way(ways_match) : first_way(ways_b_match);
              issue_data <= new_entry;
              issue_check_flip <= '0;
              issue_hit <= HIT_SET;
              broadcast <= 1'b1;
              cmd_outcome <= OUTCOME_DONE;
              cmd_result_data <= new_entry;
              cmd_result_info <= {found_in_a ? bucket_a : bucket_b, found_in_a ? bank_a : bank_b, 4'b0001,
                                  found_in_a ? first_way(ways_match) : first_way(ways_b_match)};
              state_next = STATE_FINISH;
            end else if (command_running && op_command == COMMAND_DELETE) begin
              issue_valid[0] <= 1'b1;
              issue_op <= OP_WRITE;
              issue_bank[0] <= found_in_a ? bank_a : bank_b;
              issue_bucket[0] <= found_in_a ? bucket_a : bucket_b;
              issue_way[0] <= found_in_a ? first_way(ways_match) : first_way(ways_b_match);
              issue_data <= '0;
              issue_check_flip <= '0;
              issue_hit <= HIT_CLEAR;
              filter_clear <= 1'b1;
              cmd_outcome <= OUTCOME_DONE;
              cmd_result_info <= {found_in_a ? bucket_a : bucket_b, found_in_a ? bank_a : bank_b, 4'b0001,
                                  found_in_a ? first_way(ways_match) : first_way(ways_b_match)};
              state_next = STATE_FINISH;
            end else if (from_traffic && found_way == rotate) begin
              current_lane <= !found_in_a;
              state_next = STATE_FOUND_DECIDE;
            end else begin
              current_lane <= 1'b0;
              issue_valid[0] <= 1'b1;
              issue_op <= OP_READ;
              issue_bank[0] <= found_in_a ? bank_a : bank_b;
              issue_bucket[0] <= found_in_a ? bucket_a : bucket_b;
              issue_way[0] <= found_way;
              resume <= STATE_FOUND_DECIDE;
              state_next = STATE_WAIT;
            end
          end else if (command_running && op_command != COMMAND_ADD) begin
            cmd_outcome <= OUTCOME_NOT_FOUND;
            state_next = STATE_FINISH;
          end else if (from_traffic && filter_hit) begin
            state_next = finish_state;
          end else if (any_free) begin
            issue_valid[0] <= 1'b1;
            issue_op <= OP_WRITE;
            issue_bank[0] <= use_bucket_b ? bank_b : bank_a;
            issue_bucket[0] <= use_bucket_b ? bucket_b : bucket_a;
            issue_way[0] <= use_bucket_b ? first_way(free_b) : first_way(free_a);
            issue_data <= new_entry;
            issue_check_flip <= '0;
            issue_hit <= HIT_SET;
            broadcast <= 1'b1;
            if (command_running) begin
              cmd_outcome <= OUTCOME_DONE;
              cmd_result_data <= new_entry;
              cmd_result_info <= {use_bucket_b ? bucket_b : bucket_a, use_bucket_b ? bank_b : bank_a, 4'b0000,
                                  use_bucket_b ? first_way(free_b) : first_way(free_a)};
            end
            state_next = finish_state;
          end else begin
            // A search that must start in bucket b reads it again on lane 0, which is rare and keeps a
            // lane choice off the victim logic.
            depth <= '0;
            current_bank <= |movable_a ? bank_a : bank_b;
            current_bucket <= |movable_a ? bucket_a : bucket_b;
            if (|movable_a) begin
              state_next = STATE_SEARCH_SCAN;
            end else begin
              issue_valid[0] <= 1'b1;
              issue_op <= OP_READ;
              issue_bank[0] <= bank_b;
              issue_bucket[0] <= bucket_b;
              issue_way[0] <= rotate;
              resume <= STATE_SEARCH_SCAN;
              state_next = STATE_WAIT;
            end
          end
        end

        // data of the matching way
        STATE_FOUND_DECIDE: begin
          if (command_running) begin
            cmd_outcome <= OUTCOME_DONE;
            cmd_result_data <= response_data;
            cmd_result_info <= {op_bucket, op_bank, ways_hit[response_way], ways_uncorrectable[response_way],
                                ways_corrected[response_way], 1'b1, response_way};
            state_next = STATE_FINISH;
          end else if (lane_keep) begin
            state_next = finish_state;
          end else begin
            issue_valid[0] <= 1'b1;
            issue_op <= OP_WRITE;
            issue_bank[0] <= op_bank;
            issue_bucket[0] <= op_bucket;
            issue_way[0] <= op_way;
            issue_data <= new_entry;
            issue_check_flip <= '0;
            issue_hit <= HIT_SET;
            broadcast <= 1'b1;
            state_next = finish_state;
          end
        end

        // The victim choice is registered first, because the slot compare against the path is long.
        STATE_SEARCH_SCAN: begin
          scan_free <= |current_free;
          scan_free_way <= first_way(current_free);
          scan_stop <= depth >= depth_limit || eligible == '0;
          scan_victim <= victim;
          scan_at_pointer <= victim == rotate;
          state_next = STATE_SEARCH_PICK;
        end

        // The current bucket was read at the victim pointer. A free way ends the path, and an eligible way at the
        // pointer takes its key from that read. Any other victim needs its own read.
        STATE_SEARCH_PICK: begin
          if (scan_free) begin
            path_bank[depth] <= current_bank;
            path_bucket[depth] <= current_bucket;
            path_way[depth] <= scan_free_way;

            // write the last victim into the free way from its search read
            issue_valid[0] <= 1'b1;
            issue_op <= OP_WRITE;
            issue_bank[0] <= current_bank;
            issue_bucket[0] <= current_bucket;
            issue_way[0] <= scan_free_way;
            issue_data <= {last_victim, ENTRY_VALUE_LO'(0)};
            issue_check_flip <= '0;
            issue_hit <= HIT_CLEAR;

            move_index <= depth - 4'd2;
            read_index <= depth - 4'd2;
            carry <= '0;
            carry_index <= depth;
            if (depth == 4'd1) begin
              state_next = STATE_MOVE_NEW;
            end else begin
              state_next = STATE_MOVE_WRITE;
            end
          end else if (scan_stop) begin
            state_next = STATE_SEARCH_FAIL;
          end else begin
            rotate <= rotate + 2'd1;
            path_bank[depth] <= current_bank;
            path_bucket[depth] <= current_bucket;
            path_way[depth] <= scan_victim;
            depth <= depth + 4'd1;
            if (scan_at_pointer) begin
              state_next = STATE_SEARCH_HASH;
            end else begin
              issue_valid[0] <= 1'b1;
              issue_op <= OP_READ;
              issue_bank[0] <= current_bank;
              issue_bucket[0] <= current_bucket;
              issue_way[0] <= scan_victim;
              resume <= STATE_SEARCH_KEY;
              state_next = STATE_WAIT;
            end
          end
        end

        // The victim's key and entry load outside this block, from the registered state flags.
        STATE_SEARCH_KEY: begin
          state_next = STATE_SEARCH_HASH;
        end

        // The hash bits are registered in this state and the banks in the next.
        STATE_SEARCH_HASH: begin
          state_next = STATE_SEARCH_BANKS;
        end

        STATE_SEARCH_BANKS: begin
          victim_candidates <= hash_out;
          state_next = STATE_SEARCH_ALT;
        end

        // read the victim's other bucket
        STATE_SEARCH_ALT: begin
          issue_valid[0] <= 1'b1;
          issue_op <= OP_READ;
          issue_way[0] <= rotate;
          if (victim_candidates[2*LOCATION_BITS-1 -: BANK_BITS] == current_bank) begin
            current_bank <= victim_candidates[LOCATION_BITS-1 -: BANK_BITS];
            current_bucket <= victim_candidates[BUCKET_BITS-1:0];
            issue_bank[0] <= victim_candidates[LOCATION_BITS-1 -: BANK_BITS];
            issue_bucket[0] <= victim_candidates[BUCKET_BITS-1:0];
          end else begin
            current_bank <= victim_candidates[2*LOCATION_BITS-1 -: BANK_BITS];
            current_bucket <= victim_candidates[LOCATION_BITS+BUCKET_BITS-1 -: BUCKET_BITS];
            issue_bank[0] <= victim_candidates[2*LOCATION_BITS-1 -: BANK_BITS];
            issue_bucket[0] <= victim_candidates[LOCATION_BITS+BUCKET_BITS-1 -: BUCKET_BITS];
          end
          resume <= STATE_SEARCH_SCAN;
          state_next = STATE_WAIT;
        end

        STATE_SEARCH_FAIL: begin
          if (command_running) begin
            cmd_outcome <= OUTCOME_TABLE_FULL;
          end
          filter_insert <= from_traffic;
          state_next = finish_state;
        end

        // Move the rest of the path backwards. The residents are read on lane 1, last first, and each response
        // is written to the resident's new slot on lane 0 in the next cycle. A read that meets that write in
        // one bank waits a cycle. The read of a slot always goes out before the write that reuses it.
        STATE_MOVE_WRITE: begin
          issue_bank[0] <= path_bank[move_index + 4'd1];
          issue_bucket[0] <= path_bucket[move_index + 4'd1];
          issue_way[0] <= path_way[move_index + 4'd1];
          issue_data <= response_data_b;
          issue_check_flip <= '0;
          issue_hit <= HIT_CLEAR;
          if (response_fresh_b) begin
            issue_valid[0] <= 1'b1;
            issue_op <= OP_WRITE;
            move_index <= move_index - 4'd1;
            if (move_index == 4'd0) begin
              state_next = STATE_MOVE_NEW;
            end
          end

          issue_bank[1] <= path_bank[read_index];
          issue_bucket[1] <= path_bucket[read_index];
          issue_way[1] <= path_way[read_index];
          if (read_index != 4'hF && !(response_fresh_b && path_bank[read_index] == path_bank[move_index + 4'd1])) begin
            issue_valid[1] <= 1'b1;
            read_index <= read_index - 4'd1;
          end
        end

        STATE_MOVE_NEW: begin
          issue_valid[0] <= 1'b1;
          issue_op <= OP_WRITE;
          issue_bank[0] <= path_bank[0];
          issue_bucket[0] <= path_bucket[0];
          issue_way[0] <= path_way[0];
          issue_data <= new_entry;
          issue_check_flip <= '0;
          issue_hit <= HIT_SET;
          broadcast <= 1'b1;
          if (command_running) begin
            cmd_outcome <= OUTCOME_DONE;
            cmd_result_data <= new_entry;
            cmd_result_info <= {path_bucket[0], path_bank[0], 4'b0000, path_way[0]};
          end
          state_next = STATE_MOVE_CARRY;
        end

        // A moved entry whose old slot had its hit bit set gets it set in its new slot. Each set goes out as
        // soon as the response of the write that overwrote the old slot is in.
        STATE_MOVE_CARRY: begin
          issue_bank[0] <= path_bank[carry_way + 4'd1];
          issue_bucket[0] <= path_bucket[carry_way + 4'd1];
          issue_way[0] <= path_way[carry_way + 4'd1];
          if (carry_ready != '0) begin
            issue_valid[0] <= 1'b1;
            issue_op <= OP_HITSET;
            carry[carry_way] <= 1'b0;
          end else if (carry_all && carry_pending == '0) begin
            state_next = finish_state;
          end
        end

        // diagnostic access
        STATE_RAW_READ: begin
          if (raw_bank_ok) begin
            issue_valid[0] <= 1'b1;
            issue_op <= OP_READ;
            issue_bank[0] <= op_bank;
            issue_bucket[0] <= op_bucket;
            issue_way[0] <= op_way;
            resume <= STATE_RAW_DONE;
            state_next = STATE_WAIT;
          end else begin
            cmd_outcome <= OUTCOME_NOT_FOUND;
            state_next = STATE_FINISH;
          end
        end

        STATE_RAW_DONE: begin
          cmd_outcome <= OUTCOME_DONE;
          cmd_result_data <= response_data;
          cmd_result_info <= {op_bucket, op_bank, ways_hit[response_way], ways_uncorrectable[response_way],
                              ways_corrected[response_way], ways_valid[response_way], response_way};
          state_next = STATE_FINISH;
        end

        // The check bits of the flipped positions are registered a cycle ahead.
        STATE_RAW_FLIP: begin
          raw_check_flip <= flip_check_bits;
          state_next = STATE_RAW_WRITE;
        end

        STATE_RAW_WRITE: begin
          if (raw_bank_ok) begin
            issue_valid[0] <= 1'b1;
            issue_op <= OP_WRITE;
            issue_bank[0] <= op_bank;
            issue_bucket[0] <= op_bucket;
            issue_way[0] <= op_way;
            issue_data <= make_entry(op_kind, op_static, op_key, op_value) ^ raw_data_flip;
            issue_check_flip <= raw_check_flip;
            issue_hit <= HIT_KEEP;
            cmd_outcome <= OUTCOME_DONE;
            cmd_result_data <= make_entry(op_kind, op_static, op_key, op_value);
            cmd_result_info <= {op_bucket, op_bank, 4'b0000, op_way};
          end else begin
            cmd_outcome <= OUTCOME_NOT_FOUND;
          end
          state_next = STATE_FINISH;
        end

        // sweep one bucket
        STATE_SWEEP_READ: begin
          issue_valid[0] <= 1'b1;
          issue_op <= OP_SWEEP;
          issue_bank[0] <= op_bank;
          issue_bucket[0] <= op_bucket;
          issue_way[0] <= '0;
          resume <= STATE_SWEEP_DECIDE;
          state_next = STATE_WAIT;
        end

        STATE_SWEEP_DECIDE: begin
          sweep_action <= way_action;
          sweep_aged <= way_aged;
          sweep_age <= way_new_age;
          sweep_issue <= way_issue;
          sweep_reads <= '0;
          if (way_issue != '0) begin
            state_next = STATE_SWEEP_ISSUE;
          end else begin
            state_next = STATE_SWEEP_DRAIN;
          end
        end

        // Issue the reads of every way to rewrite or to delete for an ECC error, one per cycle, and
        // the writes of empty ways. At most four cycles, so they end before the first read returns.
        STATE_SWEEP_ISSUE: begin
          issue_valid[0] <= 1'b1;
          issue_bank[0] <= op_bank;
          issue_bucket[0] <= op_bucket;
          issue_way[0] <= issue_next;
          issue_data <= '0;
          issue_check_flip <= '0;
          issue_hit <= HIT_KEEP;
          if (sweep_action[issue_next] == ACTION_ZERO) begin
            issue_op <= OP_WRITE;
          end else begin
            issue_op <= OP_READ;
            sweep_reads[issue_next] <= 1'b1;
          end
          sweep_issue[issue_next] <= 1'b0;
          if ((sweep_issue & ~(WAYS'(1) << issue_next)) == '0) begin
            state_next = STATE_SWEEP_DRAIN;
          end
        end

        // Write each way back as its read returns, in way order.
        STATE_SWEEP_DRAIN: begin
          issue_bank[0] <= op_bank;
          issue_bucket[0] <= op_bucket;
          issue_way[0] <= drain_way;
          issue_check_flip <= '0;
          if (read_fresh) begin
            sweep_reads[drain_way] <= 1'b0;
            issue_valid[0] <= 1'b1;
            issue_op <= OP_WRITE;
            if (sweep_action[drain_way] == ACTION_DELETE) begin
              issue_data <= '0;
              issue_hit <= HIT_CLEAR;
              filter_clear <= 1'b1;
            end else begin
              issue_data <= sweep_entry;
              issue_hit <= HIT_KEEP;
            end
          end
          if ((sweep_reads & ~drained) == '0) begin
            if (|sweep_aged) begin
              sweep_way <= first_way(sweep_aged);
              state_next = STATE_SWEEP_WAY;
            end else begin
              filter_clear <= op_last_step || (read_fresh && sweep_action[drain_way] == ACTION_DELETE);
              state_next = STATE_IDLE;
            end
          end
        end

        // Aged ways go one at a time, because the delete's response decides whether the entry comes back.
        // The delete follows its read in the next cycle, and the read's data stays registered behind the
        // delete's response.
        STATE_SWEEP_WAY: begin
          issue_bank[0] <= op_bank;
          issue_bucket[0] <= op_bucket;
          issue_way[0] <= sweep_way;
          if (sweep_aged[sweep_way]) begin
            issue_valid[0] <= 1'b1;
            issue_op <= OP_READ;
            state_next = STATE_SWEEP_WRITE;
          end else begin
            sweep_way <= sweep_way + 2'd1;
            if (sweep_way == 2'd3) begin
              state_next = STATE_SWEEP_END;
            end
          end
        end

        STATE_SWEEP_WRITE: begin
          issue_valid[0] <= 1'b1;
          issue_op <= OP_WRITE;
          issue_data <= '0;
          issue_check_flip <= '0;
          issue_hit <= HIT_CLEAR;
          resume <= STATE_SWEEP_RESTORE;
          state_next = STATE_WAIT;
        end

        // A lookup can hit the entry after the SWEEP sample. The delete's response shows that hit,
        // and the entry is then written back at age 0 instead of being reported as aged.
        STATE_SWEEP_RESTORE: begin
          if (ways_hit[sweep_way]) begin
            issue_valid[0] <= 1'b1;
            issue_op <= OP_WRITE;
            issue_data <= sweep_entry;
            issue_hit <= HIT_SET;
          end else begin
            filter_clear <= 1'b1;
          end
          sweep_way <= sweep_way + 2'd1;
          if (sweep_way == 2'd3) begin
            state_next = STATE_SWEEP_END;
          end else begin
            state_next = STATE_SWEEP_WAY;
          end
        end

        STATE_SWEEP_END: begin
          filter_clear <= op_last_step;
          state_next = STATE_IDLE;
        end

        // Leave in the cycle of the last lane 0 response, so the next state sees it registered.
        STATE_WAIT: begin
          if (arrived_valid[0] && lane0_pending == 4'd1 && !issue_valid[0]) begin
            state_next = resume;
          end
        end

        // STATE_FINISH, and any unused code
        default: begin
          cmd_done <= from_cpu;
          command_running <= 1'b0;
          state_next = STATE_IDLE;
        end
      endcase

      state <= state_next;
      state_idle <= state_next == STATE_IDLE;
      state_search_pick <= state_next == STATE_SEARCH_PICK;
      state_search_key <= state_next == STATE_SEARCH_KEY;
    end
  end

  // notifications
  always_comb begin
    push_valid = 1'b0;
    push_data = make_notification(EVENT_MOVE, op_kind, op_key, op_value);
    if (state == STATE_FOUND_DECIDE && from_traffic) begin
      push_valid = !lane_keep;
    end else if (state == STATE_SEARCH_FAIL) begin
      push_valid = from_traffic;
      push_data = make_notification(EVENT_INSERT_FAIL, op_kind, op_key, op_value);
    end else if (state == STATE_SWEEP_DRAIN || state == STATE_SWEEP_RESTORE) begin
      if (state == STATE_SWEEP_DRAIN) begin
        push_valid = read_fresh && sweep_action[drain_way] == ACTION_DELETE;
      end else begin
        push_valid = !ways_hit[sweep_way];
      end
      push_data = make_notification(state == STATE_SWEEP_RESTORE ? EVENT_AGE : EVENT_ECC_DELETE, response_data[ENTRY_KIND],
                                    response_data[ENTRY_KEY_HI:ENTRY_KEY_LO], response_data[ENTRY_VALUE_HI:ENTRY_VALUE_LO]);
    end
  end

  // The word is registered before the queue, and the engine counts it against the free slots.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      notice_valid <= 1'b0;
    end else begin
      notice_valid <= push_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    notice_data <= push_data;
  end

  vtep_notify_queue u_notify_queue (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .push_valid(notice_valid),
    .push_data(notice_data),
    .free_slots(free_slots),
    .ntf_valid(ntf_valid),
    .ntf_ready(ntf_ready),
    .ntf_data(ntf_data)
  );

  vtep_insert_filter u_insert_filter (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .clear(filter_clear),
    .insert_valid(filter_insert),
    .insert_key(op_key),
    .query_key(filter_query_key),
    .query_hit(filter_query_hit),
    .query_evict_count(filter_query_evict_count),
    .insert_count(filter_insert_count),
    .engine_key(op_key),
    .engine_hit(filter_engine_hit)
  );

  // The key is stable while its buckets are read, so the filter compare is registered. A blocked
  // slot's operation queued before a clear is judged by its stamp instead, as if the filter had
  // been cleared after it, because the blocked descriptors behind it were passed on that filter.
  assign stamp_distance = op_stamp - filter_insert_count;

  always_ff @(posedge core_clk) begin
    if (op_held) begin
      filter_hit <= stamp_distance != '0 && !stamp_distance[FILTER_COUNT_BITS-1];
    end else begin
      filter_hit <= filter_engine_hit;
    end
  end

  vtep_sweep u_sweep (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .sweep_enable(sweep_enable_in),
    .sweep_interval(sweep_interval_in),
    .step_taken(can_start && !command_start && sweep_start),
    .step_due(sweep_due),
    .step_bank(sweep_bank),
    .step_bucket(sweep_bucket),
    .step_last(sweep_last)
  );

endmodule
