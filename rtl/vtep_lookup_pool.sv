// Lookup pool

module vtep_lookup_pool
  import vtep_pkg::*;
#(
  parameter int KEY_WIDTH = 24,
  parameter int ANSWER_WIDTH = 13,
  parameter int PAYLOAD_WIDTH = 129,
  parameter int DEPTH = 6,
  parameter int TAG_BITS = 5
) (
  input  logic core_clk,
  input  logic rst_n,

  input  logic next_valid,
  input  logic [TAG_BITS-1:0] next_tag,
  input  logic [KEY_WIDTH-1:0] next_key,
  input  logic [PAYLOAD_WIDTH-1:0] next_payload,
  input  logic [BUCKET_BITS-1:0] next_bucket_a,
  input  logic [BUCKET_BITS-1:0] next_bucket_b,
  input  logic [NUM_BANKS-1:0] next_mask_a,
  input  logic [NUM_BANKS-1:0] next_mask_b,
  input  logic [NUM_BANKS-1:0] block_banks_next,
  input  logic [NUM_BANKS-1:0] claim_mask_a_next,
  input  logic [NUM_BANKS-1:0] claim_mask_b_next,

  output logic in_valid,
  output logic in_follow,
  output logic in_claim,
  output logic in_ready,
  output logic in_clash,
  output logic [TAG_BITS-1:0] in_tag,
  output logic [KEY_WIDTH-1:0] in_key,
  output logic [BUCKET_BITS-1:0] in_bucket_a,
  output logic [BUCKET_BITS-1:0] in_bucket_b,
  output logic [NUM_BANKS-1:0] in_mask_a,
  output logic [NUM_BANKS-1:0] in_mask_b,

  input  logic flight_valid,
  input  logic [TAG_BITS-1:0] flight_tag,
  input  logic [KEY_WIDTH-1:0] flight_key,

  output logic [DEPTH-1:0] wait_valid,
  output logic [DEPTH-1:0] wait_ready,
  output logic [DEPTH-1:0] wait_clash,
  output logic head_valid,
  output logic [DEPTH-1:0] head_slot,
  output logic [NUM_BANKS-1:0] head_mask_a,
  output logic [NUM_BANKS-1:0] head_mask_b,
  output logic [KEY_WIDTH-1:0] first_key,
  output logic [BUCKET_BITS-1:0] first_bucket_a,
  output logic [BUCKET_BITS-1:0] first_bucket_b,
  output logic [DEPTH-1:0][NUM_BANKS-1:0] wait_mask_a,
  output logic [DEPTH-1:0][NUM_BANKS-1:0] wait_mask_b,
  output logic [DEPTH-1:0][DEPTH-1:0] older,
  output logic [$clog2(DEPTH+1)-1:0] count,
  input  logic [DEPTH-1:0] choice,
  input  logic choice_none,
  input  logic [DEPTH-1:0] grant,
  input  logic in_grant,

  output logic [TAG_BITS-1:0] grant_tag,
  output logic [KEY_WIDTH-1:0] grant_key,
  output logic [PAYLOAD_WIDTH-1:0] grant_payload,
  output logic [BUCKET_BITS-1:0] grant_bucket_a,
  output logic [BUCKET_BITS-1:0] grant_bucket_b,

  input  logic answer_valid,
  input  logic [TAG_BITS-1:0] answer_tag,
  input  logic [ANSWER_WIDTH-1:0] answer,

  output logic ready_valid,
  output logic [TAG_BITS-1:0] ready_next_tag,
  output logic [KEY_WIDTH-1:0] ready_next_key,
  output logic [PAYLOAD_WIDTH-1:0] ready_next_payload,
  output logic [ANSWER_WIDTH-1:0] ready_next_answer,
  input  logic ready_take
);

  localparam logic [1:0] STATE_FREE = 2'd0;
  localparam logic [1:0] STATE_WAIT = 2'd1;
  localparam logic [1:0] STATE_FOLLOW = 2'd2;
  localparam logic [1:0] STATE_ANSWERED = 2'd3;

  logic [PAYLOAD_WIDTH-1:0] in_payload;
  logic [TAG_BITS-1:0] in_leader;
  logic next_match;
  logic next_blocked;
  logic [DEPTH-1:0][NUM_BANKS-1:0] banks_next;
  logic [DEPTH-1:0] blocked_next;
  logic [NUM_BANKS-1:0] claim_banks_next;
  logic [DEPTH-1:0][NUM_BANKS-1:0] clash_banks;
  logic [NUM_BANKS-1:0] in_clash_banks;

  logic [DEPTH-1:0][1:0] state;
  logic [DEPTH-1:0][TAG_BITS-1:0] entry_tag;
  logic [DEPTH-1:0][KEY_WIDTH-1:0] entry_key;
  logic [DEPTH-1:0][PAYLOAD_WIDTH-1:0] entry_payload;
  logic [DEPTH-1:0][BUCKET_BITS-1:0] entry_bucket_a;
  logic [DEPTH-1:0][BUCKET_BITS-1:0] entry_bucket_b;
  logic [DEPTH-1:0][TAG_BITS-1:0] entry_leader;
  logic [DEPTH-1:0][ANSWER_WIDTH-1:0] entry_answer;

  logic [DEPTH-1:0][1:0] state_next;
  logic [DEPTH-1:0] new_slot;
  logic [DEPTH-1:0] wait_next;
  logic [DEPTH-1:0] head_slot_next;
  logic [DEPTH-1:0] wait_first;
  logic [DEPTH-1:0] wait_rest;
  logic [DEPTH-1:0] wait_second;
  logic head_granted;
  logic [DEPTH-1:0] head_kept;
  logic head_left;
  logic head_new;
  logic head_none;
  logic [KEY_WIDTH-1:0] head_key_next;
  logic [BUCKET_BITS-1:0] head_bucket_a_next;
  logic [BUCKET_BITS-1:0] head_bucket_b_next;
  logic [NUM_BANKS-1:0] head_mask_a_next;
  logic [NUM_BANKS-1:0] head_mask_b_next;
  logic [DEPTH-1:0] wait_match;
  logic input_match;
  logic flight_match;
  logic [TAG_BITS-1:0] next_leader;
  logic [DEPTH-1:0] free_slot;
  logic [DEPTH-1:0] write_slot;
  logic write_enable;
  logic [DEPTH-1:0] answered;
  logic [DEPTH-1:0] answered_next;
  logic [DEPTH-1:0] ready_slot;
  logic [DEPTH-1:0] ready_slot_next;
  logic [DEPTH-1:0] capture;
  logic [DEPTH-1:0] older_row;
  logic [DEPTH-1:0] head_older_row;

  // The key arriving at the input register is compared one cycle ahead, so the grant
  // sees a registered follow flag. Every leader found now is still waiting or in flight
  // next cycle, with its answer at least one cycle after the follower enters the pool.
  // A follower in the input register is skipped, because its own leader may answer
  // next cycle; its leader is found directly if it is far enough away.
  always_comb begin
    next_leader = '0;
    for (int i = 0; i < DEPTH; i++) begin
      wait_match[i] = state[i] == STATE_WAIT && entry_key[i] == next_key;
      next_leader = next_leader | ({TAG_BITS{wait_match[i]}} & entry_tag[i]);
    end
    input_match = in_valid && !in_follow && in_key == next_key;
    next_leader = next_leader | ({TAG_BITS{input_match}} & in_tag);
    flight_match = flight_valid && flight_key == next_key;
    next_leader = next_leader | ({TAG_BITS{flight_match}} & flight_tag);
  end

  // Input register. Its claim flag (a lookup that needs a bank read) and its ready flag
  // (one that also keeps off the blocked banks) are separate flops, so the scheduler reads
  // no gates in front of them.
  assign next_match = |wait_match || input_match || flight_match;
  assign next_blocked = |((next_mask_a | next_mask_b) & block_banks_next);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_follow <= 1'b0;
      in_claim <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      in_valid <= next_valid;
      in_follow <= next_valid && next_match;
      in_claim <= next_valid && !next_match;
      in_ready <= next_valid && !next_match && !next_blocked;
    end
  end

  always_ff @(posedge core_clk) begin
    in_tag <= next_tag;
    in_key <= next_key;
    in_payload <= next_payload;
    in_bucket_a <= next_bucket_a;
    in_bucket_b <= next_bucket_b;
    in_mask_a <= next_mask_a;
    in_mask_b <= next_mask_b;
    in_leader <= next_leader;
  end

  // pick the lowest free entry
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      free_slot[i] = state[i] == STATE_FREE;
    end
    write_slot = free_slot & ~(free_slot - DEPTH'(1));
  end

  assign write_enable = in_valid && !in_grant;

  // followers take the answer of their leader
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      capture[i] = state[i] == STATE_FOLLOW && answer_valid && entry_leader[i] == answer_tag;
    end
  end

  // Answered entries leave oldest first. The oldest one for the next cycle is chosen now,
  // and its fields go out now, so the answer path starts at registers. An entry written
  // now is younger than every answered one and never answered itself, so the present age
  // order serves.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      answered[i] = state[i] == STATE_ANSWERED;
      answered_next[i] = (answered[i] && !(ready_take && ready_slot[i])) || capture[i];
    end
    for (int i = 0; i < DEPTH; i++) begin
      ready_slot_next[i] = answered_next[i];
      for (int j = 0; j < DEPTH; j++) begin
        older_row = older[j];
        if (j != i && answered_next[j] && older_row[i]) begin
          ready_slot_next[i] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready_slot <= '0;
      ready_valid <= 1'b0;
    end else begin
      ready_slot <= ready_slot_next;
      ready_valid <= |answered_next;
    end
  end

  always_comb begin
    ready_next_tag = '0;
    ready_next_key = '0;
    ready_next_payload = '0;
    ready_next_answer = '0;
    for (int i = 0; i < DEPTH; i++) begin
      ready_next_tag = ready_next_tag | ({TAG_BITS{ready_slot_next[i]}} & entry_tag[i]);
      ready_next_key = ready_next_key | ({KEY_WIDTH{ready_slot_next[i]}} & entry_key[i]);
      ready_next_payload = ready_next_payload | ({PAYLOAD_WIDTH{ready_slot_next[i]}} & entry_payload[i]);
      ready_next_answer = ready_next_answer | ({ANSWER_WIDTH{ready_slot_next[i]}} & (capture[i] ? answer : entry_answer[i]));
    end
  end

  // entry states
  assign new_slot = {DEPTH{write_enable}} & write_slot;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (new_slot[i]) begin
        state_next[i] = in_follow ? STATE_FOLLOW : STATE_WAIT;
      end else if (grant[i] || (ready_take && ready_slot[i])) begin
        state_next[i] = STATE_FREE;
      end else if (capture[i]) begin
        state_next[i] = STATE_ANSWERED;
      end else begin
        state_next[i] = state[i];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= '0;
    end else begin
      state <= state_next;
    end
  end

  // The oldest waiting entry for the next cycle is chosen now and its fields registered, so
  // a scheduler that grants only the oldest waiting lookup starts from registers. The oldest
  // and second-oldest waiting entries come from registers, and the grant, at most one entry
  // per cycle, only picks between them. An entry written now is younger than every other
  // one, so it heads the pool only when no older entry is left waiting.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      wait_next[i] = state_next[i] == STATE_WAIT;
      wait_first[i] = wait_valid[i];
      for (int j = 0; j < DEPTH; j++) begin
        head_older_row = older[j];
        if (j != i && wait_valid[j] && head_older_row[i]) begin
          wait_first[i] = 1'b0;
        end
      end
    end
    wait_rest = wait_valid & ~wait_first;
    for (int i = 0; i < DEPTH; i++) begin
      wait_second[i] = wait_rest[i];
      for (int j = 0; j < DEPTH; j++) begin
        head_older_row = older[j];
        if (j != i && wait_rest[j] && head_older_row[i]) begin
          wait_second[i] = 1'b0;
        end
      end
    end
  end

  assign head_granted = (grant & wait_first) != '0;
  assign head_kept = head_granted ? wait_second : wait_first;
  assign head_left = head_granted ? wait_rest != '0 : wait_valid != '0;
  assign head_new = write_enable && !in_follow && !head_left;
  assign head_none = !head_left && !(write_enable && !in_follow);
  assign head_slot_next = head_kept | ({DEPTH{head_new}} & write_slot);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_slot <= '0;
    end else begin
      head_valid <= !head_none;
      head_slot <= head_slot_next;
    end
  end

  // Fields of the oldest waiting lookup, or of the input register if the pool has none. They
  // are registered whole, so head_valid selects only the banks.
  always_comb begin
    head_key_next = ({KEY_WIDTH{head_new}} & in_key) | ({KEY_WIDTH{head_none}} & next_key);
    head_bucket_a_next = ({BUCKET_BITS{head_new}} & in_bucket_a) | ({BUCKET_BITS{head_none}} & next_bucket_a);
    head_bucket_b_next = ({BUCKET_BITS{head_new}} & in_bucket_b) | ({BUCKET_BITS{head_none}} & next_bucket_b);
    head_mask_a_next = {NUM_BANKS{head_new}} & in_mask_a;
    head_mask_b_next = {NUM_BANKS{head_new}} & in_mask_b;
    for (int i = 0; i < DEPTH; i++) begin
      head_key_next = head_key_next | ({KEY_WIDTH{head_kept[i]}} & entry_key[i]);
      head_bucket_a_next = head_bucket_a_next | ({BUCKET_BITS{head_kept[i]}} & entry_bucket_a[i]);
      head_bucket_b_next = head_bucket_b_next | ({BUCKET_BITS{head_kept[i]}} & entry_bucket_b[i]);
      head_mask_a_next = head_mask_a_next | ({NUM_BANKS{head_kept[i]}} & wait_mask_a[i]);
      head_mask_b_next = head_mask_b_next | ({NUM_BANKS{head_kept[i]}} & wait_mask_b[i]);
    end
  end

  always_ff @(posedge core_clk) begin
    head_mask_a <= head_mask_a_next;
    head_mask_b <= head_mask_b_next;
    first_key <= head_key_next;
    first_bucket_a <= head_bucket_a_next;
    first_bucket_b <= head_bucket_b_next;
  end

  // entry fields
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (in_valid && write_slot[i]) begin
        entry_tag[i] <= in_tag;
        entry_key[i] <= in_key;
        entry_payload[i] <= in_payload;
        entry_bucket_a[i] <= in_bucket_a;
        entry_bucket_b[i] <= in_bucket_b;
        wait_mask_a[i] <= in_mask_a;
        wait_mask_b[i] <= in_mask_b;
        entry_leader[i] <= in_leader;
      end
      if (capture[i]) begin
        entry_answer[i] <= answer;
      end
    end
  end

  // A waiting entry is ready when its banks keep off the banks given for the next cycle.
  // The flag is registered, so the grant does not compare them.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      banks_next[i] = new_slot[i] ? in_mask_a | in_mask_b : wait_mask_a[i] | wait_mask_b[i];
      blocked_next[i] = |(banks_next[i] & block_banks_next);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wait_ready <= '0;
    end else begin
      wait_ready <= wait_next & ~blocked_next;
    end
  end

  // Overlap with the banks that the other pool's input register claims next cycle. The
  // claimed banks come late in the cycle, so only the bitwise AND is made now and the
  // reduction waits for the next cycle, where the scheduler gates it with that register's
  // claim flag.
  assign claim_banks_next = claim_mask_a_next | claim_mask_b_next;

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      clash_banks[i] <= banks_next[i] & claim_banks_next;
    end
    in_clash_banks <= (next_mask_a | next_mask_b) & claim_banks_next;
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      wait_clash[i] = |clash_banks[i];
    end
  end

  assign in_clash = |in_clash_banks;

  // A new entry is younger than every other one. Row i marks the entries that entry i is
  // older than.
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_enable && write_slot[i]) begin
        older[i] <= '0;
      end else if (write_enable) begin
        older[i] <= older[i] | write_slot;
      end
    end
  end

  // scheduler view
  always_comb begin
    count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      wait_valid[i] = state[i] == STATE_WAIT;
      count = count + ($clog2(DEPTH+1))'(state[i] != STATE_FREE);
    end
  end

  // Fields of the chosen entry, or of the input register if no entry is chosen. They are
  // used only if the lookup is granted, so neither the grant nor the input register's own
  // choice reaches these multiplexers. The scheduler flags the empty choice beside the
  // choice itself, so the input register is one more leg of the AND-OR and not a
  // multiplexer behind it.
  always_comb begin
    grant_tag = {TAG_BITS{choice_none}} & in_tag;
    grant_key = {KEY_WIDTH{choice_none}} & in_key;
    grant_payload = {PAYLOAD_WIDTH{choice_none}} & in_payload;
    grant_bucket_a = {BUCKET_BITS{choice_none}} & in_bucket_a;
    grant_bucket_b = {BUCKET_BITS{choice_none}} & in_bucket_b;
    for (int i = 0; i < DEPTH; i++) begin
      grant_tag = grant_tag | ({TAG_BITS{choice[i]}} & entry_tag[i]);
      grant_key = grant_key | ({KEY_WIDTH{choice[i]}} & entry_key[i]);
      grant_payload = grant_payload | ({PAYLOAD_WIDTH{choice[i]}} & entry_payload[i]);
      grant_bucket_a = grant_bucket_a | ({BUCKET_BITS{choice[i]}} & entry_bucket_a[i]);
      grant_bucket_b = grant_bucket_b | ({BUCKET_BITS{choice[i]}} & entry_bucket_b[i]);
    end
  end

endmodule
